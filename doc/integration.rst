Integration notes
=================

Baryte is a complete die in IHP SG13G2 with 72 pads. It takes the reports of
sixteen front-end chips on 32 lane pins and sends at most two strip
addresses per crossing on a 13-bit double data rate frame with a forwarded
clock. The word and frame formats are given in the specification, and the
ports and the register ring in the interface document.

The die is 2,381.2 um square with its seal ring. The core inside the pad
ring is 1,700.64 x 1,701.0 um, and its lower left corner lies at (340.32,
340.2) um from the die's. Both sizes are frozen and are those of the built
layout.

Release 1.1
-----------

Release 1.1 changes one ring field's behaviour. The core now takes
``watchdog_reload`` held between 26 and 190 cycles, so a written 0 to 25
takes effect as 26 and a written 191 to 255 as 190, while a read of the ring
still returns the value written (interface document, Watchdog reload). A
test program that writes a reload outside that range sees the watchdog and
the merge behave as at the bound, and one that reads the field back sees no
change.

The change was made in metal alone, on spare cells that release 1.0
already carried. The pads, the pinout, the die and core outline, the bond
pads, the clocks and resets, the scan chains and their order, BIST, and the
ports and pins of every hand-off view are those of release 1.0. The views
themselves are written again from the 1.1 layout, whose timing, parasitics
and power differ slightly in the register ring's logic.

Hand-off views
--------------

``make views`` writes the views into build/eco/views from the final
database of release 1.1, and ``make views-check`` reads each of them back once
with a tool that uses it. The timing and parasitic views cover the kit's
three corners, each on its own RC corner.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - content
     - read back by
   * - GDS
     - ``baryte_chip.gds``
     - the die with pads, bond pads, seal ring and fill, the GDS that
       sign-off judges
     - KLayout: one top cell ``baryte_chip``, 2,381.2 um square
   * - LEF
     - ``baryte_chip.lef``
     - the die's outline, the 72 bond pads as pins on TopMetal2 under their
       signal and supply names, and obstructions on every layer, on
       TopMetal2 outside the bond pad row
     - OpenROAD: size, 56 signal and 4 supply pins on 72 pads
   * - Liberty
     - ``baryte_chip_func_slow.lib``, ``_typ``, ``_fast``
     - the die's interface timing in the func mode, written by OpenSTA from
       the final netlist with the SPEF of the corner's RC, one corner a
       session
     - OpenSTA: the cell and its 60 pins
   * - netlist
     - ``baryte_chip.v``, ``baryte_chip_power.v``, ``baryte_chip_synth.v``
     - the final netlist without supplies (no bond pads, which have no
       model), the final netlist with supply connections and bond pads, and
       the synthesized netlist
     - Yosys: every cell a kit cell with its pins
   * - SPEF
     - ``baryte_chip_max.spef``, ``_nom``, ``_min``
     - parasitics of the final layout, extracted with the kit's maximum,
       nominal and minimum rules
     - OpenSTA with the final netlist: no loaded driver left out
   * - SDC
     - ``baryte_chip_func.sdc``, ``_bist``, ``_shift``
     - each mode's constraints as sign-off reads them, with the sourced
       files written in place
     - OpenSTA on the final database: every object found, four clocks
   * - pinout
     - ``baryte_chip_pinout.csv``, kept as doc/pinout.csv
     - pad instance, signal, direction, side, order, pad cell and bond pad
       centre of every pad
     - sign-off compares it with the kept copy

The slow corner (1.08 V, 125 C) uses the maximum RC, the typical corner (1.2
V, 25 C) the nominal and the fast corner (1.32 V, -40 C) the minimum. The
Liberty views give ``frame_clk`` arcs from ``core_clk``, its rising edge on
a rising and its falling edge on a falling ``core_clk`` edge. OpenSTA relates
them to ``frame_clk`` itself, which a reader drops, so the view script
relates them to ``core_clk``.

The final GDS goes with the BIST and scan shift simulations of the final
netlist and the IR drop and density figures of the same run.

Pads
----

Each side has 18 pads, four of them supplies. The order below is the one the
floorplan places, along each side in the direction given.

.. list-table::
   :header-rows: 1

   * - position
     - west, south to north
     - south, west to east
     - north, west to east
     - east, south to north
   * - 1
     - ``lane_d[13]``
     - ``lane_d[14]``
     - ``ring_din``
     - ``frame_d[0]``
   * - 2
     - ``lane_d[12]``
     - ``lane_d[15]``
     - ``ring_load``
     - ``frame_d[1]``
   * - 3
     - ``lane_d[11]``
     - ``lane_d[16]``
     - ``ring_dout``
     - ``frame_d[2]``
   * - 4
     - IOVSS
     - IOVDD
     - ``rst_n``
     - IOVDD
   * - 5
     - ``lane_d[10]``
     - ``lane_d[17]``
     - VDD
     - ``frame_d[3]``
   * - 6
     - ``lane_d[9]``
     - ``lane_d[18]``
     - VSS
     - ``frame_d[4]``
   * - 7
     - ``lane_d[8]``
     - ``lane_d[19]``
     - ``core_clk``
     - ``frame_d[5]``
   * - 8
     - VSS
     - VDD
     - ``xing_clk``
     - VDD
   * - 9
     - ``lane_d[7]``
     - ``lane_d[20]``
     - ``ring_clk``
     - ``frame_d[6]``
   * - 10
     - ``lane_d[6]``
     - ``lane_d[21]``
     - VDD
     - ``frame_clk``
   * - 11
     - VDD
     - VSS
     - VSS
     - ``frame_d[7]``
   * - 12
     - ``lane_d[5]``
     - ``lane_d[22]``
     - ``test_mode``
     - VSS
   * - 13
     - ``lane_d[4]``
     - ``lane_d[23]``
     - ``scan_en``
     - ``frame_d[8]``
   * - 14
     - ``lane_d[3]``
     - ``lane_d[24]``
     - ``bist_mode``
     - ``frame_d[9]``
   * - 15
     - IOVDD
     - IOVSS
     - ``lane_d[31]``
     - ``frame_d[10]``
   * - 16
     - ``lane_d[2]``
     - ``lane_d[25]``
     - ``lane_d[30]``
     - IOVSS
   * - 17
     - ``lane_d[1]``
     - ``lane_d[26]``
     - ``lane_d[29]``
     - ``frame_d[11]``
   * - 18
     - ``lane_d[0]``
     - ``lane_d[27]``
     - ``lane_d[28]``
     - ``frame_d[12]``

Lane ``k`` uses ``lane_d[2k+1]`` (word bits 15 to 8) and ``lane_d[2k]``
(bits 7 to 0). Inputs are ``sg13g2_IOPadIn`` cells and outputs
``sg13g2_IOPadOut30mA`` cells, timed with 10 pF of board load on every
output.

Supplies
   The core supply (VDD, VSS, 1.2 V) enters through five VDD and five VSS
   pads, one pair on the west, south and east sides and two pairs on the
   north side. The pad ring is supplied by IOVDD and IOVSS (3.3 V), one pair
   on the west, south and east sides. Every supply pad must be bonded,
   because the IR drop figures assume all five core pairs.

Power and board loads
---------------------

The core draws more in BIST than in function. The figures below are of the
release 1.1 build, with activity from the netlist simulations of that
layout, at the typical corner and without the pads (``make ir-loads``, run
record Release 1.1, metal-only ECO). They equal release 1.0's to the last
digit shown.

.. list-table::
   :header-rows: 1

   * - workload
     - core power
     - static IR drop at 1.25 times the load
     - source
   * - full-rate hits on every lane, nothing suppressed
     - 41.1 mW
     - 0.63% VDD, 0.52% VSS
     - ``make ir-loads``
   * - BIST on all eight macros at once
     - 70.8 mW (75.1 mW with the pads, sign-off power)
     - 0.86% VDD, 0.67% VSS, against the limit of 2%
     - ``make ir-loads``, sign-off power

The timing of the die assumes these board conditions at its pins:

.. list-table::
   :header-rows: 1

   * - pins
     - assumed
   * - every output
     - 10 pF of load
   * - ``lane_d``, ``rst_n``, ``ring_din``, ``ring_load``, ``test_mode``,
       ``scan_en``, ``bist_mode``
     - 1.0 ns transition at the pad
   * - ``core_clk``, ``xing_clk``, ``ring_clk``
     - 0.5 ns transition at the pad
   * - ``frame_d``
     - receiver needs 4.5 ns of setup before each ``frame_clk`` edge and no
       hold
   * - ``ring_din``, ``ring_load``, ``ring_dout``
     - 40 ns of input and output delay against ``ring_clk``

Clocks and reset
----------------

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - requirement
   * - ``core_clk``
     - 120.24 MHz
     - exactly three times ``xing_clk``, from the same source
   * - ``xing_clk``
     - 40.08 MHz
     - the crossing clock of the front-end chips, which launch the lanes on
       it
   * - ``ring_clk``
     - 10 MHz
     - free, asynchronous to the others

The phase between ``core_clk`` and ``xing_clk`` is free but must stay fixed
while the frame schedule is in use, because the schedule is set once from
the first word event after a core reset and then runs on ``core_clk``
alone. A phase step is counted in ``window_errors``, and a core soft reset
sets the schedule again. Edges on ``core_clk`` slower than 0.5 ns delay its falling edge inside the
die further against its rising edge (up to about 1.06 ns at 1.2 ns), which
comes off the hold of slot 1 of the frame.

``rst_n`` is asynchronous and active low, and the three clocks must run
when it is released. Each domain's reset synchronizer releases on the
second rising edge of its own clock after ``rst_n`` rises, or on the third
when ``rst_n`` rises just before an edge, so the ring takes its first shift
or load on the third or fourth rising ``ring_clk`` edge. The core and
crossing logic that a soft reset can hold leaves reset one edge later,
through the register that applies the soft reset. ``bist_mode`` is
asynchronous too.

The lanes are sampled by ``xing_clk`` with up to 12 ns of input delay and 2
ns of hold at the pins. ``ring_din`` and ``ring_load`` are sampled on the
rising edge of ``ring_clk`` and may change up to 40 ns after the previous
rising edge. ``ring_dout`` is valid 40 ns before the next rising edge.

The frame is sampled by the receiver with ``frame_clk``, slot 0 on the
rising and slot 1 on the falling edge. The die is timed for a receiver that
needs 4.5 ns of setup before each edge, and each slot is held for about 3 ns
after its edge.

Bring-up
--------

#. Power the die, start all three clocks, hold ``rst_n`` low and then
   release it. The ring holds its default configuration.
#. Start the front-end chips. Each lane finds its word boundary from the
   data and locks within about 24 word periods (4.8 us), usually 9 to 12.
   A lane that is not locked sends nothing to the merge.
#. The first word event after the core reset sets the frame schedule, and
   ``schedule_set`` reads 1. From then on each frame group carries the hits
   of one word period, at a fixed latency of under eight crossings.
#. Write the configuration by shifting 450 bits into ``ring_din``, bit 0
   first, and pulsing ``ring_load``. ``group_offset`` is used only when
   the schedule is set, so a new offset is loaded together with
   ``core_soft_reset`` at 1 and followed by a load with it at 0.
#. Read the status with two loads at least four ``ring_clk`` cycles apart
   and 450 shifts after the second, with ``ring_clk`` running throughout.
   Feed ``ring_dout`` back into ``ring_din`` while shifting, because the
   next load copies whatever the configuration fields then hold. On a
   healthy system every ``lane_dead`` bit and ``window_errors`` read 0.
#. A reset of the front-end chips restarts their crossing count, which the
   frame schedule does not follow, so such a reset is followed by a core
   soft reset. The lanes relock on the new count within about 30 word
   periods (6 us), well inside the 450 shifts (45 us) between the loads that
   set and clear ``core_soft_reset``, and the first event after the release
   sets a new schedule.

Test
----

Scan shift
~~~~~~~~~~

Hold ``bist_mode`` low and ``rst_n`` high, and set ``test_mode`` and
``scan_en`` to 1. ``test_mode`` takes every domain reset straight from
``rst_n`` and puts the chain ends on ``frame_d[7:0]``, and ``scan_en`` holds
every clock gate open, so the chains shift through gated flops too. In a
capture cycle, with ``scan_en`` low, each gate follows its enable, so the
enable logic is tested. Release 1.x opened its one gate on ``test_mode``
instead.
The three pad clocks are the shift clocks, each at 20 MHz from one time
base and in phase, with 10 ns of input and output delay on each side. Each
chain lies within one clock domain, so no chain crosses a domain. The
domains are not timed against each other, so a capture pulses one domain's
clock at a time.

.. list-table::
   :header-rows: 1

   * - chain
     - scan in
     - scan out
     - shift clock
     - flip-flops
   * - 0
     - ``lane_d[0]``
     - ``frame_d[0]``
     - ``xing_clk``
     - 808
   * - 1
     - ``lane_d[1]``
     - ``frame_d[1]``
     - ``core_clk``
     - 742
   * - 2
     - ``lane_d[2]``
     - ``frame_d[2]``
     - ``core_clk``
     - 742
   * - 3
     - ``lane_d[3]``
     - ``frame_d[3]``
     - ``ring_clk``
     - 502
   * - 4
     - ``lane_d[4]``
     - ``frame_d[4]``
     - ``core_clk``
     - 742
   * - 5
     - ``lane_d[5]``
     - ``frame_d[5]``
     - ``core_clk``
     - 742
   * - 6
     - ``lane_d[6]``
     - ``frame_d[6]``
     - ``core_clk``
     - 742
   * - 7
     - ``lane_d[7]``
     - ``frame_d[7]``
     - ``core_clk``
     - 742

The chains hold 5,762 flip-flops. The 114 first stages of the synchronizers
are left out. A bit shifted into a chain appears on its scan out after as
many shift cycles as the chain has flip-flops, so a full load takes 808
cycles (40.4 us). ``make scan-sim`` shifts a pattern through every chain of
the final netlist for 888 cycles and expects every bit out intact. The
lengths above are those of the release build, and the stitching step
prints them for each build, since they follow placement.

BIST
~~~~

The sequence below is the one the BIST run of the final netlist (``make
bist-sim``) applies.

#. Start all three clocks, hold ``test_mode`` and ``scan_en`` low, pulse
   ``rst_n`` low and release it.
#. Raise ``bist_mode``. The functional core is held in reset, and the
   engine runs March C- on all eight macros at once in about 3,100
   ``core_clk`` cycles (26 us).
#. Keep ``bist_mode`` high for at least that long (the run holds it for
   3,500 cycles), because a shorter pulse stops the run and ``bist_done``
   stays 0. Then lower it. The core clears its rate tables for 256 cycles
   and sets a new frame schedule, as after any core reset.
#. Read the results on the ring: two loads at least four ``ring_clk``
   cycles apart, then 450 shifts with ``ring_dout`` fed back into
   ``ring_din``.

.. list-table::
   :header-rows: 1

   * - ring bits
     - field
     - expected
   * - 47:0
     - configuration
     - reset values, unless written
   * - 443:440
     - ``bist_fail_rate[3:0]``
     - 0000
   * - 447:444
     - ``bist_fail_queue[3:0]``
     - 0000
   * - 448
     - ``bist_done``
     - 1

A fail bit of 1 names the macro of that group that failed. The results are
kept until the next run or ``rst_n``.
