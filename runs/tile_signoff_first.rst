..
   ==========================================================================
   tile_signoff_first.rst: first whole sign-off run of the tile
   ==========================================================================

=====================================
Tile: first whole sign-off
=====================================

1. Run
======

``signoff run signoff/sd_tile.toml -j 4`` on the first routed tile. It ended
SIGNOFF FAIL with 21 checks passed. The following lines are from its output.

::

    FAIL  gatesim      9 of 18 items passed, 1604 s
            fail final/test=workload: fails from seed1, seed2, seed3, ones:
            BENCH FAIL: 592 errors, after: ERROR: cycle 203 vector 0 row 15:
            LLR 0 (antenna 1, bit 0) is 15, expected -14
    FAIL  equiv        5 of 6 items passed, 566 s
            fail macros: 3 of 543 macro inputs differ from the synthesised
            netlist: u_store.gen_macro[2].u_sram.u_macro/clk, ...
    FAIL  rtl          4 of 6 items passed, 1055 s
    ERROR power        the workload test=workload fails on the final netlist
    ERROR ir           the workload test=workload fails on the final netlist
    FAIL  lvs          0 of 3 items passed   (GDS older than the database)
    FAIL  drc          1 of 3 items passed   (GDS older than the database)
    PASS  slack        36 of 36 items passed
    PASS  mutants, coverage, bench, routing, grid, macros, placement,
          crossings, structure, size, parasitics, electrical, corners

2. Cause
========

The clock-tree step takes the SRAM clock pins off the clock net while the
tree is built, and then joins each SRAM to the leaf net of the register
nearest to it. For the three channel-store macros the nearest register sat
behind a clock gate (the low-beat register of ``tile_input`` and the leaf
lists), so the SRAMs were clocked only while that gate was open. Every vector
then read a stale or partly written matrix. The synthesized netlist passed
every run, and only the final netlist failed, which pointed at the layout.

The GDS failures came from a GDS written after the run had read the
database, and are not faults of the layout.

3. Fix
======

``flow/sd_tile/cts.tcl`` now lists the registers that sit on the clock port's
net before the tree is built, which are the ones behind no clock gate, and
joins each SRAM to the nearest of those. The log shows 7,943 such registers,
and each SRAM now hangs on a leaf of the ungated tree, 2.9 to 26.3 um from its
register.

4. Figures
==========

The following table gives the checks that failed, before and after the fix,
from ``signoff run signoff/sd_tile.toml --only equiv,gatesim,lvs``.

=========  ==================  ==================
Check      Before              After
=========  ==================  ==================
gatesim    9 of 18, final      18 of 18
           netlist fails
equiv      5 of 6              6 of 6
lvs        0 of 3 (old GDS)    7 of 7
=========  ==================  ==================

Setup slack was +36 ps and hold slack +9.7 ps in that run, with 7,888 um2 of
cells in a 19,485 um2 core.
