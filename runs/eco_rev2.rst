..
   ==========================================================================
   eco_rev2.rst: functional ECO of the top for revision 2
   ==========================================================================

=====================================
Top: revision 2 as a functional ECO
=====================================

1. The patch
============

Revision 2 adds STATUS.IDLE and the ID revision 2 (interface, section 1.4)
to release 1.1's top, which is frozen. ``eco/rev2.patch`` changes five RTL
files of the top and the top testbench. The following table gives what it
holds.

=======================  ======================================================
File                     Change
=======================  ======================================================
``tone_dealer.sv``       write window counter ``write_wait``, registered
                         ``busy`` output
``status_sender.sv``     ``busy_seen`` flag, idle bit 64 of the snapshot
``status_receiver.sv``   ``idle`` register, loaded with VECTORS and DROPS
``ahb_registers.sv``     STATUS bit 2, ID 0x52534402
``sd_top.sv``            the new wires
``sd_top_tb.sv``         item tracker, read monitor and handshake model,
                         ``+test=idle`` and ``+test=idle_reset``, ID and
                         STATUS expectations of revision 2
=======================  ======================================================

The patched copy was synthesised with the frozen script and cell list
(10,054 cells, against 10,039 for release 1.1). ``scripts/eco_cones.py``
matched it with the frozen synthesis and layout by function and found three
changed registers (``ahb_rdata[2:0]``, named to it, since the patterns miss
a read of STATUS or ID), seven new ones and 50 gates to copy.

2. The ECO stage
================

``flow/sd_top_rev2/functional_eco.tcl`` ran on release 1.1's routed top,
rebuilt by make byte for byte (``make frozen-check``). Its log gives:

::

    ECO: 57 cells added, 3 register pins reconnected
    ECO: top flops per chain before 308 308 308 308 308 308 308 309 308 308 308 308 308 308 308 309 180
    ECO: top flops per chain after  308 309 309 308 308 309 308 309 309 308 308 308 309 308 309 309 181
    ECO: 23 cells removed with the cones that nothing reads
    ECO: cells added 74, removed 23, resized 0, moved 0, 181 nets rerouted

Repair added 14 buffers on the new nets and 3 hold buffers, and sized 10 of
the new cells. The removed
cells are 21 gates of the old next-state logic of ``ahb_rdata[2:0]`` and
two repeaters that served it only. Detailed routing of the changed nets
ended with no violation and no antenna fault, and the whole stage took
under a minute on 4 threads. The following picture shows the cells that the
ECO added, with their nets and the tiles, over the west half of the strip.

.. image:: sd_top_rev2_patch.png

3. First attempt
================

The first patch used the busy state at the dealer directly in the status
logic. The dealer and the status counters lie about 390 um apart (x = 590
and 200 um), and the layout tool read the path from ``write_wait`` through
the busy terms to ``snapshot[64]`` at -107.7 ps after repair, on a chain of
a weak NOR5 and three repeaters. The busy state is now registered at the
dealer (design review, R2-11), and the ECO's worst setup slack in the flow
came back to +21.8 ps, that of the start. The registered flag moved each
snapshot's window by one cycle. The revision 2 bench caught that against
the interface text then in force, and the text was restated (R2-12).

A second attempt connected new gates straight to five AHB input ports, not
behind their port buffers, which sign-off's electrical check failed
(``port_buffers``). The port reference now follows the port buffer, and the
new instances' names keep the escaped brackets of the netlist reader, without
which 20 nets touching them read as partly unextracted.

4. Figures
==========

The following table gives the top before and after the ECO.

======================================  ================  ================
Figure                                  Release 1.1       Revision 2
======================================  ================  ================
cells (without taps and fill)           19,757            19,808
cell area                               3,228.9 um2       3,235.0 um2
utilisation                             77.6%             77.7%
flow setup slack at SS, extracted       +21.9 ps          +21.8 ps
sign-off setup slack at SS              +22.5 ps          +22.2 ps
sign-off hold slack at FF               +13.1 ps          +13.1 ps
flat setup at SS, hold at FF            +23.1, +13.1 ps   +23.0, +13.1 ps
flat core clock skew at SS, FF          66.6, 51.0 ps     75.0, 51.2 ps
top scan flops, core chain lengths      5,110, 6,228/9    5,117, 6,228/9
fabric chain length                     180               181
======================================  ================  ================

The flow figures come from ``build/sd_top/reports/6_final_figures.txt`` and
``build/sd_top_rev2/reports/6_final_figures.txt``. The sign-off figures of
revision 2 are those of ``signoff run signoff/sd_top_rev2.toml --only
electrical,parasitics,frozen,slack,clocks,structure,crossings``, which
passed all seven checks, and the flat figures those of ``make flat-timing``
on the hand-off set. The release 1.1 figures are its release run's. Sign-off's
frozen check gave 74 cells added, 23 removed, none resized or moved, and
240 nets rerouted, its own count of the nets whose wires changed. The new
``write_wait[1]`` flop, on a leaf that the ECO rerouted, is now the latest
core clock pin at SS (842.1 ps), which widens the flat skew by 8.4 ps.

5. Sign-off
===========

``signoff run signoff/sd_top_rev2.toml --record`` on the build of commit
96ceb77 ended SIGNOFF PASS with 30 checks and wrote revision 2's rows of
``signoff.csv``. Its frozen check kept ports, pins, pin order, outline,
placement, clock tree and the supply layers, with the 23 removed cells and
the 7 new flip-flops under ``except``. Some lines of its output:

::

    PASS  frozen       10 of 10 items passed, 670 s
    PASS  mutants      2 of 2 items passed, 1550 s
    PASS  ir           2 of 2 items passed, 5760 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=515.71 period_ns=0.943 setup_slack_ns=0.022166 hold_slack_ns=0.013098 ...
    SIGNOFF PASS sd_top_rev2: 30 passed; not applicable: antenna, rebuilt, faults, record

The mutant check caught 49 of 50 mutants. The survivor is number 104 of
the draw, the same stack allocation mutant as the top's in release 1.1,
argued in ``signoff/pending``. The drop is 0.56% on VDD and 0.59% on VSS,
as in release 1.1, and the power 515.7 mW (typical SRAM views, estimates).

6. Not checked
==============

The ECO's timing rests on the layout tool's extraction and sign-off's. Crosstalk
is bounded separately (``release_1_2.rst``). The cone matching is not a
proof: the equivalence check of the ECO netlist against the new synthesis
is.
