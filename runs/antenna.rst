Antennas at the SRAMs
=====================

The flow's ``check_antennas`` and ``repair_antennas`` judge a net by the
LEF antenna values of its cells, and OpenROAD reads each SRAM as its LEF
abstract. The gates inside the macro and the macro's own wire to them are
drawn only in its GDS (``A_ADDR[5]`` of the 256x32 macro: 0.20 um2 of gate
and 13.3 um2 of Metal2 in its LEF, a ratio of 66 against the kit's 200).
A route that lands on an SRAM pin on Metal2 to Metal4 can therefore break
the rule in the GDS while the flow's check passes, and sign-off's antenna
item does not count the macro's inside either. How much of the LEF values
``check_antennas`` adds for a macro pin was not measured.

``make antenna`` checks the final GDS with a strict copy of the kit's
antenna deck, made at run time in the build folder. The kit's deck lets a
diode or a driver's diffusion anywhere on a net protect every gate at every
level. The copy counts it only from the metal level that joins it to the
gate, as the wafer is built, and it reads the gates and wire inside the
SRAM cells. ``scripts/antenna_report.py`` keeps one line per gate with the
first level over the limit, names the placed instance that holds it, and
fails on a metal ratio above 220 or on any other marker. Gates between 200
and 220 are listed as standing.

Diodes
------

``flow/diodes.tcl`` gives each SRAM input that a logic cell drives a
``sg13g2_antennanp`` on the nearest free site, fixed there, and each cell
input on an SRAM output a diode that detailed placement puts beside it. Tie
cells join their nets on Metal1, so tied inputs get none. Detailed
placement places the diodes before its first legalization, so that repair
sees their load. Each later stage that rebuffers nets (detailed placement
after repair, global routing and every ECO session) moves a diode that a new
buffer cut off from its pin onto the pin's net, and adds one where none
lies within reach. A diode counts for an SRAM pin within 30 um, since the
rows stop at the 20 um macro halo, and for a cell within 10 um.

.. list-table:: Diodes by stage, build of 71e5c52
   :header-rows: 1

   * - stage
     - added
     - moved to the pin's net
     - pins without a diode within reach
   * - detailed placement, before legalization
     - 1,034
     - 0
     -
   * - detailed placement, after repair
     - 0
     - 45
     - 0 of 1,064
   * - global routing, after repair
     - 10
     - 219
     - 7 after detailed routing
   * - ECO sessions (flow, shift, limits, hold, setup twice)
     - 46
     - 67
     - 7 on the final database

The 1,064 pins are 808 SRAM inputs and 256 cell inputs on SRAM outputs.
From detailed routing on, seven of them have no diode within the flow's
reach (30 um for an SRAM pin, 10 um for a cell). The final database's diode
report lists them, and the distance to each one's nearest diode was read
from that database:

- ``B_DIN[19]`` of ``u_core.g_group[1].u_rate.u_sram.u_macro``, 31.1 um;
- ``B_DIN[5]`` and ``B_DIN[2]`` of ``u_core.g_group[2].u_queue.u_sram.u_macro``,
  45.8 and 36.6 um;
- the D input of ``read_data[10]`` in ``u_core.g_group[2].u_rate.u_sram``,
  10.6 um;
- the D inputs of ``read_data[15]``, ``[12]`` and ``[3]`` in
  ``u_core.g_group[3].u_rate.u_sram``, 19.3, 11.3 and 10.5 um.

The three SRAM inputs' diodes stand fixed on the nearest free site that the
flow found, and from global routing on that site lay beyond reach. The four
flop inputs had a diode within reach after placement (farthest 9.7 um), and
legalization put each diode added for them later beyond reach. Each ECO
session adds one more diode for each of the seven, which again lands beyond
reach. That makes 1,090 diodes in all, beside the 211 that
``repair_antennas`` placed.

The diodes cost utilization. Detailed placement ends at 57.5% (674,788 um2
of cells), against 57.25% on ba62104 without them, and the floorplan check
fails on it as it did (runs/utilization.rst).

Checks
------

The probe of ``make antenna-probe`` (run in CI) draws a 300 um Metal2 wire
on an inverter's input and on ``A_ADDR[5]`` of a 256x32 SRAM, once bare
and once with a diode joined on Metal2 (24 um below the SRAM pin). The
check must report both bare wires and pass both guarded ones::

    FAIL metal Metal2 ratio 455.7 gate at (452.94, 449.38)
    FAIL metal Metal2 ratio 372.8 gate at (0.72, 2.63)
    probe: 2 faults on the bare inverter, 2 inside the bare SRAM, 0 elsewhere on the bare side, 0 on the guarded side

The SRAM's fault lies inside the macro, and its ratio is about 66 above the
wire's own, which is the macro's internal Metal2.

The die, on the final GDS of 71e5c52's build (``make antenna`` in
``make -k own-checks``, 1,510 s on four threads beside sign-off)::

    gates over the kit limit 0: 0 fail, 0 stand; other markers 0; unread markers 0
    ANTENNA PASS

Trials outside the tree ran the same check on the detailed-routed
databases of 6e65dad and 6d5ee6e, streamed without fill, and found no
marker either; 6e65dad's diodes lay up to 62 um from 90 of the pins.

``make antenna-stripped`` takes all 1,301 diode cells (the flow's 1,090 and
the 211 of ``repair_antennas``) out of the top cell of 71e5c52's final GDS
and runs the check again (1,177 s). It then fails on 93 gate polygons (an
input's n and p gates count apart), 81 of them above 220, on Metal2 to
Metal4 of buffers, delay cells, gates and flops, the worst a hold delay
cell at 1,584.8 on Metal3. None lies inside an SRAM, so on this route the
SRAM inputs would have met the rule without their diodes. The diodes are
there because the next route of any of these nets can put the fault back.

Not checked
-----------

- The GDS of release 1.1 has not been run through the strict check.
- Three SRAM inputs and four flop inputs on SRAM outputs of the final
  database have no diode within the flow's reach: their nearest diodes lie
  31 to 46 um and 10.5 to 19.3 um away. The strict check passes them.
- Diodes that a new buffer cut off from their pin and that no other pin
  could take stay on the buffers' input nets, where they protect only the
  buffer's gate.
