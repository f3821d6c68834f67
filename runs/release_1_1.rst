..
   ==========================================================================
   release_1_1.rst: release run of both levels, release 1.1
   ==========================================================================

=====================================
Release 1.1
=====================================

1. Run
======

Release 1.1 is commit bfaeb69. On that commit ``make signoff
SIGNOFF_ARGS=--release`` ran from a clean checkout with an empty build
folder. It rebuilt both levels to GDS, the top's ECO included, wrote the
hand-off set, ran ``signoff run signoff/sd_tile.toml --release`` and then
``signoff run signoff/sd_top.toml --release`` with 15 checks side by side,
one after the other, and then the project's own checks on the routed levels.
It took 140 minutes, 91 of them in the top's sign-off.

The routed netlists and the top's DEF of the run have the same md5 sums as
those of the build of commit 1738393, on which both levels' sign-off runs
were recorded (``tile_signoff.rst``, section 6, ``top_signoff.rst``,
section 7), and the record check compared the run with those rows.

Both levels ended SIGNOFF PASS at the release bars, the tile with 28 checks
and the top with 29, the record check passing at both. Every own
step passed (section 2).

The lock check was not applicable in this run. On the same commit
``signoff run signoff/NAME.toml --only lock`` passed at both levels (3 of 3
items each).

2. Report lines
===============

The following lines are from the run's output.

::

    SIGNOFF PASS sd_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    PASS  mutants      2 of 2 items passed, 408 s
            note: survivor 16 (all), 94, 103, 105 (control), argued in signoff/pending
    PASS  drc          3 of 3 items passed, 972 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 995 s
    PASS  record       16 of 16 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 1092 s
            note: survivor 104 (control): rtl/tile/level_stack.sv:90: 'alloc_found | free_row[r]' stuck at 1,
            in the logic of u_tile5.gen_stack[1].u_stack.alloc_found
    PASS  drc          3 of 3 items passed, 3600 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 4693 s
            note: static, with ideal supplies: VDD over its 113 pin shapes on M9; VSS over its 113 pin shapes on M9
    PASS  routing      6 of 6 items passed, 5431 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS sd_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The project's own steps of ``make signoff`` then ran on the same build. The
following table gives them.

=====================================  ==============================================
Step                                   Result
=====================================  ==============================================
flat timing, SS (hand-off set)         setup +23.1 ps, hold +34.1 ps, core clock
                                       skew 66.6 ps (limit 100)
flat timing, FF (hand-off set)         setup +252.1 ps, hold +13.1 ps, core clock
                                       skew 51.0 ps
equivalence of the routed tile         equivalent, every compare point proved
floorplan checks (placed DEFs)         tile 43 items, top 57 items
scan shift on the routed netlists      16 tile chains of 740 and 17 top chains
                                       (6,228 or 6,229, and 180) at their traced
                                       lengths
reset unknowns on the routed           control outputs of both netlists known
netlists                               after reset
banned cells                           none in 17 netlists
SLVT share, final netlists             tile 0.27%, top 0%
hold buffers by end                    tile 1,200 (56 at SI), top 2,287 (166 at SI)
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
    PASS SLVT share sd_top
    PASS hold buffers by end
    signoff: every step passed

The hand-off set of the run names commit bfaeb69ce89b in its manifest.

3. Figures
==========

The following table gives the main figures of both levels.

=============================  =====================  =====================  ==============
Figure                         ``sd_tile``            ``sd_top``             Limit
=============================  =====================  =====================  ==============
setup slack, SS / TT / FF      +30.9 / +229.3 /       +22.5 / +173.1 /       0
                               +281.8 ps              +249.8 ps
hold slack, SS / TT / FF       +37.8 / +22.7 /        +34.0 / +21.2 /        0
                               +13.4 ps               +13.1 ps
static IR drop                 0.87% VDD, 0.87% VSS   0.56% VDD, 0.59% VSS   2.0%, 1.0%
power at the workload, TT      63.68 mW               515.7 mW with the      estimate
                                                      tiles
clock skew, port skew          17.6 ps, 8.3 ps        30.7 ps, 20.4 ps       port 47.2 ps
clock slew at TT               28.0 ps                34.6 ps                60 ps
placed cells, cell area        49,342, 7,615 um2      19,757, 3,229 um2
utilisation                    51.8%                  77.6%                  53% (tile)
die                            20,093 um2             214,381 um2            20,094 um2
                                                                             (tile goal)
coverage, lines / branches     99.6% / 99.4%          99.5% / 99.2%          90%
mutants caught, all / control  29 of 30 / 17 of 20    30 of 30 / 19 of 20    85% / 70%
hold buffers, BUF cells        1,200, 2,070           2,287, 3,245
=============================  =====================  =====================  ==============

The tile's outline stays the one frozen at RTL freeze for 53% (the locked
die-area goal), so the cells that release 1.1 saves leave it at 51.8%,
within the floorplan check's band of 45 to 60%.

The core clock skew is the figure that the specification defines (section
6.3): late arrivals at every register and macro clock pin, at one corner,
without derates. Beside it the timing tool's own skew report, which counts
the 5% derates, the setup uncertainty and clock-gate pins, gives the
following for ``core_clk``:

::

    latency report, SS:  early 695.1 ps  u_tile3/u_input.low_beat[75]$_DFF_P_/CLK
                         late  873.8 ps  u_tile7/gen_stack[2].u_stack.u_path.u_macro/rclk
                         skew  178.7 ps
    latency report, FF:  early 438.9 ps, late 555.7 ps, skew 116.8 ps
    skew report, SS:     837.4 ps launch, 587.1 ps capture (a clock gate), 28.0 ps uncertainty,
                         -82.1 ps common path: setup skew 196.2 ps
    skew report, FF:     setup skew 132.0 ps

The specification's figure is 66.6 ps at SS (765.5 to 832.2 ps) and 51.0 ps
at FF (478.3 to 529.3 ps). Release 1.0's latency report read 176.1 ps at SS
against its own figure of 69.0 ps, which was then taken with the late
derate.

4. Not covered
==============

The release does not cover the following.

- The DRC deck ran on a sample of windows at each level: 45 of the tile's
  225 windows and 443 of the top's 2,214. Markers in rules that stock blocks
  break too are not judged.
- The SRAM macros have typical timing views only, derated by 10%, and the
  power of a macro is what its Liberty and the specification's figures give.
  The power and static-drop figures are therefore estimates.
- ASAP7 has no LVS deck. The GDS's metal and vias were traced to the cells'
  pins, and no device was extracted.
- The sign-off's rtl check rests on random cycles for 162 compare points of
  the tile. The project's own equivalence step proves the routed tile in
  full.
- Crosstalk is not analysed (specification, section 8.1).
- The top's global routing ends 8 tracks over the router's reserve on 8
  gcell edges in the south band (``area_power_recovery.rst``, section 5);
  detailed routing is clean.
