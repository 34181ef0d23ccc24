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
