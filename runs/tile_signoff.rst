..
   ==========================================================================
   tile_signoff.rst: whole sign-off run of the routed tile
   ==========================================================================

=====================================
Tile: sign-off
=====================================

1. Run
======

``signoff run signoff/sd_tile.toml -j 6 --record`` on the routed tile of
commit 15c7010 (the SRAMs clocked from ungated branches,
``tile_signoff_first.rst``). It ended SIGNOFF PASS, and its figures are in
``runs/signoff.csv``. The following lines are from its output.

::

    PASS  lock, size, design, structure, crossings, equiv, placement, bench,
          coverage, grid, lvs, electrical, parasitics, slack, corners, power,
          rtl, exceptions, constrained, clocks, sdc, routing, ir, macros,
          gatesim, drc, mutants, goals
    PASS  rtl          7 of 7 items passed, 1041 s
            note: not a full proof: 162 of 36612 compare points rest on 20000
            random cycles (gen_node[1].u_node.gen_push.p5_centre[13], ...)
    PASS  drc          3 of 3 items passed, 1613 s
            note: the deck ran on 45 of the die's 225 windows
            note: 15713 markers lie in 9 rules that stock blocks break too,
            and are not judged
    PASS  mutants      2 of 2 items passed, 1679 s
            note: survivors 16, 94, 103, 105 (signoff/pending gives the reasons)
    SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

2. Figures
==========

The following table gives the main figures of the run.

=============================  ===============  ===========================
Figure                         Value            Limit or target
=============================  ===============  ===========================
setup slack, worst mode and    +42.3 ps         0
corner
hold slack                     +11.3 ps         0
clock latency                  220 ps           200 to 250 ps planned
clock skew                     14.3 ps
port skew                      5.5 ps
placed cells                   53,855
cell area                      7,880 um2
utilisation                    53.1%            53%
power at the workload          64.0 mW          estimate: typical SRAM views
static IR drop                 1.88%            2.0% (tile share of 3%)
router violations              0                0
=============================  ===============  ===========================

3. Not checked
==============

The drc check ran on 45 of 225 windows, as it does by default at this size.
The SRAM timing and power views are typical only, so slack at the macro pins
and the power and IR figures are estimates. The rtl check rests on random
cycles for 162 compare points of the new-centre pipeline.

4. Run with the denser straps
=============================

``make signoff`` on commit 3090858 rebuilt the tile from a clean build
folder, with M5 strap pairs every 2.7 um (``top_ir_drop.rst``), and ran
``signoff run signoff/sd_tile.toml -j 8``. It ended SIGNOFF PASS with 29
checks, the record check among them, which compared the run with the figures
of section 1 in ``runs/signoff.csv``.

::

    PASS  drc          3 of 3 items passed, 1231 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1250 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The following table gives the figures that changed.

=============================  ===============  ===============
Figure                         Section 2        This run
=============================  ===============  ===============
setup slack                    +42.3 ps         +33.2 ps
hold slack                     +11.3 ps         +13.3 ps
clock skew                     14.3 ps          15.1 ps
placed cells                   53,855           53,644
cell area                      7,880 um2        7,876 um2
static IR drop                 1.88%            0.87%
=============================  ===============  ===============

The rtl check again rests on random cycles for 161 of 36,612 compare points.
``runs/signoff.csv`` still holds the figures of section 1 for the tile: they
lie within the record check's bounds and were not renewed.

5. Recorded run
===============

``signoff run signoff/sd_tile.toml -j 8 --record`` on the tile of commit
d4f05f2, whose floorplan now takes the frozen core of 139.59 um as a fixed
figure (specification, section 6.1), ended SIGNOFF PASS with 28 checks and
renewed the tile's rows of ``runs/signoff.csv``. The die of 20,093 um2 meets
the locked goal of at most 20,094 um2. The layout equals that of section 4.

::

    PASS  rtl          7 of 7 items passed, 997 s
            note: not a full proof: 161 of 36612 compare points rest on 20000 random cycles
            (gen_node[1].u_node.gen_push.p5_centre[27], ... and 158 more)
    PASS  ir           2 of 2 items passed, 1901 s
            note: static, with ideal supplies: VDD over its 52 pin shapes on M5; VSS over its 52 pin shapes on M5
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 161 compare points are proved by the project's own equivalence step on
the routed netlist (``tile_rtl_proof.rst``). The following table gives the
main figures.

=============================  ======================  ==============
Figure                         Value                   Limit
=============================  ======================  ==============
setup slack, SS / TT / FF      +33.2 / +223.9 /        0
                               +277.6 ps
hold slack, SS / TT / FF       +27.1 / +19.5 /         0
                               +13.3 ps
static IR drop                 0.87% VDD, 0.87% VSS    2.0%
power at the workload          64.07 mW                estimate
clock latency, SS (mean)       221 ps
clock skew, port skew          15.1 ps, 5.8 ps         port 47.2 ps
clock slew at TT               32.5 ps                 60 ps
cell area, placed cells        7,876 um2, 53,644
die                            20,093 um2              20,094 um2 (goal)
=============================  ======================  ==============

6. Recorded run of release 1.1
==============================

``signoff run signoff/sd_tile.toml -j 8 --record`` on the tile of commit
6449b60, whose scan chains follow the clock tree and whose hold margin is
14 ps (``area_power_recovery.rst``, section 3), ended SIGNOFF PASS with 28
checks and renewed the tile's rows of ``runs/signoff.csv`` (commit
5adef63). The routed netlist of later rebuilds up to commit 1738393 has the
same md5.

::

    PASS  slack        36 of 36 items passed, 482 s
    PASS  ir           2 of 2 items passed, 1703 s
            note: static, with ideal supplies: VDD over its 52 pin shapes on M5; VSS over its 52 pin shapes on M5
    PASS  rtl          7 of 7 items passed, 1853 s
            note: not a full proof: 162 of 36612 compare points rest on 20000 random cycles
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sd_tile: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The following table gives the main figures beside those of section 5.

=============================  ======================  ======================
Figure                         Release 1.0 (sec. 5)    Release 1.1
=============================  ======================  ======================
setup slack, SS / TT / FF      +33.2 / +223.9 /        +30.9 / +229.3 /
                               +277.6 ps               +281.8 ps
hold slack, SS / TT / FF       +27.1 / +19.5 /         +37.8 / +22.7 /
                               +13.3 ps                +13.4 ps
static IR drop                 0.87% VDD, 0.87% VSS    0.87% VDD, 0.87% VSS
power at the workload          64.07 mW                63.68 mW
of it sequential, logic,       13.64, 8.53, 4.80,      13.65, 8.32, 4.61,
clock, SRAM                    37.10 mW                37.11 mW
clock latency, SS (mean)       221 ps                  219 ps
clock skew, port skew          15.1 ps, 5.8 ps         17.6 ps, 8.3 ps
cell area, placed cells        7,876 um2, 53,644       7,615 um2, 49,342
wire length                    287,289 um              277,330 um
=============================  ======================  ======================

The 162 compare points left on random cycles are proved by the project's
own equivalence step on the routed netlist (``tile_rtl_proof.rst``).
