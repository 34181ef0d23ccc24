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
density deck 546 s) the deck gave:

=========== ======== ============ ========================================
layer       global   rule         local 800 um windows
=========== ======== ============ ========================================
Activ       38.83%   35 to 55%    clean
GatPoly     17.80%   15% or more  (global rule only)
Metal1      37.45%   35 to 60%    clean
Metal2      30.86%   35 to 60%    (800,800)-(1600,1600) at 21.4%
Metal3      47.24%   35 to 60%    two central windows at 22.3% and 24.8%
Metal4      49.74%   35 to 60%    clean
Metal5      45.71%   35 to 60%    clean
TopMetal1   48.77%   25 to 70%    (global rule only)
TopMetal2   39.51%   25 to 70%    (global rule only)
=========== ======== ============ ========================================

So M2.j, M2Fil.h and M3Fil.h fail. In the logic band the routed Metal2 and
Metal3 wires leave gaps narrower than a 1 um box with its 0.42 um clearances,
and the filler cells now cover the free row area that active and poly fill
used in the placed-only run. A third pass of 0.6 x 2.6 um strips along each
layer's routing direction, 0.6 um apart, was tried on the same GDS and stopped
after 39 minutes without finishing, so it was taken out again. This remains
open: the strips need the fill to run in parallel tiles (or klayout's own
``fill_region``) before they fit the stage's time.

Not covered: the fill shapes were not run through the kit's main DRC deck,
so fill-to-fill and fill-to-wire spacing rest on the kit's pattern values.
