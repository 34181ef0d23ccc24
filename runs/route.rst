Routing
=======

The first routed run took the clock-tree database of the clock tree record
(``cts.odb``, worst slow setup -0.380 ns with placement parasitics) through
``flow/route.tcl`` and ``flow/finish.tcl``. Spare groups and decap are placed
first, then global routing on Metal2 to Metal5 with layer adjustments of 0.65,
0.5, 0.15 and 0.15, antenna repair, and detailed routing on eight threads.

Spares and decap
----------------

::

    [INFO FLW-0070] 648 spare cells in 81 groups for 29965 logic cells (2.16%)
    [INFO FLW-0071] farthest logic cell from a spare group: 139.4 um
    [INFO FLW-0073] 5575 decap cells, 63954 um2, 10.2% of 629118 um2 of cells, in 198 of 198 tiles with room

Routing figures
---------------

::

    Total          2091240        242144           11.58%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2353104 um
    [INFO GRT-0006] Repairing antennas, iteration 3.
    [INFO GRT-0012] Found 0 antenna violations.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 1773191 um.

Global routing needed five extra iterations and ended with no overflow. Antenna
repair at global routing inserted 66 jumpers over three rounds. After detailed
routing ``check_antennas`` found seven nets, one more round of repair and
routing cleared them, and the router ended with no violation. Detailed routing
took 14:50 the first time and 4:02 the second, and the stage 1,709 s.

Timing
------

The final reports read the extracted SPEF in one session per mode and corner.

=============== =========== =========== =========== ===========
mode, corner    setup WNS   setup TNS   hold WNS    frame ports
=============== =========== =========== =========== ===========
func, slow      -1.128 ns   -44.3 ns    0.118 ns    1.355 ns
func, fast      2.095 ns    0           -0.017 ns   2.095 ns
bist, slow      -1.128 ns   -44.3 ns    0.118 ns
bist, fast      2.095 ns    0           -0.017 ns
shift, slow     4.978 ns    0           -1.290 ns
shift, fast     7.407 ns    0           -0.609 ns
=============== =========== =========== =========== ===========

The worst func path runs inside the rate monitor of group 2 (write address to
write word). An ``sg13g2_o21ai_1`` drives 0.142 pF at 2.1 ns of slew and an
``sg13g2_buf_1`` 0.171 pF, which costs about 3 ns. The routed nets are longer
than placement estimated, and the flow had no repair after global routing. The
shift-mode hold misses are the lane pins into their sampling flops, timed
against the tree's clock with zero input delay in the shift constraints.

A session with both corners loaded read +1.283 ns of slow setup after
``extract_parasitics``, against -1.128 ns one corner at a time: the slow corner
there was timed without the extracted parasitics. The finish stage therefore
reports timing only from single-corner sessions.

Fix
---

``flow/route.tcl`` now runs ``repair_design`` and setup and hold repair on
global-route parasitics, each followed by incremental global routing and
detailed placement, before antenna repair.

Second run
----------

With repair on global-route parasitics the same clock-tree database gave::

    [INFO FLW-0060] global_route slow: setup WNS -1.143 TNS -268.234, hold WNS 0.232 ns
    [INFO RSZ-0038] Inserted 7 buffers in 9 nets.
    [INFO RSZ-0040] Inserted 70 buffers.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    [INFO FLW-0060] global_route_repaired slow: setup WNS -0.469 TNS -83.670, hold WNS 0.250 ns

Global routing again ended without overflow (11.6% of the derated resources,
2,361,355 um), detailed routing with no violation and no antenna violation
after three rounds, and the stage took 3,129 s on a loaded machine.

=============== =========== =========== =========== =========== ===========
mode, corner    setup WNS   setup TNS   hold WNS    before      frame ports
=============== =========== =========== =========== =========== ===========
func, slow      -1.064 ns   -22.7 ns    0.042 ns    -1.128 ns   1.383 ns
func, fast      2.106 ns    0           -0.035 ns   2.095 ns    2.106 ns
shift, slow     4.966 ns    0           -1.320 ns   4.978 ns
shift, fast     7.400 ns    0           -0.624 ns   7.407 ns
=============== =========== =========== =========== =========== ===========

(bist equals func at both corners.) TNS halved, but the worst path is the same
rate-monitor path: after extraction its ``sg13g2_a22oi_1`` drives 0.168 pF
and its ``sg13g2_a221oi_1`` 0.127 pF, at 2.2 and 2.5 ns of slew, while
``repair_design`` on global-route parasitics found only nine slew
violations in the whole design. The extracted report lists 30 slew and
capacitance misses on core nets, so the global-route estimate is far below
the extracted wire load on some nets. That remains open (repair on the
extracted parasitics, as an ECO round).

Layout checks
-------------

``signoff run ... --only placement,macros,grid,routing,antenna`` on the first
run's database:

=========== ====== ===================================================
check       result cause
=========== ====== ===================================================
placement   pass   30,840 placed cells, 57.9% utilization
macros      pass
grid        fail   1,620 supply pins of spare and tie cells on no net
routing     fail   56 signal ports on TopMetal2 bond pads, above Metal5
antenna     pass
=========== ====== ===================================================

The spare cells were set dont_touch before ``global_connect``, which then left
their supply pins alone. The script now connects them first, and on the second
run's database grid passed (11 of 11) with the rest unchanged. The router's
checker found no marker (``router_violations`` 0), with no opens or shorts.
The top-layer failure comes from the pad ring: every signal port is the bond
pad's TopMetal2 shape, which the routing limit of Metal5 counts as a net above
Metal5.

.. image:: route.png
