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
come from ``build/LEVEL/reports/3_place_figures.txt`` and the step logs.
Slack is setup slack at SS (0.63 V, 100 C) with an ideal clock, 5% derates
and 28 ps of uncertainty, at 943 ps. Hold is read before any hold repair.
Utilisation counts cells, taps and macros over the core. No run has been
routed yet, so there is no DRC count.

The following table gives the runs.

=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
Run                            Level    Stage      WNS ps   TNS ps      Hold ps  Overflow  DRC    Cell um2  Util %
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======
``tile_first_pass``            sd_tile  placement  +54.5    0           -8.3     0.0998    n/a    7,435.7   50.9
``top_scan_enable``, before    sd_top   placement  -2387.0  -5,564,570  +1.8     not kept  n/a    3,258.6   80.2
``top_scan_enable``, after     sd_top   placement  +111.3   0           -4.2     0.0982    n/a    2,809.0   79.5
=============================  =======  =========  =======  ==========  =======  ========  =====  ========  ======

The following records give the causes and fixes.

- ``tile_first_pass.rst``: outline from the first full synthesis, placement
  at 943 ps, worst paths by pipeline stage.
- ``top_scan_enable.rst``: the scan enable and its crossing bound.
- ``top_power_grid.rst``: rails of the top reaching the M6 straps.
- ``tile_equivalence.rst``: unknown values of the RTL in the equivalence
  check.
- ``ci_flow_checks.rst``: faults planted to see the flow's checks fail.

The placed layouts are ``sd_tile_place.png`` and ``sd_top_place.png``
(``make pictures``).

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
