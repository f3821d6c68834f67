..
   ==========================================================================
   top_power_grid.rst: rails of the top level and its straps
   ==========================================================================

=====================================
Top: rails to straps
=====================================

1. Cause
========

The first grid of the top had M1 and M2 rails and straps on M6 to M9 only.
M2 and M6 both run horizontally, so no via joins them, and the grid
generator stopped:

::

    [WARNING PDN-0178] Remaining channel (1.0800, 1.0710) - (1257.7680, 14.0490) on M2 for nets: VDD, VSS
    [WARNING PDN-0178] Remaining channel (1.0800, 14.0490) - (18.6300, 161.4510) on M2 for nets: VDD, VSS
    [ERROR PDN-0179] Unable to repair all channels.

2. Fix
======

Vertical M5 straps (0.12 um at a 5.4 um pitch) join the rails to the M6
straps in the bands and the west column. They stop at the tiles, whose own
M5 straps meet the top's M6 straps through the tile grid. The M8 and M9
straps got 1.0 um of spacing, which their length asks for (PDN-9521).

3. Result
=========

::

    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.
    Supply check: every supply pin connected, grids whole

The drop across the grid is not analysed yet.
