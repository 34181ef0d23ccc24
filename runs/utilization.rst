Utilization after the late-head merge
=====================================

The late-head merge and its aged flags added 3,564 synthesized cells, and
the core outline is frozen at 1,700.64 by 1,701.0 um. The floorplan check
then read 57.7% utilization after placement repair on c344848, against the
planned 56% plus or minus 1 point::

    utilization 57.7% (cells 680209 um2, macros 987667 um2)
    FAIL utilization 57.7% is outside the planned 56% +-1 points

Meeting 57.0% takes at most 661,222 um2 of standard cells, so 19,000 um2
(2.8%) had to go without removing any logic. We counted the placed cells of
c344848 by master and traced where placement adds area:

- Scan flops take 386,000 um2 (6,080 ``sg13g2_sdfrbpq_1``), which no flow
  setting changes.
- 1,675 tie cells (12,157 um2) each tie a single SRAM pin (data, mask and
  BIST inputs held at one level), because ``repair_tie_fanout`` gives every
  load a cell of its own.
- Synthesis leaves 1,311 ABC buffers. Timing-driven placement removes none
  of them and adds 3,024 for the fanout limit of 8, and the scan stitch adds
  1,174 more, mostly for ``scan_en``.
- The buffer trees hold 5,227 buffers where trees of fanout 8 need 3,769 at
  least. Of the excess, 734 nets of nine to fifteen loads carry two buffers
  where one would do, ``scan_en`` carries 200 and ``core_rst_n`` 106.

Trials
------

Each trial ran synthesis or placement in a worktree of its own with its own
build folder, from c344848's synthesized netlist unless the row says
otherwise. Utilization is taken at global placement (after its repair and
the tie cells) and after placement repair (after scan and detailed
placement), both at the frozen outline. WNS is ``core_clk`` at the slow
corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - trial
     - cells at global placement (um2)
     - utilization, global
     - cells after placement repair (um2)
     - utilization after repair
     - WNS after repair (ns)
   * - c344848 as laid out
     - 671,653
     - 57.36%
     - 680,209
     - 57.66%
     - +0.011
   * - A: tie cells shared along each macro, up to 8 pins a cell
     - 661,086
     - 57.00%
     - 669,642
     - 57.29%
     - +0.011
   * - B: A, and ABC's buffers removed before placement
     - 660,071
     - 56.96%
     - 668,557
     - 57.25%
     - +0.046
   * - C: B, with ABC mapping for area (no delay target)
     - 660,634
     - 56.98%
     - 669,301
     - 57.28%
     - +0.002
   * - D: B, and every tree above the fanout limit rebuilt by hand at its least buffer count
     - 653,393
     - 56.73%
     - 667,184
     - 57.21%
     - -0.355
   * - E: as D, only for trees whose root has over 1.5 ns of slack
     - 661,117
     - 57.00%
     - 670,782
     - 57.33%
     - +0.046

Trial A shares the tie cells: ``repair_tie_fanout`` runs as before, and then
neighbouring pins of one level along each macro are joined in groups of
eight on the middle cell of the group. 216 cells stay and 1,456 go, and
placement and timing are unchanged. Trial B removes ABC's buffers before
timing-driven placement, whose own repair then buffers for the real wires.
It saves another 1,085 um2, and setup after placement repair improves from
+0.011 to +0.046 ns, since repair no longer works around ABC's buffers
(the worst path at global placement goes from -0.119 to -0.012 ns).

Trial C maps for area and comes out larger once repair has run, and slower
(-0.616 ns before setup repair against -0.222). Three synthesis variants
changed the mapped area by -890 um2 (``opt -full`` and ``share
-aggressive``), +3,822 um2 (``synth -noabc`` before the mapping) and +3,444
um2 (both).

Trials D and E build the least trees from placed positions: the loads
nearest the driver stay on it and the rest go to ``sg13g2_buf_1`` cells in
compact groups. Those trees ignore timing, and they drive long wires from
the smallest buffer. At global placement of trial D the worst ``core_clk``
path (a merge select) read -5.537 ns against -0.012 ns for trial B, and
recovery on the core reset -0.733 ns against +1.532 ns. Setup repair after
scan ended at -0.355 ns. Trial E kept the placer's trees where the root
has less slack. Its ``remove_buffers`` call, given the list of the other
trees' buffers, reported 12,921 buffers removed where placement had
inserted about 4,100, which was not traced further. Repair then inserted
1,737 buffers, and the trial ended larger than B. No trial reached 57.0%
after placement repair.

Result
------

A and B went into the flow at ba62104, and one ``make gds finish`` of that
commit from an empty folder laid the design out again (2026-12-24 05:19
to 08:19 UTC). The floorplan check on its placement reads::

    utilization 57.3% (cells 668557 um2, macros 987667 um2)
    FAIL utilization 57.3% is outside the planned 56% +-1 points

.. list-table::
   :header-rows: 1

   * - figure
     - c344848
     - ba62104
   * - utilization at global placement
     - 57.36%
     - 56.96%
   * - utilization after placement repair
     - 57.66%
     - 57.25%
   * - standard cells after placement repair
     - 35,174
     - 33,569
   * - setup WNS after global-route repair (ns)
     - -0.096
     - -0.178
   * - flow's final report, setup and hold (ns)
     - -0.136, +0.050
     - +0.005, +0.051
   * - sign-off setup and hold (ns)
     - +0.042, +0.074
     - +0.162, +0.057
   * - cell area at sign-off (um2)
     - 764,340
     - 752,726
   * - own checks on the build
     - all pass but the floorplan check at placement
     - all pass but the floorplan check at placement
   * - core power on the workload, BIST power (mW)
     - 24.118, 52.712
     - 24.441, 53.135

The best figure after placement repair is 57.25%, 0.25 points outside the
plan, about 7,300 um2 of cells. What limits it is the logic of the
late-head merge in the frozen outline. The rest is flops, their fanout
trees and the timing repair of the merge's one-cycle select, and the trials
above found no more to take from those without losing timing.

Not done: an RTL rewrite of the merge for area, since the design is
frozen apart from the repairs and each of its runs would have to pass
again, and a timing-aware tree builder of our own.
