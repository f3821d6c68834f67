..
   ==========================================================================
   integration.rst: notes for chip integration
   ==========================================================================

=====================================
Rubicon-SD detector: integration
=====================================

1. Placement in the SoC
=======================

1.1 Outline
-----------

The detector is the hard macro ``sd_top``, a strip of eight hardened tiles
``sd_tile`` in one row. It sits between the channel estimation and QR block
to the north and the LDPC decoder to the south. The SoC has two detectors,
one per 160 MHz radio. Each is a separate instance with its own clocks,
resets and register file, and every figure in these notes holds for either
instance.

These notes give the figures of release 1.1 (commit bfaeb69). Its release
run rebuilt the same routed netlists and DEFs, byte for byte, as the build
of commit 1738393 that most sections name, and its sign-off runs give the
drop, power and slack figures. Each section names the file or run that gives
its figures. Release 1.2 hands over revision 2 of the top, an ECO on release
1.1's routed top with the same outline, pins, clocks, grid and tile, and
section 9 gives what it changes for integration.

The following table gives the outlines. They are read from the hand-off LEF
abstracts and the routed DEFs of the build of commit 1738393.

=========================  ==========================  ==========================
Figure                     ``sd_top``                  ``sd_tile``
=========================  ==========================  ==========================
die                        1,223.424 x 175.230 um      141.750 x 141.750 um
die area                   214,381 um2                 20,093 um2
core                       1,221.264 x 173.070 um      139.590 x 139.590 um
core margin                1.080 um on every side      1.080 um on every side
signal routing layers      M1 to M7                    M1 to M5
obstructed in the LEF      M1 to M9, whole outline     M1 to M5, whole outline
=========================  ==========================  ==========================

Because the top's abstract obstructs every layer up to M9 over its whole
outline, no SoC route may cross the detector below the Pad layer. All
coordinates in these notes are for the macro in R0, with the origin at its
south-west corner.

1.2 Tiles
---------

The tiles stand in one row in R0, tile 0 at the west end, at a pitch of
149.904 um with channels of 8.154 um between them. Tile j is placed at x =
22.896 + 149.904 j um and y = 19.440 um in the routed top DEF of the build
of commit 1738393, so the row spans x = 22.896 to 1,213.974 um and y =
19.440 to 161.190 um. The band between the south core edge and the tiles is
therefore 18.360 um high, and the band between the tiles and the north core
edge 12.960 um. The column between the west core edge and tile 0 holds the
register file, the synchronisers, the reset logic and the clock and scan
entry.

2. Pins
=======

2.1 Stream pins
---------------

The stream interfaces are centred on the north and south edges, on M5, with
one pin every 0.144 um (three M5 tracks). Every pin shape is 0.024 um wide
and reaches 0.084 um into the outline. The pins of a bus run from the highest
index in the west to the lowest in the east. The following table gives the
order, read from the routed top DEF of the build of commit 1738393, with x at
the pin centre.

=====  =================================  ===========  ===========
Edge   Pins, west to east                 x from (um)  x to (um)
=====  =================================  ===========  ===========
north  qr_ready                           601.500      601.500
north  qr_valid                           601.644      601.644
north  qr_data[127] to qr_data[0]         601.788      620.076
north  qr_kind[1] to qr_kind[0]           620.220      620.364
north  qr_tone[10] to qr_tone[0]          620.508      621.948
south  llr_ready                          601.644      601.644
south  llr_valid                          601.788      601.788
south  llr_data[127] to llr_data[0]       601.932      620.220
south  llr_tone[10] to llr_tone[0]        620.364      621.804
=====  =================================  ===========  ===========

2.2 West edge
-------------

The AHB-Lite bus, the clocks, the resets and scan enter at the west edge, on
M4, at the same pitch of 0.144 um. Each pin shape reaches 0.084 um into the
outline and is 0.024 um high. The pin placer was given the edge of these pins
but no order, so the AHB-Lite pins are not in bus order, and their positions
must be taken from the LEF. The unused inputs ``ahb_trans[0]`` and
``ahb_wdata[31:17]`` and the constant outputs ``ahb_resp`` and
``ahb_readyout`` lie away from the bus. The following table gives the order,
read from the routed top DEF of the build of commit 1738393, with y at the
pin centre. No pin is placed on the east edge.

====================  ========================================================
y (um)                Pins, south to north
====================  ========================================================
0.732                 scan_in[16]
0.876 to 1.020        ahb_wdata[31], ahb_wdata[30]
1.164                 scan_out[16]
1.308                 ahb_resp
1.452 to 1.884        ahb_wdata[29] to ahb_wdata[26]
33.276                core_rst_n
36.732                scan_en
64.524 to 66.684      scan_in[15] to scan_in[0]
68.124 to 70.284      scan_out[15] to scan_out[0]
90.300                ahb_readyout
110.892               core_clk
159.276 to 169.212    ahb_addr[6], ahb_addr[9], ahb_addr[8], ahb_addr[7],
                      ahb_size[1], ahb_size[2], ahb_size[0], ahb_addr[1],
                      ahb_addr[0], ahb_addr[5], ahb_addr[4], ahb_addr[2],
                      ahb_addr[3], ahb_rdata[9], ahb_addr[11], ahb_addr[10],
                      ahb_rdata[8], ahb_rdata[21], ahb_rdata[19],
                      ahb_wdata[8], ahb_rdata[20], ahb_sel, ahb_ready,
                      hresetn, ahb_rdata[6], ahb_write, ahb_rdata[17],
                      ahb_rdata[28], ahb_rdata[18], ahb_rdata[5],
                      ahb_rdata[16], ahb_trans[1], ahb_wdata[16],
                      ahb_rdata[23], ahb_rdata[27], ahb_rdata[1],
                      ahb_wdata[13], ahb_rdata[14], ahb_wdata[14],
                      ahb_wdata[0], ahb_wdata[9], ahb_rdata[10],
                      ahb_wdata[10], ahb_wdata[15], ahb_wdata[12],
                      ahb_wdata[11], ahb_rdata[4], ahb_wdata[6], ahb_wdata[5],
                      ahb_wdata[1], ahb_wdata[4], ahb_wdata[2], ahb_wdata[3],
                      ahb_wdata[7], hclk, ahb_rdata[22], ahb_rdata[26],
                      ahb_rdata[30], ahb_rdata[0], ahb_rdata[31],
                      ahb_rdata[3], ahb_rdata[2], ahb_rdata[7], ahb_rdata[29],
                      ahb_rdata[24], ahb_rdata[25], ahb_rdata[12],
                      ahb_rdata[11], ahb_rdata[13], ahb_rdata[15]
172.524 to 172.956    ahb_wdata[25] to ahb_wdata[22]
173.676 to 174.396    ahb_wdata[21] to ahb_wdata[17], ahb_trans[0]
====================  ========================================================

2.3 Tile pins
-------------

The tile pins are joined inside the top and are given here for flat analysis
and for the GDS merge. The tile takes its stream and configuration on the
north edge and gives its results on the south edge, on M5. Its scan chains
pass from west to east on M4. Every interface has a pitch of 0.144 um. The
following table gives the order, read from the routed tile DEF of the build
of commit 1738393, in tile coordinates at the pin centre. North and south
pins run west to east, and west and east pins south to north.

=====  ===================================  ===========  ===========
Edge   Pins, in order                       From (um)    To (um)
=====  ===================================  ===========  ===========
north  core_clk, core_rst_n                 x = 59.628   x = 59.772
north  in_valid                             x = 60.924   x = 60.924
north  in_data[127] to in_data[0]           x = 61.068   x = 79.356
north  in_kind[1] to in_kind[0]             x = 79.500   x = 79.644
north  in_row[7] to in_row[0]               x = 79.788   x = 80.796
north  cfg_budget[5] to cfg_budget[0]       x = 81.948   x = 82.668
north  cfg_radius[16] to cfg_radius[0]      x = 82.812   x = 85.116
north  cfg_scale[7] to cfg_scale[0]         x = 85.260   x = 86.268
south  out_valid                            x = 61.068   x = 61.068
south  out_drops[7] to out_drops[0]         x = 61.212   x = 62.220
south  out_llr[119] to out_llr[0]           x = 62.364   x = 79.500
south  out_row[7] to out_row[0]             x = 79.644   x = 80.652
west   scan_in[15] to scan_in[0], scan_en   y = 45.084   y = 47.388
east   scan_out[15] to scan_out[0]          y = 48.684   y = 50.844
=====  ===================================  ===========  ===========

3. Power
========

3.1 Pins and grids
------------------

The detector has one supply, VDD, and ground, VSS. The top's supply pins are
its M9 straps, which run north to south over the whole core. The following
table gives the supply pins of both levels, read from the hand-off LEF
abstracts of the build of commit 1738393. The index k runs from 0 to 112 in
the top and from 0 to 51 in the tile.

=====  ===  =====  ======  =======  ======================  ====================
Level  Net  Layer  Straps  Width    Strap centres (um)      Extent (um)
=====  ===  =====  ======  =======  ======================  ====================
top    VSS  M9     113     2.0 um   x = 5.08 + 10.8 k       y = 1.071 to 174.159
top    VDD  M9     113     2.0 um   x = 8.08 + 10.8 k       y = 1.071 to 174.159
tile   VSS  M5     52      0.12 um  x = 2.58 + 2.7 k        y = 1.07 to 140.68
tile   VDD  M5     52      0.12 um  x = 2.772 + 2.7 k       y = 1.07 to 140.68
=====  ===  =====  ======  =======  ======================  ====================

The following table gives the grids of both levels as their grid scripts
build them and as the routed DEFs of the build of commit 1738393 hold them.
Straps on M5, M7 and M9 run north to south, those on M6 and M8 east to west.

=====  =================================  ====================================
Layer  Top                                Tile
=====  =================================  ====================================
M1/M2  0.018 um rails on every row, in    0.018 um rails on every row
       the bands and the west column
M5     0.12 um pairs every 5.4 um, in     0.12 um pairs every 2.7 um (the
       the bands and the west column      pins)
M6     0.576 um pairs every 5.67 um       none
M7     0.544 um pairs every 2.7 um        none
M8     2.0 um pairs every 10.8 um         none
M9     2.0 um pairs every 10.8 um (the    none
       pins)
=====  =================================  ====================================

The top's M6 straps join every tile's M5 pins. The drop analysis feeds each
tile's current into the middle of its pins, so an M6 pair and an M8 pair
straddle the centre line of the tile pins (y = 90.315 um in the top), with
VSS just below and VDD just above it. The line lies 12.5 M6 pitches from the
tiles' north and south edges, so each edge falls halfway between two M6
pairs and no pair covers the edges, where the top's wires land on the tile
pins.

3.2 Joining the SoC grid
------------------------

The SoC grid must join every one of the 226 M9 straps, through V9 from the
Pad layer above. The drop analysis of sign-off feeds each net over all of its
M9 pins, so the top's share below holds only when every strap is held at the
supply. The drop of the SoC grid up to the M9 straps is not part of these
figures and must be budgeted by the SoC.

3.3 Static drop
---------------

The 3% static-drop limit of each rail is shared between the levels, since
their drops add. The following table gives the shares, with the drop found
by the sign-off runs of the release run of release 1.1 (commit bfaeb69), on
the top's taller die and its M6 pairs every 5.67 um.

=========  =====  ==========  =============================
Level      Share  At 0.70 V   Drop at release 1.1 sign-off
=========  =====  ==========  =============================
tile       2.0%   14 mV       0.87% VDD, 0.87% VSS (6.1 mV)
top        1.0%   7 mV        0.56% VDD, 0.59% VSS (4.2 mV)
in all     3.0%   21 mV
=========  =====  ==========  =============================

For the drop analysis each channel-store macro takes 2.0 mW and each path
macro 1.5 mW, and each tile is loaded with the power of its own sign-off run,
63.7 mW with its SRAMs in release 1.1. The detector takes 515.7 mW in all
at the workload (specification, section 7), 6.2 mW of it in the top's own
cells.

4. Clocks
=========

4.1 Clock pins
--------------

Both clocks enter at the west edge and are used on the rising edge only.
Every flip-flop of the hand-off netlists is a rising-edge cell, and the clock
gates are ICG cells. No clock is generated or divided inside the detector.
The following table gives the clocks, with the pin positions of the routed
top DEF of the build of commit 1738393.

============  ===========  =====  ===========  ===========  ====================
Clock         Pin          Layer  ``func``     ``shift``    Domain
============  ===========  =====  ===========  ===========  ====================
``core_clk``  y = 110.892  M4     1.06 GHz     100 MHz      streams, tiles,
                                  (943 ps)     (10 ns)      merge, chains 0 to
                                                            15
``hclk``      y = 167.052  M4     400 MHz      100 MHz      register file,
                                  (2.5 ns)     (10 ns)      chain 16
============  ===========  =====  ===========  ===========  ====================

The two clocks are asynchronous in both modes, and the design holds every
crossing in two-stage synchronisers or under a toggle handshake. Setup
uncertainty is 28 ps and hold uncertainty 8 ps, with 5% OCV derates on cells
and nets.

Either clock may be stopped while the other runs, outside a reset, and
nothing is lost. A handshake waits for the stopped side and completes when
its clock runs again. While ``core_clk`` is stopped, STATUS.IDLE, VECTORS
and DROPS keep their last snapshot, and STATUS.CFG_BUSY reads 1 after a
register write until the transfer completes. The edge bounds of interface
sections 1.2 and 1.4 therefore count only while ``core_clk`` runs.

4.2 Insertion delay
-------------------

A placed trunk takes ``core_clk`` from its pin up the west column and along
the north band to the centre of the strip, where one tree feeds the eight
tile clock pins and the top's registers. Each tile has its own tree behind
its clock pin. The top delays its own registers by the tile's insertion
delay, so that the skew across the hierarchy stays within 100 ps (DR-11). The
insertion delay seen at ``core_clk`` therefore includes the tile trees.

The following table gives the mean clock arrival at the registers at each
corner. The figures are printed by the hand-off step of ``make handoff`` in
the build of commit 1738393 and stand in the comments of its SDC files.

============  ======================  ========  ========  ========  ========
Clock         Registers               Mode      SS (ps)   TT (ps)   FF (ps)
============  ======================  ========  ========  ========  ========
``core_clk``  top                     func      797.4     610.0     504.1
``core_clk``  top                     shift     799.2     611.4     504.6
``core_clk``  tile, from its pin      func      218.9     163.4     132.2
``core_clk``  tile, from its pin      shift     217.3     162.5     131.8
``hclk``      top                     both      131.9     99.6      81.4
============  ======================  ========  ========  ========  ========

The timing views of the same hand-off give the shortest and longest clock
tree path from each clock pin. The following table gives them for a rising
clock at an input transition of 0 ps, read from the hand-off Liberty views of
the build of commit 1738393. They grow by about 32 ps at SS for a transition
of 320 ps.

=====  ============  ====  ========  ========  ========
View   Clock         Path  SS (ps)   TT (ps)   FF (ps)
=====  ============  ====  ========  ========  ========
top    ``core_clk``  min   719.4     551.9     456.1
top    ``core_clk``  max   817.1     628.1     522.4
top    ``hclk``      min   113.8     87.2      72.0
top    ``hclk``      max   121.5     93.9      78.5
tile   ``core_clk``  min   190.2     143.2     115.8
tile   ``core_clk``  max   245.9     182.5     147.7
=====  ============  ====  ========  ========  ========

The corners are SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, and FF at
0.77 V and 0 C. The port budgets of section 5 count from the mean arrival at
the top's registers. The SoC's clock tree must therefore reach the
detector's clock pins earlier than the registers of the neighbouring blocks
by that arrival, or the difference falls on the budgets.

The flat timing of sign-off reads the same hand-off files and reports the
late rising arrival at every ``core_clk`` register and macro clock pin of
both levels, without derates (release 1.0 took the arrivals with the 5% late
derate). The following table gives its figures for the build of commit
1738393, read from the flat timing logs of that build.

==============================================  ===================  ===================
Figure                                          SS                   FF
==============================================  ===================  ===================
earliest ``core_clk`` register arrival          765.5 ps             478.3 ps
latest ``core_clk`` register arrival            832.2 ps             529.3 ps
skew across the hierarchy (limit 100 ps)        66.6 ps              51.0 ps
setup WNS                                       +23.1 ps             +252.1 ps
hold WNS                                        +34.1 ps             +13.1 ps
==============================================  ===================  ===================

5. Port timing
==============

Every top port is registered next to its pin. The external delays of the
specification are counted from the mean clock arrival at the port registers
(section 4.2), and every minimum delay is 0 ps. Drivers are taken as BUFx2
and loads as 5 fF at every port. The SoC must therefore present each input
no later than its maximum delay after the clock edge at the port registers,
and must capture each output with no more than the output delay before the
next edge. The ``qr_*`` inputs are ``qr_valid``, ``qr_kind``, ``qr_tone``
and ``qr_data``, and the ``llr_*`` outputs ``llr_valid``, ``llr_tone`` and
``llr_data``. The following table gives the budgets of the committed
constraints and the worst slack of each group, setup at SS and hold at FF,
from ``make port-timing`` on the hand-off set of the build of commit
1738393. It times the top with the tile's Liberty views, in ``func`` for the
functional ports and in ``shift`` for the scan ports, whose chains 0 to 15
run on ``core_clk`` and chain 16 on ``hclk``.

=======================  ===  ========  =====  ==========  ===========  ==========
Ports                    Dir  Clock     Mode   Maximum     Setup slack  Hold slack
                                               delay       at SS        at FF
=======================  ===  ========  =====  ==========  ===========  ==========
``qr_*`` inputs          in   core_clk  func   424 ps      +33.0 ps     +31.9 ps
``qr_ready``             out  core_clk  func   424 ps      +233.2 ps    +91.7 ps
``llr_ready``            in   core_clk  func   377 ps      +23.1 ps     +35.9 ps
``llr_*`` outputs        out  core_clk  func   377 ps      +184.9 ps    +60.8 ps
``ahb_*``, ``hresetn``   in   hclk      func   1,375 ps    +536.3 ps    +20.9 ps
``ahb_*`` outputs        out  hclk      func   1,375 ps    +743.5 ps    +82.9 ps
scan_in, scan_en         in   both      shift  424 ps,     +9,080.3 ps  +34.8 ps
                                               1,375 ps
scan_out                 out  both      shift  424 ps,     +9,253.9 ps  +98.3 ps
                                               1,375 ps
``core_rst_n``           in   none      func   943 ps      +547.9 ps    not checked
=======================  ===  ========  =====  ==========  ===========  ==========

At the top's sign-off in the release run of release 1.1 (commit bfaeb69),
the worst functional setup slack is +22.5 ps at SS, from ``llr_ready`` into
the merge's output FIFO, and the worst hold slack +13.1 ps at FF, a scan
shift path of the broadcast bus. The flat timing of the same build
(section 4.2) gives +23.1 ps on the same setup path.

``core_rst_n`` is asynchronous. Its path from the pin to the synchroniser is
bounded to one core period, counted from the pin with no clock latency, in
place of a setup check, and has no hold check. The scan outputs are defined
only in ``shift``, since a chain may end on a data register.

6. Resets and configuration
===========================

6.1 Core reset
--------------

Neither level has an asynchronously reset flip-flop, since the ASAP7 scan
flops have no reset pin. Both clocks must therefore run while either reset is
low. ``core_rst_n`` may be asserted and released at any time. It passes a
two-stage synchroniser on ``core_clk``, so it must stay low for at least two
``core_clk`` cycles to be seen. Inside, the reset is stretched. It ends at
the eighteenth ``core_clk`` edge after ``core_rst_n`` rises (one later when
the rise meets an edge), and at the tiles three cycles later through the bus
stages. ``qr_ready`` and ``llr_valid`` are 0 from two cycles after the
assertion until a configuration transfer has completed after the release.
While the core domain is in reset, the output FIFO is emptied, vectors in
flight are discarded and the status counters restart at 0. The channel
stores keep their contents (specification, sections 4.6 and 5.5).

6.2 Bus reset
-------------

``hresetn`` may fall at any time but must be released synchronously to
``hclk``, as AMBA requires. It must stay low for at least four ``hclk``
cycles, because a shorter pulse may reset nothing. The bus reset takes effect
at one ``hclk`` edge for every register, the third after ``hresetn`` falls
(the fourth when the fall meets an edge). No transfer is taken while
``hresetn`` is low. The release acts at once, so an access in the first
``hclk`` cycle after it is taken. The registers return to their reset values,
and these reach the core at the transfer that ends the reset, which starts
seven ``hclk`` cycles after the release. Traffic in the core domain goes on
without a stop (specification, section 5.5). STATUS.CORE_READY keeps its
value through a bus reset alone, since it follows the core domain.

6.3 Start-up and programming
----------------------------

Either reset may be applied alone, and each ends with a full configuration
transfer from the register file to the core (specification, section 5.4).
A detector is brought up in the following steps.

1. Start ``core_clk`` and ``hclk`` with ``core_rst_n`` and ``hresetn`` low
   and ``scan_en`` at 0.
2. Release ``hresetn`` after at least four ``hclk`` cycles, and
   ``core_rst_n`` after at least two ``core_clk`` cycles, in either order.
3. Wait until STATUS.CORE_READY reads 1. The core domain is then out of
   reset and configured, and ``qr_ready`` is 1.
4. Write BUDGET, RADIUS and SCALE where the defaults do not fit. Then, in
   every case, also when nothing was written, wait until STATUS.CFG_BUSY
   reads 0.
5. Start the tone stream.

Once STATUS.CFG_BUSY has read 0 after a reset, the detector runs with the
register values. With nothing written since the last bus reset these are
B = 47, R0 = 0x1FFFF (no pruning before the list fills) and a scale of 16.
STATUS.CFG_BUSY reads 1 until a register write has reached the core. A
STATUS read whose address phase ends at the fifth rising ``hclk`` edge after
the edge that ends the write's data phase returns CFG_BUSY = 0 when no
transfer was in flight, and one that ends at the seventh edge when the write
met a transfer in flight, unless another write or a reset follows. The
transfer that ends a bus reset starts at the eighth edge after the release,
so a write whose data phase ends at one of the first seven edges joins it,
and CFG_BUSY reads 0 in a read ending at the twelfth edge after the release.
These counts hold for the RTL. A real synchroniser can take a toggle one
edge later at each crossing, so firmware should allow one more edge for each
crossing, which gives the seventh edge after the write, the eleventh behind
a transfer in flight and the fourteenth after the release. A vector accepted
on the tone stream after STATUS.CFG_BUSY has read 0 uses the new values.
Vectors use the configuration present at their tile when they start, so a
change is safe in traffic (interface, section 1.3).

7. Scan
=======

Every flip-flop is on a scan chain except the first stage of each
synchroniser, of which the top has eight. ``scan_en`` is shared by all
chains. It is 1 while the chains shift and must be held at 0 in functional
operation. In ``shift`` both clocks run at 100 MHz from their own pins, and
each chain shifts on the clock of its own domain. Core chain n enters at
``scan_in[n]``, passes chain n of tiles 0 to 7 in turn, then the top's flops
of that chain, and leaves at ``scan_out[n]``. Within each level the flops
are stitched in clock-tree order. The following table gives the chains,
traced and counted on the routed DEFs of the build of commit 1738393 by
``make scan-shift SCAN_SHIFT_STAGE=6_final`` (``scripts/scan_shift.py``),
which also shifted a pattern through every chain.

================  ========  ===================================  ======
Chains            Clock     Flops on the chain                   Total
================  ========  ===================================  ======
0 to 6, 8 to 14   core_clk  8 x 740 in the tiles, then 308 in    6,228
                            the top
7 and 15          core_clk  8 x 740 in the tiles, then 309 in    6,229
                            the top
16                hclk      180 in the top                       180
================  ========  ===================================  ======

A full load of the core chains takes 6,229 shift cycles, which is 62.3 us at
100 MHz. Each tile has 16 chains of 740 flops, 11,840 in all, and the top
has 5,110 scan flops of its own. Chains 7 and 15 invert, so a bit shifted in
at ``scan_in[7]`` or ``scan_in[15]`` leaves at the scan output inverted. The
other chains pass their data true.

The table above is that of release 1.1 (revision 1). Revision 2 adds seven
scan flops to the top (section 9), and its chains are given there.

8. Hand-off views
=================

8.1 Files
---------

``make handoff`` writes the views of both levels to ``build/handoff``, with
a manifest (MANIFEST.txt) that gives the commit, the build folder and the MD5
sum of every file. A file not listed in the manifest is not part of the
hand-off. The following table gives the view to use for each step of the
integration.

==========================  ==================================================
Step                        View
==========================  ==================================================
GDS merge                   ``sd_top.gds``, which holds the routed tiles and
                            the standard cells. The SRAM macros
                            (``fakeram_256x64`` and ``fakeregfile_32x46``,
                            six per tile) have no layout in it and must be
                            merged from the macros' own GDS.
placement and routing       ``sd_top.lef``
timing at a corner          ``sd_top_slow.lib`` (SS), ``sd_top_typical.lib``
                            (TT) and ``sd_top_fast.lib`` (FF)
flat timing                 ``sd_top.v`` and ``sd_tile.v``, with
                            ``sd_top_<corner>.spef`` and
                            ``sd_tile_<corner>.spef``, the latter read once
                            for each tile instance
constraints                 ``sd_top_func.sdc`` for ``func`` and
                            ``sd_top_shift.sdc`` for ``shift``
approved cells              ``cell_list/``, which holds the approved and
                            banned lists, the report of the rules and the
                            banned instances of every netlist from synthesis
                            to route (none in the hand-off of the build of
                            commit 1738393)
==========================  ==================================================

The kit has one set of extraction rules, so the three SPEF files of a level
hold the same extraction. The SRAM macros have a typical timing view only.
The tile's constraints derate them by 10% (0.90 early and 1.10 late). The
top's constraints do not reach cells inside the tile, so the flat timing of
``make signoff`` applies that derate itself, and a flat analysis in the SoC
must do the same. The tile's own views (``sd_tile.lef``, ``sd_tile.gds``,
``sd_tile_*.lib``, ``sd_tile_func.sdc`` and ``sd_tile_shift.sdc``) are
handed over for analysis of a tile alone.

8.2 Hand-off constraints
------------------------

The committed constraints take their port budgets from the mean clock
arrival at the port registers through procedures of the sign-off command,
which resolve only on a routed tree. The hand-off step
(``scripts/handoff_sdc.tcl``) loads the routed netlist with its SPEF at all
three corners, resolves each reference to the register clock pin nearest the
mean arrival at every corner, and writes it into the hand-off SDC as
``-reference_pin``, so the SDC stands alone. The following table gives the
reference pins of the hand-off of the build of commit 1738393.

=====  =====  ========  ======================================================================
Level  Mode   Clock     Reference pin
=====  =====  ========  ======================================================================
top    func   core_clk  ``u_llr_merge.g_entry[20].word[1]$_DFF_P_/CLK``
top    shift  core_clk  ``u_collection_bus.west_word[11]$_DFF_P_/CLK``
top    both   hclk      ``u_ahb_registers.ahb_rdata[19]$_SDFF_PP0_/CLK``
tile   func   core_clk  ``gen_stack[3].u_stack.gen_ctx[1].gen_row[0].metric[0]$_DFFE_PP_/CLK``
tile   shift  core_clk  ``gen_node[3].u_node.p5_path[2]$_DFF_P_/CLK``
=====  =====  ========  ======================================================================

The flat timing step of ``make signoff`` reads the hand-off netlists, SPEF
and SDC, so the set handed over is the one that was timed.

9. Revision 2
=============

Revision 2 of ``sd_top`` is a functional ECO on the routed top of release
1.1. It adds STATUS.IDLE (bit 2) and reads 0x52534402 in ID (interface,
sections 1.2 and 1.4). The tile is unchanged, and so are the outline, every
pin with its shape and order, the clocks, the supply grid, the port timing
budgets and every other register. For integration the following differ.

============================  =================================================
Item                          Revision 2
============================  =================================================
pins                          none changed
registers                     STATUS bit 2 (IDLE) added, ID 0x52534402
                              (0x52534401 in revision 1)
firmware                      the drain rules of interface section 1.4
scan chains                   seven more top flops, lengths below
hand-off set                  ``make handoff`` writes the revision 2 top with
                              the release 1.1 tile, and the manifest names
                              the revision
============================  =================================================

The following table gives the scan chains of revision 2, traced on the ECO's
routed DEF by ``make rev2-scan-shift``, which also shifted a pattern
through every chain.

=================================  ========  ==============================  ======
Chains                             Clock     Flops on the chain              Total
=================================  ========  ==============================  ======
0, 3, 4, 6, 9, 10, 11, 13          core_clk  8 x 740 in the tiles, then 308  6,228
                                             in the top, data true
1, 2, 5, 7, 8, 12, 14, 15          core_clk  8 x 740 in the tiles, then 309  6,229
                                             in the top, data inverted
16                                 hclk      181 in the top, inverted        181
=================================  ========  ==============================  ======

A full load still takes 6,229 shift cycles. The top has 5,117 scan flops of
its own. Test patterns of revision 1 must be regenerated, since chains 1, 2,
5, 8, 12, 14 and 16 have one flop more and invert where they did not.


10. Release 1.3
===============

Release 1.3 hands over revision 2 of the top after a crosstalk ECO on its
routed database (specification, section 8.1). The ECO resized 362 drivers
of the bus and dealer paths to larger cells of the same function and
threshold, and rerouted 214 nets under a rule of twice the minimum spacing.
It added and removed no cell and changed no flop, so function, registers,
pins, pin shapes and order, outline, clocks, supply grid and scan chains are
those of revision 2, and the tile is release 1.1's. For integration the
following differ.

============================  =================================================
Item                          Release 1.3
============================  =================================================
pins                          none changed
scan chains                   unchanged, as in section 9
timing views                  written again from the ECO's parasitics, one
                              corner a session
hand-off set                  ``make handoff`` writes the ECO'd top with the
                              release 1.1 tile, and the manifest names release
                              1.3
crosstalk                     the bound of ``make crosstalk`` is -109.3 ps of
                              setup on ``core_clk`` at SS, a target missed
============================  =================================================
