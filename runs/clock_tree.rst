Clock trees and the early SRAM clock
====================================

The first clock tree run took the detailed placement of this landing
(``place.odb`` before placement repair, 28,394 cells, worst ``core_clk`` slack
-2.63 ns with ideal clocks) into ``flow/cts.tcl`` with clusters of eight sinks,
50 to 100 um between buffers and ``sg13g2_buf_2/4/8``. The SRAM clock pins
were left on the register tree.

What the tool said
------------------

The builder balanced the eight macros (32 clock pins) and the clock gate of
the BIST engine as one "macro" sink beside 4,166 registers::

    [INFO CTS-0011]  Clock net "core_clk_core" for macros has 1 sinks.
    [INFO CTS-0011]  Clock net "core_clk_core_regs" for registers has 4166 sinks.
    [INFO CTS-0102]  Path depth 12 - 13
    [INFO CTS-0033] Balancing latency for clock core_clk
    [INFO CTS-0036]  inserted 0 delay buffers
    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sg13g2_inv_4.

The last line stops the builder unless ``-dont_use_dummy_load`` is given. A
second ``clock_tree_synthesis -clk_nets`` call for a separate SRAM net in the
same session stopped with ``CTS-0065`` (normalized LUT values out of range),
and ``repair_clock_nets`` on that net also rebuffered every register tree,
which put the register clock at 5.1 ns.

Diagnosis and fix
-----------------

The register tree is deep (pad 1.1 ns, root buffer 0.57 ns at the pad's slow
edge, then 12 to 13 buffer levels), so at the slow corner its registers see
the clock about 2.6 ns after the pin. The SRAM pins and the 55 registers behind
the BIST clock gate hang much nearer the pad. The script now takes the 32 SRAM
clock pins off the register net before the tree is built and gives them a small
tree of their own from the pad net: one ``sg13g2_buf_16`` beside the register
root, one ``sg13g2_buf_8`` between the two macros of each quadrant and one
``sg13g2_buf_4`` at each macro's clock pins. Each side branch (the SRAM tree
and the gated branch) then gets delay cells at its head, the longest of
``sg13g2_dlygate4sd3/2/1`` and ``sg13g2_buf_2`` that brings its mean slow-corner
arrival closer to the registers' mean less its target.

========================= ============ =========== ======= ================
branch                    sinks        lead before target  lead after
========================= ============ =========== ======= ================
SRAM clock pins           32           0.981 ns    0.70 ns 0.607 ns
BIST gated registers      55           1.155 ns    0 ns    -0.053 ns
========================= ============ =========== ======= ================

A lead is the registers' mean clock arrival less the branch's mean, both at
the slow corner with placement parasitics. Each step of the search inserts a
cell, times it and takes it out again if it does not help. With
``estimate_parasitics`` after every insertion a step took about three minutes,
and without it (the resizer updates the touched nets) a few seconds.

The frame ports are timed against ``frame_clk``, forwarded through the pads.
With the slow and fast corners in one session the first tree run reported
frame_d at -2.83 ns of setup and -1.80 ns of hold, with the slow data path
timed against the fast corner's pad and tree delays for the strobe. The
clock-tree, routing and fill stages therefore set those ports aside
(``set_false_path -to frame_d*`` in the session only) and the final reports
time them one corner at a time.

Result
------

=============================== =========== ===========
figure                          slow        fast
=============================== =========== ===========
setup WNS after the tree        -1.092 ns   2.759 ns
hold WNS after the tree         -0.705 ns   -0.349 ns
setup WNS after repair          -0.380 ns   2.759 ns
setup TNS after repair          -52.2 ns    0
hold WNS after repair           0.219 ns    0.047 ns
=============================== =========== ===========

Repair added 34 setup buffers, 309 hold buffers and 123 resized cells, and
the stage took 952 s on four threads. Every clock net keeps a fanout of eight
or less. The worst setup paths run from the queue read pointers of a group
through the occupancy compare and the merge select to the lane head entries
(``g_head[10].u_head.entry_data``), about 8.2 ns of logic after the tree. The
placement stage of this landing had no timing repair, so these figures are
for the back end's scripts, not for the design's closure.

Not covered: the lead is a mean over the macros, not checked per macro pin,
and it was judged with placement parasitics only.

Falling-edge port registers and slow clock pins
-----------------------------------------------

The first whole sign-off run (build of 6693837) failed ``clocks`` on two
counts::

    port_skew/func/slow_1p08V_125C/core_clk  0.97109 ns (at most 0.5),
        u_core.u_packer.launch_fall[12]$_DFFE_NN0P_/CLK at 3.215, mean 2.244;
        13 of 26 port registers over
    slew/func/typ_1p20V_25C  152.79 ps (at most 150),
        u_core.g_group[0].u_queue.u_sram.read_data[15]$_DFF_PN0_/CLK

Cause. The frame launch registers of the falling edge take ``core_clk``
through an inverter each, hung on the leaves of the register tree. The clock
pad passes a falling edge much later than a rising one (``u_pad_core_clk``
1.101 ns against 0.266 ns at the slow corner for the 0.5 ns input edge), so
these registers were clocked about 1 ns after the mean of the ``core_clk``
registers. The slew came from registers that the tree builder hung on nets of
its upper levels among the next level's buffers: on the clock tree database
``history1_address[3]`` read 0.277 ns and ``read_data[15]`` 0.182 ns of slew
at the slow corner with placement parasitics.

Fix, in ``flow/cts.tcl``. The inverters of the falling-edge ``core_clk``
registers move to a branch of their own from the pad net: an
``sg13g2_buf_8`` beside the register root and one ``sg13g2_buf_4`` for each
group of at most eight inverters. The branch is then aligned like the SRAM
and BIST branches, to a lead of 0 ns on the falling edge's arrival (the
rising arrival at the register less half a period). Every register clock
pin with more than 0.14 ns of slew at the slow corner then gets an
``sg13g2_buf_4`` of its own beside it.

On a trial of the stage (``STAGE_DIR=build/ctstrial``, placement
parasitics, slow corner)::

    [INFO FLW-0066] 14 falling-edge clock inverters moved to 2 branch buffers
    [INFO FLW-0063] falling edge: 14 sinks lead the registers by -0.120 ns (0.154 before, target 0.00)
    [INFO FLW-0067] 3 register clock pins over 0.14 ns of slew at the slow corner buffered
    [INFO FLW-0060] cts slow: setup WNS -0.044 TNS -0.044, hold WNS 0.141 ns
    [INFO FLW-0060] cts fast: setup WNS 2.834 TNS 0.000, hold WNS 0.049 ns

The falling-edge registers then arrive 2.76 to 2.84 ns after the clock edge
against a mean of 2.653 ns over the 4,431 rising-edge ``core_clk`` registers,
and the launch registers of the rising edge at 2.61 to 2.75 ns. The two slow
pins read 0.041 and 0.048 ns. The worst ``frame_d`` output setup at the slow
corner is 1.197 ns and the worst output hold 2.312 ns. The 14th register is
the divider flop of ``frame_clk`` on the falling edge, so the forwarded clock
and the data launched on that edge moved together. These figures use
placement parasitics. On the routed design the third whole sign-off run
read the worst port register 0.158 ns from its clock's mean (limit 0.5 ns
for core_clk) and a worst clock pin slew of 79 ps at the typical corner
(limit 150 ps); the falling-edge frame registers stood 0.11 ns from the
core_clk mean at the slow corner in the second run.
