Merge recovery and the frame at a core reset
============================================

Two faults of the 2.0 RTL (commit d342fb8) were shown by directed runs, and
one RTL change at b19afbd mends both (design review R25 and R26).

Held heads a tag turn late
--------------------------

A stopped lane holds every head from its last period until its watchdog
expires, 191 cycles at the highest reload. The held heads then leave one a
cycle, so the last of many heads of one crossing lay more than 63 crossings
behind an in-step horizon. The modulo compare then read it as younger than
every new head, it waited until the tags wrapped, left 16 periods late in
the group with its label, and no counter moved. Each later hit of its lane
queued behind it for as long as the lane had traffic. A lane that ran seven
periods ahead while another stopped, and the end of the two-lane hold of
review R9, left the same backlog.

``make recovery`` (tb/own/recovery_tb.sv, stimulus from
model/recovery_cases.py) runs the three cases at a reload of 190 with hits
on about half of the lane-periods. It checks that every hit leaves in the
group of its own tag period, and that after each fault has cleared, plus a
drain allowance derived from the backlog at one pop a cycle, every hit
leaves within 8 crossings of its last pin bit (plus half a crossing a
slot) or not at all. It also reads the counters once through the ring and
checks that the hits sent and the drop counters add up to the hits taken.
Before the mend, from the unmended RTL::

    case_a after the drain, periods 258 to 447: 1572 hits sent, 1548 left, 977 later than the bound, worst 140.57 crossings
    RECOVERY case_a FAIL: 1099 hits outside their own group (1099 a tag turn late), late hits after the drain allowance
    RECOVERY case_b FAIL: 1217 hits outside their own group (1217 a tag turn late), late hits after the drain allowance
    RECOVERY case_hold FAIL: 1194 hits outside their own group (1194 a tag turn late), late hits after the drain allowance

After it::

    case_a after the drain, periods 258 to 447: 1572 hits sent, 1570 left, 0 later than the bound, worst 13.07 crossings
    case_b after the drain, periods 301 to 447: 1190 hits sent, 1190 left, 0 later than the bound, worst 12.57 crossings
    case_hold after the drain, periods 282 to 447: 1261 hits sent, 1261 left, 0 later than the bound, worst 12.07 crossings
    RECOVERY PASS

The fix relates each head to the packer's schedule (specification, Merge).
Each lane queue counts the hits each lane took in each of the last ten frame
groups, and since a lane's hits leave in order, its head is stale when the
lane holds more hits than that count, whatever its tag. A head is behind
when its tag period lies one to seven periods before the group being sent.
The merge registers the lowest lane with a stale or behind head and pops it
in the next cycle, in place of the normal pop and without waiting for
horizons, and the packer counts a stale hit late whatever its tag. A live
lane without a head, with an idle queue and with its event horizon missing
or off the schedule holds these pops back, so the masked run's hold by two
lanes 64 crossings apart, whose queue drops that run counts exactly, stays
as it was until the fault ends.

The first version took the breaker's window, up to ten periods back at a
reload of 190, as the behind window. It failed the horizons run with 296
errors from group 2106 on: the relocking lane, eight periods ahead at a
reload of 190, read as ten periods behind, and its hits were popped late
instead of in their groups. Seven periods cover every head that a stopped
lane can hold at the highest reload and leave out a lane eight periods
ahead.

The frame at a core reset
-------------------------

The packer's divider and output registers took the core reset, so a soft
reset or BIST entry cut ``frame_clk`` 8.3 ns after its rise, with slot 1
changing on that edge, or left a runt pulse. The locked testbench now fails
such a fall::

    BENCH FAIL resets: 2 errors, after: ERROR at 51841.358 ns: frame_clk fell 8.317 ns after its rise, not 1.5 core cycles

and so did the workload, bist, masked, ring, reload_high and reload_low
runs. The divider, the slot 1 register and the output registers now take
``rst_n`` alone. The core reset comes from a register, so a pulse that rose
by its first edge ends whole, and the divider then waits in phase 0 until
the release. A first version let a frame whose slot 0 had been launched on
that edge rise as well, with an empty slot 1, and the bist run then lost a
mandatory hit (group 38, lane 8). Such a frame is no longer clocked.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - d342fb8
     - b19afbd
   * - bench items (locked testbench and cases)
     - 10 of 18
     - 17 of 17
   * - ``make head-depths``
     - not run with the locked cases
     - 48 of 48
   * - ``make recovery``
     - 3 runs fail
     - 3 runs pass
   * - synthesis cells
     - 27,584
     - 29,960
   * - flip-flops and gates
     - 5,884 and 262
     - 6,126 and 266
   * - core_clk slack after placement repair
     - not rerun
     - +0.010 ns (stale flag and breaker choice paths)

Not checked: the recovery runs use one clock phase, head depth 3 and
Verilator only. The new logic adds 2,376 synthesized cells, mostly
the sixteen lanes' hit counts and compares.

Layout and sign-off
-------------------

The first layout of b19afbd ended its post-route setup repair at 0.000 ns
on the stale flag, whose flag took the merge's pop to the lane queue in one
cycle, and the clock pin session then left -0.039 ns of fast hold on group
1's rate stage 2 addresses. e70fe46 registers both stale flags and buffers
hold behind the clock pin buffers, and its layout closed setup repair at
-0.206 ns on the breaker's choice, about 7 ns of logic. 2a1e1bc finds the
oldest period by two parallel masked searches. One ``make signoff`` of
2a1e1bc from an empty build folder (09:39 to 12:05 UTC) gave::

    FAIL  slack        55 of 57 items passed
            fail setup/func/slow_1p08V_125C: -0.73229 ns (at least 0), u_core.g_group[0].u_rate.stage2_address[2]$_DFF_PN0_/Q to u_core.g_group[0].u_rate.write_word[5]$_DFF_PN0_/D; 17 of 13261 endpoints miss, by 7.984 ns in all
    SIGNOFF FAIL baryte_chip (not signed off): 28 passed; failed: slack, faults, record
    SIGNOFF FAIL baryte_chip-workload (not signed off): 28 passed; failed: slack, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - 2a1e1bc
   * - setup, func and bist, slow
     - -0.732 ns (flow's final report -0.539 ns)
   * - hold, fast
     - +0.035 ns
   * - core power on the workload, BIST power
     - 23.109 mW, 51.857 mW
   * - placed cells, cell area
     - 38,480, 744,073 um2
   * - DRC, LVS, antenna, IR, electrical, gate-level runs, equivalence
     - pass
   * - core_clk insertion, gated and ungated, slow
     - 2.429 to 3.257 ns and 2.349 to 2.726 ns, path skew 0.698 ns

The ECO's setup session read +0.050 ns. The shift, limits and hold sessions
after it route their changes again, and the flow's final report then read
-0.539 ns on the same paths, so the miss was made after setup repair. The
own checks failed on two counts: ``make gating-faults`` missed the head
entry wide enable with the push alone (errors run passes), and the
floorplan check reads 57.2% utilization after placement repair against
56% plus or minus 1. The record item fails because runs/signoff.csv still
holds release 1.1's figures. The scan shift simulation did not run inside
that ``make signoff``, because the failed gating faults stopped the
own-checks recipe before it. Run afterwards on the same final database,
it passed: ``SCAN SHIFT PASS: 8 chains, 6060 flops, 888 cycles at 20 MHz``.

Setup after the last routing session
------------------------------------

The sessions after the full route each route their own changes, and those
routes move neighbouring wires. The flow now ends its ECO with
``eco_setup``: two rounds of setup repair on the clock pin session's
database, each on the extraction of the round before, resizing cells and
swapping pins to a 0.15 ns margin, then hold repair under the flow
constraints. Rebuffering, cloning and ``repair_design`` stopped in the
first trial on a net whose stored global route reached one of its two
pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_33153_/Y' and net '_11623_' at grid (1141200, 1314000): found route to 1 pins, expected 2

so the step sizes and swaps pins alone. A trial on 2a1e1bc's clock pin
database, slack at the slow corner from the flow's sessions:

.. list-table::
   :header-rows: 1

   * - round
     - before, extracted
     - repaired, estimated
     - changes
     - time
   * - 1
     - -1.001 ns, 56 endpoints, TNS -13.178
     - +0.152 ns
     - 42 cells resized, 16 pin swaps, 7 hold buffers
     - 627 s
   * - 2
     - -0.039 ns, TNS -0.052
     - +0.150 ns
     - 6 cells resized, 11 pin swaps
     - 337 s

The detailed routes of both rounds ended with no violation and no antenna
miss. After round 2 the flow's func report read -0.049 ns at the slow
corner, on the breaker's choice (``g_head[1]`` entry data to
``u_merge.forced_choice[15]``). ``signoff run --only slack`` on the trial's
filled database read::

    figures: period_ns=8.3167 setup_slack_ns=0.13884 hold_slack_ns=0.078068

The flow's sessions read the worst path about 0.27 ns worse than sign-off
on the same wires (-1.001 against -0.732 ns), and its final report had
read nominal capacitance, 0.19 ns better than sign-off. The final report
now reads the 1.12 and 0.88 copies, as the sessions do.

One ``make signoff`` of d6c18ff in the build folder of 2a1e1bc's run
(16:12 to 18:37 UTC) rebuilt the ECO from the routed database, since its
scripts had changed, and repeated the trial's figures exactly (rounds from
-1.001 and -0.039 ns). Both configurations end::

    PASS  slack        57 of 57 items passed
    PASS  drc          3 of 3 items passed
    SIGNOFF OPEN baryte_chip (not signed off): 29 passed; open: faults, record; not applicable: lock, frozen, levels
    SIGNOFF OPEN baryte_chip-workload (not signed off): 29 passed; open: faults, record; not applicable: lock, frozen, levels

The faults item is open on the floorplan check, which fails without the
fault on the utilization after placement repair (57.2% against 56% plus or
minus 1). The record item then held release 1.1's figures.

.. list-table::
   :header-rows: 1

   * - figure
     - 2a1e1bc
     - d6c18ff
   * - setup, func and bist, slow
     - -0.732 ns
     - +0.139 ns (flow's final report -0.049 ns)
   * - worst setup path
     - rate write-back, group 0
     - breaker's choice, ``g_head[1]`` entry data to ``u_merge.forced_choice[14]``
   * - hold, worst of every mode and corner
     - +0.035 ns
     - +0.078 ns (shift, fast)
   * - core power on the workload, BIST power
     - 23.109 mW, 51.857 mW
     - 23.117 mW, 51.870 mW
   * - placed cells, cell area
     - 38,480, 744,073 um2
     - 38,491, 744,385 um2
   * - wire length, vias
     - not kept
     - 2,431,675 um, 291,039
   * - IR drop, BIST
     - pass
     - 0.55% (6.6 mV)
   * - DRC, LVS, antenna, electrical, gate-level runs, equivalence, coverage, mutants
     - pass
     - pass

The own checks all passed in that run: ``make gating-faults`` caught 17 of
17, and the scan shift simulation ran inside it on the final database
(``SCAN SHIFT PASS: 8 chains, 6060 flops, 888 cycles at 20 MHz``). The
clock report is unchanged from 2a1e1bc (core_clk at the slow corner, gated
2.429 to 3.257 ns, ungated 2.349 to 2.726 ns, path skew 0.698 ns).

The record was then renewed by ``signoff run --record`` with ``--only``
on the checks that give its figures (bench, size, slack, power, routing,
exceptions, placement, constrained), once for each configuration, and a
run of those checks with the record item read ``PASS  record  19 of 19
items passed``. ``signoff run --release`` has not been run, since the
floorplan fault stays open.

Late heads eight to eleven periods behind, and the drain order
--------------------------------------------------------------

The repair above left two faults, both shown on b19afbd's merge by directed
runs at a reload of 190 with every chip in step. A head eight to ten
periods behind the group being sent was neither behind (one to seven) nor
stale (held more than ten groups), so it read as younger than every new
head, waited for horizons that it could never pass, and left stale and
counted late at the next group end. The next hit in its lane's queue had by
then fallen as far in its turn, so the lane lost its hits for as long as it
got one every period or two. The late pop also registered its choice from
the heads of the cycle in which that same lane popped. At head depth 1, and
at every change of lane at depth 3, that lane's next head was still being
refilled, so the registered pop did nothing, and the lowest-lane order took
one lane's whole backlog before the next lane's older heads.

The mend has two parts (specification, Merge). The lane queues add a second
age flag, for a head held more than six groups, and the merge takes a head
eight to eleven periods behind as late when that flag is set. The late
pop's choice leaves out the lane being drained in that cycle and takes the
next lane after it that holds a late head, wrapping at lane 15.

``make recovery`` gained five runs and now runs every episode at head depth
3 and at depth 1 with both enable forms. It also fails a hit sent after the
drain allowance that never leaves, which the earlier bench did not check,
and checks merge order inside every group. On the RTL of 11f67a4::

    depth_3 RECOVERY case_order FAIL: 0 hits outside their own group (0 a tag turn late), 2 out of merge order
    case_crowd after the drain, periods 265 to 447: 2525 hits sent, 1938 left, 0 later than the bound, worst 14.07 crossings, 16 lanes lost hits
    case_full after the drain, periods 307 to 447: 2256 hits sent, 1269 left, 0 later than the bound, worst 10.57 crossings, 7 lanes lost hits
    case_crowd after the drain, periods 265 to 447: 2525 hits sent, 348 left, 0 later than the bound, worst 14.07 crossings, 16 lanes lost hits
    RECOVERY FAIL: case_order at depth_3, case_crowd at depth_3, case_crowd_few at depth_3, case_full at depth_3, case_order at depth_1_wide, case_crowd at depth_1_wide, case_crowd_few at depth_1_wide, case_order at depth_1, case_crowd at depth_1, case_crowd_few at depth_1

(the fourth line from depth 1 with ``WIDE_POP_ENABLES`` 1). On the mended
RTL all 24 runs pass, and ``case_full`` leaves 2,256 of 2,256 hits after
the drain at every build.

The four runs above pass on the mended RTL also without the aged flag,
since a drain at one a cycle keeps those heads within seven periods. The
fifth run, ``case_aged``, holds every head for about ten periods at the
default reload: a marker lane relocks eight periods ahead of another and
comes back in step nine periods later, and four lanes send hits in 90% of
the periods. Heads of lanes in step then lie eight and nine periods behind
the group being sent, held fewer than eleven groups. A copy of the mended
merge without the aged term (``drainable`` from behind and stale alone)
fails it at every build, and a probe counted 272 such heads there against
18 with the term, all of which left as aged or, during the hold, stale::

    case_aged after the drain, periods 280 to 447: 1099 hits sent, 900 left, 0 later than the bound, worst 12.57 crossings, 2 lanes lost hits

With a lead of ten or eleven periods in place of eight (80 or 88
crossings, past half the tag range), trial runs of the mended RTL put one
hit out of merge order inside its group during the hold in 3 of 20 seeds
(for example lane 14's tag 19 after lane 1's tag 20 in group 2), which the
bench's order check fails. That front-end fault is in no committed run, and
its cause was not traced.

.. list-table::
   :header-rows: 1

   * - run, hits left in their groups after the drain allowance
     - 11f67a4, depth 3
     - 11f67a4, depth 1
     - mended, every build
   * - case_full (every chip a hit every period, one stops)
     - 1,269 of 2,256
     - 2,256 of 2,256
     - 2,256 of 2,256
   * - case_crowd (fourteen held heads, then 90% traffic)
     - 1,938 of 2,525
     - 348 of 2,525
     - 2,525 of 2,525
   * - case_crowd_few (four held heads, then 90% traffic)
     - 2,387 of 2,518
     - 205 of 2,518
     - 2,518 of 2,518
   * - case_order, hits out of merge order
     - 2
     - 1
     - 0
   * - case_aged (a hold of about ten periods, then 90% traffic)
     - not run
     - not run
     - 1,099 of 1,099

A probe bound to the merge, in three trial runs kept outside the tree (a
full-rate stop like case_full, case A with 90% traffic, and case A), counted
the cycles in which three or more lanes had held late heads for three
cycles with no hold on the late pops. At depth 3 a late head popped in
every one of them (228 of 228, 144 of 144 and 56 of 56), and at depth 1 in
all but one (234 of 235, 144 of 144 and 56 of 56). A first trial of the age test
lowered the stale limit from ten groups to six instead of adding a flag.
It failed the locked burst and horizons runs, whose lanes run four and seven
periods ahead and must keep their hits for their groups (horizons: 28
errors from group 2109, lane 13). The aged flag applies only eight to eleven
periods behind, where such a lane's head has waited at most four groups.

Sign-off's bench passes 12 of 12 runs on the mended RTL, the locked burst
run included, which failed on b19afbd's merge. ``make head-depths`` passes
48 of 48, and sign-off's mutants item passes with the survivors of
runs/mutants.rst (12, 13 and lane 3's ``popped_seen``, now numbered 30, and
control mutants 90, 92, 103 and 108), 27 of 30 and 16 of 20.

Layout and sign-off of c344848
------------------------------

The mended RTL was laid out once, from an empty build folder, by one
``make signoff`` of c344848 (flow stages 21:49 to 00:29 UTC, own checks to
about 01:45). Synthesis gave 31,189 cells against 30,001 for the RTL of
11f67a4, 13,540 um2 more. The flow's sessions at the slow corner, func
mode:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS, TNS (ns)
     - hold WNS (ns)
     - note
   * - after placement repair
     - +0.011
     - not kept
     - utilization 57.7% (cells 680,209 um2, macros 987,667 um2)
   * - after the clock tree and its repair
     - +0.003
     - +0.082
     - 915 hold buffers
   * - global route, repaired
     - -0.096, -0.139
     - +0.209
     - no overflow
   * - detailed route
     - not reported
     - not reported
     - 0 violations, 299,624 vias, 2,547 s
   * - ECO setup session, start and repaired
     - -0.677 and +0.052
     - +0.085
     - 1,102 s
   * - clock pin session, then ``eco_setup`` round 1
     - -0.527, -2.727 to +0.152
     - +0.132
     - 73 cells resized, 34 pin swaps, 633 s
   * - ``eco_setup`` round 2
     - -0.176, -0.602 to +0.151
     - +0.132
     - 21 cells resized, 22 pin swaps, 529 s
   * - final report
     - -0.136, -0.356
     - +0.050 (fast)
     - every mode

``signoff run --only slack`` on the final database then read::

    PASS  slack        57 of 57 items passed, 173 s
    figures: period_ns=8.3167 setup_slack_ns=0.041857 hold_slack_ns=0.074134

with the worst setup path again the breaker's choice
(``g_head[8]`` entry data to ``u_merge.forced_choice[15]``). The own checks
of that run passed: density, signal layers, the floorplan check on the
final database, four-state (``FOUR STATE PASS: 34715 checks, 266 gated
clocks``), BIST on the final netlist (done, no fail, 3,500 core cycles),
head depths 48 of 48, the recovery runs of that commit, gating faults 17 of
17, the views and their read-backs, the load check and the scan shift
simulation (``SCAN SHIFT PASS: 8 chains, 6108 flops, 888 cycles at 20
MHz``). The clock report gives core_clk at the slow corner gated 2.571 to
3.224 ns over 3,929 flops and ungated 2.532 to 2.923 ns over 978, path
skew 0.540 ns.

``signoff run`` of both configurations ran by hand on that build (01:40 to
03:11 UTC), and the runs that ``make signoff`` started after its own checks
were stopped, as they would have repeated them. Both end::

    PASS  slack        57 of 57 items passed
    PASS  lvs          23 of 23 items passed
    PASS  drc          3 of 3 items passed
    OPEN  faults       9 of 10 items passed
    FAIL  record       16 of 20 items passed
    SIGNOFF FAIL baryte_chip (not signed off): 29 passed; failed: record; open: faults; not applicable: lock, frozen, levels

The faults item is open on the floorplan check, as before. The record item
fails because runs/signoff.csv holds d6c18ff's figures (synthesized cells
29,977 against 31,165, cell area, wire length and excepted endpoints).

The record was renewed on the same build the next morning (04:46 to 04:57
UTC) by ``signoff run --record --only
bench,size,placement,routing,slack,power,exceptions,constrained`` in each
configuration. Those checks passed again with the same figures, and each
run wrote its 18 figures to runs/signoff.csv::

    PASS  slack        57 of 57 items passed, 214 s
    PASS  power        5 of 5 items passed, 367 s
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row baryte_chip*:record: remove the row
            note: 18 figures were written to runs/signoff.csv, not compared

The pending row of the record was then removed, which leaves the floorplan
fault as the one open item of the whole run. The whole run has not been
repeated with the new record.

.. list-table::
   :header-rows: 1

   * - figure
     - d6c18ff
     - c344848
   * - setup, func and bist, slow
     - +0.139 ns
     - +0.042 ns (flow's final report -0.136 ns)
   * - worst setup path
     - breaker's choice, ``g_head[1]`` to ``forced_choice[14]``
     - breaker's choice, ``g_head[8]`` to ``forced_choice[15]``
   * - hold, worst of every mode and corner
     - +0.078 ns (shift, fast)
     - +0.074 ns (shift, fast)
   * - core power on the workload, BIST power
     - 23.117 mW, 51.870 mW
     - 24.118 mW, 52.712 mW
   * - synthesized cells, placed cells, cell area
     - 29,977, 38,491, 744,385 um2
     - 31,165, 40,072, 764,340 um2
   * - wire length
     - 2,431,675 um
     - 2,510,671 um
   * - IR drop, BIST
     - 0.55% (6.6 mV)
     - 0.56% VDD (6.75 mV), 0.40% VSS
   * - DRC, LVS, antenna, electrical, gate-level runs, equivalence, coverage, mutants
     - pass
     - pass
