..
   ==========================================================================
   release_1_2.rst: release run of release 1.2 and the crosstalk bound
   ==========================================================================

=====================================
Release 1.2
=====================================

1. Release run
==============

The clean release run of release 1.2 is made on the release commit and
recorded here when it has ended.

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
