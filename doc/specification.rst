..
   ==========================================================================
   specification.rst: Rubicon-SD block implementation specification
   ==========================================================================

=====================================
Rubicon-SD detector: specification
=====================================

1. Design
=========

Rubicon-SD is a 4x4 MIMO list sphere detector for 64-QAM. It takes the QR
block's tone stream, searches each rotated received vector with a depth-first
tree search that is pipelined across the four tree levels, and sends 24
five-bit max-log LLRs per tone to the LDPC decoder in stream order, which is
tone order when the QR block sends the tones in order. The search
follows "Staggered Sphere Decoding for MIMO detection", section III: each tree
level has its own node processor and stack, children are enumerated by region
lookup instead of sorting, stacks have a fixed depth and drop on overflow, and
a comparator tree finds the best row of each stack.

The design has two levels. The top level ``sd_top`` holds the stream
interfaces, the tone dealer, the LLR merge, the AHB-Lite register file and
eight instances of the hardened partition ``sd_tile``. Tone t is handled by
tile t mod 8, which stores its channel matrix in row t div 8 of its channel
store. The design closes on ASAP7 with the approved cell list at 1.06 GHz
(943 ps) at the SS corner (0.63 V, 100 C).

The following table gives the main figures.

=================================  ==============================
Figure                             Value
=================================  ==============================
Core clock                         1.06 GHz (943 ps)
Fabric clock                       400 MHz, asynchronous
Vectors per tile                   one per 56 core cycles
Detector throughput                151.4 M vectors/s (144.1 needed)
Tile latency, ``in_`` to ``out_``  127 cycles, fixed
Stack rows per level and vector    ROWS = 12 (12 to 16 allowed)
Leaf list                          16 leaves per vector
Expansion budget B                 16 to 47 slots per level
SRAM macros                        48 (6 per tile)
=================================  ==============================

2. Data formats
===============

2.1 Tone stream
---------------

Each beat of the tone stream carries one item, selected by ``qr_kind``. The
following table gives the items.

======  =====================  ==============================================
Kind    Item                   Payload in ``qr_data``
======  =====================  ==============================================
0       received vector        bits 16n+15:16n hold value n (n = 0 to 7)
1       matrix, low beat       bits 12n+11:12n hold matrix value n (0 to 7)
2       matrix, high beat      bits 12n+11:12n hold matrix value n+8
3       reserved               the beat is accepted and discarded
======  =====================  ==============================================

The received vector values are two's complement, in the order y1 real, y1
imaginary, y2 real, and so on to y4 imaginary. The matrix values are 12-bit
two's complement, in the order r11, r22, r33, r44, Re r12, Im r12, Re r13,
Im r13, and so on through r14, r23 and r24 to Im r34. The diagonal is real and
must be positive (1 to 2047). Unused payload bits are ignored. R and y share
one scale, so that y = R s + n with s in odd integers.

A matrix takes effect when its high beat arrives, with the low half taken from
the last low beat received by that tile. A vector uses the last matrix of its
tone that preceded it in the stream.

2.2 Symbols and bit labels
--------------------------

A 64-QAM symbol is a pair of PAM indexes (a, b), each 0 to 7, standing for
the point (2a - 7) + j(2b - 7). It is held as six bits {a, b}. The six code
bits of a symbol are the Gray codes of a and of b, most significant bit first,
where gray(a) = a xor (a >> 1). This is the IEEE 802.11 mapping.

2.3 LLR output
--------------

Bits 5n+4:5n of ``llr_data`` hold LLR n, where n = 6(i - 1) + c for antenna
i (1 to 4) and code bit c (0 to 5). Bits 127:120 are zero. ``llr_tone`` gives
the tone. A positive LLR favours a code bit of 0.

3. Search
=========

All arithmetic is two's complement and exact unless rounding or saturation is
stated. sat_N(x) clamps x to the N-bit signed range, and sat±M(x) clamps it to
-M to +M.

3.1 Tree and metric
-------------------

Level 4 is the root, whose children are the symbols of antenna 4. A node at
depth d has the symbols s4 down to s(5-d) decided. A leaf has all four. The
metric of a node is the sum of its partial distances.

3.2 Centres
-----------

The centre of the children at level i of a node is the complex value

   c_i = sat_14( y_i - sum over j = i+1 to 4 of r_ij s_j )

with each product taken on the symbol's point values, so
Re(r s) = Re(r) Re(s) - Im(r) Im(s) and Im(r s) = Re(r) Im(s) + Im(r) Re(s).
The root's centre is c_4 = sat_14(y_4), real and imaginary parts saturated
apart.

3.3 Region lookup and enumeration
---------------------------------

The children of a node at level i are enumerated from its centre c and the
diagonal r = r_ii. For each of the real and imaginary parts v of c:

1. The nearest index n0 is the number of boundaries m r, m in {-6, -4, -2, 0,
   2, 4, 6}, with v >= m r.
2. The offset is o = v - (2 n0 - 7) r, and its sign s is +1 if o >= 0, else -1.
3. The index list is [n0, n0 + s, n0 - s] when both neighbours lie in 0 to 7,
   [n0, n0 - s, n0 - 2s] when n0 + s does not, and [n0, n0 + s, n0 + 2s] when
   n0 - s does not.

The region bit is set when the magnitude of o of the real part is at least
that of the imaginary part. Child e (0 to 7) takes the list positions (real, imaginary)
of the following table, and its symbol is the pair of indexes at those
positions.

=====  ===================  ===================
e      region bit set       region bit clear
=====  ===================  ===================
0      (0, 0)               (0, 0)
1      (1, 0)               (0, 1)
2      (0, 1)               (1, 0)
3      (1, 1)               (1, 1)
4      (0, 2)               (2, 0)
5      (1, 2)               (2, 1)
6      (2, 0)               (0, 2)
7      (2, 1)               (1, 2)
=====  ===================  ===================

In the interior of the constellation this is the order of the eight nearest
points under the l-infinity norm, ties going to the lower index. The order
only decides which children are taken, and when. Metrics are always squared
Euclidean distances (section 3.4).

3.4 Partial distance
--------------------

The partial distance of symbol (a, b) at centre c with diagonal r is

   d_re = Re(c) - (2a - 7) r,   d_im = Im(c) - (2b - 7) r

   q = sat±127( (d + 8) >>> 4 )   for each of d_re and d_im

   PD = q_re^2 + q_im^2

where >>> is the arithmetic shift. PD is at most 32,258, and a leaf metric at
most 129,032, so metrics are 17-bit unsigned values and never saturate.

3.5 Stack rows
--------------

Each vector has a root row and three stacks of ROWS rows. Stack d (1 to 3)
holds nodes of depth d. A row holds the following state. The path and centre
are kept in the level's path SRAM, the rest in flip-flops.

==========  =====  =========================================================
Field       Bits   Meaning
==========  =====  =========================================================
valid       1      the row holds a node
busy        1      an expansion of the row is in flight
first       1      the row's next expansion belongs to the first descent
k           3      index of the next child to be taken
sym         6      symbol of child k
metric      17     cumulative metric of child k (the row's key)
base        17     the node's own metric
path        18     the node's symbols s4, s3, s2 (6 bits each, unused zero)
centre      28     the children's centre, real part in bits 13:0
==========  =====  =========================================================

3.6 Vector start
----------------

At the start of a vector every row is invalid, the leaf list is empty and the
radius is the initial radius R0. The root row is valid with k = 0, first set,
base 0, sym the symbol of child 0 at c_4 with r44, and metric its partial
distance. The budget B, R0 and the LLR scale are those presented at the
vector's arrival (section 4.1) and hold for the whole vector.

3.7 Expansion
-------------

Time is counted in slots s = 0, 1, 2 and so on, and each slot has eight
stages. In slot s < B, each of the four levels (the root row and stacks 1 to
3) may start one expansion. Section 4.2 gives the stages in cycles. An
expansion of a row R with symbol path P, centre c, child k of symbol sigma and
metric m does the following.

Stage 1 and 2, selection. The winner is the valid row of the level that is
not busy, with the least metric and the lowest index among equals. With no
such row the level is idle in this slot. The winner becomes busy.

Stage 3, radius compare. Unless R's first flag is set, the expansion is
cancelled when m >= the radius. A cancelled expansion frees R (valid and busy
cleared) and has no other effect.

Stage 8, results:

- Push. For stacks above the leaves, the child node P + sigma gets the centre
  c' for the next level (section 3.2), and its child 0 (sigma0) is enumerated
  at c' with that level's diagonal. A new row is written in the next stack
  with k = 0, sym = sigma0, metric = m + PD(sigma0), base = m, and first = R's
  first flag. It goes to the lowest-indexed row of that stack that is invalid
  at the start of the stage-8 cycle. If there is none, the row is dropped and
  the vector's drop count advances (saturating at 255).
- Leaf. For stack 3 the child is a leaf of metric m and goes to the leaf list
  (section 3.8).
- Parent update. If k = 7, R is freed. Otherwise R takes k + 1, the symbol
  sigma' of child k + 1 at its own centre c, metric base + PD(sigma'), and
  clears first and busy.

The root expands into stack 1 in the same way, with c = c_4 and base 0.

3.8 Leaf list and radius
------------------------

The leaf list holds up to 16 leaves (metric and four symbols) in ascending
order of metric. A new leaf of metric m goes after every entry whose metric is
at most m. When the list already holds 16 leaves, the last one falls out, and
a leaf that would be seventeenth is dropped. After each insertion the radius
is the metric of entry 15 when the list is full, and R0 otherwise.

The first descent (child 0 at each level, from the root to a leaf) bypasses
the radius compare through the first flag, so the list always ends with at
least one leaf. Section 4.4 shows that the first descent always runs in slots
0, 4, 8 and 12.

3.9 LLRs
--------

After the last expansion, for each of the 24 code bits, M0 is the least
metric of the list entries whose bit is 0, and M1 the least of those whose bit
is 1. The LLR is

   LLR = sat±15( ((M1 - M0) * scale + 512) >>> 10 )

where scale is the 8-bit LLR scale. When no entry has the bit at 1 the LLR is
+15, and when none has it at 0 it is -15.

4. Tile schedule
================

4.1 Vector timeline
-------------------

T0 is the cycle in which a vector is presented at the tile's ``in_`` pins
(``in_valid`` high, ``in_kind`` 0). Every step is at a fixed offset from T0,
given by the following table.

=============================  =====================  ======================
Step                           Cycles                 Notes
=============================  =====================  ======================
input register                 T0                     ``cfg_`` sampled too
channel-store read             T0+1
context load, multiples        T0+2                   r times 1 to 7
root child 0                   T0+3 to T0+6           region, enumeration,
                                                      square, sum
search window                  S to S+2B-1            S = T0+7 or T0+8
last expansion ends            S+2B+5 (<= T0+107)
LLR pass, 16 list entries      T0+108 to T0+123
LLR scaling and saturation     T0+124 to T0+125
output register                T0+126
``out_valid``                  T0+127                 one cycle
=============================  =====================  ======================

Slot s of a vector starts in cycle S + 2s. The tile has two search contexts,
one per cycle parity: a free-running phase bit, 0 in the first cycle after
reset, gives the context that owns each cycle. Vectors take contexts 0 and 1
in turn, starting with context 0 after reset. S is T0+7 when that cycle
belongs to the vector's context, and T0+8 otherwise. Because the LLR pass
starts at T0+108 in either case, the latency is 127 cycles for every vector,
budget and context (DR-01, DR-04).

Vectors reach a tile at least 56 cycles apart. Matrix beats may arrive in any
other cycle. A high beat arriving in cycle t is written to the channel store
in cycle t+1, and a vector arriving in cycle T0 reads it in T0+1. Since one
item arrives per cycle, a matrix write and a vector read never meet in one
cycle, and a vector reads every matrix whose high beat arrived before it
(DR-07).

4.2 Expansion stages
--------------------

Stage n of slot s is cycle S + 2s + n - 1. All state read in a cycle is the
state at its start, and all updates of a cycle take effect at its end. The
following table gives the work of each stage.

=====  ====================================================================
Stage  Work
=====  ====================================================================
1      compare-select tree, stage 1: groups of four rows, all six pairs
2      tree stage 2 on the group winners, winner marked busy, path SRAM
       read address
3      path SRAM read (218 ps), radius compare on the winner, product
       select from the precomputed multiples of r_ij, own centre against
       the multiples of r_ii
4      compressor and cancellation sum, saturation of the new centre, own
       centre's offsets
5      new centre against the multiples of r_ii, region bit and child k+1
       differences
6      new row's child 0, differences of both children rounded to 8 bits
7      squarers
8      metric sums, push (flops and path SRAM), leaf insertion, parent update
=====  ====================================================================

The two contexts use alternate cycles at every stage, so a level starts one
expansion a cycle and a context one every two. A row is busy from the end of
its stage 2 to the end of its stage 8, so it can be selected at most once in
every four slots.

The consequences for one vector, in slots, are these.

- A row pushed or updated in slot s is visible to selection from slot s + 4.
- A row freed by a cancel in slot s is visible to selection from slot s + 2,
  and to allocation by the push of slot s - 2 onwards, whose stage 8 falls in
  cycle S + 2s + 3 (the cancel lands at the end of cycle S + 2s + 2).
- The radius compared in slot s reflects the leaves inserted in slots up to
  s - 3.

A path SRAM row is written only at a push, to a row that is invalid in that
cycle, and read only at stage 2 of a valid winner, so a read and a write of
one row never meet in one cycle.

4.3 Contexts and the leaf list (DR-03, DR-05)
---------------------------------------------

The next vector of a context arrives at T0' >= T0 + 112, so its search starts
at S' >= T0 + 119, after the previous vector's last expansion (T0 + 107). Its
first leaf is written in stage 8 of slot 12, at S' + 31 >= T0 + 150. The LLR
pass of the previous vector reads the list from T0 + 108 to T0 + 123, so no
entry is written before it has been read. The new vector's empty list and
radius R0 are held in a per-context count and radius that are set at S', and
the LLR pass keeps its own copy of the count and of the scale, taken at
T0 + 108. Budget, radius and scale are latched at T0 and held in the context,
so a configuration change in traffic affects only later vectors.

4.4 Budget range and first descent (DR-06)
------------------------------------------

The root expands child 0 in slot 0 and its new row is the only row of stack 1
in slot 4, since the root's next push lands in slot 8. In the same way the
first-descent rows are alone in stack 2 in slot 8 and in stack 3 in slot 12,
and each bypasses the radius compare. The first leaf therefore reaches the
list in every vector with B >= 13. B is held to 16 to 47: values written
outside that range are clamped by the register file, and the tile clamps its
``cfg_budget`` input as well.

4.5 Logic depth per cycle (DR-10, DR-12)
----------------------------------------

The budget of a cycle is 943 ps less 28 ps of uncertainty, about 45 ps of
clock to output, 25 ps of setup and 5% derate, about 800 ps. An LVT gate at
SS with a fanout of two to four takes 35 to 50 ps, so a cycle holds about 16
gate levels. The following table gives the planned depth of each stage.

=====  ========================================================  ========
Stage  Critical path                                             Levels
=====  ========================================================  ========
1      17-bit comparator, one-hot 4:1 select                     13
2      17-bit comparator, one-hot select, busy set,
       address encode                                            15
3      SRAM clock to output (218 ps), 4:1 multiple select        5 + SRAM
4      6:2 carry-save compressor, 18-bit carry-lookahead add,
       saturation                                                16
5      7 parallel 15-bit compares against m r, count encode      12
6      offset magnitude compare, table select, subtract,
       round and saturate                                        16
7      8-bit squarer (7 x 7 magnitude) and 15-bit add            15
8      17-bit add, free-row priority encode, write enables       14
=====  ========================================================  ========

The region lookup is split so that one stage compares a centre with the
multiples m r and the next forms the offset and its sign from the count. The
own centre of the expanded row is read from the path SRAM in stage 3, so its
lookup starts there, two stages ahead of the new centre's, and the metric
sums of stage 8 add the base and both squares directly. Work moves between
stages 3 to 7 where placed timing shows a stage over budget, and the slot and
latency behaviour never changes.

4.6 Tile reset
--------------

``core_rst_n`` is a synchronous, active-low reset in the tile, and a reset
of one cycle is enough. From the cycle after it is first sampled low until
it rises, ``out_valid`` is 0. ``in_`` transfers are ignored while it is low,
and every vector in flight is discarded. The phase bit, the context toggle
and all valid flags clear. The channel store keeps its contents through a
reset, so a vector after the reset uses the last matrix of its row, written
before or after it. The low-beat register keeps its contents as well, so a
high beat after a reset with no new low beat takes its low half from the
last low beat before the reset. Path-SRAM rows are always written before
they are read. A vector in the first cycle with ``core_rst_n`` high is
accepted.

5. Top level
============

5.1 Dealer
----------

A 56-cycle slot counter runs freely from the end of the core reset and reads
0 in the first cycle after it. A vector for tile j leaves the dealer's head
register when the counter reads 7j and reaches the tile three cycles later,
through the dealer output, centre and quarter stages, as the tile's reset
does. Tile j therefore receives vectors only in cycles 7j (mod 56) counted
from its own first cycle out of reset. Items leave the input skid buffer in stream order.
A matrix beat is sent to its tile in the next cycle. A vector waits until the
cycle in which it reaches its tile at that tile's start slot, and until an
entry of the output FIFO can be reserved for it. Because the head item blocks
the ones behind it, the stream keeps its order at every tile, and tones in
order sustain one vector every 7 cycles.

``qr_ready`` comes from a flip-flop. It is 0 while the core domain is in
reset, and after a core reset until the first configuration transfer has
arrived (section 5.4).

5.2 Broadcast and collection buses
----------------------------------

The broadcast bus runs along the north band. It has a register stage at the
dealer output, one at the centre of the strip and one a quarter of the strip
out on each side, so every tile sees the same number of stages. Each tile has
its own valid. The configuration and the tile reset follow the same stages.
The collection bus along the south band mirrors it. A tile drives all its
``out_`` bits to 0 when ``out_valid`` is 0, so each stage ORs the tiles below
it and encodes the tile number of the valid one. The LLR tone is rebuilt as
{row, tile}.

Start slots are distinct and latencies equal, so results reach the merge one
at a time and in stream order (DR-13).

5.3 Output FIFO
---------------

The merge is a FIFO of N entries of 131 bits (120 LLR bits and the tone),
followed by the ``llr_`` output registers. An entry is reserved when a vector
is dispatched and released when its result leaves on the LLR stream, so
``llr_ready`` held low stalls the dealer and never loses a result. At full
rate a vector is dispatched every 7 cycles and an entry is held from dispatch
to its departure, about 3 + 127 + 3 + 2 = 135 cycles, which is 20 entries. N
is 24, which leaves four entries for the output registers and for the
start-up of the LDPC decoder's ``llr_ready``.

5.4 Configuration and status
----------------------------

The register file is in the ``hclk`` domain. The configuration (budget, R0
and scale) crosses to ``core_clk`` through a toggle handshake with two-stage
synchronisers on the request and the acknowledge. Each transfer carries the
whole configuration. A transfer is started by a register write, at the end of
the ``hclk`` reset, and when the core side's synchronised reset-done signal
rises, so every reset of either domain ends with a full transfer (DR-09). The
data are held stable from the request until the acknowledge returns. The core
side takes the data whenever its synchronised request differs from its
acknowledge, including after its own reset, and then copies the acknowledge.

The status counters (vectors delivered and rows dropped) cross the other way
through a second toggle handshake that the fabric side repeats without end.
Each completed handshake copies a snapshot taken in the core domain into the
readable registers.

5.5 Resets (DR-08, DR-09)
-------------------------

``core_rst_n`` is asynchronous at its pin and passes through a two-stage
synchroniser in the core domain. The synchronised reset is stretched to
last at least 16 cycles, and it ends 16 cycles after the synchronised
release, at the eighteenth ``core_clk`` edge after ``core_rst_n`` rises (one
later when the rise meets an edge). Results already on the collection bus
are therefore flushed, and the fabric side always sees the reset-done signal
fall and rise. The stretched reset resets the top's core logic and is
pipelined to the tiles through the bus stages, where it ends three cycles
later. While the core domain is in reset, ``qr_ready`` and ``llr_valid`` are
0, the FIFO is emptied and vectors in flight are discarded. The counters
restart at 0. The configuration returns to the fabric side's values at the
transfer that ends the reset.

``hresetn`` may fall at any time, as AMBA allows, and is released
synchronously to ``hclk`` by the system. Every ``hclk`` register (the register
file and both handshakes' fabric sides) is reset by the bus reset, which is
``hresetn`` ORed with its copy through a two-stage ``hclk`` synchroniser. The
assertion therefore takes effect at one ``hclk`` edge for every register, the
third edge after ``hresetn`` falls (the fourth when the fall meets an edge),
and no register takes its reset value at the first two. A reset that reached
some registers one edge before others could start a transfer from a register
file that is half reset, and the core would take that mixture as a
configuration. ``hresetn`` must be held low for at least four ``hclk`` cycles.
A low pulse that spans only one ``hclk`` edge resets nothing, since the
synchronised copy never falls while ``hresetn`` is low. The release acts at
once, so an access in the first ``hclk`` cycle after it is taken (DR-08). No
transfer is taken while ``hresetn`` is low. While the bus reset is active the
registers return to their reset values, and these reach the core at the
transfer that ends that reset, which starts seven ``hclk`` cycles after the
release, once the request forced low by the reset has settled at the core. A
request that falls at the bus reset is taken by the core as a transfer of the
held data, which are always one whole configuration. Traffic in the core
domain goes on without a stop.

6. Floorplan and clocking
=========================

6.1 Tile
--------

The plan sized the tile at about 27,000 cells. Synthesis of the frozen RTL
gives 44,965 standard cells and six macros (44,971 instances), with 11,840
registers, at ROWS = 12, and 50,456 standard cells with 12,947 registers at
ROWS = 16. ROWS is therefore 12, the nearest to the plan, and the planned
size is corrected to about 45,000 cells. The ROWS = 12 figures are those of
the tile's sign-off (``synth_cells``) on commit d4f05f2, and the ROWS = 16
figures come from the same synthesis script on a copy of that RTL with the
parameter changed. Figures given in earlier issues of this section (47,247
and 42,579 cells) were not kept with the run that made them and are
withdrawn.

The following table derives the outline.

==============================  ===========  =================================
Figure                          Value        Source
==============================  ===========  =================================
placed standard-cell area       7,436 um2    first placement at ROWS = 12
                                             (``runs/tile_first_pass.rst``)
routed cell and tap area        8,200 um2    placed area plus about 10%
macro area                      2,413 um2    three of each SRAM macro
core area at 53%                about        (8,200 + 2,413) / 0.53
                                20,000 um2
core outline                    139.6 x      square, on the row and track
                                139.6 um     grid
==============================  ===========  =================================

The outline was fixed at RTL freeze from the routed tile of the first full
pass. The frozen core is 139.59 x 139.59 um (19,485 um2), and the floorplan
takes it as a fixed figure. With margins of 1.08 um the die is 141.75 x
141.75 um (20,093 um2), and the floorplan check holds it to 1 nm. In the
tile's sign-off on commit d4f05f2 it holds 7,876 um2 of standard cells,
62 um2 of tap cells (2,136) and 2,413 um2 of macros, 53.1% of the core.

The data flow from north to south. The ``in_`` pins are centred on the
north edge, the ``cfg_`` pins beside them, and the ``out_`` pins are centred
on the south edge.
``scan_in`` is on the west edge and ``scan_out`` on the east edge, so the
chains pass straight into the next tile. The three channel-store macros stand
along the west and east edges with their pins facing the core, and the path
SRAMs sit beside their stacks in the south half. Tiles route on M1 to M5,
with M1 and M2 rails and vertical M5 straps as the power pins (section 7).

6.2 Top
-------

The top is a 7:1 strip of 1,223.42 x 175.23 um with the eight tiles in one
row in R0 and channels of 8 um (10 um at most). The north band holds the
dealer and the broadcast bus, the south band the collection bus, the merge
and its output FIFO. The tone-stream pins are centred on the north edge and
the LLR pins on the south edge. A column west of tile 0 holds the register
file, the synchronisers, the reset logic and the clock and scan entry. The
top routes on M1 to M7, and M8 and M9 carry power. The top's straps on M6 to
M9 join each tile on M6.

The tile row must stand on both the cell rows (0.27 um) and the tiles' pin
grid (0.048 um), so the bands grow in steps of 2.16 um: the north band is a
whole number of steps, and the south band 1.08 um more, since the core
starts 1.08 um above the die's edge. Each band is as high as the larger of
two needs, plus one step for the landings of the tiles' pins on its side:

- its cells at the placement density of 0.5 over the stretch where they
  gather, and
- the signal wires that run along it at its busiest cross-section, over the
  horizontal tracks that routing may use there.

Routing may use M4 (20.8 tracks per um), M6 outside the power straps (12.0)
and half of M2 (13.0), with the router's 25% reserve kept: 34.4 tracks per
um. The cells and wires below are counted by ``scripts/band_report.tcl``
(``make band-report``) on the global routes of the release 1.0 floorplan.

==============================  ======================  ======================
Figure                          South band              North band
==============================  ======================  ======================
holds                           output FIFO, merge,     dealer, broadcast bus,
                                collection bus, tile    register file's wires,
                                output landings         tile input landings
cells where they gather         2,351 um2 over 400 um   618 um2 over 200 um
rows at density 0.5             11.8 um                 6.2 um
wires at the busiest section    416 (x = 525 um)        310 (x = 125 um)
tracks at 34.4 per um           12.1 um                 9.0 um
with one step for landings      14.3 um                 11.2 um
next height on the steps        16.20 um                12.96 um
height                          18.36 um                12.96 um
==============================  ======================  ======================

At 16.20 um the south band was still over the router's reserve at global
routing by 79 tracks, a few at a time beside the output FIFO
(``runs/area_power_recovery.rst``, section 4): the FIFO's cells and pins take
more of M2 and M4 than the estimate allows. The south band therefore has one
step more. The core is 18.36 + 141.75 + 12.96 = 173.07 um high and the die
175.23 um, 4.32 um more than release 1.0's, for 2.5% more top area. The
release 1.0 floorplan gave the south band 11.88 um and overflowed there by
1,525 tracks, and a study with 18.36 and 8.64 um overflowed in the north band
by 8 tracks at the tiles' input pins (``runs/top_bus_plan.rst``).

6.3 Clocks
----------

The following table gives the clocks.

============  ==========  ============  ==========  ====================
Clock         Port        ``func``      ``shift``   Domain
============  ==========  ============  ==========  ====================
``core_clk``  core_clk    0.943 ns      10 ns       streams, tiles, merge
``hclk``      hclk        2.5 ns        10 ns       register file
============  ==========  ============  ==========  ====================

The clocks are asynchronous. Setup uncertainty is 28 ps and hold uncertainty
8 ps in both modes, with 5% OCV derates. ``scan_en`` is 1 in ``shift`` and 0
in ``func``. ``core_clk`` enters at the west edge, and a placed trunk takes it
to the centre of the strip, where a balanced tree feeds the eight tile clock
pins and the top's flops. Each tile has its own tree of about 200 to 250 ps
at SS. The top delays its own sinks by the tile's insertion delay, read from
the tile's timing view at each corner, so that skew across the hierarchy
stays within 100 ps (DR-11).

The core clock skew is the spread of the late rising arrivals of
``core_clk`` at every register and macro clock pin of the flat design (the
top with its eight routed tiles and their parasitics) at one corner, without
derates. It is measured at SS and FF by the flat timing step of
``make signoff`` (``scripts/flat_timing.tcl``), which takes the derates off
before it reads the arrivals. The flat run also prints the timing tool's
own reports, which count the 5% derates. Its clock latency report takes the
earliest early arrival and the latest late arrival (178.7 ps at SS in release
1.1, from a tile register at 695.1 ps to a path SRAM's read clock at
873.8 ps), and its skew report takes the worst launching and capturing pair
with the 28 ps setup uncertainty, clock-gate pins included (196.2 ps at SS).
Neither is the figure that the 100 ps bound holds (``runs/release_1_1.rst``).

No flop has an asynchronous reset, since ASAP7 scan flops have no reset pin.
Control flops have a synchronous reset, and data registers that are always
written before they are read have none. Every flop is on a scan chain except
the first stage of each synchroniser. The scan outputs are defined only in
``shift`` mode, since a chain may end on a data register. The top has 16
chains in the core domain, each passing through the eight tiles in order,
and one chain in the fabric domain. A tile has 16 chains. Clock gates are
ICG cells behind a wrapper, with the test enable on ``scan_en``.

A shift path from one flop's output to the next flop's scan input has no
logic, so its hold slack is the flop's clock-to-output delay less the skew
between the two clock pins. The chains therefore follow the clock tree. They
are stitched after global placement in the order of the clock gates, and
again once the tree is built, before hold repair, in the order of the leaf
buffers: the flops of one leaf buffer are neighbours on a chain, ordered by
place, and a chain crosses from one leaf or gate to the next once. A tile
cuts this order into 16 chains of 740 flops from its west to its east edge.
The top's core chains take whole leaf clusters in order along the strip, so
that each chain still runs from the last tile at the east end to the west
edge; their lengths differ by at most one flop.

Hold is repaired with a margin that covers what the block loses after the
repair. In release 1.0 the tile lost 7.6 ps at FF from its global routes to
extraction and up to 6 ps from timing alone to flat timing across the
hierarchy (``runs/tile_clock_tree.rst``, section 3), so its margin is 14 ps.
The top repairs hold again on its extracted parasitics (the routed ECO), so
its margin of 10 ps covers only the step from the block alone to flat
timing. With the chains in tree order the losses are smaller (0.1 ps from
global routes to extraction in the tile, flat hold at FF equal to the top's
own), so these margins leave room (``runs/area_power_recovery.rst``,
section 3).

7. Power
========

For IR analysis each channel-store macro takes 2.0 mW and each path macro
1.5 mW. The 3% static-drop limit per rail is shared as 2.0% in the tile and
1.0% in the top, since the drops add. At the top each tile is loaded with the
power of its own sign-off run, about 64 mW with its SRAMs, which is more than
nine tenths of the top's 520 mW (DR-15).

The following table gives the grids. A tile's supply pins are its M5 straps,
and the top's sign-off analysis feeds each tile's current into the middle of
each pin, so about 1.2 mW flows into every pin at the tile's centre line. The
tile therefore has a strap pair every 2.7 um, and the top has an M6 pair and
an M8 pair that straddle that line, VSS below and VDD above.

=====  ============================  ====================================
Layer  Tile                          Top
=====  ============================  ====================================
M1/M2  rails, 0.018 um, every row    rails in the bands and west column
M5     0.12 um pairs every 2.7 um    0.12 um pairs every 5.4 um, bands
       (the pins)                    and west column only
M6     none                          0.576 um pairs every 5.67 um
M7     none                          0.544 um pairs every 2.7 um
M8     none                          2.0 um pairs every 10.8 um
M9     none                          2.0 um pairs every 10.8 um (the pins)
=====  ============================  ====================================


8. Timing budgets
=================

The top's port budgets are the specification's external delays, counted from
the mean clock arrival at the port registers. The following table gives them.

=========  ===========  ============  =======
Ports      Input delay  Output delay  Clock
=========  ===========  ============  =======
``qr_*``   424 ps       424 ps        core_clk
``llr_*``  377 ps       377 ps        core_clk
``ahb_*``  1,375 ps     1,375 ps      hclk
hresetn    1,375 ps                   hclk
=========  ===========  ============  =======

Every top port is registered next to its pin. A tile port is registered at
the tile edge. The quarter-stage registers of the buses lie up to about 250 um
from the farthest tile pin they serve. At about 0.45 ps per um for a buffered
M5 and M6 route, plus 50 ps of clock to output, that is about 160 ps, so each
tile port is given 450 ps outside the tile, which leaves the top more than
twice the wire delay and the tile about 400 ps from its pin to its first
register. The ``cfg_`` ports are timed like ``in_``.

8.1 Repeaters and crosstalk
---------------------------

The top's long wires get repeaters by plan. The spacing is the one at which
a line of equal repeaters has the least delay per um, from the SS Liberty
tables of the repeater and the wire resistance and capacitance of the bus
layers (``scripts/repeater_spacing.py``): 168 um for BUFx4f on M6, at
0.558 ps per um and a slew of about 117 ps, and 180 um on M7. The repair cuts
wires longer than 172 um, within 0.1% of the least delay on M6. Slew and
capacitance are repaired to the Liberty and SDC limits with a tenth of each
kept in hand for detailed routing and extraction. The layout tool's own
crosstalk cures, which gave every net into or over a tile an edge of about
71 ps and made most of release 1.0's 7,285 repair buffers, are off at the
top.

The plan above fixes a spacing only. The repeaters on the buses are not the
length repair's: setup repair after placement and global routing rebuffers
the bus paths with inverter pairs sized for the slack at nominal coupling,
with area priced, so revision 2's top has 7,270 such cells, most of them
INVx2 to INVx6, on segments of 60 to 120 um. They meet every limit and the
clock, but nothing bounded their edges, and under the crosstalk bound an
INVx2 on 95 um of M6 gives a 239 ps edge. The plan, not the layout, was
incomplete. Release 1.3 adds the edge rule below, and its ECO resizes the
drivers that break it.

Crosstalk is bounded by flat timing of the routed levels with the coupling
capacitance of their parasitics scaled (``make crosstalk``): counted twice
for setup at SS, with every aggressor switching against the victim, and not
at all for hold at FF. The bound takes no timing windows into account, so it
is pessimistic. Its target is 0 ps on ``core_clk``, ``hclk`` and the
max-delay group at SS and on every clock at FF, and ``make signoff`` checks it
(``scripts/crosstalk_check.py``). The sign-off run itself does not analyse
crosstalk.

The bound's failing endpoints on revision 2 fall into the following classes
(``scripts/crosstalk_classes.tcl``, ``runs/crosstalk_eco.rst``). The clock
part is the change of capture less launch clock delay from nominal coupling
to the bound, summed over the class, so a positive value is slack that the
clock nets' coupling gives.

==================  =========  ==========  ===========  ===========
Class               Endpoints  Worst       Total        Clock part
==================  =========  ==========  ===========  ===========
broadcast bus       211        -135.1 ps   -9,103.8 ps  +3,553.7 ps
merge path          89         -120.3 ps   -3,021.6 ps  -1,522.0 ps
top internal        4          -108.8 ps   -162.0 ps    +15.0 ps
fabric clock        1          -22.1 ps    -22.1 ps     +0.3 ps
inside a tile       0
port paths          0
hold at FF          0
==================  =========  ==========  ===========  ===========

The causes and fixes by class are as follows.

- Broadcast bus and merge path: repeater nets of 60 to 120 um, mostly on M6
  and M4, with 58 to 71% of their wire capacitance to neighbours, driven by
  INVx2 to INVx4 and BUFx2 to BUFx3 with edges of 180 to 350 ps at the bound.
  Fixed by the spacing rule on the nets with the most coupling and by the
  edge rule on their drivers. The last stages inside the tiles (an INVx1 in
  front of each output buffer, a BUFx2 behind each configuration input) cost
  up to 60 ps each.
- Top internal: long M2 nets of the dealer's write path, fixed as above.
- Fabric clock: revision 2's copied cones of ``ahb_rdata[2:0]`` run across
  the west end of the strip with gates of xp5 drive, fixed by the edge rule.
- Clock nets: their coupling is not a large part of the loss. It gives the
  broadcast bus about 17 ps per endpoint and takes as much from the merge
  path, so the clock nets get no rule. Ruling all 413 of them lost 25 ps of
  the bound and 12 ps of hold at FF (``runs/crosstalk_eco.rst``).

The ECO's rules for long nets of the top are these.

- Edge rule: on a stage of a path that fails the bound, the edge at every
  load is at most 117 ps at the bound, the edge of the plan's BUFx4f line
  with no coupling. The driver takes the smallest cell of its own function
  and threshold that meets it. Hold buffers keep their size.
- Spacing rule: twice the minimum spacing on M2 to M7 for the target nets
  with the most coupling, as many as the spare tracks allow. The north
  band's busiest section has 428 spare tracks and the south band's 505, and
  a ruled wire takes two, so 214 nets are ruled. Over the tiles only M6 is
  free (1,611 tracks), since the tiles' obstructions cover M2 to M5 and the
  supply straps half of M7.
- Buffers only on a stage longer than the plan's 172 um. No failing stage
  is that long, so the ECO adds none.

The crosstalk ECO (``flow/sd_top_si/si_eco.tcl``) works on revision 2's routed
top: it times setup at the bound, lists the target drivers (406), rules 214
nets, resizes the drivers that break the edge rule, legalises them with every
other cell locked, reroutes the changed nets and extracts the result. Its
goals follow from the rules: no cell added or removed, at most the 406
listed drivers resized, and at most 400 cells moved, since only resized cells
may move.

9. Verification
===============

A bit-exact model of the tile, cycle by cycle within a vector, comes before
the RTL. A floating-point max-log reference on Rayleigh channels shows how
far its LLRs agree (DR-02). The following table gives a run of
``tests/model/reference.py`` at ROWS = 16 over 100 vectors per SNR. The sign
column counts the 24 LLRs whose sign equals the reference's, and the last
column the vectors whose maximum-likelihood solution is in the list.

======  ===========  ===============  =================  ===========
SNR dB  Signs agree  Bit errors, ref  Bit errors, model  ML in list
======  ===========  ===============  =================  ===========
10      91.4%        0.2500           0.2712             64%
15      94.9%        0.1821           0.1867             80%
20      97.4%        0.0983           0.1040             92%
25      97.5%        0.0175           0.0267             92%
30      99.5%        0.0000           0.0054             98%
======  ===========  ===============  =================  ===========

The model's error rate levels off at high SNR for two reasons. Only eight of
the 64 children of a node are taken, so a weak r44 can leave the sent symbol
of antenna 4 outside them, and rows dropped on overflow cut the search. The tile and top testbenches
compare the RTL with the model's results, and each sustained workload prints
``FIGURE tile_interval_cycles``. The tile bench also prints ``FIGURE
tile_latency_cycles``.

10. Revision 2
==============

Revision 2 adds STATUS.IDLE (interface, section 1.4) and raises the revision
byte of ID to 2. The tile, the ports, the clocks and every other register
are unchanged. Release 1.1's top is frozen, so revision 2 is made as a
functional ECO on its routed database, and the frozen RTL and scripts still
rebuild release 1.1 exactly.

10.1 Logic
----------

The following table gives the registers that revision 2 adds to the top.

==================================  ======  ===================================
Register                            Clock   Function
==================================  ======  ===================================
``u_tone_dealer.write_wait[2:0]``   core    counts the four cycles after an
                                            item leaves the dealer, until its
                                            tile takes it
``u_tone_dealer.busy``              core    an item is in the skid buffer, in
                                            the write window, or holds an
                                            output FIFO credit
``u_status_sender.busy_seen``       core    busy since the last snapshot, held
                                            set in reset
``u_status_sender.snapshot[64]``    core    idle bit of the snapshot
``u_status_receiver.idle``          hclk    STATUS.IDLE
==================================  ======  ===================================

A credit is taken when a vector leaves the dealer and returned at the edge
after its result's transfer on ``llr_``, so the credit count covers every
vector from the dealer to its release. The busy flag is registered at the
dealer, since the status counters lie about 400 um along the strip, and the
extra cycle shifts each snapshot's window by one cycle without a gap
between windows. The bounds of interface section 1.4 allow for it. The
first stage of no synchroniser changes, and IDLE rides on the status
handshake, so no new crossing is made.

10.2 ECO
--------

The change is a patch (``eco/rev2.patch``) that the Makefile applies to a
copy of the RTL and testbench. The copy is synthesised with the frozen
synthesis script and approved cell list, and the ECO stage
(``flow/sd_top_rev2/functional_eco.tcl``) then works on release 1.1's routed
top as follows.

1. ``scripts/eco_cones.py`` matches the nets of the new synthesis with nets of
   the frozen layout by their function under 4,096 random patterns, with the
   outputs of registers, clock gates and blocks and the ports as named leaves.
   A register whose next state differs is changed, and its cone is copied
   back to nets that the layout already computes. A net that is 0 or 1 under
   nearly every pattern is never matched, and its gates are copied. The
   next state of ``ahb_rdata[2:0]`` differs only on reads of two addresses,
   which the patterns miss, so those three registers are named to the script.
   The equivalence check of the ECO netlist against the new synthesis proves
   the result.
2. The new gates and flip-flops are created, the changed register pins are
   reconnected, and the cones that nothing reads any more are removed.
3. New cells are placed at the centre of the cells that they connect to and
   legalised onto free sites with every start cell locked.
4. Each new flip-flop becomes a scan flip-flop, joins the nearest ungated
   leaf net of its clock, and is put into the shortest chain of its clock
   domain ahead of that chain's flip-flop nearest to it, so chains differ by
   one flip-flop at most.
5. Only new cells and nets are repaired, with start cells and nets held.
6. Changed nets are rerouted incrementally, fill is placed again, and the
   netlist, database, DEF and parasitics are written. The GDS and the views
   follow as for any level.

The sign-off configuration ``signoff/sd_top_rev2.toml`` holds the same limits
as the top's, and a ``[frozen]`` table that keeps the ports, pins and their
order, the outline, the placement, the clock tree and the supply layers M8
and M9 of release 1.1. Its goals are at most 100 cells added, at most 50
removed and none moved.
