..
   ==========================================================================
   design_review.rst: review findings on the architecture plan
   ==========================================================================

=====================================
Rubicon-SD detector: design review
=====================================

1. Scope
========

The architecture plan was reviewed before design work against the block
implementation specification alone. Each finding below was shown with a
concrete failing case, and the plan was fixed before the RTL was written. The
last column names the test or run that covers the fix. Run names are those of
the testbenches (``sd_tile_tb`` and ``sd_top_tb`` with their ``+test=``
plusargs) and of the layout runs recorded under ``runs/``.

2. Findings
===========

The following table gives the findings.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - With a vector queue in the tile, tones 0, 8 and 16 reach tile 0 eight
       cycles apart and tone 16 leaves 224 cycles after it arrived, against a
       fixed 128.
     - high
     - A 56-cycle slot counter gives tile j the start slot 7j, and the dealer
       releases each vector to reach its tile exactly at that slot. A tile has
       no vector queue.
     - latency assertion in every run of ``sd_tile_tb``; order and loss
       checks in every run of ``sd_top_tb``
   * - DR-02
     - Sums of l-infinity partial distances rank leaf (6,0,0,0) before
       (2,2,2,2), against squared distances of 36 and 16, so the LLRs are not
       max-log.
     - high
     - Squared Euclidean partial distances on differences rounded to 8 bits.
       Region lookup only orders the children (specification 3.3, 3.4).
     - model against the floating-point max-log reference
       (``tests/model/reference.py``); RTL against the model bit for bit in
       every bench run
   * - DR-03
     - At B = 48, vector n+2 enters context A at cycle 112 while vector n's
       LLR pass reads context A's list until 125.
     - high
     - B at most 47. The new vector's count and radius are per context, the
       LLR pass copies count and scale, and no list entry is written before
       T0+150 (specification 4.3).
     - ``sd_tile_tb +test=workload`` (back to back at B = 47, exact LLRs);
       ``+test=config``
   * - DR-04
     - Starts 56 cycles apart fall on one cycle parity, so the odd context
       slips one cycle and every second vector leaves at 129.
     - high
     - The search starts at T0+7 or T0+8 by context, and the LLR pass at
       T0+108 for both, so the latency is 127 for every vector.
     - latency assertion in every run of ``sd_tile_tb``, both contexts
   * - DR-05
     - B written from 48 to 20 in flight puts vectors n and n+1 into the
       single LLR unit together, and the in-order merge stops.
     - high
     - Budget, radius and scale latched per vector at T0. Drain and LLR pass
       at a fixed offset for every B.
     - ``sd_tile_tb +test=config``; ``sd_top_tb +test=config``
   * - DR-06
     - At B up to 12, or with a radius below the best root child, no leaf
       reaches the list and all 24 LLRs are undefined.
     - high
     - The first descent bypasses the radius compare. B is held to 16 to 47
       (specification 4.4).
     - ``sd_tile_tb +test=config`` (B = 16, R0 = 1); ``sd_top_tb
       +test=smallest``
   * - DR-07
     - The single-port channel store gets a matrix write on a vector-start
       read cycle, and the vector of tone 1952 reads the old or the new matrix
       depending on back-pressure.
     - high
     - Matrix beats reach the tile in stream order and are written one cycle
       after arrival, as vectors are read, so the two never meet.
     - ``sd_tile_tb +test=matrix``; ``sd_top_tb +test=matrix`` under
       ``llr_ready`` back-pressure
   * - DR-08
     - An AHB-Lite write in the first ``hclk`` cycle after ``hresetn`` rises
       meets a slave still held by its synchroniser and is lost.
     - high
     - ``hresetn`` is released synchronously by the system, and its release
       acts on the register file at once.
     - ``sd_top_tb +test=hreset`` and ``+test=hreset_short``
   * - DR-09
     - After an even number of configuration writes, a core-only reset leaves
       the toggle request equal to the acknowledge, and the tiles run reset
       values while the register file reads back programmed ones.
     - high
     - Every reset ends with a full configuration transfer, and the core
       holds ``qr_ready`` at 0 until it has one.
     - ``sd_top_tb +test=core_reset`` and ``+test=hreset``
   * - DR-10
     - Tree stage 2 with the radius compare and index decode is 22 to 24 gate
       levels, about 1,000 ps at LVT against about 745 ps.
     - high
     - Two stages of four-entry groups with all pairs compared and a one-hot
       select. The radius compare acts on the winner in stage 3.
     - placed timing of ``sd_tile`` at SS (``runs/``); depth per stage in
       specification 4.5
   * - DR-11
     - Tile trees of 200 to 250 ps clock the tile flops that much after the
       dealer and merge flops, against a flat skew limit of 100 ps.
     - high
     - The top delays its own sinks by the tile's insertion delay from the
       tile's timing view at each corner. Skew and hold are checked flat.
     - ``scripts/flat_timing.tcl`` on the routed levels (``make signoff``):
       60.4 ps of skew at SS and 60.3 ps at FF
   * - DR-12
     - Stages 5 and 6 need 17 and 18 to 21 LVT levels against about 16.5.
     - medium
     - Region lookup split between stages 5 and 6, and the depth of each
       stage given before the RTL (specification 4.5).
     - placed timing of ``sd_tile`` at SS, worst paths by stage
       (``runs/``)
   * - DR-13
     - A tile free to start when a vector arrives can finish in the same
       cycle as another tile, and the merge takes one result a cycle.
     - high
     - Distinct start slots 7j and equal latencies, so results arrive one at
       a time and in stream order.
     - order, loss and duplicate checks in every run of ``sd_top_tb``
   * - DR-14
     - An outline sized from synthesis reaches 55% after hold buffers, the
       tree, repair and taps.
     - medium
     - The outline is set at RTL freeze from the routed cell area of the
       first full pass. ROWS is set from the first cell count.
     - first-synthesis cell count in ``runs/tile_first_pass.rst``; the
       routed tile is at 53.1% (``runs/README.rst``)

3. Second review
================

A second reading of the plan against the block implementation specification
gave the cases below after the RTL freeze. Each case was checked on the
design as built, by the test, assertion or analysis in the last column. The
status column says whether the design already avoided the case or was
changed for it.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 27 27

   * - ID
     - Failing case
     - Status
     - Design
     - Covered by
   * - DR-15
     - The top's drop analysis loads the grid with the top's own 12,000
       cells alone, while the tiles hold the other 216,000 cells and all 48
       SRAMs, and draw all their current through the top's M6 to M9 grid.
     - changed
     - Each tile is loaded with the power of its own sign-off run (64 mW,
       SRAMs included), fed into its M5 supply pins. The top grid and the
       tile's strap pitch are sized with that load (specification 7).
     - top static drop analysis in sign-off; ``runs/top_ir_drop.rst``
   * - DR-16
     - A matrix whose high beat reaches the tile one cycle before a vector
       of the same tone is written after that vector's read, because the
       write waits for a cycle without a start read.
     - already avoided
     - The low beat is held and the word is written from the input
       register in the cycle after the high beat, the cycle in which a
       following vector is read, so the two never meet (specification 4.1).
     - ``sd_tile_tb +test=matrix``, which fails unless such vectors occur
   * - DR-17
     - A stack row keeps only its key, so the expansion of its next child
       lacks the parent's metric and the current child's symbol.
     - already avoided
     - Each row holds the node's own metric (base) and the symbol of child
       k, updated when k advances (specification 3.5).
     - bit-exact runs of both benches
   * - DR-18
     - The next vector of a context starts during the previous vector's
       LLR pass and latches a new LLR scale and empties the list before the
       pass has used them.
     - already avoided
     - The LLR pass takes its own copy of the list count and of the scale
       at T0+108, before the context's next vector can arrive at T0+112
       (specification 4.3).
     - ``sd_tile_tb +test=config``, which fails unless such vector pairs
       with different scales occur
   * - DR-19
     - ``hresetn`` falls close to an ``hclk`` edge, some registers reset one
       edge before others, and a transfer starts from a half-reset register
       file, which the core takes as its configuration.
     - changed
     - The ``hclk`` registers are reset by ``hresetn`` ORed with its
       two-stage synchronised copy, so the assertion reaches them all at one
       edge, while the release still acts at once (specification 5.5).
     - ``sd_top_tb +test=hreset_short`` and ``+test=hreset``

4. Revision 2 review
====================

The change of revision 2 (STATUS.IDLE and the ID revision, interface section
1.4) was reviewed before its patch was written, against the block
implementation specification, the interface and the change alone. Each case
below was worked through edge by edge on the clock phases given. The fix
column gives what the interface or the design does now, and the last column
the test or run that covers it (``sd_top_tb`` of revision 2, run by
``signoff/sd_top_rev2.toml``).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-01
     - A vector is accepted, then a matrix beat. Counted from the end of
       the last item accepted (the beat), the bound of eleven edges falls
       while the vector is still in its tile.
     - medium
     - The bound counts from the latest end of any accepted item.
     - ``+test=idle`` (bursts of each kind, then single items), with the read monitor of every run
   * - R2-02
     - With nine results queued behind ``llr_ready``, IDLE is held 1 from
       the twelfth edge after the transfer that ends the hold, against
       the eleventh that the text gave.
     - medium
     - The sentence is gone. Back-pressure only moves each vector's end,
       from which the bound counts.
     - ``+test=idle`` (the stream held by ``llr_ready`` for 600 cycles)
   * - R2-03
     - Firmware cannot see the ``core_clk`` edge of the last acceptance, so
       a read three ``hclk`` cycles after it can return a stale IDLE = 1
       and a write of BUDGET can reach the last vector.
     - medium
     - The firmware rules count from VECTORS reaching the number of vectors
       sent, or from an ``hclk`` edge that the feeding block reports.
     - ``+test=idle`` (the firmware sequence of STATUS, VECTORS and DROPS)
   * - R2-04
     - An acknowledge that reaches the synchroniser 50 ps before an
       ``hclk`` edge is caught one edge later than the zero-delay model
       assumes, and a read at the eighth edge returns a stale IDLE = 1.
     - medium
     - Edge counts are stated for the RTL, and the firmware rules allow one
       more edge for each crossing (ninth, or eleventh with carries).
     - analysis only, the bench is zero-delay
   * - R2-05
     - If the core side of the status handshake took the core reset, no
       snapshot would come during a long core reset and IDLE would hold 1.
     - medium
     - The interface states that the core side of the handshake is not
       reset, and that the busy flag is held set and the counters at 0.
     - ``+test=idle_reset`` (core resets alone, idle and in traffic)
   * - R2-06
     - The priming handshake after ``hresetn`` was not described, so the
       first loaded snapshot and the twelfth-edge bound could not be
       derived.
     - medium
     - The interface describes the first handshake after the release as
       built: it completes at the eighth edge with no loop and loads
       nothing, the window of the first loaded snapshot (eleventh or
       twelfth edge) reaches back into the bus reset, and IDLE is held 1
       from the fifteenth edge at the latest, or from the item bound if
       that is later.
     - ``+test=idle_reset`` (``hresetn`` pulses alone, idle and in traffic),
       for a bus reset with no item ending in it. A last item that ends in
       the bus reset rests on analysis of the RTL. No run ends the last
       item there, and the bench's release check holds the twelfth edge, so
       it would report that case as an error.
   * - R2-07
     - A vector accepted just after the snapshot that reads idle is not yet
       counted in VECTORS read after IDLE = 1. "The same transfer" cannot
       hold STATUS and VECTORS, and resets and wrapping break the claim.
     - medium
     - The claim covers vectors accepted at least nine edges (eleven with
       carries) before the end of the IDLE read, modulo 2^32, with no reset
       between the reads.
     - the read monitor of every run (VECTORS and DROPS after IDLE = 1)
   * - R2-08
     - A low beat held by its tile until the high beat had no defined end.
     - low
     - Its end is its load into the tile's low-beat register, at the fourth
       edge after it leaves the skid buffer, like the high beat's write.
     - ``+test=idle`` (single low and high beats)
   * - R2-09
     - The carry case of the idle bound did not follow from its own
       derivation, and drop-count carries were not named.
     - low
     - The bound is derived from the item's end, and both carry sources
       are named. Eleven and twelve edges keep a margin over the ten and
       eleven recomputed.
     - ``+test=idle`` (``FIGURE idle_bound_hclk_edges``)
   * - R2-10
     - "Reads X from the Nth edge" was used for the edge at which the
       register is loaded, so a read ending at that edge sees the old value.
     - low
     - The text says "held from" the edge, and that a read sees it when its
       address phase ends at the next edge or later.
     - the read monitor of every run
   * - R2-11
     - Found at the ECO: the busy logic at the dealer and the status
       counters lie about 400 um apart, and the path through the busy
       terms to the snapshot missed setup by 108 ps in the layout tool.
     - medium
     - The busy flag is registered at the dealer (specification 10.1). Each
       snapshot's window moves by one cycle without a gap, within the
       stated bounds.
     - the ECO run record (``runs/eco_rev2.rst``) and ``+test=idle``
   * - R2-12
     - Found by the revision 2 bench: with the flag registered (R2-11), a
       reserved beat accepted at the edge before a snapshot was not seen by
       that snapshot, which the interface text of the review promised.
     - medium
     - The interface states the window that the design keeps: a snapshot
       at edge T covers cycles P - 1 to T - 2, so IDLE samples one cycle
       before VECTORS, and windows still join without a gap (interface
       section 1.4). The bounds in ``hclk`` edges are unchanged.
     - ``+test=idle`` (single reserved and matrix beats placed 0 to 15 edges before a snapshot)
   * - R2-13
     - Found by the revision 2 bench: a vector's output FIFO entry is
       released at the edge after its result's transfer, one edge before
       the end that the interface table gave, so a snapshot could read idle
       in the cycle that the table still counted.
     - low
     - The table gives the end the design has, the edge after the
       transfer. Firmware sees no difference, since the count is whole by
       then.
     - ``+test=idle`` (single vectors held on ``llr_`` and released 1 to
       10 edges before a snapshot)

5. Release 1.3 review
=====================

The crosstalk closure of revision 2 was reviewed before the work began,
against the block implementation specification, the change request and the
released project (rows XT-01 to XT-08), and release 1.2 itself was reviewed
for the findings D1 to D4. The last column names the test or run that covers
each row.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - XT-01
     - The bound script exits 0 whatever it reads, and the bound was outside
       ``make signoff``, so an ECO that moved -135.1 ps to -90 ps would have
       met every clause.
     - high
     - ``make signoff`` runs the bound as an own step, and
       ``scripts/crosstalk_check.py`` fails it below 0 ps in any group. A
       miss after three attempts is a pending row, and the README says so.
     - ``scripts/test_checks.sh`` (release 1.2's table fails); the release
       1.3 run
   * - XT-02
     - The tiles take 509.4 of 515.7 mW, so a cap on the total power would
       let the top's own 6.26 mW rise by 82%, and resizing was unbounded.
     - high
     - The top's own power may rise by 10% and each tile's by 1%; the
       ``cells_resized`` goal equals the 406 drivers that the diagnosis
       lists.
     - goals of ``signoff/sd_top_si.toml``; ``runs/crosstalk_eco.rst``
   * - XT-03
     - A ruled wire takes two tracks and a shield three, and ruling all 174
       wires of one side of the bus needs more than the north band has.
     - high
     - The spare tracks are counted by band and over the tiles, and 214
       nets are ruled, half the 428 spare tracks at the north band's
       busiest section.
     - ``runs/crosstalk_eco.rst``, sections 1.4 and 3
   * - XT-04
     - Leaving the unchanged tile out of the release run fails the top's
       ``levels`` check, which needs the tile's whole run.
     - high
     - The tile's configuration always runs; only the pre-ECO top and
       revision 2, which no ``levels`` check reads, are left out.
     - the release 1.3 run
   * - XT-05
     - The new configuration repeating revision 2's bench, coverage and
       mutants would add about 2,800 core-seconds to CI.
     - high
     - In CI ``signoff/sd_top_si.toml`` runs lock and design only.
     - ``runs/ci_lanes.rst``
   * - XT-06
     - The costliest net of the bound lies in a tile, but the tile's ECO was
       allowed only where paths inside a tile fail.
     - low
     - The tile's ECO was tried as well (attempt 3). It gained nothing on
       the worst path, so the release keeps release 1.1's tile.
     - ``runs/crosstalk_eco.rst``, section 2
   * - XT-07
     - The bound script gives only the worst path per group, so counts by
       class need a second script that could disagree with it.
     - low
     - ``scripts/crosstalk_classes.tcl`` reproduces the bound's worst slack
       per group within 0.05 ps and stops beyond 0.1 ps.
     - ``scripts/test_checks.sh`` (a table one figure off stops it)
   * - XT-08
     - ``eco/release_1_1.md5`` is locked, so revision 2's sums could not be
       added to it.
     - low
     - Revision 2's sums are in ``eco/rev2.md5``, which ``make
       frozen-check`` also reads.
     - ``make frozen-check`` in the release run
   * - D1
     - The plan derives BUFx4f at 168 um, and the built bus has INVx2 and
       INVx3 with edges of up to 233 ps.
     - medium
     - The plan was incomplete: it fixed a spacing for the length repair,
       while setup repair placed the bus repeaters with no edge rule.
       Section 8.1 now holds a 117 ps edge rule at the bound, and the ECO
       resized the 362 drivers that broke it.
     - ``runs/crosstalk_eco.rst``, sections 1.3 and 3
   * - D2
     - No clock net has a spacing or width rule.
     - medium
     - The diagnosis gives the clock's part of the loss (a gain of about
       17 ps per broadcast endpoint, a loss as large on the merge path), and
       a rule on all 413 clock nets lost 25 ps of the bound and 12 ps of
       hold at FF, so the clock nets keep no rule.
     - ``runs/crosstalk_eco.rst``, attempt 1a
   * - D3
     - ``.ci/run`` took 1,551 s on four cores beside a release run, about
       4,750 core-seconds of work.
     - medium
     - The new configuration runs lock and design only in CI, and CI is to
       be measured at four cores and at the default on an idle machine.
     - ``runs/ci_lanes.rst``
   * - D4
     - The revision 2 patch picture shows the west half of the strip at a
       scale at which the new cells can't be told apart.
     - low
     - The crosstalk ECO's picture shows 100 um of the south band at
       0.03 um a pixel, with the resized cells and ruled nets alone.
     - ``runs/sd_top_si_changes.png``
