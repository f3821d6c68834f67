..
   ==========================================================================
   release_1_2.rst: release run of release 1.2 and the crosstalk bound
   ==========================================================================

=====================================
Release 1.2
=====================================

1. Release run
==============

Release 1.2 is commit 3c58753. On that commit ``make signoff
SIGNOFF_ARGS=--release`` ran from a clean checkout with an empty build
folder, in a checkout from which the sign-off command reaches the locked
limits, so the lock check was judged. It rebuilt the tile and release 1.1's
top to GDS, applied revision 2's patch, synthesised it, ran the ECO stage on
the rebuilt top and wrote the hand-off set with the revision 2 top. It then
checked release 1.1's checksums (``make frozen-check``), ran ``signoff run
signoff/sd_tile.toml --release`` and then ``signoff run
signoff/sd_top_rev2.toml --release``, one after the other, and then the
project's own checks. It took 111 minutes (10:48 to 12:39 UTC on 2026-12-21),
12 of them in the tile's sign-off and 70 in revision 2's. A run of
``.ci/run`` shared the machine for its first 26 minutes.

The rebuilt tile and pre-ECO top are byte-identical to release 1.1's: the
frozen check passed on ``eco/release_1_1.md5``, which holds the md5 sums of
release 1.1's routed netlists and DEFs (tile 6b85fc52... and 4b2cff30...,
top 2479ea4a... and 06b4c2de...). The pre-ECO top's own sign-off was
therefore left out of the run; it was signed off in release 1.1. Revision
2's routed netlist and DEF have the same md5 sums (8481bf88... and
5647a536...) as those of the build of commit 96ceb77, on which revision 2's
sign-off was recorded (``runs/eco_rev2.rst``), and the record check
compared the run with those rows.

Both configurations ended SIGNOFF PASS at the release bars: ``sd_tile`` with
29 checks and ``sd_top_rev2`` with 31, the lock judged and passing at both
(tile 3 of 3 items, revision 2 2 of 2: none of the 95 locked files missing
or changed) and the record check passing at both (16 of 16 and 20 of 20).
Every own step passed. The hand-off set names commit 3c58753ea476 and
revision 2 in its manifest.

1.1 Report lines
----------------

The following lines are from the run's output.

::

    PASS release 1.1 rebuilt
    SIGNOFF PASS sd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 314 s
            note: survivor 16 (all), 94, 103, 105 (control), argued in signoff/pending
    PASS  drc          3 of 3 items passed, 612 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 715 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  lock         2 of 2 items passed, 1 s
    PASS  bench        16 of 16 items passed, 421 s
    PASS  frozen       10 of 10 items passed, 430 s
            note: placement: frozen.except allows 23 changes
            note: clock_tree: frozen.except allows 7 changes
    PASS  mutants      2 of 2 items passed, 850 s
            note: survivor 104 (control): build/eco/source/rtl/tile/level_stack.sv:90:
            'alloc_found | free_row[r]' stuck at 1, in the logic of u_tile5.gen_stack[1].u_stack.alloc_found
    PASS  ir           2 of 2 items passed, 3501 s
    PASS  drc          3 of 3 items passed, 3511 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  routing      6 of 6 items passed, 4194 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
            note: nets_rerouted = 240, with no bound
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sd_top_rev2: 31 passed; not applicable: antenna, rebuilt, faults

The goals check read 74 cells added (at most 100), 23 removed (at most 50)
and none moved (at most 0); the frozen check read no change of ports, pins,
pin order, outline, placement, clock tree, M8, V8 or M9 beyond the listed
exceptions.

1.2 Own steps
-------------

=====================================  ==============================================
Step                                   Result
=====================================  ==============================================
release 1.1 rebuilt                    tile and pre-ECO top netlists and DEFs
                                       equal release 1.1's md5 sums
flat timing, SS (hand-off set)         setup +23.0 ps, hold +34.1 ps, core clock
                                       skew 75.0 ps (limit 100)
flat timing, FF (hand-off set)         setup +252.0 ps, hold +13.1 ps, core clock
                                       skew 51.2 ps
equivalence of the routed tile         equivalent, every compare point proved
floorplan checks                       tile 43 items and pre-ECO top 57 items
                                       (placed DEFs); revision 2 57 items
                                       (routed DEF)
scan shift on the routed netlists      16 tile chains of 740; 17 revision 2
                                       chains: 16 of 6,228 or 6,229 and one
                                       ``hclk`` chain of 181, at their traced
                                       lengths
reset unknowns on the routed           control outputs of the tile and of the
netlists                               revision 2 netlist known after reset
banned cells                           none in 20 netlists
SLVT share, final netlists             tile 0.27%, revision 2 top 0.01% (one cell)
hold buffers by end                    tile 1,200 (56 at SI), revision 2 top
                                       2,292 (166 at SI)
=====================================  ==============================================

::

    PASS flat timing SS
    PASS flat timing FF
    PASS equivalence routed sd_tile
    PASS floorplan checks
    PASS scan shift routed
    PASS reset unknowns routed
    PASS banned cells
    PASS SLVT share sd_tile
    PASS SLVT share sd_top_rev2
    PASS hold buffers by end
    signoff: every step passed

1.3 Figures
-----------

The following table gives the main figures of the run. The tile's equal
those of release 1.1.

=============================  =====================  =====================  ==============
Figure                         ``sd_tile``            ``sd_top`` rev. 2      Limit
=============================  =====================  =====================  ==============
setup slack, SS / TT / FF      +30.9 / +229.3 /       +22.2 / +172.3 /       0
                               +281.8 ps              +249.3 ps
hold slack, SS / TT / FF       +37.8 / +22.7 /        +34.0 / +21.2 /        0
                               +13.4 ps               +13.1 ps
static IR drop                 0.87% VDD and VSS      0.56% VDD, 0.59% VSS   2.0%, 1.0%
power at the workload, TT      63.68 mW               515.7 mW with the      estimate
                                                      tiles
clock skew, port skew          17.6 ps, 8.3 ps        40.9 ps, 21.4 ps       port 47.2 ps
clock slew at TT               28.0 ps                54.2 ps                60 ps
placed cells, cell area        49,342, 7,615 um2      19,808, 3,235 um2
utilisation                    51.8%                  77.7%                  53% (tile)
die                            20,093 um2             214,381 um2            20,094 um2
                                                                             (tile goal)
coverage, lines / branches     99.6% / 99.4%          99.5% / 99.3%          90%
mutants caught, all / control  29 of 30 / 17 of 20    30 of 30 / 19 of 20    85% / 70%
IDLE bound, releases           --                     10, 14 and 12 ``hclk``
                                                      edges
=============================  =====================  =====================  ==============

The IDLE figures are the bench's bound after the last item's end (limit 11,
interface section 1.4), and the edges until IDLE first reads 1 after the
core and the fabric reset end.

Not run or not judged in this run, as in release 1.1: the DRC deck ran on
a sample of windows (45 of 225 in the tile, 443 of 2,214 at the top); ASAP7
has no LVS deck, so LVS traced metal and vias to the cells' pins; the SRAMs
have typical views only, so power and drop are estimates; crosstalk is not
part of the run (section 2).

2. Crosstalk bound
==================

Release 1.1 turned the layout tool's crosstalk cures off at the top, and the
sign-off run does not analyse crosstalk. ``make crosstalk``
(``scripts/crosstalk.tcl``) bounds it by flat timing of the routed top with
its eight routed tiles, each level's extracted parasitics read with the
timing tool's coupling factor: 2 for setup at SS (every aggressor switching
against the victim) and 0 for hold at FF. The released parasitics hold
coupling capacitance (1,381,838 entries at the revision 2 top, 49% of its
wire capacitance, and 440,406 in the tile, 19%). The following table gives
the worst slacks of both releases, next to the same timing with coupling
counted once.

=======================  =========  =========  =========  =========
Check and group          1.1, x1    1.1 bound  1.2, x1    1.2 bound
=======================  =========  =========  =========  =========
setup SS, core_clk       +23.1 ps   -135.3 ps  +23.0 ps   -135.1 ps
setup SS, hclk           +536.3 ps  +460.7 ps  +161.9 ps  -22.1 ps
setup SS, max delay      +538.2 ps  +436.9 ps  +477.2 ps  +363.0 ps
hold FF, core_clk        +13.1 ps   +0.6 ps    +13.1 ps   +0.6 ps
hold FF, hclk            +20.2 ps   +17.8 ps   +20.2 ps   +19.6 ps
=======================  =========  =========  =========  =========

The worst setup path at the bound runs on the broadcast bus from
``u_broadcast_bus.east_item[32]`` into ``u_tile7``, where INVx2 and INVx3
repeaters drive 27 to 34 fF with edges up to 233 ps. A net's cost is the
change of its driver's and its wire's delay from x1 to the bound on the 100
worst paths. The following table gives the nets that cost most at revision
2 (release 1.1 gives the same nets within 0.2 ps).

====================  =====  =======  ===========  ============
Net                   Level  Cost     Coupling     Path slack
====================  =====  =======  ===========  ============
net3853 (u_tile7)     tile   59.8 ps  8.7 fF       -101.4 ps
net9020               top    52.2 ps  16.6 fF      -82.8 ps
net10067              top    51.3 ps  11.4 fF      -120.3 ps
net1248               top    49.9 ps  12.1 fF      -135.1 ps
net4502               top    49.2 ps  9.5 fF       -63.3 ps
net17260              top    48.2 ps  15.1 fF      -102.8 ps
net1376               top    47.3 ps  17.4 fF      -96.5 ps
net1107               top    47.2 ps  12.9 fF      -93.2 ps
====================  =====  =======  ===========  ============

At the hold bound the ten costliest nets all lie inside the tiles (11 to 16
ps each, ``_012975_`` first). Revision 2's hclk setup at x1 (+161.9 ps) is
lower than release 1.1's because the copied cones of ``ahb_rdata[2:0]``
start at the AHB input ports and run across the west end of the strip.

The setup bound is negative, so crosstalk is listed as open in the README
and in ``signoff/pending``. This release changes nothing because of it. The
bound leaves out timing windows (every aggressor is taken to switch against
the victim at once, clock nets included), the coupling between top and tile
wires (each level was extracted alone), glitches, the shift mode, setup at
FF and hold at SS. The installed timing tool scales coupling with the factor
only when coupling capacitors are kept on reading the parasitics, so the
script keeps them and checks the scaling on one net before it reports.

The script was seen to fail on a bad input: given a parasitics file without
coupling capacitance it exits with ``holds no coupling capacitance``, and
``scripts/test_checks.sh`` holds that case with six others.
