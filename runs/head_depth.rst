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
copy of ``baryte_core.sv`` whose default ``HEAD_DEPTH`` is 1, 2, 3 or 4,
the only line that differs (the recipe checks it), with behavioral pad and
clock-gate models of our own (tb/own/pad_models.sv), and runs every bench
run at each depth with seed 1. Each build takes about 20 to 55 s, and the
target runs in CI.

Before the refill horizon (RTL of the frozen netlist) depth 1 failed two
runs. At depth 1 the burst run lost 3,357 hits between groups 657 and
1343, with 255 counted late and 70 queue drops (21,333 bench errors), and
the errors run put hits in slots where the model had none from 118,936 ns
and lost 9,842 hits with no counter to show them (53,395 errors).

=========== ======== ======= ======== ====== ====== ====== ====== ===== ===== ========
depth, RTL  workload latency resets   bist   masked burst  errors ring  phase horizons
=========== ======== ======= ======== ====== ====== ====== ====== ===== ===== ========
1, before   pass     pass    pass     pass   pass   FAIL   FAIL   pass  pass  no run
2, before   pass     pass    pass     pass   pass   pass   pass   pass  pass  no run
4, before   pass     pass    pass     pass   pass   pass   pass   pass  pass  no run
1, after    pass     pass    pass     pass   pass   FAIL   pass   pass  pass  pass
2, after    pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
3, after    pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
4, after    pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
1, forced   pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
2, forced   pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
3, forced   pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
4, forced   pass     pass    pass     pass   pass   pass   pass   pass  pass  pass
=========== ======== ======= ======== ====== ====== ====== ====== ===== ===== ========

The rows before are the nine runs of the bench as it stood at RTL freeze.
The rows forced are the RTL with the deadlock breaker of the section Forced
pops by period, on the same bench.
The rows after are the bench of this landing, whose burst and masked runs
gained episodes (lone-lane backlogs, a full queue) and which has a tenth
run, horizons. With the refill horizon, depth 1 passed all nine runs of the
earlier bench. The extended burst run fails at depth 1 with 4,188 errors
from group 2962: a lane revived seven periods ahead of a backlog that depth
1 drains more slowly than depth 3 spreads the heads past half the tag
range, and some hits leave 16 periods late without a count. The cycle trace
and cause are in the run record Surviving mutants and the bench. The
section Forced pops by period below gives the fix and the last row of the
table.

Cause at depth 1
~~~~~~~~~~~~~~~~

``make merge-probe PROBE_DEPTH=1`` binds a small probe into the core
(tb/own/merge_probe.sv) and prints, every 100 word periods of the burst and
errors runs, the pops, the cycles with a head but no pop, how many of those
were held by a lane with a busy queue and no head, and lane 0's queue
fill in each group. Full rate is 1,600 pops per 100 word periods. Before
the change, both runs went the same way once a stall had left every lane a
few hits behind.

.. code-block:: text

   burst   PROBE 239 us: 921 pops, 1300 cycles with heads and no pop, 1119 of them held by a busy lane with no head, queue 0 of each group 41 41 41 41
   burst   PROBE 259 us: 600 pops, 1800 cycles with heads and no pop, 1800 of them held by a busy lane with no head, queue 0 of each group 103 103 103 103
   burst   PROBE 279 us: 600 pops, 1800 cycles with heads and no pop, 1800 of them held by a busy lane with no head, queue 0 of each group 128 128 128 128
   errors  PROBE 139 us: 372 pops, 2028 cycles with heads and no pop, 1118 of them held by a busy lane with no head, queue 0 of each group 92 92 93 93
   errors  PROBE 179 us: 600 pops, 1800 cycles with heads and no pop, 1800 of them held by a busy lane with no head, queue 0 of each group 128 127 127 128

A pop empties a one-entry head for three cycles while its refill is read,
and the lane's horizon was invalid for as long as its queue was busy. Every
such lane held every other pop back, so the merge popped one hit every
four cycles, 6 a word period against 16 arriving. The queues filled to 128
entries, the 70 drops were counted, and the hits still queued waited far
longer than the 16 word periods of the tag range. Their tags then wrapped
into the groups being sent, which put hits into slots where the model had
none, and the packer took the rest as hits for a later group, so they were
lost without a count. The refill loop (pop, free entry seen, port A read,
registered DOUT, head) is four cycles, well inside a lane's word period of
24 cycles, so one lane at its full word rate was never the limit. The
limit was the merge waiting on every lane whose refill was in flight.

Fix
~~~

While a lane's queue is busy it now shows a refill horizon, the period
after its last popped hit (specification, Lane queues). A lane takes at
most one hit a period in period order, so nothing it still holds is older
than that. The merge lets the other lanes' hits of the popped period pass
and waits only for the next period's hits, so a backlog of 16 lanes drains
one period in about 19 cycles. A review of the new rule (design review R7
to R14) found that a dead lane with a busy queue never blocked, so a lane
now blocks while its queue is busy whether it is live or not. The same
probe after the change:

.. code-block:: text

   burst   PROBE 239 us: 1563 pops, 369 cycles with heads and no pop, 33 of them held by a busy lane with no head, queue 0 of each group 0 0 0 0
   burst   PROBE 459 us: 1428 pops, 957 cycles with heads and no pop, 68 of them held by a busy lane with no head, queue 0 of each group 0 0 6 0
   errors  PROBE 119 us: 1442 pops, 469 cycles with heads and no pop, 67 of them held by a busy lane with no head, queue 0 of each group 0 0 0 0
   errors  PROBE 139 us: 1438 pops, 419 cycles with heads and no pop, 51 of them held by a busy lane with no head, queue 0 of each group 0 0 0 0

The refill horizon added a select between two masks on the merge loop, and
the queue's hold drove it from the pointer compare, which took ``core_clk``
at global placement from +0.09 ns to -0.38 ns (path from
``g_group[2].u_queue.refill1_lane[1]`` through the hold and the masks to a
head entry). The hold is now registered, computed a cycle ahead from the
next pointers and refills, so it is the same value from a flop. An assertion
in the lane queue (``hold_matches_queue``) checks it against the queue state
in every bench run. With the refill issue left out of the next hold, it
failed the burst run at 33.2 us and the errors run at 126.9 us at depth 2.

Depth 3
~~~~~~~

The same cause needs a lane whose head runs empty while its queue is busy.
At depth 3 that takes three pops of one lane within the four cycles of a
refill, so only a lane far older than all the others can do it, and then
for one cycle in four. In the burst and errors runs at depth 3 the probe
finds no cycle held that way, before or after the change (``make
merge-probe PROBE_DEPTH=3``).

Not covered: seed 1 alone at each depth, and the probe counts lane 0 of
each group only for the queue fill.

Forced pops by period
~~~~~~~~~~~~~~~~~~~~~

The extended burst run failed at depth 1 because the deadlock breaker
popped the lowest valid lane whenever no head was oldest. Lanes 0 to 9
refilled and were popped again, while lanes 10 and 12 to 15 fell more than
64 crossings behind and then read as younger than every other head. The
breaker now takes the lowest lane among the heads of the oldest tag period,
with periods counted from the packer's group being sent less one watchdog
reload in periods, rounded up, and two more (specification, Merge). A held
head is then never ranked after a fresh one, and the lanes of one period
leave together.

A first version counted from a fixed six periods before the group being
sent. It passed the burst run at every depth but failed the errors run at
every depth with 2 errors:

.. code-block:: text

   ERROR at 537499.213 ns: group 2689 slot 0 holds lane 0 channel 11, not expected there
   ERROR at 756451.210 ns: 2 hits lost but 1 counted as dropped

That is the spread episode at a reload of 255 cycles. Lane 0's hit waited
about eight periods behind the group being sent, so the fixed start ranked
it last, the other two heads were forced out first, and lane 0's head was
left more than 64 crossings behind. Counting from one reload before the
group being sent ranks it first. With that start, ``make head-depths``
passes all ten runs at depths 1, 2, 3 and 4 (40 of 40, seed 1).

A review of the new rule with a harness of its own (design review R15 to
R17) showed that a stall longer than about 190 cycles can leave a head more
than 63 crossings behind the live horizons without any deadlock, so that it
leaves 16 periods late without a count. The breaker does not cover that
case, and reloads above 190 are no longer supported. In ``make place`` of
this RTL the breaker cost about 900 synthesized cells (30,373 against
29,446 in the clean build of the RTL before), and placement slack on
``core_clk`` was +0.211 ns against +0.107 ns, since its choice is
registered and stays off the pop loop.
