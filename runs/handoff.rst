Hand-off figures of the release build
=====================================

These are the project's own checks of the release build, the layout of
commit 231d63f built by ``make signoff`` in one build folder (run table,
release build), as ``make signoff`` ran them on 2026-12-21 between 13:18
and 13:45 UTC. Each figure is the script's own line. The simulations run on
the final netlist written from ``final.odb``, with the kit's cell models and
no timing.

Scan shift
----------

``make scan-sim`` sets ``test_mode`` and ``scan_en``, shifts a pattern into
every chain from its ``lane_d`` pin for 888 cycles at 20 MHz and compares
what leaves on ``frame_d``. Every chain passed, and the bits out are those
that had time to cross the chain.

.. code-block:: text

   chain 0: 808 flops, 80 bits out intact
   chain 1: 742 flops, 146 bits out intact
   chain 2: 742 flops, 146 bits out intact
   chain 3: 502 flops, 386 bits out intact
   chain 4: 742 flops, 146 bits out intact
   chain 5: 742 flops, 146 bits out intact
   chain 6: 742 flops, 146 bits out intact
   chain 7: 742 flops, 146 bits out intact
   SCAN SHIFT PASS: 8 chains, 5762 flops, 888 cycles at 20 MHz

The stitching step gave chain 0 to ``xing_clk``, chain 3 to ``ring_clk``
and the other six to ``core_clk`` (integration notes, Scan shift).

BIST
----

``make bist-sim`` raises ``bist_mode`` on the final netlist and runs the
March test on all eight macros at once, then reads ``bist_done`` and the
eight fail flags.

.. code-block:: text

   BIST NETLIST PASS: done 1, fails 00000000, 3500 core cycles in BIST

Static IR drop
--------------

``make ir-loads`` takes activity from the workload run (every lane at full
rate, 12 to 20 us) and from the BIST run of the final netlist, at the
typical corner with the final extraction, and solves both rails with the
pads' own current left out. The drop is then scaled by 1.25, against the
specification's 2% per rail. The worst instance is where the solver found
the largest drop, with its lower-left corner in um.

.. code-block:: text

   load      rail  power_mw    drop_mv drop_pct    x1.25_pct  worst_instance
   workload  VDD      41.09      6.000    0.500        0.625  clkbuf_leaf_246_core_clk_core_regs at (1040.2, 1349.5) um
   workload  VSS      41.09      4.998    0.416        0.521  clkbuf_leaf_555_core_clk_core_regs at (1303.7, 877.0) um
   bist      VDD      70.84      8.208    0.684        0.855  clkbuf_leaf_554_core_clk_core_regs at (1267.7, 877.0) um
   bist      VSS      70.84      6.421    0.535        0.669  clkbuf_leaf_555_core_clk_core_regs at (1303.7, 877.0) um
   IR LOADS PASS: heavier load bist (70.84 mW), limit 2.0% per rail at 1.25 times each load

On the heavier BIST load both rails are worst at leaf clock buffers at
(1267.7, 877.0) and (1303.7, 877.0) um, east of and below the die's centre
(1190.6 um). On the workload VDD is worst further north-west, at (1040.2,
1349.5) um.

Power by group
--------------

From the same sessions (``report_power``, typical corner), in mW. The pads
count here but not in the IR figures above.

============== ======== =====
group          workload BIST
============== ======== =====
sequential     24.9     25.1
combinational  1.6      0.1
clock          13.6     13.7
macro          1.0      31.9
pad            18.5     0.0
total          59.6     70.9
============== ======== =====

In BIST the macros take 45% of the power, and the logic outside the BIST
engine is held in reset. Sign-off's own power figure on its BIST activity
is 75.1 mW with the pads.

Density
-------

``make density`` runs the kit's density deck on the filled GDS and found
no marker. ``make density-report`` gives each layer's density as the deck
derives it (drawing and fill, less slits) over the 2,381.2 um prBoundary,
and over its 800 um windows at a 400 um step, 16 on the grid and 9 at the
top and right edges. GatPoly and the top metals have global rules only.

.. code-block:: text

   Layer      Global %  Global min %  Global max %  Window um  Lowest %  At um            Highest %  At um            Window min %  Window max %
   Activ         38.95         35.00         55.00  800/400       33.94  (1581.2, 400.0)      41.61  (0.0, 0.0)              25.00         65.00
   GatPoly       19.17         15.00             -  no window rule in the deck, global density only
   Metal1        45.01         35.00         60.00  800/400       42.34  (800.0, 800.0)       47.62  (1200.0, 400.0)         25.00         75.00
   Metal2        36.00         35.00         60.00  800/400       33.20  (0.0, 1581.2)        39.83  (1200.0, 400.0)         25.00         75.00
   Metal3        54.28         35.00         60.00  800/400       39.79  (800.0, 800.0)       57.27  (0.0, 1581.2)           25.00         75.00
   Metal4        54.71         35.00         60.00  800/400       43.19  (800.0, 800.0)       57.33  (0.0, 0.0)              25.00         75.00
   Metal5        50.50         35.00         60.00  800/400       36.81  (1200.0, 400.0)      52.42  (0.0, 1581.2)           25.00         75.00
   TopMetal1     48.49         25.00         70.00  no window rule in the deck, global density only
   TopMetal2     39.46         25.00         70.00  no window rule in the deck, global density only

Metal2 has the least room, 1 point above its global minimum. The report script
reads the deck's derivations, windows and limits at run time and stops
when they differ from what it expects. It was seen to fail on a test GDS
without TopMetal2, on a missing file and on a wrong top cell. Its figures
were compared with the deck's own on two test layouts, not on this GDS.
