Metal, poly and active fill
===========================

The fill is drawn by ``scripts/fill_gds.py`` into the top cell of the streamed
GDS, together with the kit's seal ring, and judged with the kit's density deck
(``make density``). We first ran it on a GDS streamed from the placed DEF of
this landing (no routing), to settle run time and density before the routed
database existed.

First run
---------

The first version cut the die into 200 um tiles and, for every tile and
layer, read all shapes below the top cell, built the candidate boxes one by
one and kept those inside the allowed area::

    Activ: 48876 fill shapes
    GatPoly: 51205 fill shapes
    Metal1: 105165 fill shapes
    ...
    wrote build/be/gdstest/final.gds in 1186 s

The kit's density deck then gave::

    Activ      Density % = 38.36%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 12.00%  [Min = 15.00%]
    Metal1     Density % = 36.92%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 37.62%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 52.90%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 52.95%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 48.06%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 49.67%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 40.23%  [Min = 25.00%,  Max = 70.00%]

Diagnosis and fix
-----------------

Most of the 20 minutes went into reading the SRAM and pad layouts, whose area
is kept out of the fill anyway, and into building boxes in Python. The script
now skips those cells when it reads shapes, takes active and poly clearances
from the top cell alone (both stay outside every cell outline), and uses
240 um tiles, a multiple of every pitch but the top metals', so that each
pattern is built once and moved from tile to tile. The same run then took
547 s.

GatPoly missed its global minimum because the kit's pattern (5 x 1.4 um boxes
every 10 x 2.5 um) covers only 28% of the free area, and the free area is the
ring outside the core. The pattern is now 5 x 1.4 um every 6 x 2.4 um (49%),
with 1.0 um between boxes against the 0.8 um minimum.

Result
------

The kit's density deck on the placed design's GDS, before and after:

=========== ======== ======== ============
layer       before   after    rule
=========== ======== ======== ============
Activ       38.36%   38.26%   35 to 55%
GatPoly     12.00%   16.49%   15% or more
Metal1      36.92%   36.92%   35 to 60%
Metal2      37.62%   37.62%   35 to 60%
Metal3      52.90%   52.90%   35 to 60%
Metal4      52.95%   52.95%   35 to 60%
Metal5      48.06%   48.06%   35 to 60%
TopMetal1   49.67%   48.77%   25 to 70%
TopMetal2   40.23%   39.51%   25 to 70%
=========== ======== ======== ============

After the change the deck reported no marker, local 800 um windows included
(322 s on three threads). Metal1 and Metal2 stayed within 2.7 points of their
minimum.

Routed design
-------------

On the first routed database (stream 11 s, seal ring 6 s, fill 1,119 s,
density deck 546 s) the deck reported four markers::

    Metal2     Density % = 30.86%  [Min = 35.00%,  Max = 60.00%]
    M2Fil.h  window_bbox_um : (800.000,800.000) - (1600.000,1600.000)  ratio_percent : 21.412
    M3Fil.h  window_bbox_um : (400.000,800.000) - (1200.000,1600.000)  ratio_percent : 24.751
    M3Fil.h  window_bbox_um : (800.000,800.000) - (1600.000,1600.000)  ratio_percent : 22.332

So M2.j, M2Fil.h and M3Fil.h failed. A map of the die in 200 um squares
showed where. In the logic between the SRAM rows the routed Metal2 covers
10 to 16% and the fill added only 2 to 5%, and Metal3 looked the same. The
free area there is not small. In one 200 um square of logic, 37% of the area
lies more than 0.42 um from any Metal2 wire, and 28% is wide enough for a
1 um box. But it comes as narrow channels between the upright Metal2 wires,
broken every few microns by via pads, and a fixed grid of 1 um boxes every
2.5 um seldom lines up with a channel. The grid also keeps 1.5 um between
boxes where the kit asks for 0.42 um (M2Fil.b).

A pass of 0.6 x 2.6 um strips had been tried before and dropped for its run
time. It would also have broken the 1 um minimum fill width (M2Fil.a1).

Fix
---

Every metal layer keeps its large boxes, and the small-box grid gives way to
a band fill. The free area of a tile is cut into bands across the routing
direction (rows for Metal2 and Metal4, columns for Metal1, Metal3 and
Metal5), 2 um high and 0.42 um apart. In each band, every blocked piece is
widened to the band's full height, and each remaining stretch of 1 um or
more becomes a box, split into pieces of at most 5 um (MFil.a2). A second
pass of 1 um bands takes what is left. The bands keep the grid's own
spacing to the large boxes. With only 0.42 um there, Metal3's 2 um gutters
took strips of their own and brought its global density to 59.6%, next to
the 60% maximum.

At first only Metal2 and Metal3 had bands. The flow's newer routed database
then failed M4Fil.h at 24.92% and M5Fil.h at 24.46% and 24.72% in central
windows, with the old fill on those layers, so every metal layer now has
them.

The kit's main deck, run on its fill tables alone, also found 178 TM1Fil.c
markers, which the fill had carried from the start. TopMetal1 fill came
within 2.1 um of the pads' own TopMetal1, because pads are not read for
their shapes and were kept out by only 1 um. The top metal keep-out around
pads is now the full 3 um.

The tiles now run in four forked workers. The whole fill took 111 to 154 s
on this machine, against 1,119 s before.

Routed result
~~~~~~~~~~~~~

The kit's density deck on the old routed GDS, with the first fill and with
bands on Metal2 and Metal3, and on the flow's newer routed GDS, with bands
on Metal2 and Metal3 (the flow's own fill step) and with the final fill
(bands on every metal layer, 3 um top metal keep-out at pads, 490 s on four
threads):

=========== ========= ========= ========= ========= ============
GDS         old       old       new       new
bands       none      M2, M3    M2, M3    M1 to M5  rule
=========== ========= ========= ========= ========= ============
Activ       38.83%    38.83%    38.93%    38.93%    35 to 55%
GatPoly     17.80%    17.80%    17.81%    17.81%    15% or more
Metal1      37.45%    37.45%    37.41%    45.29%    35 to 60%
Metal2      30.86%    36.79%    36.30%    36.30%    35 to 60%
Metal3      47.24%    55.06%    54.46%    54.46%    35 to 60%
Metal4      49.74%    49.74%    48.97%    54.84%    35 to 60%
Metal5      45.71%    45.71%    45.06%    50.47%    35 to 60%
TopMetal1   48.77%    48.77%    48.78%    48.49%    25 to 70%
TopMetal2   39.51%    39.51%    39.50%    39.46%    25 to 70%
markers     4         0         3         0
=========== ========= ========= ========= ========= ============

The central windows that had failed came to these figures:

======= ========================== ========= =========
layer   window (um)                before    after
======= ========================== ========= =========
Metal2  (800,800)-(1600,1600)      21.41%    37.59%
Metal3  (400,800)-(1200,1600)      24.75%    44.47%
Metal3  (800,800)-(1600,1600)      22.33%    43.01%
Metal4  (800,800)-(1600,1600)      24.92%    44.48%
Metal5  (800,1200)-(1600,2000)     24.46%    40.17%
Metal5  (800,800)-(1600,1600)      24.72%    42.01%
======= ========================== ========= =========

Window figures come from the merged drawn and fill shapes of each window,
which reproduce the deck's own figures before the change.

The kit's main deck, limited to the tables metalnfiller, topmetal1filler and
topmetal2filler (deep mode, 288 s), gave no marker on the final fill:
M1Fil.c to M5Fil.c, M1Fil.a2 to M5Fil.a2, TM1Fil.c, TM1Fil.a1, TM2Fil.c and
TM2Fil.a1. The extra deck's fill rules (minimum width 1 um, space 0.42 um)
were not run with the kit's deck. Every fill shape is a box of 1 to 5 um,
and no two fill boxes on a layer touch or come closer than 0.42 um, which a
check of the filled GDS confirmed on all five layers. The design has no
TRANS layer, so MFil.d cannot apply.

Open points
~~~~~~~~~~~

(Since then the fill has run through ``make gds`` on two later layouts, and
the second and third whole sign-off runs passed ``drc`` with the kit's
density rules; see the last section.)

The final fill was checked on a copy of the flow's newer routed GDS, not
through the make target, and not on the old GDS. The flow's own final.gds
predates the last two changes, so its fill step must run again. Metal3 and
Metal4 now stand at 54 to 55% against the 60% maximum, which leaves room
but not much. The timing sign-off reads the routed database without fill,
so the coupling of the denser fill in the logic to its wires is not in the
parasitics.

Whole sign-off run: poly over active fill and the grid
------------------------------------------------------

The first whole sign-off run (build of 6693837) failed ``drc`` on fill rules
only::

    GFil.j     13,399  Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18
    Metal2 filler off the 5 nm grid  12,088
    Metal3 filler off the 5 nm grid   7,374
    TM1Fil.c      212  (fill near pad TopMetal1; the 3 um keep-out above)
    M4Fil.h 1, M5Fil.h 2  (windows under 25%; the bands on every layer above)

Cause. The poly fill (5 x 1.4 um boxes every 6 x 2.4 um) and the active
fill (3.4 um boxes every 5 um) were drawn on grids of their own, and each
only kept clear of the drawn layers, not of the other's fill. Wherever a
poly box ended on an active fill box it covered part of it with no end cap.
The band fill split long free stretches into equal pieces whose width was
any whole number of nanometres, so that pieces of uneven stretches fell off
the 5 nm grid.

Fix, in ``scripts/fill_gds.py``. Poly fill boxes are 4.0 um squares on the
active fill's grid, each centred on an active box position, so that where
both are drawn the poly covers the active box with 0.3 um all round; the
boxes of the two grids never meet otherwise. Split widths are rounded down
to the 5 nm grid. A check of the filled GDS (every fill box's corners on the
grid, and every active fill box that touches poly fill inside the poly
shrunk by 0.18 um) found 3,887 Metal2 shapes off the grid and 26,587 partly
covered active boxes on the old GDS, and none on the new fill.

Result on the cells GDS of the first routed database (the flow's newer one
above), with the new fill (112 s on four workers)::

    Activ      Density % = 38.93%  [Min = 35.00%,  Max = 55.00%]
    GatPoly    Density % = 19.36%  [Min = 15.00%]
    Metal1     Density % = 45.29%  [Min = 35.00%,  Max = 60.00%]
    Metal2     Density % = 36.30%  [Min = 35.00%,  Max = 60.00%]
    Metal3     Density % = 54.46%  [Min = 35.00%,  Max = 60.00%]
    Metal4     Density % = 54.84%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 50.47%  [Min = 35.00%,  Max = 60.00%]
    TopMetal1  Density % = 48.49%  [Min = 25.00%,  Max = 70.00%]
    TopMetal2  Density % = 39.46%  [Min = 25.00%,  Max = 70.00%]

The kit's density deck gave no marker (418 s on three threads). The kit's
main deck, limited to the tables activfiller, gatpolyfiller, metalnfiller,
topmetal1filler and topmetal2filler, gave no marker either.

The second and third whole sign-off runs read GDS files filled by this
version through ``make gds``, and both passed ``drc`` (863 rules of the
kit's deck with its density rules; 4,187 s and 4,254 s). ``make density`` on
the layout of the third run gave no marker, with Metal2 at 36.22%, Metal4
at 54.78% and GatPoly at 19.34%.
