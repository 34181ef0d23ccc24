Release 1.1, metal-only ECO
===========================

Release 1.1 holds the core copy of the ring field ``watchdog_reload`` to 26
to 190 cycles (design review R8 and R15, runs/reload_bounds.rst). The RTL
change is a small block, ``baryte_reload_bound``, between the shadow register
``shadow[9:2]`` and the core copy ``watchdog_reload``. It lives as a patch in
eco/, which make applies to a copy of rtl/, so that rtl/ still builds release
1.0. The ECO puts that block into release 1.0's routed layout on spare cells,
and changes nothing but metal and vias.

The release build
-----------------

The figures of this record come from one ``make signoff`` in an empty build
folder, run from a clean checkout of commit 5f7429f on 2026-12-22 (02:37 to
07:34 UTC). Make alone built release 1.0's layout, checked it against
eco/release_1_0.digest, built the ECO, the views and the project's own
scripts (12,353 s of stage time), and ran the whole ``signoff run``.
``signoff run --release`` ran on the same build beside it (06:01 to 07:14
UTC). Both ended ``SIGNOFF PASS baryte_chip-eco: 33 passed; not applicable:
levels``.

The first release build, at commit c31cdb0, had been made in one folder in
two make steps (release 1.0's layout at 18abc40, then the rest), and its
whole run read a runs/signoff.csv taken from a trial. Among the build's
inputs, only the cases of reload_high and reload_low changed since then
(runs/reload_bounds.rst). This build repeats the first one exactly. The
ECO's final DEF has the same wiring digest (``53151d0c980ddc3b64248cff2a7f3449``
over 36,765 nets), the final timing reports of the flow and of the ECO are
line for line the same, the own scripts print the same lines, and of the
release run's 124 figures only the RTL bench's run time moved
(``rtl_simulation_s`` 13.9 s then, 17.8 s now, with the longer reload runs
on a busier machine). No figure of runs/signoff.csv moved, so the record was
not written again. The ECO also came out wire for wire the same as a trial
on a copy of the release 1.0 database (equal wiring digests, spare lists and
timing reports).

Release 1.0 rebuilt
-------------------

The start is release 1.0's layout, built by make alone in the empty build
folder (``make gds finish``, first at 18abc40 in 7,062 s of stage time, and
again within the ``make signoff`` of 5f7429f). ``scripts/layout_digest.py`` compares its final DEF with the record
of the release build that eco/release_1_0.digest keeps, and the ECO stage
refuses any other start::

    components 126916
    placement 32de745b84fa32ff49b17e26e501279c
    nets 36737
    wiring bd6596c581b2fbb77aee62632bcb5e6e
    DIGEST PASS: equal to eco/release_1_0.digest

Every cell is where it was and every wire is the same. The final timing
reports of the rebuild equal the release build's line for line (setup
+0.320 ns at func slow in the flow's own extraction), and runs/route.png came
out byte for byte the same. The digest script failed as it should on a copy
of the DEF with one antenna cell moved by one site (``DIGEST FAIL:
placement differ``), and with a reach of 50 um the stage stopped with
``no free spare sg13g2_inv_2 within 50 um of the patch centre``.

The logic that differs
----------------------

``eco/diff.py`` compares the changed module of both releases register by
register with Yosys's equivalence passes, then compares them again with the
added block replaced by plain wiring. The first run names the registers whose
next state differs, and the second proves that the block is the whole
change::

    baryte_ring: 1008 signals equal, 7 differ: watchdog_reload[0] ... watchdog_reload[6]
    baryte_ring with baryte_reload_bound replaced by bounded = written: 1015 signals equal, none differ
    u_core.u_ring.reload_bounded[0] replaces u_core.u_ring.shadow[2] at u_core.u_ring.watchdog_reload[0]
    ...
    u_core.u_ring.reload_bounded[6] replaces u_core.u_ring.shadow[8] at u_core.u_ring.watchdog_reload[6]

Bit 7 of the bound equals its input, so ``watchdog_reload[7]`` keeps its
logic. On a copy of the RTL with one more change in the ring
(``group_offset`` plus one) the script stopped with ``ECO DIFF FAIL: with
baryte_reload_bound taken out, group_offset[0] ... still differ, so the
block is not the whole change``.

The patch
---------

In the layout, each register's input cone is walked back from its D pin to
the pins that read the replaced shadow bit, through buffers and inverters.
Every cell on the way must feed that register alone. Seven pins move, one in
each cone. Registers that reset to 1 are built as a reset-to-0 flip-flop
between two inverters, so five of the shadow bits and four of the pins carry
complements. The block is mapped with the spare cells' masters alone, for the
inputs and outputs in the polarity that the layout holds::

    patch: 28 cells for !bounded[0], !bounded[3], !bounded[4], bounded[1], bounded[2], bounded[5], bounded[6]:
           4 sg13g2_a21oi_1, 3 sg13g2_and2_1, 5 sg13g2_inv_2, 6 sg13g2_nand2_1, 8 sg13g2_nor2_1, 2 sg13g2_o21ai_1

A spare group holds one cell of each of nine masters, so the eight NOR
gates need eight groups. Each cell first takes the free spare of its master
nearest the registers, and then cells move or swap while that shortens the
patch's nets. Nets longer than 200 um count four times their length. The
patch's nets come to 8,609 um of half perimeter, the longest 683 um, from
11,865 um at first. No spare within 400 um means the stage stops and names
the master it lacks.

.. list-table:: Spare cells used
   :header-rows: 1

   * - group
     - cells
     - position of the group (um)
   * - 41
     - inv_2, nand2_1, nor2_1, and2_1, a21oi_1, o21ai_1 (spare_41_0 to _5)
     - (1,181, 1,370 to 1,393), 49 to 72 um from the registers' centre
   * - 42
     - inv_2, nand2_1, nor2_1, and2_1, a21oi_1 (spare_42_0 to _4)
     - (1,184 to 1,202, 1,559 to 1,582)
   * - 32
     - inv_2, nand2_1, nor2_1, and2_1, a21oi_1, o21ai_1 (spare_32_0 to _5)
     - (994 to 1,010, 1,378 to 1,389)
   * - 50
     - inv_2, nand2_1, nor2_1, a21oi_1 (spare_50_0, _1, _2, _4)
     - (1,374 to 1,388, 1,378 to 1,385)
   * - 33
     - inv_2, nand2_1, nor2_1 (spare_33_0 to _2)
     - (1,068 to 1,070, 1,567 to 1,574)
   * - 40
     - nand2_1, nor2_1 (spare_40_1, _2)
     - (1,190 to 1,198, 1,196 to 1,200)
   * - 43
     - nor2_1 (spare_43_2)
     - (1,185, 1,760)
   * - 51
     - nor2_1 (spare_51_2)
     - (1,380, 1,642), 389 um from the centre

build/eco/reports/patch_spares.txt lists each cell with its position. The
chosen spares leave their tie nets, take the patch's nets, and every net
that gained or lost a pin loses its wires and is routed again, with the
incremental global router and the detailed router. That is 49 nets: 28
new ones, the eight shadow bits' nets and one inverted copy, and 12 tie
nets. The detailed router also moved the wiring of 8 nets beside them to
clear spacing, among them one core clock net
(``clknet_6_29_0_core_clk_core_regs``), which ``eco/net_changes.py``
lists. The router ended with 0 violations and the antenna check with none.

No diode may be added, so a gate that broke an antenna rule would take the
input of a free spare beside it on the same wire, and the net would be
routed again. That step was not needed in this build, so it has not run.
Two earlier trials show why the placement weighs long nets: with plain
distances two nets of 570 and 600 um broke the cumulative area rule (215 and
313 against 200), and the global router's layer jumpers, tried once before
detailed routing, left over 4,000 routing violations in the whole design.

Timing of the touched paths
---------------------------

Every path through a rerouted net, before (release 1.0) and after, worst
path per endpoint, in the func mode on extracted parasitics, one corner a
session (``make eco-paths``)::

    check endpoint                                          base slow  base fast   eco slow   eco fast
    setup u_core.u_ring.watchdog_reload[4]$_DFFE_PN1P_/D        7.218      7.866      2.942      6.210
    setup u_core.u_ring.watchdog_reload[3]$_DFFE_PN1P_/D        7.361      7.932      3.169      6.300
    setup u_core.u_ring.watchdog_reload[1]$_DFFE_PN1P_/D        7.377      7.936      3.512      6.389
    setup u_core.u_ring.watchdog_reload[2]$_DFFE_PN0P_/D        7.226      7.871      3.638      6.434
    setup u_core.u_ring.watchdog_reload[0]$_DFFE_PN1P_/D        7.378      7.938      3.815      6.490
    setup u_core.u_ring.watchdog_reload[5]$_DFFE_PN0P_/D        7.182      7.853      5.673      7.233
    setup u_core.u_ring.watchdog_reload[6]$_DFFE_PN0P_/D        7.153      7.840      6.216      7.455
    setup u_core.u_ring.watchdog_reload[7]$_DFFE_PN0P_/D        7.155      7.843      6.589      7.615
    setup u_core.u_ring.shadow[8]$_DFFE_PN0P_/D                96.058     96.618     95.623     96.444
    hold  u_core.u_ring.shadow[44]$_DFFE_PN0P_/SCD              0.480      0.161      0.849      0.291
    hold  u_core.u_ring.chain[2]$_DFFE_PN1N_/SCD                0.508      0.177      0.692      0.245

The shadow-to-copy paths are the ring_clk to core_clk crossing, bounded by a
maximum delay of one core period (8.3167 ns) and with no hold check
(constraints/crossings.tcl), so the patch's own nets have no hold path. They
lose up to 4.3 ns of their margin to the patch's 4 to 5 gates and its nets
between groups, and keep 2.94 ns at the slow corner. In the shift mode the
same bound makes this path the mode's worst setup path (+2.94 ns, against
+5.66 ns before). The other paths through the shadow nets gain load and keep
over 95 ns of setup, and their hold slack grows. build/eco/reports/paths.txt
has every endpoint. In the flow's own extraction the whole design keeps
release 1.0's worst paths (setup +0.320 ns at func slow, hold +0.066 ns at
fast).

Sign-off
--------

The release build's whole ``signoff run`` of signoff/baryte_chip_eco.toml
(from ``make signoff``) and ``signoff run --release`` on the same build both
ran with the 1.1 synthesized netlist as files.synth and release 1.0's final
database as the frozen start. The whole run ended ``SIGNOFF PASS
baryte_chip-eco: 33 passed; not applicable: levels``, its DRC with the
kit's extra rules (863 rules, 5,057 s). The release run ended ``SIGNOFF PASS
baryte_chip-eco: 33 passed; not applicable: levels``, with these lines among
them (runs/signoff.txt has all)::

    PASS  frozen       6 of 6 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 304 s
    PASS  faults       14 of 14 items passed, 1934 s
    PASS  record       20 of 20 items passed, 0 s

The frozen check found ports, placement, base layers, pins, pin order and
the outline unchanged, with 0 cells added, removed, resized or moved and 57
nets rerouted (the patch's 49 and the 8 beside them). No ``except`` entry was
needed. Equivalence proved all 5,876 registers' next states of the layout
equal to the 1.1 synthesized netlist. The first trial had failed it at
``watchdog_reload[0]`` to ``[4]``, which is how the stored polarity came to
light.

Worst slack by mode and corner, in ns, from the release run (sign-off's own
extraction, with 12% more and less capacitance at the slow and fast
corners). Total negative slack is 0 everywhere.

======= ============= ============= ============= ============= =============
mode    corner        setup WNS     setup TNS     hold WNS      hold TNS
======= ============= ============= ============= ============= =============
func    slow          +0.229        0             +0.220        0
func    typical       +1.591        0             +0.134        0
func    fast          +2.014        0             +0.082        0
bist    slow          +0.229        0             +0.220        0
bist    typical       +1.591        0             +0.134        0
bist    fast          +2.014        0             +0.082        0
shift   slow          +2.508        0             +0.220        0
shift   typical       +5.026        0             +0.134        0
shift   fast          +6.412        0             +0.082        0
======= ============= ============= ============= ============= =============

Against release 1.0, the slow corner's worst setup path and every hold path
are the same. At the typical and fast corners and in the shift mode the
worst setup path is now the patch's crossing, bounded at one core period
(release 1.0: +2.630 and +3.003 ns in func, +6.114 ns in shift slow).

The three worst setup paths at the slow corner and hold paths at the fast
corner of each mode, from the release run's timing reports
(``scripts/worst_paths.py``)::

    func setup at slow_1p08V_125C:
      +0.229  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.g_head[0].u_head.popped_period[2]$_DFFE_PN0P_  (core_clk)
      +0.232  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.u_merge.hit_valid$_DFF_PN0_  (core_clk)
      +0.239  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.g_head[0].u_head.entry_data[33]$_DFFE_PN0P_  (core_clk)
    func hold at fast_1p32V_m40C:
      +0.082  u_core.g_group[1].u_rate.stage1_address[6]$_DFF_PN0_ -> u_core.g_group[1].u_rate.stage2_address[6]$_DFF_PN0_  (core_clk)
      +0.085  u_core.g_group[0].u_queue.u_sram.u_bist.write_pattern[0]$_DFF_PN0_ -> u_core.u_bist.bist_wdata[0]$_DFFE_PN0P_  (core_clk)
      +0.092  u_core.g_group[0].u_rate.stage1_tag[0]$_DFF_PN0_ -> u_core.g_group[0].u_rate.stage2_tag[0]$_DFF_PN0_  (core_clk)
    bist setup at slow_1p08V_125C:
      +0.229  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.g_head[0].u_head.popped_period[2]$_DFFE_PN0P_  (core_clk)
      +0.232  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.u_merge.hit_valid$_DFF_PN0_  (core_clk)
      +0.239  u_core.g_head[5].u_head.entry_valid[0]$_DFF_PN0_ -> u_core.g_head[0].u_head.entry_data[33]$_DFFE_PN0P_  (core_clk)
    bist hold at fast_1p32V_m40C:
      +0.082  u_core.g_group[1].u_rate.stage1_address[6]$_DFF_PN0_ -> u_core.g_group[1].u_rate.stage2_address[6]$_DFF_PN0_  (core_clk)
      +0.085  u_core.g_group[0].u_queue.u_sram.u_bist.write_pattern[0]$_DFF_PN0_ -> u_core.u_bist.bist_wdata[0]$_DFFE_PN0P_  (core_clk)
      +0.092  u_core.g_group[0].u_rate.stage1_tag[0]$_DFF_PN0_ -> u_core.g_group[0].u_rate.stage2_tag[0]$_DFF_PN0_  (core_clk)
    shift setup at slow_1p08V_125C:
      +2.508  u_core.u_ring.shadow[5]$_DFFE_PN1P_ -> u_core.u_ring.watchdog_reload[4]$_DFFE_PN1P_  (path)
      +2.765  u_core.u_ring.shadow[5]$_DFFE_PN1P_ -> u_core.u_ring.watchdog_reload[3]$_DFFE_PN1P_  (path)
      +3.189  u_core.u_ring.shadow[8]$_DFFE_PN0P_ -> u_core.u_ring.watchdog_reload[1]$_DFFE_PN1P_  (path)
    shift hold at fast_1p32V_m40C:
      +0.082  u_core.g_group[1].u_rate.stage1_address[6]$_DFF_PN0_ -> u_core.g_group[1].u_rate.stage2_address[6]$_DFF_PN0_  (core_clk)
      +0.085  u_core.g_group[0].u_queue.u_sram.u_bist.write_pattern[0]$_DFF_PN0_ -> u_core.u_bist.bist_wdata[0]$_DFFE_PN0P_  (core_clk)
      +0.092  u_core.g_group[0].u_rate.stage1_tag[0]$_DFF_PN0_ -> u_core.g_group[0].u_rate.stage2_tag[0]$_DFF_PN0_  (core_clk)

Own checks on the 1.1 layout
----------------------------

``make signoff`` ran the project's own scripts on build/eco before the whole
run, and all passed::

    FOUR STATE PASS: 34715 checks, 4563 frame_clk rises, 4154 valid slot 0, 16925 core cycles
    BIST NETLIST PASS: done 1, fails 00000000, 3500 core cycles in BIST
    SCAN SHIFT PASS: 8 chains, 5762 flops, 888 cycles at 20 MHz
    PASS signal wiring on Metal1 to Metal5 only
    check_floorplan: passed on build/eco/final.odb
    DENSITY PASS: no marker
    IR LOADS PASS: heavier load bist (70.84 mW), limit 2.0% per rail at 1.25 times each load

    load      rail  power_mw    drop_mv drop_pct    x1.25_pct
    workload  VDD      41.09      6.000    0.500        0.625
    workload  VSS      41.09      4.998    0.416        0.521
    bist      VDD      70.84      8.208    0.684        0.855
    bist      VSS      70.84      6.421    0.535        0.669

The head depths ran 48 of 48 bench runs at depths 1 to 4, and every view
was read back (GDS, LEF, Liberty at three corners, three netlists, SPEF at
three RC corners, SDC of each mode). The IR figures equal release 1.0's in
runs/handoff.rst. The fill drawn again around the new wires leaves every
layer's density as in release 1.0 except Metal3 (54.26% globally against
54.28%, lowest window 39.64% against 39.79%) and Metal5 (lowest window
36.82% against 36.81%), all inside the deck's limits
(build/eco/reports/density_windows.txt).

What was not done
-----------------

The antenna step for a gate that breaks a rule after routing has not run on
a real violation. The patch's paths were timed in the func mode by the
project's own sessions; the other modes rest on sign-off. Three trial runs of
the stage came before this one: one with the registers' stored polarity
ignored, which sign-off's equivalence check failed at ``watchdog_reload[0]``
to ``[4]``, one whose routing broke the antenna rule, and the jumper trial
above.
