Clock gating of release 2.0: enables, leads and trial trees
===========================================================

Release 2.0 gates the register groups of the specification (Clock gating)
with 262 instances of ``baryte_clock_gate`` on ``sg13g2_slgcp_1``, each
with its SCE on ``scan_en``. Synthesis of the gated RTL gives 27,630 cells
against 30,526 for release 1.1, with 5,884 flops (eight more, the
``read_taken`` stages of the read captures), and ``sg13g2_mux2`` falls
from 2,488 to 760, since a gated flop loads on every edge of its gated
clock and needs no feedback multiplexer. The figures below are trial runs
of commit 4617a55 to the clock tree (placement parasitics) unless a row
says otherwise.

Enables that wait for pop
-------------------------

The merge's pop ends the one-cycle select and pop loop, and two groups
take it into their enables, the head entries (``pop`` or a push into a
free entry) and the refill horizons (``pop`` or ``dying``). The packer's
slot writes start from registers and have over 2.5 ns. We built both the
exact enables and the wider ones (``WIDE_POP_ENABLES=1``: a push or any
valid entry in the lane, which covers every pop), each with the gates'
estimated lead at placement.

============================  =========  ===================  ==========================
slack at the slow corner, ns  exact      wider                note
============================  =========  ===================  ==========================
core_clk after placement      +0.019     -0.008               with the gates' lead
head entry gates, placement   +0.059     +3.670               worst into a GATE pin
refill horizon gates, place.  +0.585     +2.473
core_clk after the tree       +0.061     -0.478               after setup and hold repair
head entry gates, tree        +0.079     +3.601
refill horizon gates, tree    +0.435     +2.517
cells after synthesis         27,630     28,897
============================  =========  ===================  ==========================

With the wider enables the gate opens whenever the lane holds a hit, so
each entry keeps a select on pop in front of its data, and that select is
slower than the latch's setup at the gate. The exact enables are built.

Lead estimate
-------------

At placement each gate's clock pin leads its flops by an estimate chosen
by the number of flops it drives (``clock_gate_leads`` in
flow/config.tcl: 0.50 ns up to 10 flops, 0.65 ns up to 20, 0.75 ns up to
64). On the trial tree of 4617a55 the head entry and refill horizon gates
(13 and 5 flops) led by 0.43 to 0.47 ns, so their estimate is about 0.18
ns on the safe side. The largest leads were the ring snapshot's, 0.761 ns
for a gate of 51 flops against 0.75 estimated. Their enable has about 5 ns
of slack. An earlier trial with one snapshot gate over all 402 flops led
by 1.17 ns and came out 0.49 ns later than the rest of the tree, so the
snapshot is split over eight gates.

Faults on the enables
---------------------

``make gating-faults`` applies each deliberate fault of tests/gating to a
copy of the RTL and requires its named runs to fail there and pass
without it. All 17 were caught at commit 83c03fa, and again after the
late-head merge with the runs in the table below.

=====================================  ========================  ==========================
fault                                  depth, setting            caught by
=====================================  ========================  ==========================
head entry, pop removed                3                         errors, burst
head entry, push into free removed     3                         latency, workload
head entry wide, push alone            3, wider                  burst, horizons
head entry wide, valid entries alone   3, wider                  latency, workload
rate read capture stuck at 0           3                         bist, masked
queue read capture stuck at 0          3                         bist, masked
rate capture on the functional read    3                         bist
rate write-back without its clear      3                         masked, bist
rate stage 1 without the sweep         3                         masked, resets
event horizon without dying            3                         masked, horizons
refill horizon without pop             1                         errors, burst
refill horizon wide without valid      1, wider                  errors, burst
error counters without tag errors      3                         errors, masked
packer active without group end        3                         latency
ring core copies without update        3                         reload_low, reload_high
ring core copies without soft reset    3                         every run
BIST sequencer without its mode        3                         bist
=====================================  ========================  ==========================

Not caught. The refill horizon's ``dying`` term removed passes all twelve
runs at depths 1 and 3. A horizon kept past a death stays a true lower
bound of the lane's later hits, and it goes wrong only when a lane stays
dead for eight or more word periods, revives and backs up its queue before
its first new pop, so that the kept period aliases modulo 128. No case
builds that, and the bench has no room for another run. Also, the refill
horizon's pop term is caught only at depth 1, and the head entry's pop
term only at depths of 2 and more.

The errors run no longer catches the wide head entry enable with the push
alone. That run pops a head of two entries only in the delayed lane's
groups, and since the merge pops late heads at once, each repeated hit is
counted late or excess in place of the hit that is lost (152 repeats, 131
late and 21 excess, none in a slot). Before the merge repair it failed
only because the extra late hits saturated the late counter at 255. Burst
(918 errors) and horizons (429 errors) fail on it, so they are named.

``make four-state`` checks every gated clock from the release of
``rst_n`` on and passed with 262 gates. With an undriven term in one
enable it fails at the event horizon gate of lane 0.

First trial layout
------------------

Commit 1cc9d21, the first gated RTL with 255 gates and release 1.1's flow
as it stood (no lead at placement, no gate moved to its flops, no
balancing of gated branches), was taken through ``make gds finish`` in
124 minutes. The router ended with no violation and the flow's post-route
repair at +0.063 ns setup. Sign-off's power item then ran in both
configurations on that layout, with the same settings as the baseline
(runs/power_baseline.rst):

=======================  ============  ============  ============  ============
figure (mW)              1.1 workload  trial         1.1 BIST      trial BIST
=======================  ============  ============  ============  ============
power_mw                 88.143        64.338        75.081        50.816
pad_power_mw             42.780        42.792        0.119         0.133
core                     45.363        21.546        74.962        50.684
clock_power_mw           16.681        8.882         16.831        9.623
sequential_power_mw      24.848        9.051         25.121        8.094
combinational_power_mw   2.350         2.142         0.680         0.637
macro_power_mw           1.483         1.472         32.329        32.329
switching_power_mw       38.876        35.083        8.212         4.818
=======================  ============  ============  ============  ============

The trial's core draws 47.5% of release 1.1's on the workload, against the
goal of 80%, and BIST power falls by 24.3 mW. Most of the fall is in the
flops' clock pins (sequential power) and the clock tree. Sign-off's timing
group on the same layout failed setup at the slow corner by 0.324 ns in
the func and bist modes, at 8 of about 12,700 endpoints, from a lane
queue's ``refill1_lane`` to its ``horizon_hold``. Hold (+0.070 ns), clocks,
constraints and exceptions passed. This layout had unbalanced gated
branches (gated flops up to 0.35 ns after the ungated ones on a trial
tree), which the flow of 4617a55 corrects, so it is kept as a power
figure and not as a candidate.

Second trial layout
-------------------

Commit 4617a55, with the snapshot split over eight gates (262 gates) and
the flow's gate leads, gate placement and branch balancing, was taken
through ``make gds finish`` in 107 minutes, route 41 minutes, with no
router violation left. The flow's post-route repair ended at -0.066 ns.
Sign-off's items on that layout:

===============================  ===================================================
check                            result
===============================  ===================================================
power, workload configuration    65.136 mW, 42.786 mW in the pads, so 22.350 mW of
                                 core: 49.3% of release 1.1's 45.363 mW
power, main configuration        51.433 mW in BIST, against 75.081 mW
setup, slow corner               -0.021 ns at one endpoint in func and bist,
                                 ``g_head[15].u_head.latest_period[2]`` through the
                                 merge to ``u_merge.hit_valid``
hold, fast corner                -0.022 ns at one endpoint in every mode, a rate
                                 monitor's scan input (``out_channel[5]/SCD``)
parasitics, corners, electrical  passed
clocks, constraints, exceptions  passed
===============================  ===================================================

Release 1.1 and the first trial compare as follows, in mW of sign-off's
power item:

=======================  ============  ============  ============
figure                   1.1           first trial   second trial
=======================  ============  ============  ============
core, workload           45.363        21.546        22.350
clock_power_mw, wkld.    16.681        8.882         9.689
sequential_power_mw      24.848        9.051         9.063
BIST power_mw            75.081        50.816        51.433
=======================  ============  ============  ============

The second trial draws 0.8 mW more clock power than the first, which is
the delay cells that balance the gated branches. ``make check-loads``
passed on its final database (no cell but the 729 spares and the fill,
decap, tie and antenna cells without a load), ``make scan-sim`` shifted
through all eight chains (5,770 flops, 888 cycles at 20 MHz) with every
gate open on ``scan_en``, and ``make bist-sim`` passed on all eight
macros in 3,500 core cycles. runs/route.png is this layout. Sign-off's
power item counts activity from a run without cell delays, so glitches
are left out. This record does not say how that run treats unknown values,
and 2.0's own activity files have not been checked for X yet.

Clock tree of the second trial
------------------------------

``make clock-report`` on the second trial's final database (775 s for the
slow corner) gives the
insertion delay in ns of gated and ungated flops and the largest skew
between a gated and an ungated flop that share a timing path:

========  ======  =====  =============  =======  =============  =========  ==================================================
clock     corner  gated  gated range    ungated  ungated range  path skew  pair
========  ======  =====  =============  =======  =============  =========  ==================================================
core_clk  slow    3,737  2.471 - 2.858  832      2.450 - 2.743  0.399      ``core_run`` to a rate ``stage2_address``
xing_clk  slow    320    2.472 - 2.675  491      2.333 - 2.855  -0.350     lane 8 ``pin_sample`` to ``held_status``
ring_clk  slow    0      none           504      1.351 - 1.609  none       no gated flop
core_clk  fast    3,737  1.250 - 1.503  832      1.231 - 1.616  0.218      ``core_run`` to a rate ``out_hit``
xing_clk  fast    320    1.197 - 1.289  491      1.157 - 1.532  -0.333     lane 8 ``pin_sample`` to ``held_status``
ring_clk  fast    0      none           504      0.652 - 0.789  none       no gated flop
========  ======  =====  =============  =======  =============  =========  ==================================================

The gated and ungated ranges of core_clk overlap within 0.13 ns at each
end. The worst pairs start at ``core_run``, the core's run flag, which
fans out to most of the core. Release 1.1's record gives no
gated-to-ungated figure to compare with.

Not run yet
-----------

The ECO that closes the last setup and hold endpoint, the whole sign-off of
both configurations, the views and the static IR check on the hand-off
extraction.
