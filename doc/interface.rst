..
   ==========================================================================
   interface.rst: ports, registers and port timing
   ==========================================================================

=====================================
Rubicon-SD detector: interface
=====================================

1. Top level ``sd_top``
=======================

1.1 Ports
---------

The following table gives the ports of ``sd_top``. Every port is registered
next to its pin.

==================  ====  =====  =========  ===================================
Port                Dir   Bits   Clock      Function
==================  ====  =====  =========  ===================================
core_clk            in    1                 core clock, 1.06 GHz
core_rst_n          in    1      async      core reset, active low
hclk                in    1                 fabric clock, 400 MHz
hresetn             in    1      hclk       fabric reset, active low, released
                                            synchronously
qr_valid            in    1      core_clk   tone stream item valid
qr_ready            out   1      core_clk   tone stream ready
qr_kind             in    2      core_clk   item kind (specification 2.1)
qr_tone             in    11     core_clk   tone index
qr_data             in    128    core_clk   item payload
llr_valid           out   1      core_clk   LLR stream valid
llr_ready           in    1      core_clk   LLR stream ready
llr_tone            out   11     core_clk   tone index of the LLRs
llr_data            out   128    core_clk   24 LLRs in bits 119:0, zeros above
ahb_sel             in    1      hclk       HSEL
ahb_addr            in    12     hclk       HADDR, byte address
ahb_trans           in    2      hclk       HTRANS
ahb_write           in    1      hclk       HWRITE
ahb_size            in    3      hclk       HSIZE
ahb_wdata           in    32     hclk       HWDATA
ahb_ready           in    1      hclk       HREADY
ahb_rdata           out   32     hclk       HRDATA
ahb_readyout        out   1      hclk       HREADYOUT, always 1
ahb_resp            out   1      hclk       HRESP, always 0 (OKAY)
scan_en             in    1      both       scan shift enable
scan_in             in    17     both       chains 0 to 15 core, 16 fabric
scan_out            out   17     both       chain outputs, defined in shift
==================  ====  =====  =========  ===================================

Both streams transfer a beat in each cycle in which valid and ready are both
1. A beat presented with valid may not be changed or withdrawn until it is
taken. ``llr_valid`` does not wait for ``llr_ready``.

1.2 Registers
-------------

The register file answers AHB-Lite transfers with zero wait states. An
address phase is taken when ``ahb_sel``, ``ahb_ready`` and ``ahb_trans[1]``
are 1 and ``hresetn`` is 1. Byte lanes are little-endian, so the byte at
address 4n + k is on bits 8k+7:8k of ``ahb_wdata`` and ``ahb_rdata``. Write
data of a byte or halfword transfer update only their byte lanes. Every
write to BUDGET, RADIUS or SCALE is followed by a configuration transfer
that carries it, also one whose lanes leave the register unchanged, and
writes that meet one pending transfer share it. Addresses not listed read 0.
A write to them or to a read-only register is ignored and starts no
transfer, so CFG_BUSY stays 0. Every transfer gets an OKAY response. The
following table gives the registers. Revision 2 adds STATUS.IDLE and raises
the revision byte of ID to 2. Revision 1 reads 0 in STATUS bit 2, and every
other register, port and stream is the same in both revisions.

=======  ========  ====  =====  ===========  ===================================
Offset   Name      Type  Bits   Reset        Function
=======  ========  ====  =====  ===========  ===================================
0x000    BUDGET    rw    5:0    47           expansion budget B, slots. A
                                             write takes bits 5:0, ignores
                                             bits 31:6 and clamps to 16..47
                                             (100 gives 36, 64 gives 16)
0x004    RADIUS    rw    16:0   0x1FFFF      initial radius R0
0x008    SCALE     rw    7:0    16           LLR scale
0x00C    STATUS    ro    0      1            CFG_BUSY, a transfer is pending or
                                             in flight
                         1      0 (core)     CORE_READY, the core domain is out
                                             of reset and configured. It
                                             follows the core domain and is
                                             not reset by ``hresetn``. A core
                                             reset clears it until its
                                             configuration transfer has
                                             arrived
                         2      0            IDLE, no accepted item is on its
                                             way (revision 2, section 1.4)
0x010    VECTORS   ro    31:0   0            results delivered on the LLR stream
0x014    DROPS     ro    31:0   0            stack rows dropped, all tiles
0x018    ID        ro    31:0   0x52534402   identification, revision 2
                                             (0x52534401 in revision 1)
=======  ========  ====  =====  ===========  ===================================

VECTORS and DROPS are snapshots of counters in the core domain, renewed
continuously. They wrap at 2^32 and restart at 0 after a core reset.

The snapshot is renewed by a toggle handshake that completes every three or
four ``hclk`` cycles, depending on the phase of the two clocks. A result
transferred on the LLR stream is counted in VECTORS from the seventh rising
edge of ``hclk`` after the ``core_clk`` edge of its transfer at the latest,
and never before that edge. While a carry ripples in the core counters the
snapshot waits for it, and the bound is the eighth edge. A carry follows
every 256th dropped row and every 65,536th result. Only when carries of the
result count and of both lower bytes of the drop count follow each other
directly can the bound reach the ninth edge. The rows that a vector dropped
are counted in DROPS when its result is written into the output FIFO, at
least two ``core_clk`` edges ahead of its transfer on ``llr_``, and the same
bounds hold for DROPS counted from the ``core_clk`` edge of that write.

The bound follows from the handshake. The count is whole two ``core_clk``
edges after the transfer. The request passes two synchroniser stages, and
the snapshot is taken at the third ``core_clk`` edge after the request
toggles, one edge later for each cycle in which a carry ripples. The
acknowledge passes two ``hclk`` stages, and the register is loaded at the
next ``hclk`` edge. A loop takes four ``hclk`` cycles when the snapshot
falls after the first ``hclk`` edge that follows the request, which happens
when the first ``core_clk`` edge after the request comes more than 614 ps
after it, and three cycles otherwise. Four ``hclk`` cycles are 10.6
``core_clk`` cycles, so after a four-cycle loop that delay is 570 ps shorter
and the next loop takes three. The loop that just misses a transfer began
before it, and the next loop counts it, so the two end by the seventh
``hclk`` edge after the transfer. A carry of one or two cycles can make both
loops take four cycles, and three cycles of carries can make one take five.

A read returns the register as it stood before the ``hclk`` edge that ends
the read's address phase, with a write whose data phase ends at that edge
included. A read that directly follows a write to the same register
therefore returns the new value, and a STATUS read that directly follows a
write to BUDGET, RADIUS or SCALE returns CFG_BUSY = 1.

1.3 Requests that meet
----------------------

The following table gives the outcome wherever two requests can meet on one
address or resource.

====================================  =========================================
Case                                  Outcome
====================================  =========================================
a matrix and a vector of one tone in  the vector uses the last matrix of its
the stream                            tone ahead of it in the stream, at any
                                      back-pressure (DR-07)
a matrix write and a vector read of   they never share a cycle at the
one channel-store row                 channel store (specification 4.1)
a path-SRAM read and write of one     never in one cycle (specification 4.2)
row
a configuration write and vectors in  a vector uses the configuration held at
flight                                its tile's T0. A vector accepted on
                                      ``qr_`` after STATUS.CFG_BUSY has read 0
                                      following the write uses the new
                                      values. A vector whose result left on
                                      ``llr_`` before the write's data phase
                                      used the old ones. For the others the
                                      order is free, and each uses the
                                      values that the registers held at one
                                      moment between those two events.
two writes to one register            the later write stands, and a transfer
                                      follows it
a write during a transfer             the transfer completes, and another
                                      carrying the new value follows
the end of each reset                 a full configuration transfer
                                      (specification 5.4)
two results at the merge in one       never (DR-13)
cycle
====================================  =========================================

1.4 Idle status (revision 2)
----------------------------

STATUS.IDLE lets firmware find the point at which the detector has drained,
for example to change BUDGET, RADIUS and SCALE between packets or to stop
the tone stream. An item accepted on ``qr_`` is on its way until it ends, as
the following table gives.

==================  ===========================================================
Item                End
==================  ===========================================================
matrix high beat    its channel-store write, at the fourth ``core_clk`` edge
                    after it leaves the input skid buffer
matrix low beat     its load into the tile's low-beat register, at the
                    fourth ``core_clk`` edge after it leaves the input skid
                    buffer
vector              the ``core_clk`` edge after the transfer of its result on
                    ``llr_``, at which its output FIFO entry is released
reserved beat       the ``core_clk`` edge at which it leaves the input skid
                    buffer
==================  ===========================================================

An item leaves the skid buffer at the edge after its acceptance when no item
waits ahead of it, so a matrix beat then ends at the fifth edge after its
acceptance. A written matrix, and a low beat that a tile holds until
its high beat, are stored state and not items on their way. IDLE is taken
into the status snapshot of section 1.2, so it is renewed with VECTORS and
DROPS and needs no crossing of its own. The dealer registers in each cycle
whether an accepted item is on its way, and the status side keeps a busy
flag that this register sets and each snapshot clears. Cycle n is the
``core_clk`` cycle that begins at edge n, and an item accepted at edge a is
on its way from cycle a. A snapshot taken at edge T, after the previous one
at edge P, reads idle only when no item was on its way in cycles P - 1 to
T - 2. Consecutive snapshots therefore cover every cycle without a gap, and
an item that lives a single cycle, such as a reserved beat, is never missed.
IDLE samples the core domain one cycle before VECTORS and DROPS, so an item
accepted at edge T - 1 is seen by the next snapshot.

The core side of the status handshake is not reset by ``core_rst_n``. During
a core reset the busy flag is held set and the counters are held at 0, and
the handshake goes on.

The bus reset leaves the fabric side's request and its synchronised
acknowledge both at 0. After the release of ``hresetn`` the fabric side
waits out a settling count of seven ``hclk`` cycles and then completes a
handshake at once, at the eighth rising edge, with no loop through the core
side. That completion loads nothing and toggles the request. The snapshot of
the loop that it starts is the first one loaded, held from the eleventh or
twelfth edge after the release when no carry ripples. Its window begins at
the last snapshot that the core side took before it, which can date from
before the bus reset or from within it, for example when the reset forced
the request low. It therefore reads 0 when an item ended after that
snapshot, in the bus reset or after the release. The second loaded
snapshot, held three or four edges later, is the first whose window begins
after the release.

The edge counts below hold for the RTL, in which a synchroniser takes a
toggle at the first edge after it. A real synchroniser can take it one edge
later at each crossing, so the firmware rules allow one more edge. A value
is held in the register from the edge given, and a read returns it when its
address phase ends at the next edge or later.

==============================  ================================================
Event                           IDLE
==============================  ================================================
end of the last item to end,    held 1 from the eleventh rising ``hclk`` edge
with no item accepted after it  after that end at the latest, the twelfth when
                                a carry ripples in the result count (every
                                65,536th result) or the drop count (every
                                256th row)
acceptance of an item           every snapshot held from the seventh rising
                                ``hclk`` edge after the acceptance (the ninth
                                with carries) was taken two or more
                                ``core_clk`` edges after it, and reads idle
                                only once the item has ended
release of ``hresetn``          0 until the first loaded snapshot. Held 1
                                from the fifteenth rising ``hclk`` edge after
                                the release at the latest, the sixteenth when
                                a carry ripples and the seventeenth only when
                                carries of the result count and of both lower
                                bytes of the drop count follow each other
                                directly, or from the item bound if that is
                                later
core reset taking effect (the   held 0 from the seventh rising ``hclk`` edge
third or fourth ``core_clk``    after that ``core_clk`` edge at the latest,
edge after ``core_rst_n``       until after the reset ends. CORE_READY then
falls, specification 5.5)       reads 0 as well and shows the reason
end of a core reset, with no    held 1 from the twelfth rising ``hclk`` edge
item accepted                   after the ``core_clk`` edge at which the reset
                                ends, the eighteenth after ``core_rst_n``
                                rises (specification 5.5)
==============================  ================================================

The bound after an item is the first snapshot taken two or more
``core_clk`` edges after the end, which clears the busy flag, followed by
one more handshake loop, of three or four ``hclk`` cycles. Back-pressure on
``llr_`` only moves the end of each vector, and the bound counts from the
latest end. The release bound counts two loops from the eighth edge after
the release, one for each of the first two loaded snapshots. Without
carries a loop takes three or four cycles and never four twice in a row,
which gives the fifteenth edge. A carry of one or two cycles can make both
loops take four, and three cycles of carries can make one take five, as in
section 1.2. An item that ended in the bus reset or soon after the release
can read as on its way until the second loaded snapshot, so the release
bound covers it even where its own item bound falls earlier. Items on their way
at a core reset are discarded. IDLE may read 1 while CORE_READY is still 0,
before the first configuration transfer after a core reset has arrived.

VECTORS, DROPS and IDLE are loaded from one snapshot at one ``hclk`` edge. A
read of STATUS that returns IDLE = 1 therefore shows that every vector
accepted at least nine rising ``hclk`` edges (eleven with carries) before
the end of the read's address phase has been counted. A VECTORS read in any
later transfer then returns at least that count, modulo 2^32, unless a reset
of either domain falls between the two reads. A vector accepted later than
that may still be on its way.

Firmware can change BUDGET, RADIUS and SCALE between packets in either of two
ways. It can wait until VECTORS, read after the last vector of the packet
has been sent, equals the number of vectors sent since the core reset
(modulo 2^32), since only vectors use the configuration. Or, where the block
that feeds ``qr_`` reports the end of the packet at a known ``hclk`` edge, it
can wait for a read of IDLE = 1 whose address phase ends at the ninth rising
``hclk`` edge after that report or later (the eleventh, to allow for
carries). In both cases no vector of the packet sees the new values (section
1.3).

2. Hardened tile ``sd_tile``
============================

2.1 Ports
---------

The following table gives the ports of ``sd_tile``. Inputs are registered at
the tile edge and outputs come from registers.

==============  ====  =====  ========================================
Port            Dir   Bits   Function
==============  ====  =====  ========================================
core_clk        in    1      core clock
core_rst_n      in    1      synchronous reset, active low
in_valid        in    1      item valid, one cycle
in_kind         in    2      0 vector, 1 matrix low, 2 matrix high
in_row          in    8      channel-store row, tone div 8
in_data         in    128    payload as on ``qr_data``
cfg_budget      in    6      expansion budget, clamped to 16..47
cfg_radius      in    17     initial radius R0
cfg_scale       in    8      LLR scale
out_valid       out   1      result valid, one cycle
out_row         out   8      row of the vector
out_llr         out   120    24 LLRs
out_drops       out   8      rows dropped in this vector, saturated
scan_en         in    1      scan shift enable
scan_in         in    16     chain inputs, west edge
scan_out        out   16     chain outputs, east edge, shift only
==============  ====  =====  ========================================

Every ``out_`` bit is 0 when ``out_valid`` is 0. ``out_valid`` rises 127
cycles after the vector's ``in_valid``. A tile needs vectors at least 56
cycles apart, and takes matrix beats in any cycle. ``in_kind`` 3 is ignored.

3. Port timing
==============

The following table gives the external delays, counted from the mean clock
arrival at the port registers.

=======================  =========  ===========  ============
Ports                    Clock      Input delay  Output delay
=======================  =========  ===========  ============
``qr_*``                 core_clk   424 ps       424 ps
``llr_*``                core_clk   377 ps       377 ps
``ahb_*``, hresetn       hclk       1,375 ps     1,375 ps
tile ``in_``, ``cfg_``   core_clk   450 ps
tile ``out_``            core_clk                450 ps
=======================  =========  ===========  ============
