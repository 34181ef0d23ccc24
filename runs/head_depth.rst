Lane head depth
===============

The lane head buffers are the one sizing parameter of the design, so we
synthesized and placed it at ``HEAD_DEPTH`` 1 to 4 to see which depth comes
nearest the estimate of about 31,000 placed cells. Each depth was built in its
own folder (``make place FLOW=build/depthN HEAD_DEPTH=N``) with the flow of
this landing: timing-driven global placement, ``repair_design``, detailed
placement, ``repair_timing -setup`` and detailed placement again. Scan flops
are swapped in but the chains are not stitched yet.

Synthesized cells are the standard cells of the netlist, without pads and
macros. Placed cells are the standard cells of ``place.odb`` after repair. No
fill or decap is placed at this stage. The slack is that of ``core_clk`` in the
func mode at the slow corner, with ideal clocks, 5% derates and 3% setup
uncertainty. Utilization is taken against the present 1,673 um core.

========== =========== ======= ========== ============ ========== ========== ===============
HEAD_DEPTH synthesized placed  cell area  utilization  WNS (ns)   TNS (ns)   side for 56%
                               (um2)                                         (um)
========== =========== ======= ========== ============ ========== ========== ===============
1          24,955      27,348  560,864    55.4%        +0.007     0.000      1,662.9
2          26,020      28,562  587,546    56.4%        -0.032     -0.283     1,677.2
3          27,897      30,719  613,772    57.3%        -0.159     -3.394     1,691.1
4          29,210      32,290  639,117    58.2%        -0.128     -0.601     1,704.4
========== =========== ======= ========== ============ ========== ========== ===============

``HEAD_DEPTH`` 3 comes nearest, 281 cells under 31,000. Each entry holds the
channel and tag of a hit, about 15 flops a lane and 240 in all, and brings its load
and select logic with it, so one more entry adds 1,200 to 2,200 placed cells.
Depth 4 lies 1,290 cells over the estimate and the planned depth of 2 lies
2,438 under it, so the estimate leaves room for a third entry. All four depths
meet the placement target of -0.42 ns on ``core_clk``.

At depth 3 the outline grows from 1,673 um to about 1,691 um
(``make outline``), which leaves a spine of about 288 um between the macro
pairs. The outline is set at RTL freeze from the chosen depth.

The worst ``core_clk`` path is the merge loop at every depth. At depth 3 it runs
from a queue read pointer of group 3 through the occupancy compare that makes
the lane's horizon hold, the merge's horizon masks and pop select, to a lane
head's valid flag (``g_head[3].u_head.entry_valid[1]``). The hold is used
unregistered on purpose, so that the merge never passes a hit that is still in
the queue. About 0.6 ns of that path is a string of five ``sg13g2_buf_1``
rebuffer cells that setup repair left on it.

Not covered: one placement per depth (no seed spread), no clock tree, no hold
repair (the worst hold slack is about -0.59 ns at the SRAM write data inputs,
for the tree's early macro clock and hold cells), and frame_d, which is not
judged against the ideal forwarded clock before the tree.

Bench runs at each depth
------------------------

Sign-off's bench builds the RTL as it stands, at depth 3. ``make
head-depths`` (mk/own.mk) builds the same bench with Verilator against a
copy of ``baryte_core.sv`` whose default ``HEAD_DEPTH`` is 1, 2 or 4, the only
line that differs (the recipe checks it), with behavioral pad and
clock-gate models of our own (tb/own/pad_models.sv), and runs all nine runs
at each depth with seed 1. Each build took about 55 s.

=========== ======== ======= ======== ====== ====== ====== ====== ===== =====
depth       workload latency resets   bist   masked burst  errors ring  phase
=========== ======== ======= ======== ====== ====== ====== ====== ===== =====
1           pass     pass    pass     pass   pass   FAIL   FAIL   pass  pass
2           pass     pass    pass     pass   pass   pass   pass   pass  pass
4           pass     pass    pass     pass   pass   pass   pass   pass  pass
=========== ======== ======= ======== ====== ====== ====== ====== ===== =====

At depth 1 the burst run lost 3,357 hits between groups 657 and 1343, with
255 counted late and 70 queue drops (21,333 bench errors), and the errors
run put hits in slots where the model had none from 118,936 ns and lost
9,842 hits with no counter to show them (53,395 errors). Depth 1 is
therefore not a working configuration of this RTL; the cause has not been
traced. The design is built and signed off at depth 3, which passes all
nine runs in sign-off's bench, and nothing in the RTL stops a build at
depth 1. The failing runs stay in the target as listed misses.
