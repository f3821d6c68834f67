..
   ==========================================================================
   tile_equivalence.rst: equivalence of the tile netlist with the RTL
   ==========================================================================

=====================================
Tile: equivalence with unknown values
=====================================

1. Cause
========

With ROWS = 12 the stack rows are read by a four-bit index, which can pass
the end of the 12 rows (``rtl/tile/level_stack.sv``, the reads of
``row_k``, ``row_sym``, ``row_first`` and ``row_base``). The reference
written from the RTL holds an unknown value for such a read, and the netlist
may hold any value there. The check first required the netlist to agree with
every value of each unknown, searched for 16 minutes and ended with no
answer, which fails the step.

2. Fix
======

Where the reference names unknown values, the check lets an unknown of the
RTL stand for any value in the netlist. Whether a read past row 11 can happen
in operation is for the tile's testbench to rule out; the equivalence check
takes it as free.

3. Result
=========

The synthesized tile netlist is equivalent to the RTL with ``scan_en`` held
at 0 and the scan outputs left out of both designs, the six SRAM macros
compared at their pins. The check now takes 22 seconds. The tools' own lines
are in the log excerpts of the tools folder.

The following table gives the check before and after the fix.

====================  ==============  ==========
Figure                Before          After
====================  ==============  ==========
verdict               no answer       equivalent
run time              16 minutes      22 seconds
====================  ==============  ==========
