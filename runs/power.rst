Power of release 1.1 by unit and register group
================================================

Release 1.1 draws 71.0 mW on the full-rate workload and 80.0 mW in BIST at
the typical corner, pads included. Most of the core's share is clock power.
On the workload the clock pins of the 5,876 flops take 20.3 mW and the
``core_clk`` tree another 20.6 mW, out of 52.4 mW without the pads, while
the switching of the logic itself stays under 5 mW. This record splits the
figure by unit and by register group and estimates what clock gating on the
enables already in the RTL would save. It is a measurement of the released
layout, and no design file was changed.

Inputs and method
-----------------

Everything comes from the release build. The database is ``eco/final.odb``,
the parasitics are the hand-off SPEF of the nominal RC corner
(``baryte_chip_nom.spef``, the kit's OpenRCX rules), and the Liberty is
``typ_1p20V_25C`` for cells and macros and ``typ_1p2V_3p3V_25C`` for the
pads. The clocks of ``constraints/clocks.tcl`` are propagated, with
``test_mode`` and ``scan_en`` held at 0. The activity comes from the two IR
loads of the static IR check (Hand-off figures of the release build, Static
IR drop):

========  =====================================  ===================  ===================================
load      file and scope                         window               clock cycles in the window
========  =====================================  ===================  ===================================
workload  ``workload.vcd``, ``baryte_tb/dut``    12,000 to 20,000 ns  962 core, 320 crossing, 80 ring
BIST      ``bist.vcd``, ``bist_netlist_tb/dut``  0.729 to 25.689 us   3,000 core, 1,000 crossing, no ring
========  =====================================  ===================  ===================================

The workload is the testbench's workload run on the final netlist, with
every lane sending a hit each word period and nothing suppressed. The BIST
load is 3,000 cycles of the March run on all eight macros. The figures were
first made on the release build of commit c31cdb0, with the variables of the
target pointed at its folder::

    make power-breakdown OWN=build/r11_power LAYOUT=$release/eco VIEWS=$release/eco/views \
        IR_DIR=$release/eco/own/ir SIM_NETLIST=$release/eco/own/netlist

where ``$release`` is that build's ``build`` folder. They were then made
again by ``make power-breakdown`` alone in the clean checkout of commit
5f7429f, after its ``make signoff`` had built the layout, the activity files
and the views from an empty folder. That run wrote into
``build/eco/own/power``, and its ``design.txt`` and ``power_groups.txt``
equal the first run's byte for byte. The target is not part of ``make
signoff``. It runs ``scripts/power_breakdown.tcl`` (111 s), which reports
the power of every instance on each load, and then
``scripts/power_groups.py`` (54 s), which groups the instances, counts load
cycles in the activity files and writes ``power_groups.txt``.

The simulation renamed the flops by database id, so the Tcl script reads
the SPEF under the original names and then renames the flops the same way
before it reads the activity. 135,432 pins take their activity from each
file and 56 do not. The target fails on a missing input, on an activity file
that annotates under 99% of the pins, on an instance that falls in no unit,
on a flop in no register group, on a simulation netlist whose flops differ
from the database, and on a unit sum more than 0.5% off the total of
``report_power``. We saw it fail on a workload file of the wrong run (the
BIST file given as ``workload.vcd``)::

    Annotated 0 pin activities.
    unannotated 135488
    [ERROR FLW-0144] workload: only 0 of 135488 pins have activity from build/power_bad/ir/workload.vcd

and on a missing SPEF (``POWER BREAKDOWN FAIL: no build/power_bad/views/baryte_chip_nom.spef``),
both with a non-zero exit. On the release build it ends
``POWER BREAKDOWN PASS: units within 0.5% of report_power on workload, bist``.

Power by unit
-------------

Flops and named cells fall in a unit by their hierarchical name
(``u_core.g_input``, ``u_core.g_group[g].u_rate``, ``u_core.g_group[g].u_queue``,
``u_core.g_head``, ``u_core.u_merge``, ``u_core.u_packer``, ``u_core.u_ring``,
``u_core.u_bist``). Synthesis flattened the logic, so the 21,262 cells named
``_N_`` and the repair buffers carry no hierarchy. Each one is charged to the
unit named by its output net, else to the unit whose registers or macro read
its output, else to the unit that drives its inputs. Note that this charges
the merge's compare and pop logic, which ends in the load selects of the head
registers, to the lane heads. A cell belongs to a clock tree when the clock
reaches it from that clock's pad through cells that are neither flops nor
macros, so the BIST clock gate is in the ``core_clk`` tree. Figures are in
mW.

============================  ========  =========  ========  ========  ========  =========  =======  ======
unit                          internal  switching  leakage   total     internal  switching  leakage  total
                              workload  workload   workload  workload  BIST      BIST       BIST     BIST
============================  ========  =========  ========  ========  ========  =========  =======  ======
input                         4.740     0.613      0.002     5.354     4.556     0.000      0.002    4.557
rate monitor                  7.005     0.557      0.002     7.564     6.867     0.596      0.002    7.465
lane queues                   3.081     0.139      0.001     3.221     2.911     0.043      0.001    2.955
lane heads                    5.179     1.360      0.002     6.541     5.087     0.003      0.002    5.091
merge                         0.277     0.430      0.000     0.707     0.182     0.000      0.000    0.182
packer                        2.232     0.710      0.001     2.942     2.200     0.000      0.001    2.200
ring                          2.589     0.006      0.001     2.596     2.572     0.000      0.001    2.573
BIST engine                   0.013     0.000      0.000     0.013     0.301     0.029      0.000    0.330
reset and run control         0.025     0.000      0.000     0.025     0.025     0.000      0.000    0.025
core_clk tree                 8.562     12.060     0.001     20.622    8.643     12.169     0.001    20.813
xing_clk tree                 0.692     0.888      0.000     1.580     0.692     0.888      0.000    1.580
ring_clk tree                 0.088     0.123      0.000     0.212     0.088     0.123      0.000    0.212
macros                        0.997     0.000      0.002     0.999     31.948    0.000      0.002    31.950
pads                          18.475    0.157      0.000     18.631    0.009     0.079      0.000    0.089
fill, decap, ties and spares  0.000     0.000      0.005     0.005     0.000     0.000      0.005    0.005
sum of units                  53.955    17.043     0.015     71.014    66.081    13.931     0.015    80.027
report_power total            53.956    17.043     0.015     71.014    66.081    13.931     0.015    80.027
============================  ========  =========  ========  ========  ========  =========  =======  ======

The units sum to the design total within 0.001% on both loads. The last unit
holds fill, decap, antenna diodes, tie cells and the spare cells. Reset and
run control is the three reset synchronizers and ``core_run`` and
``xing_run``. On the workload the lane queue macros are never read, because
every hit takes the bypass to its head, and the eight macros draw 1.0 mW. In
BIST they draw 32.0 mW.

Register groups
---------------

A register group is a set of flops that share one load enable in the RTL,
and the copies column below counts the lanes, groups, entries or slots that
would each get a gate. The load share is the mean over the copies of the
share of their clock's cycles after which at least one flop of the copy
changes Q, counted from the activity file on the ``Q`` of every flop.
Changes to or from X count, because Q moves only at an edge. It counts
cycles in which a new value is taken, so cycles in which the enable is
asserted but the value does not change are not counted. Crossing and ring
groups are counted in their own clock's cycles.

The clock-pin power is found with a second power analysis on each load, in
which the ``D``, ``SCD``, ``SCE``, ``RESET_B`` and ``Q`` pins of every flop
are held at zero activity (duty 0.5). What is left of each flop's internal
power is then that of its ``CLK`` pin at the propagated slew. It is the same
on both loads but for the gated BIST sequencer.

===================================  =====  ======  ========  =====================================================  ========  ======  =========  ========  ========
group                                flops  copies  clock     load enable                                            load %    load %  clock pin  internal  internal
                                                                                                                     workload  BIST               workload  BIST
===================================  =====  ======  ========  =====================================================  ========  ======  =========  ========  ========
input sampling                       256    16      xing_clk  none, shifts every cycle                               100.0     0.0     0.356      0.665     0.441
input alignment                      224    16      xing_clk  word_end, bit_count on !slip                           100.0     0.0     0.311      0.425     0.388
input held word                      320    16      xing_clk  word_event                                             12.5      0.0     0.445      0.498     0.552
input word event                     304    16      core_clk  toggle_change                                          4.2       0.0     1.267      1.279     1.535
input error counters                 256    16      core_clk  event_valid                                            0.0       0.0     1.067      1.326     1.292
input event valid and synchronizer   64     16      core_clk  none                                                   16.6      0.0     0.298      0.337     0.348
rate wait channel and tag            288    16      core_clk  in_valid[lane] && !(grant[lane] && !wait_valid[lane])  3.1       0.0     1.199      1.271     1.453
rate pipeline (stage1, stage2, out)  260    4       core_clk  none                                                   29.1      0.0     1.252      1.452     1.434
rate write and history               456    4       core_clk  none                                                   29.1      0.0     1.896      2.381     2.297
rate read capture                    128    4       core_clk  none                                                   12.0      0.2     0.532      0.657     0.549
rate BIST fan-out                    23     4       core_clk  none                                                   0.0       25.1    0.096      0.119     0.124
rate counters and sweep              192    4       core_clk  several                                                100.0     0.0     0.799      1.002     0.968
queue write pointers                 128    16      core_clk  enqueue && in_lane == lane                             0.0       0.0     0.531      0.660     0.644
queue read pointers                  128    16      core_clk  refill_issue && refill_lane == lane                    0.0       0.0     0.532      0.661     0.645
queue read capture                   128    4       core_clk  none                                                   0.0       0.2     0.532      0.661     0.549
queue BIST fan-out                   17     4       core_clk  none                                                   0.0       0.4     0.071      0.088     0.080
queue drop counter                   32     4       core_clk  drop                                                   0.0       0.0     0.133      0.165     0.161
queue pipeline and horizon           164    4       core_clk  none                                                   20.8      0.0     0.682      0.820     0.827
head entries                         624    48      core_clk  take_new[entry]                                        8.3       0.0     2.598      2.884     3.148
head watchdog                        128    16      core_clk  wd_event || watchdog_count != 0                        100.0     0.0     0.533      0.791     0.646
head event horizon                   80     16      core_clk  event_valid                                            4.2       0.0     0.333      0.343     0.404
head refill horizon                  80     16      core_clk  pop || dying                                           4.2       0.0     0.333      0.347     0.404
head valid, free and live            96     16      core_clk  none                                                   8.3       0.0     0.400      0.484     0.485
merge state                          36     1       core_clk  none                                                   78.3      0.0     0.150      0.199     0.182
packer active addresses              160    16      core_clk  group_end || active_write[slot]                        7.8       0.0     0.666      0.694     0.807
packer waiting addresses             160    16      core_clk  waiting_write[slot]                                    0.5       0.0     0.667      0.814     0.808
packer slot word                     13     1       core_clk  frame_phase == 1                                       33.4      0.0     0.054      0.068     0.066
packer frame launch                  28     1       core_clk  none                                                   100.0     0.0     0.116      0.149     0.141
packer counters and control          75     1       core_clk  several                                                100.0     0.0     0.312      0.402     0.378
ring chain                           450    1       ring_clk  none, shifts or loads every cycle                      100.0     n/a     0.156      0.198     0.189
ring shadow                          49     1       ring_clk  ring_load                                              0.0       n/a     0.017      0.021     0.021
ring snapshot                        403    1       core_clk  snapshot_request_synced != snapshot_acknowledge        0.0       0.0     1.679      2.087     2.084
ring core copies                     43     1       core_clk  core_take                                              0.0       0.0     0.179      0.223     0.222
ring crossing copy                   3      1       xing_clk  xing_take                                              0.0       0.0     0.004      0.006     0.005
ring synchronizers and toggles       15     1       mixed     none                                                   n/a       n/a     0.044      0.051     0.051
BIST sequencer                       55     1       core_clk  sequencer_enable, gated by u_clock_gate                0.0       100.0   0.229      0.001     0.281
BIST mode synchronizer               2      1       core_clk  none                                                   0.0       0.0     0.010      0.012     0.013
reset and run control                8      5       mixed     none                                                   n/a       n/a     0.020      0.025     0.025
===================================  =====  ======  ========  =====================================================  ========  ======  =========  ========  ========

The enables are the RTL signals of each module (``baryte_input``,
``baryte_rate_monitor``, ``baryte_lane_queue``, ``baryte_lane_head``,
``baryte_packer``, ``baryte_ring``, ``baryte_bist``). ``take_new[entry]`` is
``pop || (push_valid && !entry_valid[entry])``. The event horizon's
``event_seen`` also clears on ``dying``, and the ring shadow includes
``config_toggle``. The BIST sequencer's clock pins take 0.229 mW in BIST and
nothing on the workload, where its gate is closed. Its flops load in every
BIST cycle.

Only a few groups change often on the workload. The input word registers
load once a word period (4.2%, one core cycle in 24), the head entries twice
(8.3%, a push and a pop), and the held word once in eight crossings
(12.5%). The queue pointers, the drop counters, the error counters, the
snapshot and the configuration copies do not change in the window at all.

Gating estimate
---------------

The kit's typical Liberty has two integrated clock gates, ``sg13g2_lgcp_1``
(``latch_posedge``, 27.2 um2) and ``sg13g2_slgcp_1``
(``latch_posedge_precontrol`` with the test enable ``SCE``, 30.8 um2). The
flow keeps ``sg13g2_lgcp_1`` out of synthesis, and ``baryte_clock_gate``
wraps ``sg13g2_slgcp_1``. Each group with a single enable would get one such
gate for each copy. It would drive the group's leaf clock net, in place of
the leaf buffer's connection to those flops, with the existing enable on
``GATE`` and ``test_mode`` on ``SCE``. For each copy on each load:

* The flops' clock-pin power falls to the load share.
* The leaf net's switching below the gate falls to the load share. It is
  taken as the switching power of the leaf buffer that drives each flop
  today, divided by that net's pin count.
* The feedback multiplexer goes away. It is counted where a ``sg13g2_mux2``
  drives the flop's ``D`` and reads its ``Q`` (1,852 of the 3,199 flops in
  these groups). Where synthesis folded the enable into other gates nothing
  is counted.
* The gate costs its own internal power and leakage, and the charge of its
  ``CLK`` pin (4.98 fF) on the tree. Its internal power is that of the
  design's one ``sg13g2_slgcp_1`` (the BIST sequencer's), measured closed on
  the workload (1.789 uW) and open in BIST (3.547 uW), and interpolated at
  the load share. The leakage is 0.42 nW. On crossing and ring clocks the
  cost is scaled by the clock rate.

Figures are in mW.

=========================  =====  ========  ==========  ========  ========  ========  ========  ==========  ========  =====  ======
group                      gates  feedback  clock pins  leaf net  muxes     gate      saving    clock pins  leaf net  gate   saving
                                  muxes     workload    workload  workload  workload  workload  BIST        BIST      BIST   BIST
=========================  =====  ========  ==========  ========  ========  ========  ========  ==========  ========  =====  ======
input held word            16     255       0.389       0.110     0.022     0.015     0.506     0.445       0.126     0.014  0.557
input word event           16     282       1.214       0.362     0.026     0.044     1.559     1.267       0.378     0.042  1.602
input error counters       16     0         1.067       0.316     0.000     0.042     1.340     1.067       0.316     0.042  1.340
rate wait channel and tag  16     259       1.162       0.361     0.018     0.043     1.497     1.199       0.372     0.042  1.529
queue write pointers       16     90        0.531       0.180     0.000     0.042     0.669     0.531       0.180     0.042  0.669
queue read pointers        16     102       0.532       0.163     0.000     0.042     0.653     0.532       0.163     0.042  0.653
queue drop counter         4      0         0.133       0.040     0.000     0.011     0.162     0.133       0.040     0.011  0.162
head entries               48     272       2.382       0.780     0.056     0.134     3.084     2.598       0.851     0.127  3.322
head watchdog              16     0         0.000       0.000     0.000     0.071     -0.071    0.533       0.168     0.042  0.659
head event horizon         16     33        0.319       0.103     0.005     0.044     0.383     0.333       0.107     0.042  0.398
head refill horizon        16     10        0.319       0.107     0.001     0.044     0.383     0.333       0.111     0.042  0.402
packer active addresses    16     0         0.614       0.198     0.000     0.045     0.767     0.666       0.214     0.042  0.838
packer waiting addresses   16     160       0.663       0.195     0.002     0.043     0.818     0.667       0.197     0.042  0.821
packer slot word           1      0         0.036       0.013     0.000     0.003     0.045     0.054       0.019     0.003  0.070
ring shadow                1      33        0.017       0.006     0.000     0.000     0.022     n/a         n/a       n/a    n/a
ring snapshot              1      342       1.679       0.521     0.000     0.003     2.198     1.679       0.521     0.003  2.198
ring core copies           1      13        0.179       0.067     0.000     0.003     0.243     0.179       0.067     0.003  0.243
ring crossing copy         1      1         0.004       0.003     0.000     0.001     0.006     0.004       0.003     0.001  0.006
=========================  =====  ========  ==========  ========  ========  ========  ========  ==========  ========  =====  ======

The clock-pin, leaf net and mux columns are what goes away, and the saving
is their sum less the gate. A gate opens whenever its enable is asserted,
also when the value does not change, so these savings are upper bounds. For
the input error counters, for example, ``event_valid`` is asserted in 4.2%
of the cycles while no value changed in the window. The three largest savings are the same on both
loads:

==================  ========  =======
group               workload  BIST
==================  ========  =======
head entries        3.084     3.322
ring snapshot       2.198     2.198
input word event    1.559     1.602
==================  ========  =======

Together the groups with a positive saving come to 14.3 mW on the workload
(20% of 71.0 mW) and 15.5 mW in BIST (19% of 80.0 mW). The three head
entries of a lane loaded in the same cycles in the workload, so one gate a
lane on ``pop || push_valid`` would save about the same with 16 gates in
place of 48.

Gating does not pay, or has no enable to use, in these groups:

* The head watchdog reloads or counts down in every cycle at full rate
  (100%), so its gate would cost 0.071 mW and save nothing on the workload.
* Input sampling, the alignment counter, the ring chain and the rate
  counters load in every cycle of their clock by design.
* The rate pipeline, the rate write and history registers, the read
  captures, the BIST fan-out registers, the queue pipeline, the head valid
  bits and the merge and packer state have no enable in the RTL. A gate
  there needs a new enable, such as the stage valid bits of the rate
  pipeline, which is a design change and is not estimated here.
* The synchronizers and reset stages must see every edge.
* The ring shadow and crossing copy and the packer slot word save under
  0.05 mW each, below the accuracy of this estimate.
* The BIST sequencer is gated already.

Test and timing
---------------

``baryte_clock_gate`` ties ``SCE`` to ``test_mode``, so every new gate is
open for the whole of scan shift and capture and the chains keep their order
(specification, Units). In capture the gate is then open whatever the
enable, so faults in the enable logic can no longer be seen by scan. Tying
``SCE`` to ``scan_en`` instead would keep the enable tested in capture. The
``sg13g2_slgcp_1`` latches ``GATE`` while ``CLK`` is low, so the enable must
arrive a setup time before the rising edge at the gate, which comes earlier
than at the flops by the leaf stage (about 0.16 ns at the slow corner). The
release's worst ``core_clk`` setup slack is 0.320 ns at the slow corner
(``forced_choice`` of the merge), and ``pop``, which is part of
``take_new``, comes late from the merge compare. The head entry enables must
therefore be timed before that gate is built.

Not included, and not checked
-----------------------------

* Glitch power. The activity comes from zero-delay simulation, with 0.1 ns
  from clock to Q.
* The pads' own I/O supply. The pads' Liberty power mixes their core and
  3.3 V supplies. On the workload the pads take 18.6 mW, of which 18.4 mW
  is in the 14 output pads of the frame and its clock, with no board load
  set on the pins. The static IR check leaves this current out.
* The macros' figures rest on the kit's typical-only SRAM Liberty and are
  estimates.
* The activity files hold X. All 624 head entry flops go to X at times on
  the workload. An empty entry loads whatever push data is present, and that
  data then carries X, most likely from the queue macros, whose outputs stay
  X because they are never read. The 128 queue read capture flops hold X
  throughout on both loads, and the 128 rate read capture flops in BIST. How
  the power tool counts transitions through X was not checked.
* The nominal SPEF gives much more switching power than the extraction of
  the static IR check (platform rules, ideal clocks). That check reports
  41.09 mW and 70.84 mW without the pads, where this record has 52.38 mW and
  79.94 mW. Switching alone is 17.04 mW here against 5.35 mW there on the
  workload, in every group. Sign-off's own power item, with its own
  extraction and the window of 163,500 to 188,000 ns of the testbench's
  bist run, lies between the two at 75.1 mW, of which 8.2 mW is switching
  and 16.8 mW is clock power. Which extraction is nearer the silicon was not
  checked, nor whether the IR margin holds at the higher current, so the
  switching figures here are the highest of the three.
* The gating estimate assumes that the tree above each gate is unchanged and
  that the leaf buffers drive the same load. Enable timing, placement of the
  gates and the clock tree after gating were not checked.
* Five placement buffers (``place11338`` to ``place11342``) drive no load in
  the released layout. They have no parasitics and are counted with the
  units that drive them.
