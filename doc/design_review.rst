Design review
=============

The plan of record was reviewed before design work by engineers who had no
part in it and who had only the requirements and the plan. They worked
concrete cases through it (area and pads against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards) and reported only faults they could show with a
failing case. Findings DR1 to DR18 come from that review, and R1 to R6 are
further cases worked through the specification in the same way. R7 to R14
were worked through the refill horizon of the lane queues, given the
requirements and the changed sections alone, before its RTL. R15 to R17
were worked the same way through the merge's deadlock breaker, which now
takes the oldest tag period counted from the packer's schedule, with a
harness of the lane queues, heads, merge and packer outside the bench. R18
to R24 were worked the same way through release 1.1's bound on the
watchdog reload, with unit harnesses of the ring, one lane watchdog and the
merge, and the bench built from the release's patched RTL. G1 to G6 were
worked the same way through release 2.0's clock gating plan, before its
RTL. Every finding is covered by a bench run (``+test=NAME``) or a flow run. A run
marked open is not covered yet, and results are kept with the runs.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A crossing soft reset released on crossing 8m+3 made every lane count
       its word boundary from the release. Lanes framed bits of two words
       together, about half of those passed parity as false hits, and tags
       were off by 21 crossings until the next ``rst_n``.
     - serious
     - Each lane finds its boundary and period count from the data and
       searches again after any crossing-domain reset.
     - resets run, crossing soft resets released at crossing phases 1 and
       6 and ``rst_n`` in mid-traffic, every slot compared with the model
   * - DR2
     - At full rate the first pop of a period reached the slot register at
       E+17, when slot 0 had to be launched. Slot 0 left empty and the
       sixteenth hit became excess, 1.875 hits per crossing.
     - serious
     - The budget counts the wait for port A, the slot register is slot 0's
       launch register, and the default ``group_offset`` starts the group
       at E+18 or later.
     - workload run at each of the three ``frame_clk`` phases, at least 2.0
       hits per crossing, and latency run
   * - DR3
     - A watchdog reloaded at the lane head saw arrivals 19 to 29 cycles
       apart. A live lane died for a few cycles and the merge popped a
       younger hit ahead of an older one.
     - serious
     - The watchdog is reloaded by word events at the synchronizer output,
       23 to 25 cycles apart, with 27.
     - workload run, every slot compared with the model and ``lane_dead``
       read at the end
   * - DR4
     - A masked hit, or one dropped at a full queue, never reached its head.
       The lane's horizon stayed a period behind, the merge waited for the
       watchdog, and another lane's hit was lost as excess.
     - serious
     - Every word event reaches its lane in order with the hits and moves
       the horizon.
     - masked run, masked strips at full rate with no loss on other lanes,
       and two marker lanes eight periods apart that fill every other
       queue, with ``queue_drops`` read exactly. Every other run expects no
       drop (specification, Queue depth)
   * - DR5
     - With one head entry, lane 5's horizon passed tag 8n+1 while its hit
       with that tag was still being read from the queue, and the merge
       popped lane 9's 8n+6 first.
     - serious
     - The event horizon is valid only while the lane's queue and refill
       are empty. While they are busy the lane shows its refill horizon,
       the period after its last popped hit.
     - burst run at the built ``HEAD_DEPTH`` of 3 in sign-off's bench, and
       ``make head-depths``, every bench run with copies of the core at
       depths 1 to 4 (run record Lane head depth), all ten runs passing
       at every depth since the breaker forces pops by tag period (R16)
   * - DR6
     - An older-than matrix updated one lane a cycle compared four heads
       arriving together with stale empty heads, and put lane 0 (tag +5)
       ahead of lane 4 (tag +2).
     - serious
     - The merge compares all 120 pairs of registered heads every cycle. A
       matrix version would have to update every changed lane and compare
       new heads with each other.
     - burst run, hits of one period with tags in reverse lane order
   * - DR7
     - A group start taken afresh from each period's synchronized event
       slipped a frame when the synchronizer resolved early, late and early
       in turn, and two groups shared a frame.
     - serious
     - The schedule runs free in ``core_clk`` from the first event after a
       core reset, and words outside their window are counted.
     - workload run at a fixed clock phase, and phase run with the
       crossing clock fixed, wandering and drifting
   * - DR8
     - The clear after a core reset lost the ports to hits and took about
       307 cycles. A hit just after the reset read a stale mask, and after
       power-up the macro's unknown data reached ``frame_d``.
     - serious
     - The rate monitor stays in reset until the clear has written all 256
       entries. Hits meanwhile are dropped and counted.
     - resets run, each reset alone in mid-traffic with hits arriving as
       it ends, and the four-state simulation (``make four-state``)
   * - DR9
     - ``bist_mode``, an asynchronous pin, switched ``BIST_EN`` with
       functional accesses live, against the macro's rule of no access in
       the cycle before or after. After BIST the rate tables held March
       data.
     - serious
     - ``bist_mode`` is synchronized, the core is held in reset, the engine
       switches ``BIST_EN`` with the enables low, and exit clears the
       tables.
     - bist run, entry and exit in mid-traffic, once cut short, with the
       wrapper assertion that no functional access meets ``BIST_EN``
   * - DR10
     - A 9-bit sweep visited each 256x32 word twice, so the second pass of
       (r0,w1) read 1 where 0 was expected and every good rate macro
       failed. Both ports also addressed one word in one cycle.
     - serious
     - The 256x32 enables and compare are gated by address bit 8, and port
       B writes one cycle after port A reads.
     - bist run on the RTL and the final netlist, all eight macros pass,
       with the wrapper assertions
   * - DR11
     - Two 702.83 um rate macros and a 280 um spine need 1,685.7 um in a
       1,673 um core.
     - serious
     - The macros sit flush with the west and east edges, and the spine
       (267 um) and band (560 um) are derived from the frozen outline.
     - floorplan stage (spine and band derived and checked), and floorplan
       check script on the placed database
   * - DR12
     - With TopMetal1 horizontal and TopMetal2 vertical, the horizontal
       Metal5 straps over the SRAMs met no TopMetal1 strap and the macro
       supplies were left open.
     - serious
     - The grid follows the kit's directions, TopMetal1 vertical and
       TopMetal2 horizontal.
     - grid check on VDD and VSS in the power grid stage, which follows the
       floorplan in CI
   * - DR13
     - The die was sized as the core plus the I/O cells, about 2,120 um,
       without the bond pads and the seal ring.
     - minor
     - 340 um from core edge to die edge, a die near 2,353 um, derived in
       the specification's Sizes and margins.
     - floorplan check script, core side and core-to-die offset on each
       edge
   * - DR14
     - Some 2,000 macro input pins need about 0.7 ns more delay for the
       macros' 1 ns input hold, and the area budget held none of it.
     - minor
     - The macros' clock pins are tapped about 0.7 ns early, and the
       remaining hold cells are budgeted in the channels.
     - clock tree record: the SRAM clock pins lead the registers by
       0.61 ns, and hold is met at both corners after the tree and after
       routing (run table)
   * - DR15
     - A snapshot requested by a ``ring_load`` cannot be in the chain at
       that same load, so a single load reads old counters.
     - minor
     - A load puts the previous load's snapshot in the chain. Fresh
       counters take two loads, as the interface document states.
     - ring run, snapshot freshness
   * - DR16
     - A rate window of 64 crossings (192 cycles) ends before a 256-entry
       sweep is done.
     - minor
     - The window is at least 128 crossings (384 cycles against a sweep of
       about 310), and a window end during a sweep is ignored.
     - masked run, window of 128 crossings under full-rate hits
   * - DR17
     - A ``ring_load`` that ended a soft reset and changed the configuration
       could deliver the update while the domain copies were still held in
       reset, and the new values were lost.
     - minor
     - The domain copies are reset by ``rst_n`` alone and follow the
       shadows while their domain is in soft reset.
     - ring run, one load that ends a core soft reset and moves the
       schedule
   * - DR18
     - The ``core_clk`` pad delays a falling edge 0.55 to 1.06 ns more than
       a rising one, which cuts slot 1's hold from 4.2 ns to 3.1 to 3.6 ns,
       and the output pad rises in 4.1 to 4.4 ns at 10 pF, not 3.9 ns.
     - minor
     - Hold is given per edge, and the clock pad's transition is set in the
       constraints.
     - frame output timing at both corners, one corner a session, after
       routing (run table)
   * - R1
     - A core reset cleared the synchronizer and last-value flops of a lane
       whose toggle stood at 1. At the release the two differed, a false
       word event set the frame schedule about 23 cycles late, and it
       stayed so until the next core reset.
     - serious
     - The last-value flop follows the synchronizer output during a core
       reset, and no soft reset touches the toggle. The first event after a
       core reset or BIST exit is a real toggle change.
     - resets run, core soft reset in mid-traffic with every slot after it
       compared with the model, and bist run exit. The resets run releases
       its first core soft reset after word period 488, with every lane's
       toggle at 1.
   * - R2
     - Under random hit traffic, three words at a wrong bit phase pass
       parity and step by one period about once in 2,000 tries. The lane
       locked at that phase and set the schedule about nine periods wrong.
     - serious
     - A lane locks after eight good stepping words and makes no event
       before, about 2^-36 a try.
     - errors run, a pattern that locks a three-word search off the word
       boundary
   * - R3
     - A new hit went straight to the head while an older hit of the same
       lane was on its way from the queue, and either overtook it or left
       no room for the refill.
     - serious
     - A hit bypasses the queue only when the queue is empty, no refill is
       in flight and the head has a free entry.
     - burst run with ``watchdog_reload`` 100 and one chip stopped for 30
       word periods
   * - R4
     - Had a load filled the chain's configuration fields with the old
       shadow values, a second load without a shift would restore the old
       configuration.
     - minor
     - None needed. After a load the configuration fields keep the values
       just copied, so a repeated load changes nothing.
     - ring run, a soft reset released by two loads without a shift
   * - R5
     - BIST writes only through port B. A clear through both ports would
       rely on port A writes that BIST never tests, so a die with a faulty
       port A write path would pass BIST and keep stale rate entries.
     - serious
     - The clear after a core reset uses port B alone and takes 256 cycles.
     - resets run, hits dropped during the clear counted, and bist run
   * - R6
     - Where the March direction reverses, port B's last write of one
       element and port A's first read of the next fall on one word in one
       cycle, which the macro does not resolve.
     - serious
     - One idle cycle separates March elements, and each SRAM wrapper
       asserts that its two ports never address one word in one cycle.
     - bist run with the wrapper assertions
   * - R7
     - A dead lane never blocked, so a dead lane whose queue was busy let
       the other lanes pass the hit its refill was bringing in. At depth 1
       group m+1 carried lane 1's +5, lane 4's +3 and lane 0's +0 in that
       order.
     - serious
     - A lane blocks while its queue is busy, dead or not, showing its
       refill horizon if it has one.
     - horizons run, lanes killed by a crossing soft reset in the tail of a
       backlog, every slot compared with the model
   * - R8
     - A ``watchdog_reload`` under 26 makes live lanes die between their
       events, 23 to 25 cycles apart. At 5, lane 0's tag 8(k-1)+7 popped
       ahead of lane 1's 8(k-1)+0.
     - minor
     - Release 1.1: the core copy of the reload is held to 26 at least,
       so a written 0 to 25 takes effect as 26 and a read returns the value
       written.
     - reload_low run, which writes 0, 25 and 26 in traffic and fails on
       release 1.0 with 5,309 errors (runs/reload_bounds.rst)
   * - R9
     - A chip running 7 or more periods ahead shows an event horizon that
       reads as not past the other heads, every head stays within one
       period, no forced pop comes and the merge waits as long as the lane
       lives.
     - minor
     - Not changed. A chip whose period count runs ahead of the others'
       breaks the common reset of the front end. The watchdog does not
       remove a lane that keeps sending words.
     - masked run, two marker lanes eight periods apart hold every head to
       the end of the run and the queues fill. The hold stays while the
       fault lasts. Once it ends, the held hits leave as late heads and
       are counted late (R25, make recovery)
   * - R10
     - The refill horizon holds only if a refill is in flight from its
       read to its write into the head, a read claims its head entry, the
       reads go to the asking lanes in turn, and ``p`` takes effect in the
       cycle after the pop. A hit arriving in a read's issue or landing
       cycle would otherwise overtake it.
     - minor
     - The specification states each of the four, as the RTL does.
     - burst run at depths 1 and 2 (``make head-depths``), and the
       horizons run, with the last refill landing in every cycle around
       the lane's next hit
   * - R11
     - Pops while a lane is dead set ``p``, and ``p`` survives a relock
       without death, so a lane whose chip count jumps back could show a
       refill horizon past its own new hits.
     - minor
     - The rule assumes the chip's count runs on. If it jumps back only
       that lane's own hits are misordered, and they are late and counted.
     - horizons run, a relock with the count moved back, the other lanes
       compared with the model slot for slot. In release 1.1 a relock (eight
       words, about 192 cycles) always outlasts the highest reload of 190,
       so the lane dies first and the case no longer arises
   * - R12
     - A stale ``p`` could wrap modulo 16 periods.
     - none
     - ``p`` is used only between a pop and the refill that follows it, a
       few cycles, so it cannot go stale.
     - errors run at depth 1, the 255-cycle stall
   * - R13
     - A forced pop followed by a refill.
     - none
     - The lane's later hits are later still, and its refill horizon holds
       the others for at most three cycles.
     - errors run at depths 1 to 4, the three heads spread over more than
       half the tag range
   * - R14
     - A core reset with a refill in flight.
     - none
     - A core reset clears the heads, the queue pointers and the refills
       in flight, and the first hit after it goes straight to its head.
     - resets run at depths 1 to 4
   * - R15
     - With the front end in step and ``watchdog_reload`` at 255, a lane
       stopped after period 4 holds lane 13's period 4 hit until the live
       horizons are more than 63 crossings past it. The hit then reads as
       younger than every new head and leaves in group 4 of the next tag
       turn, 16 groups late, with ``late_hits`` unchanged. From about 196
       cycles for a hit at crossing 0, 220 inside a period.
     - serious
     - Release 1.1: the core copy of the reload is held to 190 at most, so
       a stopped lane dies 191 cycles after its last event and its held
       hit leaves in order, late and counted.
     - reload_high run, which writes 255, 191 and 190 in traffic with a lane
       backed up behind a stopped one, and fails on release 1.0 with lane
       13's backlog 16 groups late and uncounted (runs/reload_bounds.rst)
   * - R16
     - The first breaker rule counted periods from six before the group
       being sent. At reload 200, lane 13's period 4 head, lane 2's period
       8 and lane 5's fresh period 13 head with group 12 being sent ranked
       lane 13's head last, lane 2's heads went first and lane 13's 39 hits
       left 16 periods late. The errors run's spread episode at reload 255
       failed the same way (lane 0 channel 11 in group 2689).
     - serious
     - The count now starts one watchdog reload, rounded up to periods,
       and two periods before the group being sent, so a held head is never
       ranked after a fresh one.
     - errors run at depths 1 to 4 (``make head-depths``)
   * - R17
     - The specification said a chip seven periods ahead is ruled out and
       also that the merge handles one, and its example of the breaker had
       lane 9 among the period 1 heads and no crossing for lane 9's head.
     - minor
     - The Merge section now says that the bench revives a lane seven
       periods ahead as a front-end fault, and the example gives lane 9's
       tag and leaves it out of the other heads.
     - burst run at depths 1 to 4, lane 9 relocked seven periods ahead
   * - R18
     - With the bound in the RTL, the burst run failed with 10 errors in
       groups 2043 to 2217, because the model still took the written 255
       as the stall of its backlog episodes.
     - serious
     - The model takes the bounded reload wherever it uses the field, the
       cases are written again, and burst's lone backlogs now start two
       periods earlier, so that they are late at 190 cycles and mutant 29
       is caught again.
     - burst run at depths 1 to 4, which fails on release 1.0 with 447
       errors
   * - R19
     - The design's file list lacked the new module, so Icarus and
       synthesis stop on ``baryte_reload_bound``, while Verilator finds it
       through the include path.
     - serious
     - The release's design file (eco/design.json) lists the module ahead
       of the ring.
     - every bench run, the four-state run and the release's synthesis
   * - R20
     - The specification said a stopped lane is dead within three cycles of
       its missed event. It is dead R+1 cycles after its last event, 3 to 5
       cycles after the missed one at 27 and 166 to 168 at 190.
     - minor
     - The specification (Head buffers and watchdog, Sizes and margins)
       gives the rule.
     - reload_low and reload_high, which read ``lane_dead`` at every
       snapshot
   * - R21
     - Events 23 to 25 cycles apart keep a lane live at a reload of 25, so
       the lowest safe value is 25, not 26.
     - minor
     - 26 stays the bound, with one cycle of margin, as the specification
       (Register ring) and the interface document now say.
     - reload_low and reload_high, each with two snapshots placed to the
       cycle at a stopped lane's expiry, which read ``lane_dead`` live at 26
       and 190 cycles and dead at 27 and 191. Bounds of 25, 27, 189 and 191
       each fail one of the runs, as do 10, 18, 24, 174 and 182
       (runs/reload_bounds.rst)
   * - R22
     - The breaker ranks the 16 periods from its start, so at a reload of
       190 a head more than 5 periods past the group being sent ranks
       first. In the specification's example a lane 9 seven periods ahead
       leaves first at reloads of 121 and over.
     - minor
     - The specification (Merge) states the window. The RTL is not
       changed, since only a front-end fault puts a lane that far ahead.
     - errors run, which revives a lane seven periods ahead, and
       reload_high, both compared with the model slot for slot
   * - R23
     - A reload lowered from 190 to 26 while a lane is stopped moves the
       breaker's start from 10 to 4 periods at once, while the lane keeps
       its count of the old reload for up to 191 cycles, so a head it holds
       can lie before the start.
     - minor
     - The specification (Merge) states it. The RTL is not changed, since
       a head is ranked wrongly only if a lane also runs seven periods
       ahead, a front-end fault.
     - open, no bench run lowers the reload during a stall with a lane
       running ahead
   * - R24
     - Cases worked that hold. Writes of 0, 1, 25, 26, 27, 190, 191 and
       255 take effect as 26, 26, 26, 26, 27, 190, 190 and 190, a read
       returns the value written, and the start is 4 or 10 periods. The
       start follows the copy one cycle later, and a raised reload takes
       effect at once. A load that sets, ends or comes during a core soft
       reset leaves a bounded copy in the reset's last cycle. After
       ``rst_n`` the copy is 27 and the start 4.
     - none
     - None needed.
     - reload_low, reload_high, ring and resets runs
   * - R25
     - Held heads of one crossing leave one a cycle once a stopped lane
       dies, so at a reload of 184 to 190 the last of many lie more than 63
       crossings behind an in-step horizon. They then read as younger than
       every new head, leave a tag turn late and uncounted, and their
       lanes' later hits queue behind them for as long as traffic lasts.
       The same follows a lane that ran seven periods ahead, and the end
       of the R9 hold without a core reset. With late pops of heads one to
       seven periods behind or held more than ten groups, a head eight to
       ten periods behind was neither, and the late pops ran at half rate
       at head depth 1 and took one lane's backlog at a time, so after a
       dead chip at full rate up to half the lanes lost every later hit.
     - serious
     - The merge pops a late head without waiting for horizons: one that
       lies one to seven periods behind the group being sent, eight to
       eleven behind and held more than six groups by its lane, or held
       more than ten groups whatever its tag, which is then counted late.
       A lane in step takes each hit by the time its group is sent, so the
       three tests cover every head behind the schedule, queued hits
       included. The late pops go round the lanes and leave out the lane
       just popped, so they run at one a cycle at every head depth while
       three lanes hold late heads, but for a rare cycle at depth 1. Only a
       live lane that has stopped or runs off the schedule holds them back.
     - make recovery at head depths 3 and 1: case A of fourteen held
       heads, case B after a lane ran seven periods ahead, the end of the
       R9 hold, a full-rate stop, held heads with 90% traffic, merge order
       in every group, and a hold of about ten periods that leaves heads
       eight and nine periods behind. The full-rate, 90% and order runs
       fail on the earlier merge, and the ten-period hold fails on the
       mended merge without its aged test (runs/merge_recovery.rst)
   * - R26
     - A core soft reset or BIST entry cleared the frame divider and the
       output registers asynchronously, so ``frame_clk`` fell 8.3 ns after
       its rise with slot 1 changing on that edge, or rose as a runt, in
       about two reset entries in three.
     - serious
     - The divider and output registers take ``rst_n`` alone. A pulse that
       rose by the reset's first edge ends whole, and the divider then
       waits in phase 0 until the release.
     - bench runs resets, bist, masked, ring, reload_high and reload_low,
       whose testbench fails a ``frame_clk`` fall that does not come 1.5
       core cycles after its rise while ``rst_n`` is high
   * - G1
     - The fallback enable of a head entry read as "a push or any valid
       entry". With a push alone, a lane holding hits A and B that pops A
       with no push keeps A, and A leaves twice. With valid entries alone,
       a bypass hit into an empty lane is never written and is lost.
     - serious
     - The wider enable is a push or any valid entry, which covers every
       pop since a pop needs a valid head. The RTL has both forms
       (``WIDE_POP_ENABLES``) and builds the exact one.
     - every bench run at head depths 1 to 4 on both forms, and make
       gating-faults, where each term removed from either form fails
       (push alone and pop removed fail errors and burst, valid entries
       alone and push removed fail latency and workload)
   * - G2
     - The packer's slot writes and the refill horizons were to take
       enables from the same cycle's pop, on the select and pop loop, and
       only the head entries were to be timed against it.
     - serious
     - The specification (Clock gating) lists every enable that waits for
       pop: the head entries and the refill horizons. The packer's slot
       writes start from registers, not from pop. Each gate's enable path
       is reported at placement and after the tree, and the wider form was
       built and timed beside the exact one.
     - trial trees of the gated RTL: exact enables +0.079 ns into the head
       entry gates and +0.435 ns into the refill horizon gates, +0.061 ns
       on core_clk at the slow corner; the wider form ends at -0.478 ns,
       since pop then selects each entry's data (runs/gating.rst)
   * - G3
     - Ideal clocks at placement put a gate's clock and its flops' clock
       at the same time, so the gate's lead of about half a nanosecond on
       the enable path is not seen until the tree is built.
     - serious
     - At placement each gate's clock pin gets an estimated lead by the
       number of flops it drives (flow/config.tcl), checked against a
       trial tree.
     - placement reports with and without the lead for every gate group;
       the trial tree's leads of 0.43 to 0.73 ns stay within the
       estimate (runs/gating.rst)
   * - G4
     - A read capture enable taken from a functional read leaves stale
       data in the capture flops during BIST, which holds the functional
       logic in reset, so every good macro fails.
     - serious
     - A capture's enable is the read applied at the macro after the BIST
       selection, registered one cycle earlier.
     - make gating-faults: a capture enable stuck at 0 fails the bist and
       masked runs, and one taken from the functional read fails the bist
       run; on a placed netlist a capture gate tied low fails make
       bist-sim (sign-off fault bist_capture_gate_stuck)
   * - G5
     - Sign-off's power workload is BIST, so its power figure says little
       about the full-rate target, and a baseline from release 1.1's own
       configuration would differ in its settings.
     - serious
     - A second sign-off configuration differs from the main one only in
       its power workload, the workload run's steady state, and carries
       the core power goal. Both run on release 1.1's and 2.0's databases.
     - release 1.1's baseline by both configurations (runs/power_baseline.rst);
       release 2.0's runs are open
   * - G6
     - The specification still tied the gates' test enable to
       ``test_mode``, which would open every gate in capture and leave
       the enable logic untested.
     - minor
     - Every gate's SCE is on ``scan_en``. The specification, interface
       and integration notes say so.
     - scan shift simulation on the final netlist, open until 2.0's layout
       is routed
