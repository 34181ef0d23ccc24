Timing ECO on the routed database
=================================

The sign-off run on the routed database of the routing record missed setup in
the func and bist modes at the slow corner, the slew and capacitance limits on
some long nets, and hold in shift mode at every corner. ``flow/eco.tcl`` repairs
the routed database (``route.odb`` to ``eco.odb``) on extracted parasitics, in
two sessions with an extraction before each. This record covers its trial on a
copy of the routed database of 20:36 in ``build/eco``.

What sign-off reported
----------------------

::

    setup func, bist slow   -1.677 ns  stage2_address[7] to write_word[28], 18 endpoints
    max_slew    slow        51 misses, worst 3.09 ns against 2.507
    max_cap     slow        33 misses, worst place10432/X 431 fF against 300
    max_slew    typical     B_DIN[12] 0.52 ns, A_ADDR[7] 0.488 ns against 0.476
    hold shift  slow, fast  -1.90 ns, -0.83 ns  lane_d[7] to wait_period[3]/SCD, 39 endpoints

Cause
-----

The setup path runs through an ``sg13g2_o21ai_1`` that drives 0.188 pF at
2.8 ns of slew and an ``sg13g2_nand3_1`` that drives 0.158 pF at 2.2 ns. Both
cells have no stronger size in the kit, so only a buffer helps. The routing
stage repaired on global-route parasitics, which put these nets far below
their extracted load, and nothing repaired them afterwards. The slew and
capacitance misses are the same nets and weak ``place*`` buffers
(``sg13g2_buf_1`` at up to 431 fF). The SRAM inputs miss their own limit at
the slow corner too (0.88 ns against 0.595 at ``B_DIN[12]``), so the typical
misses follow from them.

In shift mode the scan-in ports ``lane_d[7:0]`` have a minimum input delay of
0 ns, and the first flop of each chain is clocked about 2.4 ns after the pad.
The flow constraints cut these paths, so no stage gave them delay. The same
mode also times the lane pins into their sampling flops' D inputs, which make
up the rest of the 45 endpoints.

Fix
---

Each repair session reads the SPEF of its input database, extracted with the
platform's rules in a session of its own, once per corner with the
capacitance scaled by 1.12 at slow and 0.88 at fast, as sign-off does. With
nominal capacitance the worst slow path read -1.090 ns, 0.6 ns better than
sign-off. The extracted figure is now -1.805 ns against sign-off's -1.677.

The first session uses the flow constraints. It strengthens every driver that
misses a slew or capacitance limit on the extracted parasitics (a weak buffer
becomes ``sg13g2_buf_4`` in place, another driver gets an ``sg13g2_buf_4``
beside it, and an SRAM input its own buffer beside the pin), then runs
``repair_design``, setup repair on every failing endpoint and hold repair.
``repair_design`` alone left the misses as they were, since it judges a net
by its placement estimate. The second session reads only the shift
constraints and puts ``sg13g2_dlygate4sd3_1`` cells in front of each failing
hold endpoint until both corners reach the 0.05 ns margin. ``repair_timing
-hold`` then takes what is left. Run alone on these endpoints it had not
passed the first one after ten minutes, because it legalized all 39,706 cells
after each buffer.

Each session ends with detailed placement, where the unchanged cells are
locked, the wires of the changed nets removed, incremental global routing,
detailed routing on eight threads and up to three rounds of antenna repair.

Two traps were met on the way. Without a parasitics source the resizer timed
its new nets with wire-load models (no wire at all), and reported -0.355 ns
that the routed nets would not keep. With the routed source it stopped on
``RSZ-0074`` (a net whose stored guides reach only some of its pins), so the
placement source is used for changed nets. ``insert_buffer`` without
``-buffer_name`` crashed with signal 11.

Tool lines
----------

::

    [INFO FLW-0060] eco_flow_start slow: setup WNS -1.805 TNS -9.103, hold WNS 0.217 ns
    [INFO FLW-0095] 33 weak buffers resized and 22 buffers inserted at limit misses
    [INFO RSZ-0038] Inserted 15 buffers in 10 nets.
    [INFO RSZ-0094] Found 37 endpoints with setup violations.
    [INFO RSZ-0032] Inserted 6 hold buffers.
    [INFO FLW-0060] eco_flow_repaired slow: setup WNS 0.059 TNS 0.000, hold WNS 0.217 ns
    [INFO FLW-0091] 146 changed nets unrouted

The shift session and the final extraction::

    [INFO FLW-0060] eco_shift_start slow: ... hold WNS -1.927 ns
    [INFO FLW-0096] 99 delay cells in front of 39 hold endpoints
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0060] eco_shift_repaired slow: setup WNS 4.535 TNS 0.000, hold WNS 0.059 ns
    [INFO FLW-0091] 32 changed nets unrouted
    [INFO FLW-0092] eco shift slow: setup WNS 4.538 TNS 0.000, hold WNS -0.159 ns

Antenna repair needed three rounds after the first session (20, 2, 1 and
then no violations) and one after the second (10, then none). The router
ended each round with no violation. The first session took 2,538 s and the
second 1,192 s on a loaded machine, most of it in the router's pin access
(about five minutes each time it runs), and each extraction about 30 s.

Results
-------

Figures come from one session per mode and corner on the extracted SPEF of
each database, frame ports included. The limit misses leave out the pad pins,
whose board load is judged by sign-off on its own.

=============== ================ ================ ================ ================
mode, corner    setup WNS before setup WNS after  hold WNS before  hold WNS after
=============== ================ ================ ================ ================
func, slow      -1.805 ns        0.013 ns         0.217 ns         0.216 ns
func, fast      2.148 ns         2.067 ns         0.043 ns         0.051 ns
bist, slow      -1.805 ns        0.013 ns         0.217 ns         0.216 ns
bist, fast      2.148 ns         2.067 ns         0.043 ns         0.051 ns
shift, slow     4.585 ns         4.538 ns         -1.924 ns        -0.159 ns
shift, fast     7.457 ns         7.457 ns         -0.841 ns        -0.100 ns
=============== ================ ================ ================ ================

Setup TNS at the slow corner went from -9.103 ns to 0. At the slow corner the
core pins missed 51 slew, 33 capacitance and 9 fanout limits before, as
sign-off counted, and 1, 1 and 2 after.

Open points of the trial
------------------------

These were the open points after the trial. The sections below close them:
shift hold, setup and the limits all passed in the third whole sign-off run.

- Shift hold still misses at a few endpoints (-0.159 ns slow, -0.100 ns
  fast, ``lane_d[0]`` to ``chain[106]/SCD`` the worst). The delay was sized
  on placement estimates of the new nets, and the extracted delay came out up
  to 0.2 ns short. A second shift round on the new extraction, or a larger
  margin for the delay cells, should close it.
- Func setup passes by only 13 ps at the slow corner on the flow's
  extraction. Sign-off has not been run on ``eco.odb``.
- Left on the core pins: ``B_BIST_ADDR[0]`` of the group 3 rate SRAM at
  0.61 ns against 0.595, ``place10542/X`` at 0.32 pF against 0.30, and
  ``fanout13881/X`` and ``fanout13880/X`` with 12 and 9 loads, made by
  ``repair_design`` in this round. The typical-corner SRAM slews were not
  timed here, since the flow loads only the slow and fast views.
- The trial ran on the routed database of 20:36. The stage has not been run
  through ``make`` on the routed database of 22:05.

Second round, through make
--------------------------

The stage then ran through ``make gds`` on the routed database of the
clock tree with the falling-edge branch, with two changes from the trial.
The delay cells in front of a shift hold endpoint now aim at 0.3 ns of
slack, not 0.05 ns, since the extracted delay came out up to 0.2 ns short of
the estimate. The endpoints are still those under the flow's 0.05 ns margin:
a first make run that also took every endpoint under 0.3 ns put 3,100 delay
cells on 3,000 scan paths that already met hold, and was stopped during its
routing. ``repair_design`` also runs again after setup repair, which in the
trial left two buffers of its own with 12 and 9 loads.

Tool lines::

    [INFO FLW-0060] eco_flow_start slow: setup WNS -1.627 TNS -5.502, hold WNS 0.209 ns
    [INFO FLW-0060] eco_flow_start fast: setup WNS 3.025 TNS 0.000, hold WNS 0.028 ns
    [INFO FLW-0095] 31 weak buffers resized and 17 buffers inserted at limit misses
    [INFO RSZ-0094] Found 52 endpoints with setup violations.
    [INFO FLW-0060] eco_flow_repaired slow: setup WNS 0.056 TNS 0.000, hold WNS 0.240 ns
    [INFO FLW-0060] eco_flow_repaired fast: setup WNS 3.006 TNS 0.000, hold WNS 0.055 ns
    [INFO FLW-0091] 132 changed nets unrouted
    [INFO FLW-0060] eco_shift_start slow: setup WNS 5.532 TNS 0.000, hold WNS -1.996 ns
    [INFO FLW-0060] eco_shift_start fast: setup WNS 7.436 TNS 0.000, hold WNS -0.873 ns
    [INFO FLW-0096] 140 delay cells in front of 39 hold endpoints
    [INFO FLW-0060] eco_shift_repaired slow: setup WNS 5.532 TNS 0.000, hold WNS 0.235 ns
    [INFO FLW-0060] eco_shift_repaired fast: setup WNS 7.436 TNS 0.000, hold WNS 0.057 ns
    [INFO FLW-0091] 32 changed nets unrouted

The flow session took 949 s and the shift session 711 s. The stopped make
run had already finished the flow session, so the shift session and the last
extraction of this round ran by hand with the same commands as the make rule,
after the rule's stamp of ``flow/eco.tcl`` was renewed; ``make gds`` then
took the result to the GDS.

Sign-off on the second round, and the limits session
----------------------------------------------------

The second whole sign-off run read the GDS of the second make round. It
passed ``slack`` (setup +0.142 ns, hold +0.021 ns over all modes and
corners), ``clocks``, ``constrained``, ``parasitics``, ``equiv``, ``rtl``,
``gatesim``, ``power``, ``ir``, ``drc`` and ``lvs``, and failed
``electrical`` on two pins::

    slew/func/slow_1p08V_125C: 2 pins over; worst _27811_/B1 2.536 ns (at most 2.507),
        _27810_/Y 2.533 ns (at most 2.507)

These read just under the limit on the flow's own extraction. A first fix
put margins into the flow session: slew judged at 2.25 ns
(``set_max_transition`` in the session only) and ``repair_design
-slew_margin 10 -cap_margin 10``. Run on the same routed database in a
separate folder, it cleared those two pins but left three others, which
``signoff run --only electrical`` found::

    capacitance/func/slow_1p08V_125C: 2 pins over; worst place10497/X 341.6 fF (at most 300),
        place10448/X 301 fF (at most 300)
    slew/func/slow_1p08V_125C: 1 pins over;
        worst u_core.g_group[3].u_rate.u_sram.u_macro/B_BIST_ADDR[0] 0.6026 ns (at most 0.5952)

Cause. The flow's extraction of that database gave the same figures
(net10497 at 341.4 fF, the SRAM pin at 0.605 ns), so the extraction was not
at fault. The net of ``place10497`` (an ``sg13g2_buf_1`` driving 907 um of
wire to another ``sg13g2_buf_1``) read 284 fF on the routed database and
340 fF after the flow session's routing round. Whether the session rerouted
this net itself or only its neighbours was not traced; the detailed router
is known to move neighbours' wires when it reroutes changed nets. Either
way, a limit judged before a routing round does not hold after it.

Fix. A third session, ``limits``, follows the shift session. It reads the
shift session's extraction with 25% more capacitance than nominal at the
slow corner (12% over sign-off's maximum RC), strengthens the driver of
every net that misses a limit there, leaving clock nets alone, repairs hold
under the flow constraints and reroutes the changed nets::

    [INFO FLW-0060] eco_limits_start slow: setup WNS -0.422 TNS -11.470, hold WNS 0.241 ns
    [INFO FLW-0095] 4 weak buffers resized and 7 buffers inserted at limit misses
    [INFO RSZ-0033] No hold violations found.
    [INFO FLW-0091] 15 changed nets unrouted

The setup figure is read with the extra capacitance and is not a sign-off
figure. The session took 934 s. ``signoff run --only
electrical,slack,clocks,crossings`` on the result passed all four (setup
+0.158 ns, hold +0.021 ns).

These sessions ran in ``build/eco2`` from a copy of the routed database, with
the committed scripts and the make rule's commands (``STAGE_DIR``), since the
whole run of the second round was still reading ``build/flow``. Their
databases and GDS were then copied into ``build/flow`` after the rule's
stamps were renewed, and ``make gds`` found nothing to rebuild.

Scan-in hold on extracted parasitics
------------------------------------

The first clean ``make signoff`` (layout of commit bfc5a15) met every timing
item but three: in shift mode the scan-in from ``lane_d[7]`` to the first
flop of chain 7 missed hold at every corner.

.. code-block:: text

   fail hold/shift/slow_1p08V_125C: -0.12041 ns (at least 0), lane_d[7] to u_core.g_group[2].u_queue.u_sram.read_data[27]$_DFF_PN0_/SCD; 1 of 12333 endpoints miss
   fail hold/shift/typ_1p20V_25C: -0.096046 ns (at least 0), lane_d[7] to ...read_data[27]$_DFF_PN0_/SCD
   fail hold/shift/fast_1p32V_m40C: -0.078185 ns (at least 0), lane_d[7] to ...read_data[27]$_DFF_PN0_/SCD

Cause. The pad of ``lane_d[7]`` is on the west side and the chain starts in
the south-east quadrant, so the shift session put three delay cells on a
long net. It sized them on estimates of the new nets and read +0.240 ns
(slow) and +0.055 ns (fast) after the repair. The extraction of that same
database gave -0.141 ns and -0.090 ns at the endpoint, so the three cells
came out about 0.4 ns short of their estimate. The limits session that
follows did not change the path (-0.164 and -0.098 ns on its extraction).

Fix. A last session, ``hold``, reads the limits session's database with its
own extraction and the shift constraints and adds delay cells where hold
is still under the margin, aiming at 0.3 ns as the shift session does. Only
the cells it adds are estimated. On a copy of the clean build's ECO
database it added two cells and rerouted one net:

.. code-block:: text

   [INFO FLW-0060] eco_hold_start slow: setup WNS 5.280 TNS 0.000, hold WNS -0.164 ns
   [INFO FLW-0060] eco_hold_start fast: setup WNS 7.425 TNS 0.000, hold WNS -0.098 ns
   [INFO FLW-0096] 2 delay cells in front of 1 hold endpoints
   [INFO FLW-0091] 1 changed nets unrouted
   [INFO FLW-0092] eco shift slow: setup WNS 5.280 TNS 0.000, hold WNS 0.251 ns
   [INFO FLW-0092] eco shift fast: setup WNS 7.425 TNS 0.000, hold WNS 0.055 ns

The last two lines are read from the extraction after the session. A
second clean build by make alone (commit e838649, its own empty folder) ran
the session with the same result (two cells, one net rerouted), and its
final reports, one mode and corner a session on the final extraction, read:

.. code-block:: text

   [INFO FLW-0080] final shift slow: setup WNS 5.415 TNS 0.000, hold WNS 0.245 TNS 0.000 ns
   [INFO FLW-0080] final shift fast: setup WNS 7.408 TNS 0.000, hold WNS 0.047 TNS 0.000 ns

against -0.130 and -0.113 ns in the first clean build. Func and bist read
the same as before (setup +0.347 ns slow, hold +0.047 ns fast). Sign-off has
not yet judged this layout: its whole run did not fit in the session.

Register clock pins on long clock wires
---------------------------------------

The build of the period-ordered deadlock breaker (commit c4aa299, made in
an empty folder) met setup and hold in every mode, but sign-off's clock
item failed at the typical corner:

.. code-block:: text

   fail slew/func/typ_1p20V_25C: 183.16 ps (at most 150), u_core.g_input[7].u_input.u_sync_toggle.stage1$_DFF_PN0_/CLK; 2 of 5876 pins over

Cause. The tree builder hung lane 7's first synchronizer stage on
``clknet_7_2_0_core_clk_core_regs``, a net of the tree's seventh level
whose other loads are six leaf buffers. The flop sits 260 um from that
net's ``sg13g2_buf_8``, at the far end of its wire. The clock stage buffers
every register clock pin over 0.14 ns at the slow corner, but on placement
estimates, which read this pin under that bound. The other pin was lane 8's
``pin_sample[1]`` on a level-5 net of the ``xing_clk`` tree.

Fix. A last ECO session, ``eco_clocks`` (flow/eco_clocks.tcl), reads the
hold session's database with its nominal extraction and the typical
Liberty, puts a ``sg13g2_buf_4`` beside every register clock pin over
140 ps, legalizes the new cells with every other cell locked, and routes
only the nets it split. It is a session of its own after the others, so
that their databases stand. On a copy of that build's ECO database:

.. code-block:: text

   [INFO FLW-0100] u_core.g_input[7].u_input.u_sync_toggle.stage1$_DFF_PN0_/CLK: 185.1 ps on clknet_7_2_0_core_clk_core_regs
   [INFO FLW-0100] u_core.g_input[8].u_input.pin_sample[1]$_DFF_PN0_/CLK: 172.1 ps on clknet_5_5_0_u_core.g_input[0].u_input.xing_clk
   [INFO FLW-0101] 2 register clock pins over 140 ps at the typical corner buffered
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The session took 8 min 40 s, nearly all of it in the detailed router's
first passes. The buffer adds about one cell delay to the two flops' clock.
The first is a synchronizer's first stage, and the second a lane pin flop
whose input keeps over 8 ns of setup slack, so neither path is near its
limit.

Since d6c18ff the clock pin session is followed by ``eco_setup``, two
rounds of setup repair by sizing and pin swaps on the extraction of the
last routed database (runs/merge_recovery.rst, Setup after the last
routing session).
