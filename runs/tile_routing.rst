..
   ==========================================================================
   tile_routing.rst: pin access and edge faults in the tile's routing
   ==========================================================================

=====================================
Tile: pin access at macros and edges
=====================================

1. Cause
========

The first detailed route of the tile stopped before it began, with no
access point (DRT-0073) for 851 pins of the SRAM macros. The macros stood on
the row grid but not on the M4 track grid, so none of their pins, which lie
on M4 at the west edge of each macro, could be reached. The router's own
lines are in the log excerpts of the tools folder.

Every pin of both macros lies 0.012 um above a multiple of 0.048 um from the
macro's origin, which is where the M4 tracks lie once the origin itself is on
a multiple of 0.048 um. The row grid steps by 0.27 um from 1.08 um, so only
every eighth row meets the track grid.

With the macros on the track grid the route ran, but 18 spacing faults on M4
at the north and south edges never cleared. The stream and result pins stood
two M5 tracks (0.096 um) apart, and the M4 landings of neighbouring pins met.
At three tracks those faults went, and the pins that now fell on the M5
straps, which reached the die edge, left 46 faults on M5 (shorts, spacing and
end-of-line keep-out against VDD and VSS).

2. Fix
======

- Each macro moves by whole rows, away from the core edge that it stands at,
  until its origin is on a multiple of 0.048 um (tile floorplan).
- The edge pins stand three tracks apart (``place_pins -min_distance 3
  -min_distance_in_tracks``), and the pin regions are sized at 0.144 um a
  pin.
- The M5 straps stop at the core edge. They remain the tile's supply pins,
  and the top joins them from M6 over the tile, so nothing needs them at the
  die edge.

3. Result
=========

The following table gives the detailed route of the tile after each step.

====================================  ================  ======================
Run                                   Violations left   Layers
====================================  ================  ======================
macros on the row grid only           no route          851 pins without access
macros on the M4 track grid           18                M4 (spacing, same net)
pins three tracks apart               46                M5 (short, spacing, EOL)
straps stop at the core edge          0                 
====================================  ================  ======================

::

    [INFO DRT-0199]   Number of violations = 4207.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Global routing ends with no overflow on M2 to M5 at a 25% layer
adjustment; the first pass of the router had 1,196 tracks over on 800 gcell
edges, cleared in two further iterations. ASAP7 has no antenna rules, so the
antenna check passes trivially.
