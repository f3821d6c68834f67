..
   ==========================================================================
   top_clock_tree.rst: clock trunk and tree of the top level
   ==========================================================================

=====================================
Top: clock trunk and tree
=====================================

1. Trunk and tree
=================

``core_clk`` enters at the west edge. Eight BUFx16f cells are placed from
the port up the west column to the north band and along the middle of the
band, at most 120 um apart, to the centre of the strip (611.7 um). The trunk
cells and all trunk nets but the last are ``dont_touch``. The tree is then
built from the clock ports, and it grows from the last trunk net, through
the 27 clock gates, to the eight tile clock pins and the top's 4,900
registers. The tree builder reads each tile's insertion delay from the
tile's timing view and delays the top's own registers by as much.

The trunk step of the flow reports the following for the final run. The
tree builder's estimate at SS is then a latency of 626 to 893 ps, with 38 ps
of slew at most at a register, and ``hclk`` has 144 ps with 1.4 ps of skew.
Sign-off reads a mean latency of 791 ps at SS, 51 ps of skew, 21 ps between
the port registers (the limit is 47 ps) and 27.5 ps of slew at TT.

::

    Clock trunk: 8 buffers from (3.08, 105.70) to (611.71, 162.27), 1411 sinks at the centre

The skew that the tree builder reports is between the tile clock pins and
the top's registers, and is meant: the tile pins are reached earlier by the
tile's own insertion delay. The trunk takes 301 ps at SS to the centre, and
the tree below it holds chains of single buffers (up to 18 levels) that make
that delay for the top's registers.

2. Tries that failed
====================

The following table gives the tries and what went wrong, at SS before
repair.

=====================================  ==========================================
Try                                    Result
=====================================  ==========================================
all trunk nets ``dont_touch``,         the last net got no tree: 4,941 sinks
tree on the last trunk net             on one net, slew 9.9 ns
last net free, tree on it and on       gated nets left untouched: 25 nets of
``hclk`` (``-clk_nets``)               131 registers, slew 1.25 ns at registers
the 27 gated nets listed as well       each built as a tree of its own, 190 to
                                       230 ps behind its gate, not balanced with
                                       the rest: registers 385 ps apart
tree from the clock ports, trunk       one balanced tree through the gates
held (kept)
=====================================  ==========================================

3. Skew across the hierarchy
============================

Flat timing of the routed top with its eight routed tiles (the project's
script, at SS) gives the following for the last run:

::

    setup WNS                          11.3 ps                        >= 0 ps          PASS
    hold WNS                           22.2 ps                        >= 0 ps          PASS
    core_clk register clock pins       4933 top, 94768 tiles          clock at every pin PASS
      earliest    794.0 ps  u_tile3/gen_node[1].u_node.gen_ctx[1].gen_push.off_im_q[43]$_DFF_P_/CLK
      latest      854.4 ps  u_llr_merge.g_entry[17].word[96]$_DFF_P_/CLK
    core_clk skew                      60.4 ps                        <= 100 ps        PASS

With the SRAM clock buffers still on the tiles' leaf nets, the skew read
113.8 ps, the latest pin a path SRAM at 902.0 ps (tile record, section 2).

The same script fails its parasitics item: 176 drivers have none, the SRAM
outputs that the tile leaves unread (22 a tile, such as ``rdata_out[28]`` to
``[39]`` of the path SRAMs). Their nets have a driver and no load, so the
extraction writes nothing for them. Cutting those pins off their nets before
extraction would clear it; that was not done.

4. Constraints
==============

With the tree built, three paths failed that the ideal clock had hidden:

- ``core_rst_n`` to the reset synchroniser missed its 943 ps bound by
  279 ps. Its input delay took the reference pin of the mean arrival, so the
  tree's mean latency (about 880 ps) was counted into a bound that ignores
  clock latency. The delay now names the clock alone.
- ``scan_en`` to the hclk registers missed by 674 ps in the flow mode, under
  the core-to-hclk crossing bound, for the same reason. In the flow mode it
  now has ten core periods there, as it has to the core registers.
- Flat timing in mode ``func`` failed ``scan_out[10]`` by 398 ps: the last
  top flip-flop of that chain stands 375 um from the west edge, and the flow
  mode had moved the scan outputs' setup out by ten periods, so repair never
  looked at them. The flow mode now keeps their functional budget.

5. What remains
===============

The last run meets setup in the flow with 11.1 ps at SS, at the path from
the east bus stage into ``u_tile7/in_data[51]``, and hold with 4.3 ps at FF.
The run before it missed setup at SS by 26.3 ps at one end, ``llr_ready``
into ``u_llr_merge.fifo_nonempty``, and two causes added up there, which
still bound every port path of the top:

- ``llr_ready`` passes through nine cells of logic, and a hold buffer that
  the input's zero minimum delay asks for, before its first register (431 ps
  from the port), although every top port should be registered next to its
  pin.
- The port budget counts from the clock arrival at a reference register.
  Timing takes that arrival late and the capture clock early, with no credit
  for the common path, so the 5% derates on about 800 ps of latency cost
  110 ps, although both registers hang on the same leaf:

::

    16   13.4   45.5   44.4  857.2 ^ clkbuf_leaf_29_core_clk_trunk_net_7/Y (BUFx4f_ASAP7_75t_L)
                377.0 1235.7 v input external delay
    16   11.3   39.3   37.3 1690.2 ^ clkbuf_leaf_29_core_clk_trunk_net_7/Y (BUFx4f_ASAP7_75t_L)
                  0.0 1662.5   clock reconvergence pessimism
                -26.3   slack (VIOLATED)

The top's latency is about 300 ps of trunk to the centre, the tile's 230 ps
of insertion delay that the top's registers are held back by, and the tree
below the centre. Every port path of the top pays about a tenth of it. The
paths from the bus stages into the far tiles come within 20 ps as well. The
result also varies from run to run by tens of ps at these ends: over the
last four runs the worst end moved between -61.4, -26.3, -7.9 and +11.1 ps
for small changes elsewhere, so the top has no margin that it can count on.
Sign-off's own extraction read the ``-7.9 ps`` run at -27.5 ps, and the last
run at -0.1 ps at one end (``u_broadcast_bus.east_item[51]`` into
``u_tile7/in_data[51]``), while flat timing of the last run meets setup with
11.3 ps at SS and hold with 4.3 ps at FF.
