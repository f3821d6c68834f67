..
   ==========================================================================
   crosstalk_eco.rst: crosstalk bound of revision 2 and its ECO
   ==========================================================================

=====================================
Top: crosstalk ECO of revision 2
=====================================

The crosstalk bound of ``make crosstalk`` (specification, section 8.1) times
the flat hierarchy with every coupling capacitance counted twice for setup at
SS and not at all for hold at FF. On revision 2 it read -135.1 ps on
``core_clk`` and -22.1 ps on ``hclk``. This record gives the diagnosis of
those failures, three attempts at closing them by a scripted ECO on the
routed database, and the ECO that release 1.3 keeps. Every figure below
comes from the build of commit ae74a1a or later, whose tile, pre-ECO top and
revision 2 equal releases 1.1 and 1.2 byte for byte (``make frozen-check``).
The target of 0 ps was not met: the best figure is -109.3 ps, and the item
stays open in ``signoff/pending`` (``crosstalk_bound``).

1. Diagnosis
============

1.1 Failing endpoints by class
------------------------------

``scripts/crosstalk_classes.tcl`` reads the design as the locked bound script
does and takes every endpoint that fails the bound. It reproduced the bound's
worst slack per group within 0.05 ps (core_clk -135.1, hclk -22.1, max delay
363.0 at SS; core_clk 0.6 and hclk 19.6 at FF), and stops beyond 0.1 ps.
The following table gives the failing setup endpoints at SS. The clock part
is the change of capture less launch clock delay from nominal coupling to
the bound, summed over the class, and the last column counts the endpoints
that would pass without it.

==================  =========  ==========  ===========  ===========  ==========
Class               Endpoints  Worst       Total        Clock part   Clock only
==================  =========  ==========  ===========  ===========  ==========
broadcast bus       211        -135.1 ps   -9,103.8 ps  +3,553.7 ps  3
merge path          89         -120.3 ps   -3,021.6 ps  -1,522.0 ps  30
top internal        4          -108.8 ps   -162.0 ps    +15.0 ps     1
fabric clock        1          -22.1 ps    -22.1 ps     +0.3 ps      0
inside a tile       0
tile to tile        0
port paths          0
max delay           0
==================  =========  ==========  ===========  ===========  ==========

No hold endpoint fails at FF. 182 of the broadcast endpoints end in
``u_tile7`` and 24 in ``u_tile0``: the end tiles, 11 to 14 repeater stages
from the quarter-stage registers. At nominal coupling these endpoints have
77 to 125 ps of slack, so the bound takes 210 to 240 ps from each, nearly
all of it in the data path.

1.2 Costliest nets
------------------

The following table gives the costliest nets of each class over its 40 worst
paths: the cost is the change of the stage's delay from nominal coupling to
the bound, the edge is the slowest at the net's loads at the bound, and the
length, layers, coupling ratio and main aggressor come from the routed DEF
and the slow parasitics (``scripts/net_geometry.py``).

=================  ==========  ======  ===========  =====  ======  ===========  ======  =====================
Net                Class       Cost    Driver       Load   Edge    Length       Ratio   Main aggressor
=================  ==========  ======  ===========  =====  ======  ===========  ======  =====================
net1248            broadcast   49.9    INVx2 L      21.8   239 ps  95 um, M6    0.60    net16638, 3.3 fF
net17260           broadcast   48.2    BUFx2 L      22.3   251 ps  90 um, M6    0.69    net16489, 3.4 fF
net1376            broadcast   47.3    INVx3 L      25.3   224 ps  96 um, M6    0.70    net17368, 6.1 fF
net15372           merge       60.7    INVx4 L      30.7   352 ps  117 um, M4   0.59    net16976, 1.1 fF
sd_tile/net3853    merge       59.8    INVx1 R      11.0   304 ps  48 um, M5    0.81    net3852, 5.2 fF
net13733           merge       57.5    INVx3 L      29.0   280 ps  117 um, M4   0.64    net7479, 2.0 fF
net10781           internal    57.2    BUFx3 R      25.9   311 ps  98 um, M2    0.61    net903, 2.7 fF
net9276            internal    48.8    BUFx2 R      20.4   271 ps  79 um, M2    0.52    _09366_, 2.1 fF
rev2_net_10365_    fabric      39.5    OAI211xp5 R  5.0    309 ps  28 um, M2    0.35    net16, 0.5 fF
rev2_net_10361_    fabric      29.1    AOI21xp5 R   8.4    269 ps  41 um, M2    0.46    net17797, 1.2 fF
=================  ==========  ======  ===========  =====  ======  ===========  ======  =====================

Costs are in ps and loads (pins and wire at nominal coupling) in fF. The
tile's net3853 is the net from an output register's inverter to the output
buffer of ``out_row[7]``, and its main aggressor is the next output bit.
The tile's other costly nets (net3551, net3543, net3536, net3560, 22 to
31 ps) lie behind the BUFx2 buffers of the ``cfg_radius`` inputs.

1.3 Repeaters against the plan
------------------------------

The plan derives BUFx4f repeaters at 168 um and has the length repair cut
wires at 172 um. The bus repeaters are not that repair's: they are the
``rebuffer`` cells of setup repair (7,270 in revision 2's top), which sizes
them for the slack at nominal coupling with area priced, so the bus stages
are INVx2 to INVx4 inverter pairs on 60 to 120 um. Every limit and the clock
are met, but nothing held their edges, and at the bound they reach 180 to
350 ps. The plan gave a spacing and no drive or edge rule, so it is the plan
that was incomplete; section 8.1 now holds the edge rule.

1.4 Spare tracks
----------------

``scripts/net_geometry.py tracks`` counts the tracks of each top layer at
cut lines every 5 um, less those that supply straps, the tiles' obstructions
and routed wires take. The following table gives the busiest section of each
region. A wire under the double-spacing rule takes two tracks and a shielded
wire three.

==========  ========  =======================  ======  =========  ========
Region      Section   Spare tracks             Sum     Two each   Three each
==========  ========  =======================  ======  =========  ========
north band  x 620 um  M2 194, M4 156, M6 78    428     214        142
south band  x 540 um  M2 253, M4 161, M6 91    505     252        168
over tiles  x 255 um  M6 1,611 (M2 to M5 none) 1,611   805        537
==========  ========  =======================  ======  =========  ========

The south band is 8 tracks over the router's reserve at global routing
(item R3), but physical tracks remain there. The router has no shielding
command, so the ECO uses the wider-spacing rule alone.

2. Attempts
===========

Each attempt is the ECO stage on revision 2's routed top
(``flow/sd_top_si/si_eco.tcl``, with ``SI_FIXES`` and ``SI_NDR_CLOCKS``), and
each ended with no detailed-routing violation and no antenna fault. The
following table gives the bound after each, next to the flat slack at
nominal coupling that the same run prints.

=============================================  ========  =======  ========  =======  =========  =========
Attempt                                        core_clk  hclk     Max dly   Hold FF  Setup x1   Hold x1
=============================================  ========  =======  ========  =======  =========  =========
revision 2                                     -135.1    -22.1    +363.0    +0.6     +23.0      +13.1
1a, rule on 413 clock and 214 data nets        -136.3    -24.4    +355.1    -0.6     +14.3      +1.3
1b, rule on the 214 data nets                  -111.4    -24.8    +363.1    +0.6     +22.9      +13.1
2, 1b and 362 drivers resized (kept)           -109.3    +78.7    +349.3    +0.6     +22.9      +13.1
2b, 117 nets held to M4 to M7, resized         -116.1    +69.1    +362.3    +0.6     +22.7      +13.1
3, 2 and the tile's 27 port stages resized     -110.1    +78.7    +352.2    +0.6     +22.9      +13.1
=============================================  ========  =======  ========  =======  =========  =========

All figures are in ps. The rule on the clock nets (1a) made the bound and
hold worse: the clock's coupling helps the broadcast bus, and rerouting the
tree moved the balance between the top's and the tiles' registers, so the
clock nets keep no rule (review finding D2). Without a layer range the ruled
nets moved partly to M2 and M3, where tracks were free. Their coupling fell
from 12 to 1 to 4 fF, but their resistance rose, and holding them to M4 to
M7 (2b) gave a worse bound, since fewer nets fit there. Resizing (2) closed
``hclk`` but moved ``core_clk`` by 2 ps only.

The tile's ECO (3, at commit ae74a1a) resized the 27 port stages of the tile
whose edge at the bound broke the rule, with pins, outline and abstract
unchanged (its LEF equalled release 1.1's byte for byte). It was needed by
the rule, since tile nets are among the costliest, but it gained nothing on
the worst path, so release 1.3 keeps release 1.1's tile.

The worst path after each attempt runs from ``u_broadcast_bus.east_config``
through 11 inverters of INVx5 to INVx8 with edges of 55 to 95 ps, which
break no rule, and through a port buffer and two hold buffers in ``u_tile7``
to its configuration registers. Each stage still pays 15 to 25 ps for its
coupling, and the launch clock at the bound is 91 ps later than the capture
clock. No fix that the ECO may make (a rule, a size, a buffer on a long run)
removes a stage, so the three attempts end between -136.3 and -109.3 ps.

3. The ECO kept
===============

The stage ran on revision 2's routed top as make rebuilds it. Its log gives:

::

    SI ECO: 144 endpoints fail at the bound, 406 target drivers
    SI ECO: rule XT_SPACE2 on 0 clock nets and 214 data nets
    SI ECO: 559 nets to route
    SI ECO: cells added 0, removed 0, resized 362, moved 184, 559 nets rerouted, 214 nets under XT_SPACE2

The 144 endpoints are those of the top alone, timed on the tile's views, in
which the tile's own coupling is not doubled. The 406 targets are listed in
``build/sd_top_si/reports/8_targets.txt``: 83 INVx2, 77 INVx3, 66 INVx4,
55 BUFx3, 26 OR4x2, 19 BUFx2, 17 INVx5, 15 hold buffers that keep their
size, and 48 others. No failing stage is longer than 172 um, so no buffer
was added. Incremental global routing ended 116 tracks over the router's
reserve on 78 gcell edges, all with free tracks, and detailed routing ended
with no violation. Sign-off's frozen check passed 9 of 9 items with no
exception. The following picture shows the 45 resized cells and the ruled
nets in the 100 um of the south band that hold the most
(``make route-pictures``).

.. image:: sd_top_si_changes.png

The following table gives the figures before and after.

=============================  ===========  ===========
Figure                         Revision 2   ECO
=============================  ===========  ===========
bound, core_clk at SS          -135.1 ps    -109.3 ps
bound, hclk at SS              -22.1 ps     +78.7 ps
bound, max delay at SS         +363.0 ps    +349.3 ps
bound, hold at FF              +0.6 ps      +0.6 ps
top alone, setup at SS         +21.8 ps     +21.6 ps
top alone, hold at FF          +13.1 ps     +13.1 ps
sign-off setup at SS           +22.2 ps     +21.8 ps
sign-off hold at FF            +13.1 ps     +13.1 ps
flat setup at SS               +23.0 ps     +22.9 ps
flat hold at FF                +13.1 ps     +13.1 ps
power at the workload          515.7 mW     515.71 mW
top's own power                6.26 mW      6.27 mW
hold buffers of the top        2,292        2,292
cell area                      3,235.0 um2  3,261.9 um2
=============================  ===========  ===========

The following table gives the failing setup endpoints of the bound by class
before and after the ECO (``scripts/crosstalk_classes.tcl``).

==================  ======================  ======================
Class               Revision 2              ECO
==================  ======================  ======================
broadcast bus       211, -135.1 ps          168, -109.3 ps
                    (total -9,103.8 ps)     (total -6,585.3 ps)
merge path          89, -120.3 ps           18, -52.2 ps
                    (total -3,021.6 ps)     (total -314.5 ps)
top internal        4, -108.8 ps            0
fabric clock        1, -22.1 ps             0
all                 305 (-12,309.5 ps)      186 (-6,899.8 ps)
==================  ======================  ======================

4. Not checked
==============

The sign-off, flat timing and power figures after the ECO are those of the
recorded run (commit 95f3780) and the release run (``runs/release_1_3.rst``),
which agree. The tile's ECO was run through the bound only, not through
sign-off. The bound still leaves out timing windows, coupling between the
top's and the tiles' wires, glitches and the shift mode.
