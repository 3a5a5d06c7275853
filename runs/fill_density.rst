.. ===========================================================================
.. fill_density.rst  Metal fill brought to the kit's density rules
.. ===========================================================================

=============================================
Metal fill brought to the kit's density rules
=============================================

The chip GDS of flow variant ``main`` is made by ``make chip-gds
FLOW_VARIANT=main``, which places the kit's seal ring and then runs
``flow/chip_fill.py`` on ``6_2_sealed.gds``. In the first whole sign-off
run, DRC failed on density alone. Metal2 stayed below its global 35% (M2.j),
and Metal2, Metal3 and Metal4 stayed below 25% in four, two and two of the
800 um windows (M2Fil.h, M3Fil.h, M4Fil.h), all over the logic in the middle
of the core.

1. Cause
========

The metal fill places a large tile first and a small tile in what is left.
KLayout's ``fill_region`` hands back what is left in two regions: the
remaining parts of the polygons that took a tile, and the remaining polygons
that took none. The script passed on only the first, so every piece of free
area in which no 4 um tile fitted was dropped before the small tile came.
Over the logic the free area is a mesh of channels between the routes, 1 to
4 um wide, and most of it took no large tile.

In a box of 100 x 100 um at the middle of the core (1,150 to 1,250 um in x
and y), the old fill gave the figures below. Free area is the part at least
0.42 um off the drawn metal in which a shape of 1.0 um width fits.

=======  ========  ==========  =========
Layer    Drawn     Old fill    Free area
=======  ========  ==========  =========
Metal1   20.8%     0.0%        44.3%
Metal2   12.6%     5.9%        35.5%
Metal3   28.9%     0.0%        3.7%
Metal4   21.4%     3.9%        21.9%
=======  ========  ==========  =========

2. Fix
======

Both regions are now passed on to the next pass. On Metal2 to Metal4 the
second pass no longer tiles. It fills the rest of the fill area with shapes
of its own outline, which reach into channels of any position. The rest is
shrunk to 0.42 um off the metal and the large tiles, opened to the 1.0 um
minimum width, and cut by lanes 0.42 um wide on a pitch of 5.42 um into
pieces of at most 5.0 um (MFil.a2). A piece that still has a width or space
fault, where an opening dropped a narrow neck, is removed. Metal1 and Metal5
keep their small tile in the second pass.

The space of fill to metal went from 0.45 to the kit's 0.42 um (MFil.c). A
tile box now keeps 0.27 um off the metal, every square sits at least
0.15 um inside its box, and a pass keeps 0.12 um off the boxes of the pass
before, so that fill stands at least 0.42 um off metal and off other fill
(MFil.b).

The kit's filler script was not used for the metal. Its metal step tiles
squares of 3.5 to 4.0 um and of 1.0 um with 1.5 to 2.0 um between them, and
so takes less of a narrow channel than the shapes do.

On commit 9bb3aab with the change in the working tree, ``make chip-gds
FLOW_VARIANT=main`` took 238 s, of which the fill took 219 s on one thread:

.. code-block:: text

   chip_fill: Activ, GatPoly   38344 tiles  1/22 +8.54%  5/22 +5.40%
   chip_fill: Metal1 large     26621 tiles  8/22 +8.86%
   chip_fill: Metal1 small    271258 tiles  8/22 +4.66%
   chip_fill: Metal2 large     64212 tiles  10/22 +9.93%
   chip_fill: Metal2 shapes    77437 shapes 10/22 +11.25%
   chip_fill: Metal3 large     62422 tiles  30/22 +9.66%
   chip_fill: Metal3 shapes    50824 shapes 30/22 +7.12%
   chip_fill: Metal4 large     66048 tiles  50/22 +10.22%
   chip_fill: Metal4 shapes    54198 shapes 50/22 +8.95%
   chip_fill: Metal5 large     65523 tiles  67/22 +10.14%
   chip_fill: Metal5 small    171299 tiles  67/22 +2.94%
   chip_fill: wrote build/flow/results/ihp-sg13g2/irb_chip/main/6_final.gds in 219 s

The GDS grew from 123.5 to 133.7 MB. In the same box at the middle of the
core, Metal1 fill rose to 12.1%, Metal2 to 27.9%, Metal3 to 2.9% and Metal4
to 15.9%.

3. Density
==========

The table below gives the density of every layer with a density rule, over
the die and in the worst 800 um window, stepped by 400 um with the kit
deck's extra windows along the top and right edges. "Before" is
``6_final.gds`` as built on 2026-12-25 by ``flow/chip_fill.py`` of commit
087a95e, on which the first sign-off ran. "After" is ``6_final.gds`` built
on 2026-12-26 as in section 2. Global figures are those of the kit's density
deck, and window figures come from a scratch script that counts as the deck
does and matches its global figures to 0.01%.

==========  ==========  ==========  ==========  ==========  ==========  ==========  ==============
Layer       Global      Global      Min window  Min window  Max window  Max window  Limits
            before      after       before      after       before      after       global, window
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==============
Activ       39.54%      39.54%      33.38%      33.38%      43.47%      43.47%      35-55, 25-65
GatPoly     17.32%      17.32%      13.73%      13.73%      27.48%      27.48%      15 min, none
Metal1      39.19%      41.20%      26.95%      33.47%      46.84%      47.62%      35-60, 25-75
Metal2      31.16%      38.83%      18.31%      35.59%      38.14%      46.04%      35-60, 25-75
Metal3      48.42%      53.94%      24.40%      31.61%      58.80%      63.00%      35-60, 25-75
Metal4      49.40%      56.04%      24.94%      37.70%      59.24%      63.47%      35-60, 25-75
Metal5      51.74%      51.33%      32.09%      31.96%      59.30%      58.43%      35-60, 25-75
TopMetal1   39.68%      39.68%      24.00%      24.00%      45.41%      45.41%      25-70, none
TopMetal2   32.89%      32.89%      19.20%      19.20%      37.90%      37.90%      25-70, none
==========  ==========  ==========  ==========  ==========  ==========  ==========  ==============

The worst Metal2 window moved from the middle of the core (centre at 1,200,
1,200 um) to the top left corner (400, 2,012 um). Metal5 lost 0.4%, since
its small tiles now keep 0.12 um more off the large ones. Metal4 is the
layer nearest a limit, 4% under its global 60%.

The kit's density deck on the new GDS, within the sign-off run below:

.. code-block:: text

   Metal1     Density % = 41.20%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 38.83%  [Min = 35.00%,  Max = 60.00%]
   Metal3     Density % = 53.94%  [Min = 35.00%,  Max = 60.00%]
   Metal4     Density % = 56.04%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 51.33%  [Min = 35.00%,  Max = 60.00%]
   KLayout DRC run for density table completed in 1352.64 seconds

It wrote no marker.

4. DRC
======

Before the sign-off run, a scratch KLayout deck of the metal fill rules
(MnFil.a1, a2, b, c, d and the filler off-grid rule on Metal1 to Metal5)
found no marker in 281 s on a trial GDS of the same fill, which differs
from the new GDS only in the cell dates. On a small layout with one fault of
each kind it found all of them (7 markers, two of them off-grid corners).

The DRC of sign-off was then run alone on the new GDS:

.. code-block:: text

   signoff run signoff/irb_chip.toml --only drc -j 4 --out build/signoff/fill_drc -D variant=main

It took 4,441 s on 4 cores. Every rule of the main, extra and density decks
passed, and the violation count went from 9 to 0:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4441 s
           fail pending/*: nothing fails under the pending row irb_chip:drc: remove the row
           note: not counted: 976 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

The one failing item is the pending row for the density faults, which
sign-off asks to remove once nothing fails under it, and the row was removed
from ``signoff/pending``. The 976 Pad.fR markers are the same as in the
first run. The DRC was not run again after the removal.

5. Not checked
==============

The fill is not seen by the parasitic extraction, so the coupling of the
added fill to the routes, now 0.42 um off them in more places, is not in the
timing of sign-off. Timing, LVS and the other sign-off checks were not run
again on the new GDS, since the fill touches only the filler datatypes.
