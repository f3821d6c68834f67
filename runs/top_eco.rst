..
   ==========================================================================
   top_eco.rst: timing ECO of the routed top level
   ==========================================================================

=====================================
Top: timing ECO after routing
=====================================

1. Cause
========

The routed top met setup in the flow with 11.1 ps at SS, on the path from
the east bus stage into ``u_tile7/in_data[51]``, and hold with 4.3 ps at FF.
Sign-off extracts the layout itself and reads the top's bus and port paths
about 11 ps worse than the flow, so the same end missed by 0.1 ps there:

::

    FAIL  slack        35 of 36 items passed, 1466 s
          fail setup/func/SS: -0.000124 ns (at least 0), u_broadcast_bus.east_item[51]$_DFF_P_/QN
          to u_tile7/in_data[51]; 1 of 11748 endpoints miss, by 0.000124 ns in all

Hold at FF was below the flow's 10 ps margin because the routing step
repairs hold on global routes, and the extracted wires came out shorter.

2. Fix
======

The routing step of the top now ends with a timing ECO on the routed
database. It extracts the routed wires, reads the parasitics for the SS and
FF corners, and repairs setup to a margin of 20 ps, twice the flow's, by
sizing and threshold swaps alone, with no cell moved. Buffering is allowed
only if sizing falls short. Hold is then repaired to the flow's 10 ps. The
changed cells are legalised, every net on a new or resized cell loses its
detailed wires, and the incremental global route and the detailed router
wire them again. The final step (fill, extraction, parasitics, netlist) and
the GDS merge then run on the result, so the routed DEF and GDS are those
of the ECO.

The run's changes are given in the following table.

================================  ============================================
Change                            Cells
================================  ============================================
setup sizing                      3: the ``east_item[51]`` flop from SDFHx1
                                  to SDFHx4, two inverters one size up
hold sizing                       5: one input buffer to HB1, four slew
                                  buffers from LVT to RVT
hold buffers                      954 (953 HB1xp67, 1 HB2xp67), 55.8 um2
nets rerouted                     1,907
router violations                 206, 34, 2, then 0 after four iterations
antenna violations                0
================================  ============================================

Most of the hold buffers lift ends from between 4 and 10 ps to the margin.
The whole ECO took under a minute, the detailed route 2.5 s.

3. Before and after
===================

The following table gives the flow's figures on the extracted wires, before
the ECO and after the final step.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
setup WNS, SS              +11.1 ps    +24.5 ps
setup WNS, FF              +218.3 ps   +218.3 ps
hold WNS, SS               +22.3 ps    +32.8 ps
hold WNS, FF               +4.3 ps     +13.3 ps
cells                      29,951      30,905
cell area                  4,015.0     4,070.8 um2
utilisation                80.0 %      80.0 %
=========================  ==========  ==========

The worst ends by unit after the ECO are these. The port paths had 29 to
34 ps in the flow and were left as they were:

::

    Unit                           Slack ps  Worst path
    u_tile7                            24.5  u_broadcast_bus.east_item[56]$_DFF_P_/QN -> u_tile7/in_data[56]
    u_tile0                            29.4  scan_in[10] -> u_tile0/scan_in[10]
    u_llr_merge                        29.8  llr_ready -> u_llr_merge.read_select[4]$_DFFE_PP_/D
    scan_out[*]                        30.4  u_collection_bus.centre_word[2]$_DFF_P_/QN -> scan_out[8]
    u_collection_bus                   31.6  u_tile0/out_llr[119] -> u_collection_bus.west_word[127]$_DFF_P_/D
    u_stream_input                     33.0  qr_data[78] -> u_stream_input.head_item[78]$_DFF_P_/D

4. Sign-off
===========

``signoff run signoff/sd_top.toml --only slack,electrical,clocks`` was run
on the result. The slack and electrical checks pass:

::

    PASS  electrical   13 of 13 items passed, 1394 s
            note: neither Liberty nor the SDC limits fanout
    PASS  slack        36 of 36 items passed, 1394 s
            note: timed by the project's Liberty views as given, not flat: sd_tile

The following table gives sign-off's worst slacks in mode ``func`` before
and after the ECO. The worst setup end after it is
``u_broadcast_bus.west_item[35]`` into ``u_tile0``. Mode ``shift`` has
+504.1 ps of setup at SS and the same hold figures.

=========================  ==========  ==========
Figure                     Before      After
=========================  ==========  ==========
setup slack, SS            -0.1 ps     +12.1 ps
setup slack, TT            n/a         +171.9 ps
setup slack, FF            n/a         +243.0 ps
hold slack, SS             n/a         +25.2 ps
hold slack, TT             n/a         +20.7 ps
hold slack, FF             +6.4 ps     +13.0 ps
=========================  ==========  ==========

The clock checks had not ended when this record was written.

5. What remains
===============

The ECO ran on the routed database that sign-off had failed. The flow
script of the ECO is also the top's placement repair, which placement
sources, so a build from the Makefile reruns the top from placement on.
That rebuild was not run, and its result varies by tens of ps at the bus
and port ends (the clock tree record of the top, section 5). The
flat timing of both levels and the top's timing views were not rerun on the
result.
