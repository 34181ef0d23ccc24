Lane pin flops beside their pads
================================

Each of the 32 lane pins is sampled by ``xing_clk`` in a flop of its own
(``g_input[N].u_input.pin_sample``). Until this change the timing-driven
placer put those flops where their shift registers pulled them, 200 to
900 um inside the pad row. After global placement the flow now moves each
to the free row site nearest the middle of its pad's inner edge and fixes
it there (flow/pin_flops.tcl). A pad in front of a macro gets the nearest
row beside the macro's halo. The floorplan check holds every pin flop
within 10 um of the row nearest its pad, on the placed and on the final
database.

Placing the flops before global placement, as fixed cells, made the
timing-driven placer abort in its second timing iteration (an out-of-range
index in OpenSTA's ``requiredsSave`` during rebuffering, twice in a row on
the same input). Without the fixed flops, and with the flops moved after
global placement, the same netlist placed without fault, so the move comes
after it.

Results
-------

The floorplan check on the final database of the old layout (third whole
sign-off run) failed all 32 flops, the farthest 888 um beyond the row
nearest its pad. On the first clean build (commit bfc5a15) it passes:

.. code-block:: text

   lane pin flops: 32, farthest 7.560 um beyond the row nearest its pad (u_core.g_input\[1\].u_input.pin_sample\[0\]$_DFF_PN0_)
   check_floorplan: passed on build/flow/final.odb

Slack of the lane pins into their flops in the func mode, from the final
reports (``final_func_CORNER_lane.rpt``, the ``xing_clk`` group only):

============================ ============= ============= ============ ============
layout                       setup, slow   hold, slow    setup, fast  hold, fast
============================ ============= ============= ============ ============
old, flops placed freely     8.992 ns      2.104 ns      10.442 ns    2.003 ns
first clean build, at pads   8.740 ns      2.702 ns      10.396 ns    2.226 ns
============================ ============= ============= ============ ============

The slack barely moved, because the ECO puts delay cells in front of the
flops in both layouts. In shift mode the lane pins have no minimum input
delay (``lane_d[7:0]`` carry the scan-in), and the flops' D pins are still
timed there, so the shift session adds four to six ``sg13g2_dlygate4sd3_1``
cells to each pin path, 2.7 to 3.8 ns. With the flops at the pads those
cells replace the wire, and the board's budget now depends on them rather
than on placement. The specification's shift-mode port budget lets every
input change from 0 to 10 ns after the clock edge, so the minimum input
delay stays at 0 and the delay cells stay with it. Taking the D pins of the
pin flops out of shift-mode hold would remove them, but it needs a proof
that scan_en never lets those D pins capture in shift, and that is not
done.
