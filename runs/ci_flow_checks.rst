..
   ==========================================================================
   ci_flow_checks.rst: faults planted to see the flow's checks fail
   ==========================================================================

=====================================
Tile: checks of the continuous flow
=====================================

1. Checks
=========

``make ci-flow`` takes the tile from synthesis through placement, checks it
in the sign-off modes and proves the netlist equivalent to the RTL. Besides
the tools' own errors it fails on four faults, each of which was planted once
in a copy of the repository. The following table gives the faults and where
the flow stopped.

=================================  ======================================  =============
Fault planted                      Check that fails                        Step
=================================  ======================================  =============
a false path from ``in_date*``,    log check: a constraint that names      synthesis,
which names no port                nothing                                 floorplan
``set_output_delay`` of ``out_*``  ``check_constrained``: unconstrained    floorplan
removed                            endpoints
third path SRAM placed over the    macro placement refused (MPL-0041);     floorplan
second                             ``check_macros`` checks the result
VSS connected to the tap cells     ``check_supplies``: supply pins not     power grid
only                               on their net
=================================  ======================================  =============

2. Report lines
===============

::

    Error: floorplan.tcl, 10 unconstrained endpoints in mode flow

    [ERROR MPL-0041] Couldn't place gen_stack\[3\].u_stack.u_path.u_macro. Found overlap
        with other macros: gen_stack\[2\].u_stack.u_path.u_macro.

    Error: pdn.tcl, 16 46006 supply pins unconnected, first _045143_/VSS _045144_/VSS ...

    [WARNING STA-0366] port 'in_date*' not found.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
    build/sd_tile/logs/floorplan.log: the messages above fail the step

The synthesis lines of the first fault are in the log excerpts of the tools
folder. The placed tile passes all four checks in modes ``func`` and
``shift``.
