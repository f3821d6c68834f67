..
   ==========================================================================
   README.rst: layout runs of the detector and their figures
   ==========================================================================

=====================================
Rubicon-SD detector: layout runs
=====================================

1. Runs
=======

Each run that decided something has a record in this folder. The figures
come from ``build/LEVEL/reports/STAGE_figures.txt`` and the step logs.
Slack is setup slack at SS (0.63 V, 100 C) with 5% derates and 28 ps of
uncertainty, at 943 ps, in the flow mode of the constraints. At placement the
clock is ideal and hold is read before any hold repair. From the clock tree
on, clocks are propagated, hold is the worse of SS and FF after repair, and
the last stage reads the extracted parasitics. Overflow is the share of
gcell edges over capacity at placement, and at global routing the tracks
over the router's adjusted capacity. DRC counts the detailed router's
violations. Utilisation counts cells, taps and macros over the core.

The following table gives the runs.

=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
Run                            Level    Stage      WNS ps   TNS ps      Hold ps  Overflow  DRC    Cell um2  Util %
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
``tile_first_pass``            sd_tile  placement  +54.5    0           -8.3     0.0998    n/a    7,435.7   50.9
``top_scan_enable``, before    sd_top   placement  -2387.0  -5,564,570  +1.8     not kept  n/a    3,258.6   80.2
``top_scan_enable``, after     sd_top   placement  +111.3   0           -4.2     0.0982    n/a    2,809.0   79.5
``tile_routing``, before       sd_tile  routing    n/a      n/a         n/a      0         no     n/a       n/a
``tile_routing``, after        sd_tile  extracted  +28.5    0           +6.2     0         0      7,721.0   52.3
``tile_clock_tree``, before    sd_tile  extracted  +28.5    0           +6.2     0         0      7,721.0   52.3
``tile_clock_tree``, after     sd_tile  extracted  +36.7    0           +12.4    0         0      7,880.0   53.1
``top_tile_grid``, before      sd_top   routing    n/a      n/a         n/a      519       no     n/a       n/a
``top_tile_grid``, after       sd_top   extracted  +54.9    0           +9.4     1,328     0      3,931.2   80.0
``top_clock_tree``, before     sd_top   extracted  -26.3    -26.3       +7.5     658       0      3,909.1   80.0
``top_clock_tree``, after      sd_top   extracted  +11.1    0           +4.3     341       0      4,015.0   80.0
``top_eco``, before            sd_top   extracted  +11.1    0           +4.3     341       0      4,015.0   80.0
``top_eco``, after             sd_top   extracted  +24.5    0           +13.3    n/a       0      4,070.8   80.0
``top_ir_drop``, before        sd_top   extracted  +24.5    0           +13.3    n/a       0      4,070.8   80.0
``top_ir_drop``, after         sd_tile  extracted  +28.0    0           +11.6    1         0      7,875.8   53.1
``top_ir_drop``, after         sd_top   extracted  +34.1    0           +12.5    1,239     0      4,148.9   80.1
``area_power_recovery``, bef.  sd_tile  extracted  +28.0    0           +11.6    0         0      7,875.8   53.1
``area_power_recovery``, bef.  sd_top   extracted  +34.1    0           +12.5    1,525     0      4,148.9   80.1
``area_power_recovery``, aft.  sd_tile  extracted  +23.2    0           +14.0    0         0      7,615.1   51.8
``area_power_recovery``, aft.  sd_top   extracted  +21.9    0           +13.1    8         0      3,228.9   77.6
``eco_rev2``, before           sd_top   extracted  +21.9    0           +13.1    n/a       0      3,228.9   77.6
``eco_rev2``, after            sd_top   extracted  +21.8    0           +13.1    n/a       0      3,235.0   77.7
``crosstalk_eco``, before      sd_top   extracted  +21.8    0           +13.1    n/a       0      3,235.0   77.7
``crosstalk_eco``, after       sd_top   extracted  +21.6    0           +13.1    116       0      3,261.9   77.7
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======

In ``tile_routing``, before, detailed routing found no way into 851 macro
pins and did not start. In ``top_tile_grid``, before, it found none into 264
tile pins. The ``top_clock_tree`` rows are the last two runs: the same tree as
``top_tile_grid``, after, with the tile's port and SRAM clock buffers, the
SRAMs on ungated leaves and the scan outputs timed at their functional
budget. Before, the SRAM clock buffers hung on the leaf nets; after, on the
nets that feed them. The ``top_eco`` rows are the routed top of the last
``top_clock_tree`` run before and after the timing ECO, whose incremental
global route reports no overflow. The ``top_ir_drop`` rows are the top of
the ``top_eco`` run and the rebuilt levels of commit 3090858, with the new
grids of both levels, the bus reset of DR-19 and the ECO as a stage of its
own.
The ``area_power_recovery`` rows are a clean rebuild of release 1.0 (commit
e65f1f3; its top overflow is that of the repair at global route, 1,525
tracks, where the ``top_ir_drop`` row gives the first pass) and the build of
commit 1738393, with the scan chains in clock-tree order, the top's
repeaters by plan and its new bands. The ``eco_rev2`` rows are release
1.1's routed top, rebuilt by make, and revision 2 after its functional ECO,
whose incremental routing reports no overflow. The ``crosstalk_eco`` rows
are revision 2, rebuilt by make, and the top after its crosstalk ECO (commit
3ecc746), whose incremental routing ends 116 tracks over the router's
reserve on 78 gcell edges, all with free tracks.

The following records give the causes and fixes.

- ``tile_first_pass.rst``: outline from the first full synthesis, placement
  at 943 ps, worst paths by pipeline stage.
- ``top_scan_enable.rst``: the scan enable and its crossing bound.
- ``top_power_grid.rst``: rails of the top reaching the M6 straps.
- ``tile_equivalence.rst``: unknown values of the RTL in the equivalence
  check.
- ``ci_flow_checks.rst``: faults planted to see the flow's checks fail.
- ``tile_routing.rst``: macro and edge pins that the router could not
  reach, and the tile's straps at the edge.
- ``tile_clock_tree.rst``: the tile's tree, its SRAM clocks, hold margin and
  port buffers.
- ``top_tile_grid.rst``: the tiles on the top's track grid, and the top's
  global-routing overflow.
- ``top_clock_tree.rst``: the trunk and tree of the top, skew across the
  hierarchy, and the constraints that the built tree exposed.
- ``top_eco.rst``: the timing ECO on the routed top and its sign-off
  slack.
- ``top_ir_drop.rst``: the top's static drop at the tiles' pins, and the
  grids of both levels that bring it under 1.0%.
- ``tile_rtl_proof.rst``: the compare points that sign-off's rtl check left
  on random cycles, and the own proof of the routed tile.
- ``top_status_refresh.rst``: the refresh bound of VECTORS and the bench
  check that catches the last surviving top mutant of the handshake.
- ``top_bus_plan.rst``: a study of the top's bands and bus stages against
  the global-route overflow and the repeaters of the route repair.
- ``ci_lanes.rst``: the CI steps in three lanes.
- ``figure_sources.rst``: the tile size figures and their runs.
- ``release_1_0.rst``: the release run of both levels at the release bars.
- ``area_power_recovery.rst``: hold buffers on the scan paths, the top's
  repeaters and its bands, with the attempts of each (release 1.1).
- ``release_1_1.rst``: the release run of release 1.1.
- ``crosstalk_eco.rst``: the crosstalk bound of revision 2 by class, three
  attempts at closing it by ECO, and the ECO that release 1.3 keeps.
- ``eco_rev2.rst``: revision 2 of the top as a functional ECO on release
  1.1's routed top.
- ``release_1_2.rst``: the release run of release 1.2, and the crosstalk
  bound of releases 1.1 and 1.2.

The placed layouts are ``sd_tile_place.png`` and ``sd_top_place.png``
(``make pictures``), the routed ones ``sd_tile_route.png``,
``sd_top_route.png`` and ``sd_top_small.png`` (``make route-pictures``).

2. Early sign-off
=================

``signoff run signoff/NAME.toml --early build/NAME/3_place.def`` was run on
both placed levels. With the committed configurations, lock, placement
(taps), constrained and exceptions pass at both levels, and sdc fails only
because no ``[[timing.port]]`` entry covers the tile's ports, or the top's
scan ports, clocks and resets and every port in mode ``shift``. With these
entries added to copies of the configurations, both levels end SIGNOFF
PARTIAL, the best verdict of an early run:

=======  ==========  =================  ===========  ============
Level    Endpoints   Exceptions          Max delay    Verdict
=======  ==========  =================  ===========  ============
sd_tile  48,266      2                  none         PARTIAL
sd_top   23,860      8                  0.943 ns     PARTIAL
=======  ==========  =================  ===========  ============

The entries that were added are these, the tile's from the specification's
section 8 and the top's looser than the locked ones:

::

    # signoff/sd_tile.toml
    [[timing.port]]
    name      = "*"
    input_ns  = [0.0, 0.45]
    output_ns = [0.0, 0.45]
    driver    = "BUFx2_ASAP7_75t_R"
    load_ff   = 5

    # signoff/sd_top.toml
    [[timing.port]]
    name      = "*"
    modes     = ["func", "shift"]
    input_ns  = [0.0, 0.377]
    output_ns = [0.0, 0.377]
    driver    = "BUFx2_ASAP7_75t_R"
    load_ff   = 5

3. Routed sign-off
==================

``signoff run signoff/NAME.toml --only slack,electrical,clocks`` was run on
the routed tile, with its timing, electrical and clock checks at SS, TT and
FF in modes ``func`` and ``shift``. All three pass, and the run ends
SIGNOFF PARTIAL, the best verdict of a partial run:

::

    PASS  electrical   13 of 13 items passed, 447 s
    PASS  slack        36 of 36 items passed, 448 s
    PASS  clocks       10 of 10 items passed, 865 s
    figures: period_ns=0.943 setup_slack_ns=0.036099 hold_slack_ns=0.00966

The following table gives the tile's sign-off figures.

==============================  =========
Figure                          Value
==============================  =========
setup slack, SS / TT / FF       +36.1 / +196.3 / +261.1 ps
hold slack, SS / TT / FF        +23.3 / +16.8 / +9.7 ps
clock latency, SS (mean)        220 ps
clock skew                      13.6 ps
port register skew              6.1 ps (limit 47.2)
clock slew at TT                31.7 ps (limit 60)
==============================  =========

On the last routed top, the same run passes its electrical checks and
misses setup at SS by 0.1 ps at one end, from the east bus stage into tile 7:

::

    PASS  electrical   13 of 13 items passed, 1465 s
    FAIL  slack        35 of 36 items passed, 1466 s
          fail setup/func/SS: -0.000124 ns (at least 0), u_broadcast_bus.east_item[51]$_DFF_P_/QN
          to u_tile7/in_data[51]; 1 of 11748 endpoints miss, by 0.000124 ns in all
    PASS  clocks       16 of 16 items passed, 1900 s
    figures: period_ns=0.943 setup_slack_ns=-0.000124 hold_slack_ns=0.00636

In the run before the last (the tile before its SRAM clocks moved to
ungated leaves), the top passed its electrical and clock checks and missed
setup at SS by 27.5 ps at three ends, from the east bus stages into tile 7:

::

    PASS  electrical   13 of 13 items passed, 1458 s
    FAIL  slack        35 of 36 items passed, 1459 s
          fail setup/func/SS: -0.027537 ns (at least 0), u_broadcast_bus.east_item[11]$_DFF_P_/QN
          to u_tile7/in_data[11]; 3 of 11748 endpoints miss, by 0.03082 ns in all
    PASS  clocks       16 of 16 items passed, 1852 s
    figures: period_ns=0.943 setup_slack_ns=-0.027537 hold_slack_ns=0.006868

The following table gives the top's sign-off figures from that run.

==============================  =========
Figure                          Value
==============================  =========
setup slack, SS / TT / FF       -27.5 / +151.9 / +225.5 ps
hold slack, SS / TT / FF        +33.2 / +19.6 / +6.9 ps
clock latency, SS (mean)        666 ps (``hclk`` 140 ps)
clock skew                      29.0 ps
port register skew              11.2 ps (limit 47.2)
clock slew at TT                33.9 ps (limit 60)
==============================  =========

Flat timing of the last top with its eight tiles (the project's script, both
netlists and both sets of extracted parasitics) gives the following. At FF
the script found two SIMPLE RVT Liberty files in the kit and stopped; it was
run on a copy of the library folder without the older one
(``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120``), which the layout flow does not
load either.

======================  ==========  ==========  ==============
Figure                  SS          FF          Limit
======================  ==========  ==========  ==============
setup WNS               +11.3 ps    +231.5 ps   0
hold WNS                +22.2 ps    +4.3 ps     0
core_clk skew           60.4 ps     60.3 ps     100 ps (DR-11)
unannotated drivers     176         176         0
======================  ==========  ==========  ==============

The 176 drivers without parasitics are SRAM outputs that the tile leaves
unread (section 3 of the clock tree record of the top).


4. Whole sign-off
=================

``make signoff`` on commit 3090858 rebuilt both levels from a clean build
folder in 150 minutes and ran both whole sign-offs and the project's own
checks. The tile ended SIGNOFF PASS with 29 checks (``tile_signoff.rst``,
section 4). The top passed 29 checks, its static drop at 0.56% VDD and 0.60%
VSS among them, and its record check erred for want of its rows in
``runs/signoff.csv`` (``top_signoff.rst``, section 5). Flat timing, the
floorplan checks, scan shift and the reset-unknowns check on the routed
netlists, and the cell checks all passed.

::

    SIGNOFF PASS sd_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
    PASS flat timing SS
    PASS flat timing FF
    PASS floorplan checks
    PASS scan shift routed
    PASS reset unknowns routed
    PASS banned cells
    PASS SLVT share sd_tile
    PASS SLVT share sd_top


5. Closure and release
======================

``signoff run signoff/sd_tile.toml --record`` on the build of commit
d4f05f2, whose tile takes the frozen core as a fixed figure, ended SIGNOFF
PASS with 28 checks and renewed the tile's rows of ``signoff.csv``
(``tile_signoff.rst``, section 5). ``signoff run signoff/sd_top.toml
--record`` on the same build at commit 5f9da11 ended SIGNOFF PASS with 29
checks and renewed the top's rows (``top_signoff.rst``, section 6).

Release 1.0 is commit e65f1f3. ``make signoff SIGNOFF_ARGS=--release`` on a
clean checkout of it, with an empty build folder, ended SIGNOFF PASS at both
levels at the release bars, with the record check passing at both, and every
own step passed (``release_1_0.rst``). The following table gives its rows.

=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
Run                            Level    Stage      WNS ps   TNS ps      Hold ps  Overflow  DRC    Cell um2  Util %
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
``release_1_0``                sd_tile  extracted  +33.2    0           +13.3    0         0      7,875.8   53.1
``release_1_0``                sd_top   extracted  +30.0    0           +12.3    1,525     0      4,148.9   80.1
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======

WNS and hold here are sign-off's, at SS and FF, in every mode. The top's
overflow is that of its global routing against the router's reserve, which
detailed routing closes (``top_bus_plan.rst``).

