Integration notes
=================

Baryte is a complete die in IHP SG13G2 with 72 pads, about 2,353 um square
with its seal ring. It takes the reports of sixteen front-end chips on 32
lane pins and sends at most two strip addresses per crossing on a 13-bit
double data rate frame with a forwarded clock. The word and frame formats
are given in the specification, and the ports and the register ring in the
interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - view
     - content
   * - GDS
     - the die with pads, bond pads, seal ring and fill
   * - LEF
     - the die's outline and its pad pins
   * - Liberty
     - the die's interface timing at the slow and fast corners
   * - netlist
     - the final Verilog netlist with scan chains and pads
   * - SPEF
     - the extracted parasitics of the final netlist, per corner
   * - SDC
     - the constraints of each mode (func, bist and shift)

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
sets the schedule again. The clock pins are timed with a 0.5 ns transition
at the pad. Slower edges on ``core_clk`` delay its falling edge inside the
die further against its rising edge (up to about 1.06 ns at 1.2 ns), which
comes off the hold of slot 1 of the frame.

``rst_n`` is asynchronous and active low. Each clock domain leaves reset a
few edges of its own clock after ``rst_n`` rises, so the three clocks must
run when it is released. ``bist_mode`` is asynchronous too.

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

Test
----

Scan shift
   Set ``test_mode`` and ``scan_en`` to 1. The eight chains take
   ``scan_in[7:0]`` on ``lane_d[7:0]`` and give ``scan_out[7:0]`` on
   ``frame_d[7:0]``, and ``test_mode`` also forces the clock gates on and
   takes every domain reset straight from ``rst_n``. The scan clocks are
   the three pad clocks, each at 20 MHz in shift, with 10 ns of input and
   output delay on each side. No chain crosses a clock domain. The domains
   are not timed against each other, so a capture pulses one domain's
   clock at a time.

BIST
   Raise ``bist_mode``. The functional core is held in reset, and the
   engine runs March C- on all eight macros at once in about 3,100
   ``core_clk`` cycles (26 us). Keep ``bist_mode`` high until ``bist_done``
   reads 1, because a shorter pulse stops the run. The fail flags of the
   four rate macros and four queue macros and ``bist_done`` are read on the
   ring (status bits 440 to 448), and they are kept until the next run or
   ``rst_n``. When ``bist_mode`` falls, the core clears its rate tables and
   sets a new frame schedule, as after any core reset.
