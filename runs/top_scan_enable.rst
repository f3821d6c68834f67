..
   ==========================================================================
   top_scan_enable.rst: timing of the scan enable at the top level
   ==========================================================================

=========================================
Top: scan enable at the functional clock
=========================================

1. Cause
========

The layout flow times the constraints in mode ``flow``: the functional
clocks with ``scan_en`` free, so that shift paths get hold repair. The first
top placement missed setup by 2.4 ns on every path from ``scan_en``:

::

    Startpoint: scan_en (input port clocked by hclk)
    Endpoint: u_tile7 (rising edge-triggered flip-flop clocked by core_clk)
    Path Group: path delay
                           1375.00 1379.83 v input external delay
                 70.15   21.26 2282.62 v u_tile7/scan_en (sd_tile)
                            943.00  943.00   max_delay
                           -1047.38 -104.38   library setup time
                                   -2386.99   slack (VIOLATED)

Two things added up. ``scan_en`` had an input delay on ``hclk`` as well as
on ``core_clk``, so its paths into the core domain fell under the
hclk-to-core crossing bound of 943 ps, counted from the 1,375 ps AHB budget.
And the enable, which fans out to every scan flip-flop of the strip and to
the eight tiles, was held to one core period, which it never has to meet: it
switches only at the 10 ns shift period.

2. Fix
======

``scan_en`` is timed against ``core_clk`` alone, and its paths to the hclk
registers are held by the core-to-hclk crossing bound. In mode ``flow`` the
setup checks from ``scan_en`` and to ``scan_out`` move out by ten core
periods, the shift period, while hold stays at the launch edge. The sign-off
modes ``func`` and ``shift`` do not have these multicycles.

3. Figures
==========

The following table gives the top before and after the fix. The later run
also has the tile with ROWS = 12.

==============  ==============  ========
Figure          Before          After
==============  ==============  ========
WNS             -2387.0 ps      +111.3 ps
TNS             -5,564,570 ps   0
hold, ideal     +1.8 ps         -4.2 ps
placed cells    16,220          16,038
utilisation     80.2%           79.5%
==============  ==============  ========

The top is 1,222.56 x 170.91 um with tiles of 141.75 um at a pitch of
149.85 um (channels of 8.1 um). The worst paths now run from the broadcast
bus into the tiles (+111.3 ps to ``u_tile0/core_rst_n``) and from the last
tile's scan outputs into the top's chain segments (+111.6 ps).
