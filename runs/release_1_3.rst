..
   ==========================================================================
   release_1_3.rst: release run of release 1.3
   ==========================================================================

=====================================
Release 1.3
=====================================

1. Release run
==============

Release 1.3 is commit b1e9099. On that commit ``make signoff
SIGNOFF_ARGS=--release`` ran from a clean checkout with an empty build
folder, in a checkout from which the sign-off command reaches the locked
limits, so the lock check was judged. It rebuilt the tile and release 1.1's
top to GDS, applied revision 2's patch and ran its ECO, ran the crosstalk
ECO on revision 2's routed top and wrote the hand-off set with the ECO'd top.
It then checked the checksums of releases 1.1 and 1.2 (``make
frozen-check``), ran ``signoff run signoff/sd_tile.toml --release`` and then
``signoff run signoff/sd_top_si.toml --release``, one after the other, and
then the project's own checks. It took 90 minutes (15:41 to 17:12 UTC on
2026-12-21), 11 of them in the tile's sign-off and 49 in the ECO'd top's.
No other run shared the machine.

The rebuilt tile, pre-ECO top and revision 2 are byte-identical to releases
1.1 and 1.2: the frozen check passed on ``eco/release_1_1.md5`` and
``eco/rev2.md5`` (revision 2: 8481bf88... and 5647a536...). The pre-ECO top
and revision 2 were therefore left out of the run; they were signed off in
releases 1.1 and 1.2, and no other configuration's ``levels`` check reads
them. The tile, which the top's ``levels`` check reads, ran whole. The
ECO'd top's routed netlist and DEF have the same md5 sums (d118c4f9... and
1b134c32...) as those of the build of commit 95f3780, on which its sign-off
was recorded (``runs/crosstalk_eco.rst``), and the record check compared
the run with those rows.

Both configurations ended SIGNOFF PASS at the release bars: ``sd_tile`` with
29 checks and ``sd_top_si`` with 31, the lock judged and passing at both
(3 of 3 and 2 of 2 items) and the record check passing at both (16 of 16
and 20 of 20). Every own step passed but the crosstalk bound, whose target
was missed (section 2). The hand-off set names commit b1e90999d218 and
release 1.3 in its manifest.

1.1 Report lines
----------------

The following lines are from the run's output.

::

    PASS releases 1.1 and 1.2 rebuilt
    PASS  lock         3 of 3 items passed, 0 s
    PASS  mutants      2 of 2 items passed, 278 s
    PASS  drc          3 of 3 items passed, 392 s
            note: the deck ran on 45 of the die's 225 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 472 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS sd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 252 s
    PASS  frozen       9 of 9 items passed, 324 s
    PASS  mutants      2 of 2 items passed, 894 s
            note: survivor 104 (control): .../eco/source/rtl/tile/level_stack.sv:90:
            'alloc_found | free_row[r]' stuck at 1, in the logic of u_tile5.gen_stack[1].u_stack.alloc_found
    PASS  power        4 of 4 items passed, 983 s
    PASS  drc          3 of 3 items passed, 1852 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  slack        36 of 36 items passed, 1972 s
    PASS  ir           2 of 2 items passed, 2730 s
    PASS  routing      6 of 6 items passed, 2935 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
            note: nets_rerouted = 3172, with no bound
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS sd_top_si: 31 passed; not applicable: antenna, rebuilt, faults

The goals check read no cell added or removed (at most 0 each), 362
resized (at most 406) and 184 moved (at most 400); the frozen check read no
change of ports, pins, pin order, outline, logic, clock tree, M8, V8 or M9,
with no exception listed.

1.2 Own steps
-------------

The following table gives the project's own steps of the run.

===============================  ======  ===============================================
Step                             Result  Figures
===============================  ======  ===============================================
releases 1.1 and 1.2 rebuilt     PASS    six md5 sums equal
flat timing SS                   PASS    setup +22.9 ps, core clock skew 75.0 ps
flat timing FF                   PASS    hold +13.1 ps, core clock skew 51.3 ps
crosstalk bound                  FAIL    core_clk -109.3 ps at SS, target 0 ps (listed)
equivalence routed sd_tile       PASS    routed tile proved equal to the RTL
floorplan checks                 PASS    tile, pre-ECO top and ECO'd top
scan shift routed                PASS    16 tile chains, 17 top chains at their lengths
reset unknowns routed            PASS    control outputs known after reset
banned cells                     PASS    none in 22 netlists
SLVT share sd_tile               PASS    0.27%
SLVT share sd_top_si             PASS    0.01% (one cell)
hold buffers by end              PASS    tile 1,200, top 2,292
===============================  ======  ===============================================

1.3 Figures against release 1.2
-------------------------------

The following table gives the figures of the two release runs. The tile is
unchanged, so its figures are those of release 1.2.

====================================  ==============  ==============
Figure                                Release 1.2     Release 1.3
====================================  ==============  ==============
top setup slack at SS (sign-off)      +22.2 ps        +21.8 ps
top hold slack at FF (sign-off)       +13.1 ps        +13.1 ps
flat setup at SS                      +23.0 ps        +22.9 ps
flat hold at FF                       +13.1 ps        +13.1 ps
core clock skew, SS and FF            75.0, 51.2 ps   75.0, 51.3 ps
power at the workload                 515.7 mW        515.71 mW
top's own power (less 8 x 63.68 mW)   6.26 mW         6.27 mW
top cell area                         3,235.0 um2     3,261.9 um2
top hold buffers                      2,292           2,292
crosstalk bound, core_clk at SS       -135.1 ps       -109.3 ps
crosstalk bound, hclk at SS           -22.1 ps        +78.7 ps
crosstalk bound, max delay at SS      +363.0 ps       +349.3 ps
crosstalk bound, hold at FF           +0.6 ps         +0.6 ps
====================================  ==============  ==============

The top's own power rose by 0.2% (at most 10% allowed), the tile's is
unchanged, and the hold buffers are the same cells.

2. Crosstalk target
===================

The crosstalk bound is an own step of ``make signoff``, outside the sign-off
command's run, and its figures are the targets of release 1.3: at least 0 ps
of setup at SS with coupling counted twice on ``core_clk``, ``hclk`` and the
max-delay group, and of hold at FF with no coupling. The step printed:

::

    Worst setup slack by path group at SS, coupling x1.0 and x2.0:
      group                 x1.0 ps      x2.0 ps    change ps
      core_clk                 22.9       -109.3       -132.2
      hclk                    183.1         78.7       -104.4
      path delay              468.5        349.3       -119.2
    Worst hold slack by path group at FF, coupling x1.0 and x0.0:
      core_clk                 13.1          0.6        -12.5
      hclk                     20.2         19.7         -0.5
    check      group            bound ps  target ps
    setup SS   core_clk           -109.3        0.0  MISSED
    setup SS   hclk                 78.7        0.0  met
    setup SS   path delay          349.3        0.0  met
    hold FF    core_clk              0.6        0.0  met
    hold FF    hclk                 19.7        0.0  met
    crosstalk check: 1 of 5 groups below 0.0 ps

The target was missed on ``core_clk`` after three attempts
(``runs/crosstalk_eco.rst``), and the item stands in ``signoff/pending`` as
``crosstalk_bound``. ``make signoff`` therefore ended with ``failed:
crosstalk bound`` and exit status 2, with every other step passing.

3. Not run or not judged
========================

As in release 1.2: the DRC deck ran on a sample of windows (45 of 225 in
the tile, 443 of 2,214 at the top); ASAP7 has no LVS deck, so LVS traced
metal and vias to the cells' pins; the SRAMs have typical views only, so
power and drop are estimates. The bound leaves out timing windows, coupling
between the top's and the tiles' wires, glitches and the shift mode.
