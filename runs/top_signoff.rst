..
   ==========================================================================
   top_signoff.rst: first whole sign-off run of the routed top
   ==========================================================================

=====================================
Top: first whole sign-off
=====================================

1. Run
======

``signoff run signoff/sd_top.toml -j 8 --record`` on the routed top after its
timing ECO (commit 26077d7), with the tile's passing run of
``tile_signoff.rst`` as its hardened block. It ended SIGNOFF FAIL with 26
checks passed, and its figures are in ``runs/signoff.csv``. The following
lines are from its output.

::

    PASS  lock, size, equiv, design, rtl, bench, coverage, gatesim,
          placement, grid, mutants, power, lvs, electrical, parasitics,
          corners, slack, macros, exceptions, constrained, clocks, sdc,
          routing, drc, levels, goals
    PASS  drc          3 of 3 items passed, 5999 s
            note: the deck ran on 443 of the die's 2214 windows
            note: 160880 markers lie in 16 rules that stock blocks break too,
            and are not judged
    SIGNOFF FAIL sd_top (not signed off): 26 passed; failed: structure,
    crossings, ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  structure    4 of 6 items passed, 90 s
            fail constant_output: 10 constant outputs not listed under
            [[allow]] what = "constant_output": ahb_readyout, ahb_resp,
            llr_data[120], llr_data[121], llr_data[122] and 5 more
            fail unread_input: 16 unread inputs not listed under [[allow]]
            what = "unread_input": ahb_trans[0], ahb_wdata[17], ...
    FAIL  crossings    1 of 2 items passed, 784 s
            fail unlisted/func: 102 crossings with no [[crossing]] entry:
            core_rst_n (asynchronous) to u_reset_control.u_reset_sync.
            sync_stage1 (core_clk), ...
    FAIL  ir           0 of 2 items passed, 3828 s
            fail drop/VDD: 14.428 % (at most 1), 101 mV at u_tile5
            (842.688, 83.84)
            fail drop/VSS: 13.802 % (at most 1), 96.6 mV at u_tile6
            (992.4, 83.828)
            note: static, with ideal supplies: VDD over its 29 pin shapes on
            M9; VSS over its 29 pin shapes on M9
    PASS  mutants      2 of 2 items passed, 1269 s
            note: survivors 19 and 104 (signoff/pending)

2. Causes and fixes
===================

Structure and crossings failed because the configuration listed neither the
register file's fixed outputs and unused write-data bits nor the crossings of
the two handshakes and the core reset. ``signoff/sd_top.toml`` now lists
them with their reasons, and ``signoff run signoff/sd_top.toml --only
crossings,structure`` then passed both (crossings 6 of 6, structure 7 of 7).

The static IR drop is 14 times the top's share of 1.0%. The worst points lie
inside tiles 5 and 6, which draw 64 mW each at the workload, about 0.5 W for
the eight. The cause has not been analysed yet: the joins between the top's
M6 straps and the tiles' M5 power pins, and the strap width and pitch over
the tiles, are the first places to look. The item stands in
``signoff/pending``.

3. Figures
==========

The following table gives the main figures that the run reported.

=============================  ===============  ===========================
Figure                         Value            Limit or target
=============================  ===============  ===========================
setup slack, worst             +12.1 ps         0, timed with the tile's
                                                Liberty views
hold slack, worst              +13.0 ps         0
throughput                     151.43 M/s       144 M vectors/s
power at the workload          519 mW           estimate: typical SRAM views
static IR drop                 14.4% VDD,       1.0% (top share of 3%)
                               13.8% VSS
=============================  ===============  ===========================

Flat timing across the hierarchy after the ECO, by
``scripts/flat_timing.tcl`` on the final netlists and parasitics of both
levels, gives setup +24.6 ps at SS and +232.1 ps at FF, hold +32.7 ps at SS
and +13.3 ps at FF, and a core clock skew of 60.5 ps at SS and 60.4 ps at FF
against 100 ps.

4. Own checks on the routed levels
==================================

The project's own checks were run on the final DEFs and netlists of both
levels of the same commit. The following table gives the results.

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
scan shift, ``make scan-shift``        tile: 16 chains of 740 flops pass; top:
``SCAN_SHIFT_STAGE=6_final``           16 chains of 6,228 or 6,229 flops
                                       through the eight tiles and the hclk
                                       chain of 179 pass
``scripts/check_floorplan.py``         tile 42 items pass, utilisation 53.14%;
                                       top 57 items pass, channels 8.154 um
``scripts/banned_cells.py``            no banned instance in either final
                                       netlist (30,905 and 53,855 cells)
``scripts/slvt_share.py``              tile 0.63%, top 0%, no SLVT register
``scripts/flat_timing.tcl``            section 3
=====================================  ==========================================

5. Second whole run
===================

``make signoff`` on commit 3090858 rebuilt both levels from a clean build
folder, with the grids of ``top_ir_drop.rst``, the bus reset of DR-19 and the
timing ECO as a stage of its own, and ran ``signoff run
signoff/sd_top.toml -j 8`` after the tile's passing run
(``tile_signoff.rst``, section 4). 29 checks passed. The record check ended
in an error, because the sd_top rows of ``runs/signoff.csv`` had been
removed before the run so that it would write new ones, and the check asks
for a run with ``--record`` instead:

::

    PASS  mutants      2 of 2 items passed, 1241 s
            note: survivor 18 (all): rtl/top/status_receiver.sv:31: ...
            note: survivor 104 (control): rtl/tile/level_stack.sv:90: ...
    PASS  ir           2 of 2 items passed, 4614 s
            note: static, with ideal supplies: VDD over its 113 pin shapes on M9; VSS over its 113 pin shapes on M9
    PASS  drc          3 of 3 items passed, 6025 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for sd_top: run once with --record, and commit it
    SIGNOFF FAIL sd_top (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

The following table gives the main figures against the first run.

=============================  ===============  ===============  ==============
Figure                         First run        This run         Limit
=============================  ===============  ===============  ==============
setup slack, worst             +12.1 ps         +30.0 ps         0
hold slack, worst              +13.0 ps         +12.3 ps         0
static IR drop                 14.4% VDD,       0.56% VDD,       1.0%
                               13.8% VSS        0.60% VSS
power at the workload          519.0 mW         519.4 mW         estimate
cell area                      4,071 um2        4,149 um2
signal wire length             629,626 um       629,038 um
synthesized cells              10,032           10,049
=============================  ===============  ===============  ==============

The project's own steps of ``make signoff`` all passed on the same build:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
flat timing, SS                        setup +33.0 ps, hold +34.9 ps, core
                                       clock skew 69.0 ps (limit 100)
flat timing, FF                        setup +268.3 ps, hold +12.5 ps, core
                                       clock skew 54.0 ps
floorplan checks (placed DEFs)         tile 42 items, top 57 items, channels
                                       8.154 um
scan shift on the routed netlists      16 tile chains and 17 top chains
reset unknowns on the routed           1 tile and 4 top control outputs known
netlists                               from the first cycle after reset
banned cells                           none in 16 netlists
SLVT share, final netlists             tile 0.26%, top 0%
=====================================  ==========================================

6. Recorded run
===============

``signoff run signoff/sd_top.toml -j 8 --record`` on the routed top of
commit 5f9da11, after the tile's own ``--record`` run on the same build
(``tile_signoff.rst``, section 5), ended SIGNOFF PASS with 29 checks and
wrote the top's rows of ``runs/signoff.csv``. The design and flow are those
of the second whole run. The following lines are from its output.

::

    PASS  ir           2 of 2 items passed, 3767 s
            note: static, with ideal supplies: VDD over its 113 pin shapes on M9; VSS over its 113 pin shapes on M9
    PASS  slack        36 of 36 items passed, 4031 s
    PASS  drc          3 of 3 items passed, 5064 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives its main figures, which equal those of the second
whole run.

=============================  ======================  ==============
Figure                         Value                   Limit
=============================  ======================  ==============
setup slack, SS / TT / FF      +30.0 / +173.3 /        0
                               +251.0 ps
hold slack, SS / TT / FF       +34.3 / +19.7 /         0
                               +12.3 ps
static IR drop                 0.56% VDD, 0.60% VSS    1.0%
power at the workload          519.4 mW                estimate
clock latency, SS (mean)       812 ps (``hclk``
                               148 ps)
clock skew, port skew          37.0 ps, 16.7 ps        port 47.2 ps
clock slew at TT               32.8 ps                 60 ps
cell area, placed cells        4,149 um2, 30,914
=============================  ======================  ==============

7. Recorded run of release 1.1
==============================

``signoff run signoff/sd_top.toml -j 8 --record`` on the routed top of the
build of commit 1738393, after the tile's own recorded run of release 1.1
(``tile_signoff.rst``, section 6), ended SIGNOFF PASS with 29 checks and
renewed the top's rows of ``runs/signoff.csv``. This top has its scan chains
in clock-tree order, its repeaters by plan with the crosstalk cures off, and
bands of 18.36 and 12.96 um with M6 pairs every 5.67 um
(``area_power_recovery.rst``). The grid and drop checks ran on the moved
grid.

::

    PASS  mutants      2 of 2 items passed, 898 s
    PASS  grid         7 of 7 items passed, 2478 s
    PASS  slack        36 of 36 items passed, 4862 s
    PASS  ir           2 of 2 items passed, 5257 s
    PASS  drc          3 of 3 items passed, 6879 s
            note: the deck ran on 443 of the die's 2214 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS sd_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The following table gives its main figures beside those of section 6.

=============================  ======================  ======================
Figure                         Release 1.0 (sec. 6)    Release 1.1
=============================  ======================  ======================
setup slack, SS / TT / FF      +30.0 / +173.3 /        +22.5 / +173.1 /
                               +251.0 ps               +249.8 ps
hold slack, SS / TT / FF       +34.3 / +19.7 /         +34.0 / +21.2 /
                               +12.3 ps                +13.1 ps
static IR drop                 0.56% VDD, 0.60% VSS    0.56% VDD, 0.59% VSS
power at the workload          519.4 mW                515.7 mW
of it the tiles, the top's     512.6, 6.8 mW           509.5, 6.2 mW
own cells
clock latency, SS (mean)       812 ps                  818 ps
clock skew, port skew          37.0 ps, 16.7 ps        30.7 ps, 20.4 ps
clock slew at TT               32.8 ps                 34.6 ps
cell area, placed cells        4,149 um2, 30,914       3,229 um2, 19,757
signal wire length             629,038 um              606,145 um
die                            1,223.42 x 170.91 um    1,223.42 x 175.23 um
mutants caught, control        30 of 30, 19 of 20      30 of 30, 19 of 20
=============================  ======================  ======================

The survivor is mutant 104, argued unobservable in ``signoff/pending``.
