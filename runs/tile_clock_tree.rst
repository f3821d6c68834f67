..
   ==========================================================================
   tile_clock_tree.rst: clock tree, SRAM clocks and hold of the tile
   ==========================================================================

=====================================
Tile: clock tree and hold
=====================================

1. Tree
=======

The tree is built from ``core_clk`` with LVT BUFx4f, BUFx6f and BUFx12f
cells (BUFx12f at the root), clock wires estimated on M5 and a skew limit of
30 ps. The six SRAM clock pins are taken off the clock net while it is
built, since as sinks of their own they would get a tree of their own. The
routed tile's timing views give an insertion delay of 202 to 234 ps at SS,
151 to 172 ps at TT and 120 to 134 ps at FF, over the range of input slews.

The following lines are from the tree step's log.

::

    [INFO CTS-0010]  Clock net "core_clk" has 11840 sinks.
    [INFO CTS-0018]     Created 520 clock buffers.
    [INFO CTS-0102]  Path depth 8 - 9

The tree builder's estimate at SS is a latency of 240 to 253 ps, 12.5 ps of
skew and at most 45 ps of slew at a register.

2. SRAM clock pins
==================

Each SRAM was first joined directly to the leaf net of the register nearest
to its clock pins. A sign-off run then failed the clock slew limit at TT:

::

    fail slew/func/TT: 82.494 ps (at most 60), gen_node[3].u_node.u_own.gen_next.s4_mult[38]$_DFF_P_/CLK;
        137 of 11840 pins over

The leaf net of that register also carried both clock pins of a path SRAM,
25 fF each by the macro's Liberty, so its leaf buffer drove 72 fF (65 of them
pins) and its edge slowed to 82.6 ps at TT. Each SRAM now hangs on its leaf
net through a BUFx6f of its own, placed at its clock pins. Hung on the leaf
net itself, that buffer clocked the SRAMs 40 to 60 ps after the registers at
SS, and flat timing of the top then read 113.8 ps of skew across the
hierarchy, against the 100 ps of DR-11, from a tile register at 788.2 ps to
a path SRAM at 902.0 ps. The buffer now hangs on the net that feeds the leaf
buffer, so that it takes that buffer's place in the tree.

Only registers behind no clock gate qualify as the nearest register, as the
record of the tile's first whole sign-off explains.

3. Hold
=======

Repair runs at SS and FF together after the tree and again on the global
routes. With a hold margin of 10 ps, extraction left 6.2 ps at FF, the worst
path from a scan input. Flat timing across the hierarchy reads hold inside a
block 4 to 6 ps worse than the block alone, so the margin is 20 ps, which
leaves 10 to 14 ps after extraction. The tree step added 4,537 hold buffers
and the repair on the global routes 517 more. Where they sit was not
analysed.

The following table gives the tile after each stage of the final run, in ps.
Hold is before repair at placement (ideal clock) and after it later.

=============  ======  =======  =======  =======  ======  ========  ======
Stage          Cells   WNS SS   WNS FF   Hold SS  Hold FF  Cell um2  Util %
=============  ======  =======  =======  =======  ======  ========  ======
placement      47,881  +47.4             +20.2             7,458.4   51.0
clock tree     53,338  +34.2    +258.8   +40.3    +20.0    7,849.8   53.0
global route   53,855  +31.2    +270.2   +36.2    +20.0    7,880.0   53.1
extracted      53,855  +36.7    +277.2   +23.6    +12.4    7,880.0   53.1
=============  ======  =======  =======  =======  ======  ========  ======

Total negative slack is 0 at every stage. The first pass with a 10 ps hold
margin ended at +28.5 ps of setup and +6.2 ps of hold at FF with 51,085
cells.

4. Ports
========

A first sign-off run also failed ``port_buffers`` on 12 ports (``in_valid``
and the scan outputs, which met logic or a flip-flop directly). Placement now
puts a buffer on every port (``buffer_ports``), which added 188 input and
153 output buffers.
