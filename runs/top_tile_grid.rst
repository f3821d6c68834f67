..
   ==========================================================================
   top_tile_grid.rst: tile pins on the top's tracks, and top routing
   ==========================================================================

=====================================
Top: tiles on the track grid
=====================================

1. Cause
========

The first detailed route of the top stopped at pin access, with no access
point (DRT-0073) for 264 tile pins, the scan pins of every tile among them.

A tile's pins lie on the tile's own M4 and M5 tracks, which are on the top's
tracks only when the tile's origin is on a multiple of 0.048 um in both x and
y. The tiles stood at 22.68 um plus multiples of a 149.85 um pitch, on the
site grid but off the track grid.

2. Fix
======

The tile pitch is a whole number of 8 sites (0.432 um, which is 9 M5
tracks): 149.904 um, which leaves channels of 8.15 um. The first tile moves
east by whole sites, and the row of tiles down by whole rows, until the
origin is on a multiple of 0.048 um. The core keeps 8 sites more for that
move, so the die is 1,223.42 x 170.91 um.

3. Result
=========

The route ran and ended with no violation:

::

    [INFO DRT-0199]   Number of violations = 2273.
    [INFO DRT-0199]   Number of violations = 513.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Global routing does not close against the 25% layer adjustment. The first
pass left 329,528 tracks over, and after five iterations 519 tracks remain
over on 487 gcell edges, all of them with free tracks; the router accepts
that. They lie in the south band between x = 400 and 800 um, around the
output FIFO, whose 3,144 flip-flops fill the 13.5 um band there, mostly on
M2, M4 and M6. The tightest gcell, at (521, 5) um, is filled to 101% of
what detailed routing can use. The router's own lines are in the log
excerpts of the tools folder.

Detailed routing closes them, so the overflow is against the reserve, not
against the tracks. The last run ends its global routing with 591 tracks
over on 584 edges, also all with free tracks, and again no violation after
detailed routing. A taller south band or a lower density there would
remove it; neither was tried.

Repair on the global routes adds about 7,000 buffers (16,200 placed cells to
29,300), for slew on 1,138 long wires and on 6,264 nets into or over the
tiles, which the repair holds to sharper edges than their limits ask:

::

    [INFO RSZ-0037] Found 1138 long wires.
    [INFO RSZ-0038] Inserted 7172 buffers in 6652 nets.

These buffers are BUFx2 and BUFx3 a few tens of um apart, about 50 ps each,
and they make most of the delay of the paths from the bus stages into the
tiles, which are the top's worst (section 3 of the clock tree record).
