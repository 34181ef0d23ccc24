Runs
====

One row a run that decided something. Slack is in ns at the slow corner for
setup and at the fast corner for hold unless the row says otherwise. Before
the clock tree the clocks are ideal and the parasitics are placement
estimates, and ``frame_clk`` paths are left out of the setup column, since the
ideal forwarded clock lacks the divider and pad delay of the data. After
routing the figures come from one session per mode and corner with the
extracted parasitics. Cell area is the standard cells without fill and decap.
The records named in the last column give the cause and the fix.

.. list-table::
   :header-rows: 1

   * - run
     - design
     - stage reached
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - router DRC
     - cell area (um2)
     - record
   * - first placement
     - ``HEAD_DEPTH`` 2, 1,673 um core, no repair
     - placement
     - -0.854
     - not kept
     - -0.564 (slow)
     - 
     - 
     - 587,412
     - this table (utilization 56.4%)
   * - lane head depth 1 to 4
     - depths 1, 2, 3, 4 with placement repair
     - placement
     - +0.007, -0.032, -0.159, -0.128
     - 0, -0.28, -3.39, -0.60
     - 
     - 
     - 
     - 560,864 to 639,117
     - Lane head depth
   * - first back end
     - ``HEAD_DEPTH`` 2, 1,673 um core, chains not stitched
     - routing, fill, GDS
     - -1.128
     - -44.3
     - -0.017
     - 0
     - 0
     - 629,470
     - Clock trees and the early SRAM clock, Routing, Metal, poly and active fill
   * - second back end
     - as above, repair on global-route parasitics
     - routing
     - -1.064
     - -22.7
     - -0.035
     - 0
     - 0
     - 629,470
     - Routing
   * - frozen placement
     - ``HEAD_DEPTH`` 3, 1,701 um core, chains stitched
     - placement
     - -0.696
     - -138.8
     - -0.528 (slow)
     - 
     - 
     - 623,958
     - this table (utilization 55.7%)
   * - first whole sign-off run
     - build of 6693837: ``HEAD_DEPTH`` 3, 1,701 um core, chains stitched,
       spares, decap
     - GDS with seal ring and fill, whole ``signoff run``
     - -1.677 (sign-off, func and bist)
     - -4.63 (18 endpoints)
     - -1.902 (shift, slow; func and bist met)
     - 0
     - 0
     - 666,384
     - Routing; the open items are in signoff/pending
   * - ECO trial
     - copy of the first whole run's routed database, ``flow/eco.tcl``
     - post-route repair, routing
     - +0.013 (func and bist)
     - 0
     - -0.159 (shift, slow); func and bist met
     - 0
     - 0
     - not measured
     - Timing ECO on the routed database
   * - second whole sign-off run
     - layout of 7e48325: falling-edge clock branch, clock pin buffers,
       ECO flow and shift sessions, new fill
     - GDS with seal ring and fill, whole ``signoff run``
     - +0.142 (sign-off, all modes)
     - 0
     - +0.021 (sign-off, all modes)
     - 0
     - 0
     - 668,225 (sign-off)
     - Timing ECO on the routed database; Clock trees and the early SRAM
       clock; Metal, poly and active fill. Failed only ``electrical`` (2 slew
       pins at 2.536 ns against 2.507) and ``crossings`` (lane_d[0:7]
       unlisted), besides stale pending rows
   * - ECO with margins in the flow session
     - routed database of the run above, ``build/eco2``
     - post-route repair, ``signoff run --only``
     - +0.158 (sign-off)
     - 0
     - +0.021 (sign-off)
     - 0
     - 0
     - not measured
     - Timing ECO on the routed database: 3 other limit misses
       (341.6 fF, 301 fF, 0.603 ns at an SRAM pin)
   * - third whole sign-off run
     - layout of c9128ae: ECO limits session added (sessions run in
       ``build/eco2``, then copied to ``build/flow``)
     - GDS with seal ring and fill, whole ``signoff run``
     - +0.158 (sign-off, all modes)
     - 0
     - +0.021 (sign-off, all modes)
     - 0
     - 0
     - 668,483 (sign-off)
     - Timing ECO on the routed database. SIGNOFF OPEN: 28 checks passed, the only open item the tool row for signals above Metal5 (runs/signoff.txt)
   * - first clean ``make signoff``
     - commit bfc5a15: refill horizon with a registered hold, lane pin flops
       at their pads, built by make alone into an empty folder
     - placement
     - +0.107 (core_clk)
     - 0
     - 
     - 
     - 
     - 638,567
     - Lane pin flops beside their pads, Lane head depth
   * - 
     - same build
     - GDS with seal ring and fill, whole ``signoff run``
     - +0.060 (sign-off, all modes)
     - 0
     - -0.120 (sign-off, shift mode, one endpoint)
     - 0
     - 0
     - 690,673 (sign-off)
     - Timing ECO on the routed database (scan-in hold on extracted parasitics). SIGNOFF FAIL on the shift-mode hold items alone (runs/signoff.txt)
   * - build of the period-ordered breaker
     - commit c4aa299: deadlock breaker by tag period, built by make alone
       into an empty folder
     - placement
     - +0.211 (core_clk)
     - 0
     - 
     - 
     - 
     - 
     - Lane head depth
   * - 
     - same build
     - GDS with seal ring and fill, ``signoff run --only`` on the figure
       checks
     - +0.232 (sign-off, all modes)
     - 0
     - +0.082 (sign-off, all modes)
     - 0
     - 0
     - 702,700 (sign-off)
     - Timing ECO on the routed database (register clock pins on long clock
       wires): clocks failed at two register clock pins, 183 ps against 150
       at the typical corner, so the whole run was stopped
   * - release build
     - same folder, ``make signoff`` again at 231d63f: the ECO session
       ``eco_clocks`` added, later stages rebuilt by make
     - GDS with seal ring and fill, whole ``signoff run`` and ``--release``
     - +0.230 (sign-off, all modes)
     - 0
     - +0.082 (sign-off, all modes)
     - 0
     - 0
     - 702,730 (sign-off)
     - Timing ECO on the routed database; runs/signoff.txt
   * - release 1.0 rebuilt
     - 18abc40 by make alone from an empty folder
     - GDS with seal ring and fill, equal to the release build in placement
       and wiring
     - +0.320 (flow's extraction, func slow, as the release build)
     - 0
     - +0.066 (flow's extraction, fast, as the release build)
     - 0
     - 0
     - 702,730
     - Release 1.1, metal-only ECO
   * - release 1.1 build
     - same folder at c31cdb0: the reload bound as a metal-only ECO on 28
       spare cells
     - GDS with seal ring and fill, whole ``signoff run`` and ``--release``
     - +0.229 (sign-off, all modes)
     - 0
     - +0.082 (sign-off, all modes)
     - 0
     - 0
     - 702,730 (sign-off)
     - Release 1.1, metal-only ECO; runs/signoff.txt
   * - release 1.1 clean build
     - 5f7429f, one ``make signoff`` from an empty folder
     - GDS with seal ring and fill, whole ``signoff run`` and ``--release``;
       layout wire for wire as the release 1.1 build
     - +0.229 (sign-off, all modes)
     - 0
     - +0.082 (sign-off, all modes)
     - 0
     - 0
     - 702,730 (sign-off)
     - Release 1.1, metal-only ECO; runs/signoff.txt
   * - release 1.1 power baseline
     - 5f7429f rebuilt by its own make, wiring digest as released
     - final database; sign-off's power item in both configurations
     - not run
     - not run
     - not run
     - 0
     - 0
     - not kept
     - runs/power_baseline.rst: 45.363 mW core on the workload, 75.081 mW
       in BIST
   * - gated RTL to the tree, exact enables
     - 4617a55, 262 gates, leads estimated at placement
     - clock tree and repair
     - +0.061 (placement parasitics)
     - 0
     - +0.072
     - not run
     - not run
     - 611,683 (placement)
     - runs/gating.rst
   * - gated RTL to the tree, wider enables
     - 4617a55 with ``WIDE_POP_ENABLES=1``
     - clock tree and repair
     - -0.478 (placement parasitics)
     - -1.296
     - +0.071
     - not run
     - not run
     - not kept
     - runs/gating.rst
   * - first trial layout of 2.0
     - 1cc9d21, 255 gates, release 1.1's flow
     - final database; sign-off's power and timing items
     - -0.324 (sign-off, func and bist)
     - -0.726
     - +0.070 (sign-off)
     - 0
     - 0
     - not kept
     - runs/gating.rst: 21.546 mW core on the workload, 50.816 mW in BIST
   * - second trial layout of 2.0
     - 4617a55, 262 gates, gate leads, placement and balancing
     - final database; sign-off's power and timing items
     - -0.021 (sign-off, func and bist)
     - -0.021
     - -0.022 (sign-off, every mode)
     - 0
     - 0
     - not kept
     - runs/gating.rst: 22.350 mW core on the workload, 51.433 mW in BIST
   * - late-head merge, first make signoff
     - 2a1e1bc, merge and packer repairs
     - sign-off, both configurations
     - -0.732 (sign-off, func and bist)
     - -7.984
     - +0.035 (sign-off)
     - 0
     - 0
     - 744,073
     - runs/merge_recovery.rst
   * - late-head merge with setup after the last routing session
     - d6c18ff, eco_setup
     - sign-off, both configurations (open on the floorplan fault and the record)
     - +0.139 (sign-off)
     - 0
     - +0.078 (sign-off, shift, fast)
     - 0
     - 0
     - 744,385
     - runs/merge_recovery.rst
   * - late-head merge with aged flags and drain order
     - c344848
     - ``make signoff`` from an empty folder, sign-off of both configurations (open on the floorplan fault; record renewed afterwards with ``--record --only``)
     - +0.042 (sign-off)
     - 0
     - +0.074 (sign-off, shift, fast)
     - 0
     - 0
     - 764,340
     - runs/merge_recovery.rst
   * - utilization trials: shared tie cells, ABC buffers removed, area mapping, least fanout trees
     - c344848's netlist, five placement trials
     - placement
     - +0.046 (best that kept timing), -0.355 (least trees)
     - 0
     - not kept
     - 
     - 
     - 668,557 to 670,782 after placement repair (57.21% to 57.33%)
     - runs/utilization.rst
   * - shared tie cells and ABC buffers removed before placement
     - ba62104
     - ``make gds finish`` from an empty folder, sign-off of both configurations (open on the floorplan fault; rebuilt and the record run with ``--only`` after the views were built)
     - +0.162 (sign-off), +0.005 (flow)
     - 0
     - +0.057 (sign-off, fast)
     - 0
     - 0
     - 752,726
     - runs/utilization.rst
   * - antenna diodes at every driven SRAM input and every cell on an SRAM output
     - 71e5c52
     - ``make gds finish`` from an empty folder, own checks with the strict antenna check of the final GDS, sign-off of both configurations (open on the floorplan fault; the workload configuration's record renewed with ``--record --only``)
     - +0.192 (sign-off), +0.006 (flow)
     - 0
     - +0.066 (sign-off, fast)
     - 0
     - 0
     - 759,343
     - runs/antenna.rst

Placement timing at the frozen outline
--------------------------------------

The placement target is ``core_clk`` worst slack of -0.42 ns or better with
ideal clocks, scan flops, clock gates, 5% derates and 3% uncertainty. At the
1,673 um outline the stitched depth-3 design met it (-0.251 ns). At the
frozen 1,701 um outline the same netlist placed to -0.696 ns (TNS -138.8 ns,
615 endpoints), so the target is missed there. The remaining paths all run
through the merge loop::

    u_core.g_group[1].u_queue.write_pointer[7]/Q   cap 0.193 pF, slew 1.21 ns, 1.109 ns
    ... queue empty compare, horizon hold, merge horizon masks, pop ...
    u_core.g_head[10].u_head.head_free[1]/D        slack -0.696 (VIOLATED)

The start flop drives its own logic and the scan wire to the next flop of
its chain across the channel, 0.19 pF, which placement repair left
unbuffered. The clock tree stage repairs the same paths to -0.044 ns, and
repair on global-route parasitics to -0.132 ns, so the miss does not
survive into the routed design. Placement noise between two runs of the same
netlist was about 0.5 ns.

The placement miss is gone in the first clean build. The registered
horizon hold (run record Lane head depth) takes the queue pointer compare
off the merge loop, and that build placed at +0.107 ns (TNS 0) on
``core_clk``, with 32,889 cells at 56.2%.

First clean build by mode and corner
------------------------------------

Worst and total negative slack in ns from the whole ``signoff run`` of the
first clean build (its own extraction, 12% more and less capacitance at the
slow and fast corners). The total is 0 wherever the worst slack is
positive.

======= ============= ============= ============= ============= =============
mode    corner        setup WNS     setup TNS     hold WNS      hold TNS
======= ============= ============= ============= ============= =============
func    slow          +0.060        0             +0.282        0
func    typical       +1.509        0             +0.154        0
func    fast          +1.969        0             +0.070        0
bist    slow          +0.060        0             +0.282        0
bist    typical       +1.509        0             +0.154        0
bist    fast          +1.969        0             +0.070        0
shift   slow          +5.321        0             -0.120        -0.120
shift   typical       +7.006        0             -0.096        -0.096
shift   fast          +7.461        0             -0.078        -0.078
======= ============= ============= ============= ============= =============

Release build by mode and corner
--------------------------------

Worst slack in ns from ``signoff run --release`` on the release build
(layout of 231d63f, runs/signoff.txt), with sign-off's own extraction and
12% more and less capacitance at the slow and fast corners. The total
negative slack is 0 everywhere, since every worst slack is positive.

======= ============= ============= ============= ============= =============
mode    corner        setup WNS     setup TNS     hold WNS      hold TNS
======= ============= ============= ============= ============= =============
func    slow          +0.230        0             +0.220        0
func    typical       +2.630        0             +0.134        0
func    fast          +3.003        0             +0.082        0
bist    slow          +0.230        0             +0.220        0
bist    typical       +2.630        0             +0.134        0
bist    fast          +3.003        0             +0.082        0
shift   slow          +6.114        0             +0.220        0
shift   typical       +6.990        0             +0.134        0
shift   fast          +7.452        0             +0.082        0
======= ============= ============= ============= ============= =============

The worst setup path runs from a lane head's valid flag
(``g_head[5].u_head.entry_valid[0]``) through the merge's oldest select
to another lane's popped period (``g_head[0].u_head.popped_period[2]``).
The worst hold path is a rate monitor's address pipeline
(``stage1_address`` to ``stage2_address``). Against the first clean build,
setup gained 0.170 ns and shift-mode hold went from -0.120 to +0.220 ns
at the slow corner.
