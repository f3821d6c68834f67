..
   ==========================================================================
   area_power_recovery.rst: hold buffers, repeaters and bands (release 1.1)
   ==========================================================================

=====================================
Area and power recovery
=====================================

1. Summary
==========

Release 1.0 placed about 54,000 hold buffers over the eight tiles and the
top, 41,000 of them on scan shift paths, and a third of the top's cells were
buffers, most of them repeaters that no limit asks for. Three classes of
work (H1 to H3) take these out without giving any sign-off figure away.

- H1: the scan chains follow the clock tree, and the tile's hold margin is
  derived. Hold buffers per tile 5,475 -> 1,200; at the top 10,320 ->
  2,287.
- H2: the top's repeaters follow a plan and the layout tool's crosstalk
  cures are off. Buffers added by the repair after global routing
  7,285 -> 5.
- H3: the top's bands are derived from what they hold. Global-route overflow
  against the router's reserve 1,525 -> 8 tracks; the target
  of none is not met.

Section 2 gives the before-and-after table, sections 3 to 5 each class with
its cause, fix, attempts and what was not checked.

The counts of hold buffers by end are made by ``scripts/hold_buffers.py``
(``make hold-report``), which follows each HB cell through further hold
buffers to the pins that it ends at: at SI where every end is a flop's scan
input, at D where every end is a flop's data input, in logic where every end
is another cell's input, and elsewhere where it reaches a port or a macro
pin, or ends of several kinds. The input and output buffers that the flow
puts on the top's ports are HB cells too and count as elsewhere.

2. Before and after
===================

"Before" is release 1.0: the counts from a clean rebuild of commit e65f1f3
on this machine (identical cell counts to the release run), and the
sign-off figures from the release run (``release_1_0.rst``). "After" is
the release run of commit bfaeb69 (``release_1_1.rst``), whose netlists equal those of the build of commit 1738393 and whose sign-off figures equal those of the recorded runs.

=============================  ==============  ==============  ==============  ==============
Figure                         Tile, 1.0       Tile, 1.1       Top, 1.0        Top, 1.1
=============================  ==============  ==============  ==============  ==============
scan flip-flops                11,840          11,840          5,110           5,110
clock gates                    18              18              27              27
hold buffers                   5,475           1,200           10,320          2,287
of them ending at SI           4,304           56              6,887           166
ending at D                    383             494             1,775           1,247
ending in logic                169             121             1,217           475
ending elsewhere               619             529             441             399
buffers (BUF cells)            2,215           2,070           10,519          3,245
repair buffers after GR        \-              \-              7,285           5
placed instances               55,786          51,484          35,534          24,793
cell area, um2                 7,875.8         7,615.1         4,148.9         3,228.9
power at TT, mW                64.07           63.68           519.4           515.7
setup WNS at SS, ps            +33.2           +30.9           +30.0           +22.5
hold WNS at FF, ps             +13.3           +13.4           +12.3           +13.1
GR overflow, tracks            0               0               1,525           8
=============================  ==============  ==============  ==============  ==============

Placed instances are standard cells and taps, with the tile's six SRAMs
and without the top's tiles, counted in the routed DEFs. Power, setup and
hold are the sign-off runs' (``tile_signoff.rst`` and ``top_signoff.rst``,
the recorded runs); power at the top holds the eight tiles. Setup is the
worst of every mode at SS and hold the worst at FF. The table over the whole
detector, eight tiles and the top, follows.

=============================  ==============  ==============
Figure                         Detector, 1.0   Detector, 1.1
=============================  ==============  ==============
hold buffers                   54,120          11,887
of them ending at SI           41,319          614
buffers (BUF cells)            28,239          19,805
placed instances               481,822         436,665
standard-cell area, um2        67,155          64,150
power at TT, mW                519.4           515.7
=============================  ==============  ==============

Flat timing of the hand-off set of the build of commit 1738393 gives setup
+23.1 ps at SS and +252.1 ps at FF, hold +34.1 ps at SS and +13.1 ps at FF,
and a core clock skew of 66.6 ps at SS and 51.0 ps at FF (release 1.0:
+28.0 and +251.8 ps, +34.9 and +12.5 ps, 69.0 and 54.0 ps).

3. H1: scan-path hold
=====================

Cause
-----

Chains were stitched by location after the first global placement. A
shift path from QN to SI has no logic, so its hold slack is the flop's
clock-to-output delay less the skew between the two clock pins. Neighbours
by location sit behind different clock gates and leaf buffers, and the
tile then padded every such path to its 20 ps hold margin: 4,304 of the
tile's 5,475 hold buffers ended at SI, and 6,887 of the top's 10,320. The
tile's margin of 20 ps was a blanket figure (7.6 ps lost from global routes
to extraction and 4 to 6 ps from the block alone to flat timing, rounded up).

Fix
---

``flow/common/scan.tcl`` stitches the chains after global placement in the
order of the clock gates, and again after the tree, before hold repair, in
the order of the leaf buffers that clock each flop (``restitch_tile_chains``,
``restitch_top_chains``, called from ``flow/common/cts.tcl``). The tile cuts
the tree order into 16 chains of 740 flops; the top's 16 core chains take
whole leaf clusters in x order, so that each still runs from the last tile
at the east end to the west edge, with lengths that differ by at most one
flop. The fabric chain follows the hclk tree. The tile's hold margin is
14 ps: 7.6 ps lost from global routes to extraction and up to 6 ps lost to
flat timing (specification, section 6.3). The top keeps 10 ps, since its
routed ECO repairs hold again on extracted parasitics.

Attempts (tile, each from synthesis)
------------------------------------

================================  =========  =========  ========  =========
Run                               hold at    hold       of them   cells
                                  the tree   routed     at SI     routed
================================  =========  =========  ========  =========
release 1.0 rebuild (by place,    4,511      5,475      4,304     53,644
20 ps)
T1: tree order, 20 ps             831        not run    \-        \-
T2: tree order, 14 ps             936        1,200      56        49,342
================================  =========  =========  ========  =========

T1 stopped after the tree, once the order's effect was seen; T2 is the
released tile. The tile's routed setup slack at SS went from +28.0 to
+23.2 ps on the flow's extraction and its hold at FF from +11.6 to
+14.0 ps; global routing had no overflow before and after.

The top took the same order in its attempt A1 (section 4): hold buffers at
global route 9,152 -> 3,183, of them at SI 5,749 -> 256.

Not checked
-----------

- The margin is derived from release 1.0's figures. With the new order the
  tile lost 0.1 ps of hold from global routes to extraction (+14.1 to
  +14.0 ps at FF) and the top 0.7 ps, so a smaller margin would likely hold;
  it was not tried, since each try renews the tile's record.
- Most hold buffers left at the top end at D (section 2): on the stream
  inputs, whose registers are clocked about 60 ps after the mean arrival
  that the port budgets count from, and on the collection bus from the
  tiles. Balancing the top's tree against the tiles' mean register arrival
  rather than their latest was not tried.

4. H2: the top's repeaters
==========================

Cause
-----

The route log of release 1.0 gives it (``tools/log_excerpts.rst`` holds the
lines). The repair after global routing gave 6,535 nets
into or over the tiles edges of about 71 ps, the layout tool's own
crosstalk cures, where the tile's views allow 320 ps and no limit of the
specification asks for less; a single net broke a Liberty limit before the
repair. It inserted 7,285 buffers, and 1,404 nets were cut as long wires.

Fix
---

``flow/sd_top/setup.tcl`` replaces the blanket aim with a plan
(specification, section 8.1): long wires are cut at 172 um, the spacing of
least delay per um for BUFx4f on M6 at SS (``scripts/repeater_spacing.py``:
168 um, 0.558 ps/um, a slew of about 117 ps); slew and capacitance keep a
tenth of their limits for detailed routing and extraction; the crosstalk
cures are off (``crosstalk_cures 0``, which ``tools/hooks/layout.tcl`` turns
into the layout tool's setting). Crosstalk is not analysed by the sign-off
run; the specification and the README say so.

Attempts (top, global route after repair, with the release tile views)
----------------------------------------------------------------------

=====================================  ========  =========  =======  ========
Run                                    repair    BUF cells  hold     setup at
                                       buffers   at GR      at GR    GR, SS
=====================================  ========  =========  =======  ========
release 1.0 rebuild                    7,285     10,518     9,152    +4.0 ps
A1: tree scan order only               7,345     12,531     3,183    -586 ps
A2: A1 and the repeater plan           6         3,565      2,817    -2.3 ps
A7: A6 (section 5) and the bus         9         5,493      2,143    +7.7 ps
stages beside their tiles
=====================================  ========  =========  =======  ========

In A1 the repair on the global routes was taken back whole, since it cost
hold slack, and setup was left 586 ps short on the broadcast bus into tile
7; in release 1.0 the same repair was kept and ended at +4.0 ps. A2
removed the cause: 6 buffers after global routing.

The issue's plan also placed the bus stages beside the tiles that they
feed. A7 did so: before global placement the west and east stages of both
buses were laid as blocks in their bands, centred on their four tiles, and
held there while the rest was placed. The routed top then had 5,612 BUF
cells against 3,193 without (A6), 20,849 cells against 19,234, and setup
+8.1 ps against +19.4 ps at SS, since the wires from the centre stages to the
quarter stages, now about 300 um, need repeaters and repair of their own.
The stage placement is therefore not in the flow.

Not checked
-----------

- Crosstalk: no analysis was run, with or without the cures.
- Per-net layer ranges (attempt A4, section 5) were tried for congestion,
  not for delay.

5. H3: the top's bands
======================

Cause
-----

Release 1.0 gave the south band 11.88 um. The output FIFO (3,144 flops and
a 24:1 read mux), the merge and the collection bus gather in about 300 um of
it beside tiles 3 and 4, where 416 signal nets run along the band at the
busiest cross-section (``make band-report``), and the repair's hold buffers
and repeaters joined them there. Global routing ended 1,525 tracks over the
router's reserve on 1,505 gcell edges.

Fix
---

The bands are derived from what they hold (specification, section 6.2):
18.36 um south and 12.96 um north, so that the die grows 4.32 um to
1,223.42 x 175.23 um. The M6 supply pairs come every 5.67 um, so that each
tile edge lies halfway between two pairs; at 5.4 um a pair lay across each
edge and left the gcells at the tiles' input pins two to four tracks.

Attempts (top, with the release tile views; overflow in tracks after the
repair at global route, against the router's 25% reserve)
------------------------------------------------------------------------------

=====================================  ===========  ============  ==============
Run                                    overflow     where         result
=====================================  ===========  ============  ==============
A2: release floorplan (11.88, 15.12)   1,878        south 1,838   \-
A3: bands 16.20 and 10.80              114          south 79,     routed, setup
                                                    north 35      +19.1 ps
A4: A3, nets over 50 um on M6 and M7   10           \-            detailed
                                                                  routing 840,436
                                                                  then 141,321
                                                                  violations,
                                                                  stopped
A5: A3 at placement density 0.40       65           south 57,     \-
                                                    north 8
A6: bands 18.36 and 12.96              9            tile edges    routed, setup
                                                    5, south 4    +19.4 ps
A8: A7 and M6 pairs every 5.67 um      30           south 30      \-
A9: A8 and band M5 pairs every 10.8    48           south 48      \-
A10: A6, M6 at 5.67, placement         11           south 11      identical to
driven by routes                                                  A11
A11: A6 and M6 pairs every 5.67 um     11           south 11      the flow
=====================================  ===========  ============  ==============

- A4 gave 5,461 nets a layer range by the layout tool's per-net setting.
  Global routing counted M6 at 2.85 million tracks, more than M4's 1.25
  million at a finer pitch, so it overstates M6; detailed routing found M6
  full (780,000 shorts on M6 in its first pass).
- A5's lower density spread the FIFO, but the first global routes got
  worse (86 tracks) and the second better (65); not taken.
- A9 halved the bands' M5 supply pairs, whose via columns from the M2 rails
  are where the south overflow sits, but the overflow moved to the
  remaining columns and grew.
- A10 asked global placement to look at routes; the log and results were
  those of A11, since the layout tool's placement already does so.

Best figure and cause
---------------------

The flow has A11: 8 tracks on 8 gcell edges in the build of commit 1738393, each one track, all in the south band (11 in its attempt with the release tile views). The remaining overflow lies at
the via columns of the south band's M5 supply pairs beside the output FIFO,
a track or two on single gcell edges; detailed routing is clean. It moves
between runs by placement alone by tens of tracks (A8 against A11), so a
fix needs more room for the FIFO's wires than its stretch has, or a FIFO
laid out along more of the band.

Not checked
-----------

- Drop and the power grid on the moved grid are checked by the sign-off
  run (section 2); no separate drop study was run.

6. What was not checked
=======================

- The power figures are from the sign-off runs at TT with typical-only
  SRAM views; they are estimates, as in release 1.0.
- Crosstalk is not analysed (section 4).
- The attempts in sections 4 and 5 ran with release 1.0's tile views; the
  released top was rebuilt on the new tile.
