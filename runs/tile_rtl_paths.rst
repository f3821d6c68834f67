..
   ==========================================================================
   tile_rtl_paths.rst: RTL changes for the tile's long paths
   ==========================================================================

=====================================
Tile: RTL changes for timing
=====================================

1. Cause
========

The first synthesis of the tile at 943 ps, timed at SS with 5% derate and
28 ps of uncertainty on the unplaced netlist, left several stages short. The
worst were these.

===========================================  ===========
Path                                         Worst slack
===========================================  ===========
stage 7, squarer and partial-distance add    -115 ps
reset pin to the output registers            -122 ps
multiples of r_ij at T0+2, into stage 4      -93 ps
stage 5, compares of the new centre          -112 ps
===========================================  ===========

2. Fix
======

Three changes were made to the RTL, none of which moves the slot or latency
behaviour.

- The squarer was rewritten as a 7 x 7 magnitude square (``square7``), and
  stage 7 now ends at the two squares. Stage 8 adds the base and both squares
  in one sum.
- ``core_rst_n`` is registered at the tile edge, as every tile port is
  (specification section 8). The pin drives only the input valid, the phase
  and context toggle and the output registers, so a vector in the first
  cycle after reset is still taken; the rest resets one cycle later.
- The context's multiples are registered again in stage 3 next to the node
  processor that uses them in stages 4 and 5, so the long wires from the
  per-context store end in a register.

The next child of the expanded row starts its region lookup in stage 3,
right after the path SRAM read, two stages ahead of the new centre's
(specification 4.5).

3. Figures
==========

The following table gives the worst slack by stage after the changes, on
the netlist synthesized for 943 ps, and on the placed tile
(``tile_first_pass.rst``).

=========================  ==================  ==================
Path                       Synthesized, 943    Placed
=========================  ==================  ==================
stage 7                    -14 ps              +61.5 ps
stage 5                    -112 ps             +79.1 ps
stage 4                    -90 ps              +77.9 ps
stage 6                    -82 ps              +54.5 ps
reset pin                  -99 ps              met
=========================  ==================  ==================

The unplaced netlist reads worse than the placed one because synthesis
leaves buffering and sizing to layout. Synthesized for 700 ps, the same RTL
met 943 ps in every stage at 2.5% more cells, which shows the depth of each
stage fits the cycle. Placement with repair met 943 ps with +54.5 ps, so no
further RTL change was needed for placement.
