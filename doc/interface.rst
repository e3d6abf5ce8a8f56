.. ============================================================================
.. interface.rst
.. Ports, registers, memory formats and ordering rules
.. ============================================================================

============================
Planet-SGDMA interface
============================

1 Overview
==========

Planet-SGDMA moves data between host memory and eight SAS/SATA drive ports
by tag. Firmware starts an I/O by writing a tag's first scatter-gather
element through the register port. The link layer then sends inbound
frames on ``dpN_rx_*``, which are written to host memory at the address
that the tag's scatter-gather list gives for each byte's offset, or asks for
outbound data on ``dpN_xfer_*``, which is read from host memory and sent as
frames on ``dpN_tx_*``. Firmware ends or aborts the tag and is told of its
completion by the done log and ``rp_irq``.

All ports except the register port and the test access port are
synchronous to ``clk`` and sampled on its rising edge. Byte order is little
endian everywhere: byte lane *k* of a data bus holds bits ``8k+7:8k``.

2 Top-level ports
=================

2.1 Clocks, resets and test
---------------------------

The design has three clock inputs, one reset for each, and the scan and
test pins listed below.

=============  =====  =====  ================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================
clk            in     1      core clock, 135 MHz
rst_n          in     1      core reset, active low, asynchronous assertion
reg_clk        in     1      register port clock, 50 MHz, asynchronous
reg_rst_n      in     1      register port reset, active low
tck            in     1      TAP clock and scan shift clock, 25 MHz
trst_n         in     1      TAP reset, active low
tms, tdi       in     1      TAP mode select and data in
tdo            out    1      TAP data out, changes on the falling edge of tck
test_mode      in     1      1 selects tck as every clock root (scan)
scan_en        in     1      1 shifts the scan chains
scan_in        in     20     chain inputs: 0 to 3 top, 4k+4 to 4k+7 slice k
scan_out       out    20     chain outputs, same numbering
=============  =====  =====  ================================================

In functional operation ``test_mode`` and ``scan_en`` must be 0.

2.2 AXI4 manager
----------------

The host port is an AXI4 manager with 128-bit data and 40-bit addresses.
Only the signals below are present. Every burst is INCR with
``AxSIZE`` = 4 (16 bytes) and carries at most 64 bytes inside one 64-byte
aligned block, so ``AxLEN`` is 0 to 3. ``AxADDR`` is the address of the
first byte that the burst moves and need not be aligned. Write strobes mark
exactly the bytes that are written. Read data lanes outside the requested
bytes are ignored.

=================  =====  =====  ============================================
Port               Dir    Width  Function
=================  =====  =====  ============================================
m_axi_awid         out    3      slice number 0 to 3
m_axi_awaddr       out    40     first byte address
m_axi_awlen        out    8      beats minus one, 0 to 3
m_axi_awsize       out    3      always 4
m_axi_awburst      out    2      always 1 (INCR)
m_axi_awvalid      out    1
m_axi_awready      in     1
m_axi_wdata        out    128
m_axi_wstrb        out    16
m_axi_wlast        out    1
m_axi_wvalid       out    1
m_axi_wready       in     1
m_axi_bid          in     3
m_axi_bresp        in     2      OKAY or EXOKAY is success, SLVERR or DECERR
                                 is a write error
m_axi_bvalid       in     1
m_axi_bready       out    1      high whenever the design is out of reset
m_axi_arid         out    3      slice number 0 to 3, or 4 for element reads
m_axi_araddr       out    40
m_axi_arlen        out    8
m_axi_arsize       out    3      always 4
m_axi_arburst      out    2      always 1
m_axi_arvalid      out    1
m_axi_arready      in     1
m_axi_rid          in     3
m_axi_rdata        in     128
m_axi_rresp        in     2      a SLVERR or DECERR on any beat is a read error
m_axi_rlast        in     1
m_axi_rvalid       in     1
m_axi_rready       out    1
=================  =====  =====  ============================================

The manager follows the AXI4 rules: AW and W are independent, W beats of
one burst are never interleaved with another's, and W bursts are sent in
AW order. Read responses with the same ID are expected in request order,
and responses with different IDs may interleave by burst or by beat. The
design never has two outstanding writes to overlapping bytes.

2.3 Drive ports
---------------

Each drive port *N* (0 to 7) has an inbound stream, an outbound stream and
a transfer request channel. Slice *k* port *j* serves drive port
``2k+j``. Streams use valid/ready handshakes: a beat moves in a cycle in
which both are high, valid must not fall before its beat moves, and the
payload must stay stable while valid is high and ready low.

=====================  =====  =====  ========================================
Port                   Dir    Width  Function
=====================  =====  =====  ========================================
dpN_rx_valid           in     1      inbound beat valid
dpN_rx_ready           out    1
dpN_rx_data            in     64     frame bytes, byte 8i+k of the frame on
                                     lane k of beat i
dpN_rx_last            in     1      last beat of the frame
dpN_rx_tag             in     8      frame tag, held for the whole frame
dpN_rx_offset          in     32     relative offset of the frame's first
                                     byte, held for the whole frame
dpN_rx_length          in     11     frame length in bytes, held
dpN_tx_valid           out    1      outbound beat valid
dpN_tx_ready           in     1
dpN_tx_data            out    64     same packing as dpN_rx_data
dpN_tx_last            out    1
dpN_tx_tag             out    8      held for the whole frame
dpN_tx_offset          out    32     held for the whole frame
dpN_tx_length          out    11     1 to 1024, held for the whole frame
dpN_tx_error           out    1      with last: the frame's data is bad
dpN_xfer_valid         in     1      outbound transfer request
dpN_xfer_ready         out    1
dpN_xfer_tag           in     8
dpN_xfer_offset        in     32     first byte
dpN_xfer_length        in     32     bytes, 1 or more
dpN_xdone_valid        out    1      one-cycle completion pulse
dpN_xdone_tag          out    8      held until the next completion
dpN_xdone_error        out    1      the request ended early, held until
                                     the next completion, 0 after ``rst_n``
=====================  =====  =====  ========================================

**Inbound frames.** A frame has ``ceil(length/8)`` beats, or one beat if
its length is 0. Bytes beyond the length in the last beat are ignored. A
frame whose length is 0 or more than 1024 is accepted in full, discarded
and logged (``FRAME_LEN``). A frame whose ``last`` comes on another beat
is accepted in full and logged (``FRAME_LEN``). Its leading bytes may be
written, and the rest is discarded. Frames of one tag may arrive in any
order and interleaved with other tags' frames on the port, but not
interleaved beat by beat: each frame's beats are contiguous on its port.
Byte *i* of a frame is written to the host address that the tag's
scatter-gather list gives for offset ``offset + i``. The frame's bytes
reach host memory in 64-byte bursts, each requested once its data is in
the frame buffer. A frame whose first byte can't be placed (see 5) is
discarded and logged, and no byte of it is written. A frame whose later
bytes can't be placed (it runs past the end of its tag's list, or a later
walk fails) may have its leading bytes written, and the rest is discarded
and logged. A port can accept the next frame's
header while up to two frames are held in its buffer.

**Transfer requests.** A request asks for ``length`` bytes of the tag's
data from ``offset``. The port sends them as frames of at most 1024 bytes
that never cross the end of a scatter-gather element, in offset order. A
frame ends only at an element end, at 1024 bytes or at the request's end,
and
then pulses ``dpN_xdone_valid`` with the tag. A port holds up to two
requests, so that the second one's walk and host reads run while the first
one's last frame leaves. The second request is taken once every frame of
the first has been mapped to host addresses, and ``dpN_xfer_ready`` is high
while the port can take a request. Requests of a port are served and completed in the order they
were accepted, and the frames of one never interleave with another's. A
request's ``dpN_xdone_valid`` pulse may come after the first beats of the
next request's first frame. A request stops early, with
``dpN_xdone_error`` set, at a read error (the frame in progress leaves
with ``dpN_tx_error``), at an offset error (no frame for the bytes that
can't be placed), or when the tag is aborted. A request of length 0 ends
at once with the error bit set and is logged (``FRAME_LEN``).

**Rate.** Each port sustains at most one 8-byte beat a cycle summed over
its two directions, and may move one beat each way in a cycle. A slice
moves at most one beat a cycle in each direction.

**Latency.** Without contention a frame that hits in the tracker, or one
that misses on a tag whose current element covers the frame's offset,
brings ``m_axi_awvalid`` (inbound, once the first burst's bytes are in)
or ``m_axi_arvalid`` (outbound) within 12 cycles of the edge that
accepted the header's first beat or the transfer request. An inbound frame
whose first burst is longer than 8 bytes adds one cycle per beat after the
first to that figure.

2.4 Register port
-----------------

The register port runs on ``reg_clk``. A four-phase handshake moves one
access:

1. The host drives ``rp_write``, ``rp_addr`` and ``rp_wdata`` and raises
   ``rp_req``. It holds them stable while ``rp_req`` is high.
2. The design performs the access in the core and raises ``rp_ack``. For a
   read, ``rp_rdata`` is valid while ``rp_ack`` is high.
3. The host lowers ``rp_req``.
4. The design lowers ``rp_ack``. The host may raise ``rp_req`` again only
   after it has seen ``rp_ack`` low.

=============  =====  =====  ================================================
Port           Dir    Width  Function
=============  =====  =====  ================================================
rp_req         in     1      access request, level
rp_ack         out    1      access done, level
rp_write       in     1      1 write, 0 read
rp_addr        in     12     byte address, bits 1:0 ignored
rp_wdata       in     32
rp_rdata       out    32     valid while rp_ack is high after a read
rp_irq         out    1      level: an enabled interrupt status bit is set
=============  =====  =====  ================================================

``rp_ack`` and ``rp_irq`` are registered in the ``reg_clk`` domain. An
access takes about four ``reg_clk`` and four ``clk`` cycles each way.

3 Registers
===========

Every register is 32 bits wide and lives in the core (``clk``) domain.
Unlisted addresses read 0 and ignore writes. Reserved bits read 0.

============  ================  ======  =======================================
Address       Name              Access  Function
============  ================  ======  =======================================
0x000         ID                RO      0x5D6A0100
0x004         CTRL              RW      bit 0 completion interrupt enable,
                                        bit 1 error interrupt enable; reset 0
0x008         STATUS            RO      bit 0 error log not empty, bit 1 done
                                        log not empty, bit 2 error log
                                        overflowed, bit 3 sixteen tags with
                                        an end or abort outstanding,
                                        bit 4 MBIST hold active
0x00C         IRQ_STATUS        RW1C    bit 0 completion, bit 1 error
0x010         ERR_LOG           RO pop  bit 31 valid, bits 19:16 cause,
                                        bits 14:12 drive port, bits 7:0 tag
0x014         DONE_LOG          RO pop  bit 31 valid, bit 8 aborted,
                                        bits 7:0 tag
0x020         ELEM_ADDR_L       RW      first element address bits 31:0
0x024         ELEM_ADDR_H       RW      bits 7:0: address bits 39:32
0x028         ELEM_LEN          RW      first element length in bytes
0x02C         NEXT_L            RW      next element pointer bits 31:0
0x030         NEXT_H            RW      bits 7:0: pointer bits 39:32
0x034         COMMAND           WO      bits 7:0 tag, bits 10:8 drive port,
                                        bit 12 direction (1 outbound),
                                        bit 13 first element is the last,
                                        bits 17:16 command (1 start, 2 end,
                                        3 abort), reads 0
0x400+4t      TAG_STATE[t]      RO      bit 0 valid, bit 1 ending, bit 2
                                        aborting, bits 9:8 generation, bits
                                        14:12 bound drive port, bit 15
                                        direction
============  ================  ======  =======================================

A read of ERR_LOG or DONE_LOG returns the oldest entry and removes it. An
empty log reads 0. Each log holds 16 entries. When the error log is full a
new error is dropped and STATUS bit 2 is set until the log is read empty.
The done log can't overflow, because at most 16 tags can have an end or
abort outstanding, counting unread done log entries. An abort that follows
an end of the same tag is not counted again. While 16 tags are
outstanding, STATUS bit 3 is high, and an end or abort command is refused
and logged with cause ``TAG_STATE``. A refused command does not wait, so firmware can always read
the done log. IRQ_STATUS bit 0 is set when an entry enters the done log and bit 1
when an entry enters the error log. ``rp_irq`` is high while
``IRQ_STATUS & CTRL[1:0]`` is not zero.

The error log records the causes below.

====  ===============  =======================================================
Code  Cause            Condition
====  ===============  =======================================================
1     BAD_ELEMENT      element address bits above 39, LEN 0, address plus LEN
                       above 2^40, or end offset of 2^32 or more
2     CHAIN_LIMIT      more than four chain elements in a row
3     FETCH_RESP       SLVERR or DECERR on an element read
4     WRITE_RESP       SLVERR or DECERR on a data write
5     READ_RESP        SLVERR or DECERR on a data read
6     OFFSET           walk below the current element or beyond the LAST
                       element, or a frame in a range lost to replacement
7     FRAME_LEN        frame of 0 or more than 1024 bytes or with last on the
                       wrong beat, or a transfer request of length 0
8     TAG_STATE        tag not valid, stale, bound to another port or
                       direction, or a command refused in the tag's state
9     REPLACED         an entry with bytes left was replaced
====  ===============  =======================================================

The drive port field of an entry is the port that found the error, or the
port written with a refused command. A frame or request that a walk or a
length check fails is logged once. A write or read response error is
logged once for each failed burst. Bursts requested before a request's
first read error returned may fail and be logged too.

**Commands.** A COMMAND write takes the staging registers at 0x020 to
0x030 as they are. Its ``rp_ack`` is given once the command has been
accepted by the context manager, without waiting for any drive port, so a
following access sees its effect in TAG_STATE.

============  =========================  ======================================
Command       Accepted when              Effect
============  =========================  ======================================
start         tag not valid, not ending  context written, tag valid, generation
                                         incremented
end           tag valid, not ending      end sent to the bound port, tag ending
abort         tag valid, not aborting    abort sent to the bound port, tag
                                         aborting (an abort may follow an end)
============  =========================  ======================================

A command that is not accepted in the tag's state is ignored and logged
with cause ``TAG_STATE``. A start with a first element that is bad is
accepted, and the first walk that reaches the element gets the error.

Each drive port takes one end or abort at a time. Accepted ends and aborts
wait in the top, in a table of 16 entries, one for each tag with a command
not yet sent to its port, which the limit of 16 outstanding tags bounds.
Each is sent to its port once that port has acknowledged its previous
command, so a port that can't finish a tag delays only its own commands.
An abort that follows an end of the same tag is sent after that end.

When the bound port has acknowledged every end and abort of the tag, the
context is cleared (tag not valid), and a done log entry is written with
bit 8 set for an abort. An abort that follows an end of the same tag gives
one entry, with bit 8 set. Until the second acknowledgement, TAG_STATE shows
both ending and aborting, and end, abort and start commands of the tag are
refused. A tag's generation is 0 after ``rst_n`` and increments at each
accepted start, so its first start makes it 1.

4 Scatter-gather lists
======================

4.1 Element format
------------------

An element is 16 bytes at a 16-byte aligned host address.

========  ======  ============================================================
Bytes     Field   Meaning
========  ======  ============================================================
0 to 7    ADDR    data element: host address of its first byte; chain
                  element: address of the next element. Bits 63:40 must be 0
8 to 11   LEN     data element: length in bytes, 1 or more. Ignored in a chain
                  element
12 to 15  FLAGS   bit 0 CHAIN, bit 1 LAST (data element only: no element
                  follows), other bits ignored
========  ======  ============================================================

A data element that is not LAST is followed by the element 16 bytes after
it. A chain element sends the walk to ``ADDR``. The first element, written
through the staging registers, is always a data element, and NEXT gives
the address of the element that follows it.

A tag's data occupies offsets 0 upward, through the data elements in list
order. An element is bad (``BAD_ELEMENT``) if ADDR has bits above 39 set,
if LEN is 0, if ADDR plus LEN is more than 2^40, or if its end offset
would reach 2^32. More than four chain
elements in a row end the walk with ``CHAIN_LIMIT``. An error response to
an element read ends the walk with ``FETCH_RESP``.

4.2 Context
-----------

The context manager keeps for each tag the current element (start offset,
end offset, host address of its start, LAST flag), the pointer to the next
element, the bound drive port and the direction, 160 bits in three SRAMs.
Valid, ending, aborting, busy and a two-bit generation are flops, reset by
``rst_n``.

5 Walks and the reorder tracker
===============================

5.1 Walks
---------

Each slice port keeps ``TRACKER_DEPTH`` (8) entries. An entry holds one
element of one tag: generation, start and end offset, host address, the
offset up to which every byte has been moved (``next``), the count of
bytes not yet moved, and whether it is the tag's current element. A frame
or transfer request is matched by tag, direction and offset against every
entry of its port. A hit gives the host address at once. A miss sends a walk for
that offset to the context manager. The walk is answered as follows:

=========================================  ==================================
Walk offset against the context            Response
=========================================  ==================================
tag not valid, or bound to another port    error ``TAG_STATE``
or direction, or stale generation
below the current element's start          error ``OFFSET``
inside the current element                 the current element (a refill)
beyond the current element, which is LAST  error ``OFFSET``
beyond the current element                 the current element first if the
                                           port does not hold it, then every
                                           data element fetched, up to the one
                                           that covers the offset, which
                                           becomes current
=========================================  ==================================

A walk of a tag runs only when no other walk of that tag is in flight, and
a slice has at most one walk in flight at a time.
A walk that is in flight when its tag ends is served normally. A walk in
flight when its tag aborts, or when its context is cleared, is completed,
but its context write-back and its responses are dropped.

5.2 Replacement
---------------

An entry is freed when its byte count reaches zero, or when its tag ends
or aborts. When room is needed, a free entry is used first. Next the least
recently used entry that is its tag's current element, has no walk in
flight and has moved only bytes in order (``next`` equals start plus bytes
moved) is replaced. Before it is dropped, its ``next`` is written back to
the context as the current element's new start (a retire request), so a
later refill returns only the bytes not yet moved. Last, an entry behind
its tag's walk position, or a current element with a gap, is replaced,
only while no other entry can be freed and every frame or request of the
port waits for an entry. Its tag
then gets an ``REPLACED`` error, and any later frame for the lost range
gets an ``OFFSET`` error.

The reorder limit follows from this. For each tag of a port whose frames
arrive out of order, count its elements from the one that holds its lowest
byte not yet moved to the one that holds the highest byte of any frame
accepted so far. Count one more for each frame of an in-order tag held in
the port's buffer. Any order of frames is placed without error while these
counts, summed over both directions, come to ``TRACKER_DEPTH`` or fewer.

6 Resets
========

Each domain has its own reset, asserted asynchronously and released
through a synchronizer. While a domain is in reset, every ready and
acknowledge output of that domain is low, so no port accepts a transfer.

===========  =================================================================
Reset        Effect
===========  =================================================================
rst_n        Core state is cleared: every tag becomes not valid, tracker
             entries, frame buffers, logs and queued work are dropped, AXI
             valid outputs, ``dpN_*_ready``, ``dpN_tx_valid`` and
             ``dpN_xdone_valid`` go low, and
             ``m_axi_bready`` and ``m_axi_rready`` are low during reset.
             The memory fabric and link layers are reset with ``rst_n`` and
             must drop their transactions too. An access is accepted at
             the first rising edge of ``reg_clk`` at which ``rp_req`` is
             high. A register access that the port had already accepted is
             answered after the core leaves reset, with read data 0 and no
             write performed. An access raised while the core is in reset
             waits and is then served normally. Contexts left in the SRAMs
             are never used.
reg_rst_n    The register port's ``reg_clk`` side is cleared: ``rp_ack`` and
             ``rp_irq`` go low. A core access in flight completes in the
             core, and its acknowledge is not shown to the host. Core state
             is unchanged.
trst_n       The TAP returns to Test-Logic-Reset with IDCODE selected, and
             the MBIST start level is released. An MBIST engine that has
             begun to use its SRAMs keeps its part of the core held until
             ``rst_n`` is asserted (section 7).
===========  =================================================================

After ``rst_n`` or ``reg_rst_n`` ends, the first access in the next cycle of
its domain is served normally. The TAP's reset is released through a
synchronizer on ``tck``, so the TAP stays in Test-Logic-Reset for the first
two rising edges of ``tck`` after ``trst_n`` rises and takes ``tms`` from the
third edge on.

7 Test access port and MBIST
============================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0b0001.

===========  ======  =====  ==================================================
Instruction  Code    DR     Function
===========  ======  =====  ==================================================
IDCODE       0001    32     0x15D0A0A1
MBIST        1000    12     bit 0 start (level, taken at Update-DR), bits 5:1
                            done (slice 0 to 3, top), bits 10:6 fail (same
                            order), bit 11 hold active; captured at Capture-DR
BYPASS       1111    1      also every other code
===========  ======  =====  ==================================================

Setting start holds the core: every ready output and the register port's
command path stop, and outstanding AXI transactions complete. Each engine
then keeps its SRAMs disabled for a cycle, selects their BIST ports, runs
a March C- test over every address of its SRAMs with solid and
checkerboard data, and sets fail if any read mismatched. It raises done 16
``clk`` cycles (118.5 ns) after its fail bit is final, which is more than
the status crossing's bound of 20 ns plus two ``tck`` periods, so every DR
capture that shows an engine's done also shows its final fail.

Clearing start ends the test. If start falls while an engine still waits
for the core to go idle, its hold ends at once, because no SRAM has been
touched. Once an engine has left that wait, it keeps its part of the core
held until ``rst_n`` is asserted, whatever the start level does afterwards
(a DR update that clears start, an entry to Test-Logic-Reset or
``trst_n``). DR bit 11 and STATUS bit 4 stay set while the hold lasts.
Contexts, buffers and tracker entries are invalid after MBIST, so
``rst_n`` must be asserted before traffic resumes.

8 Ordering and contention
=========================

===================================  =========================================
Case                                 Outcome
===================================  =========================================
two ports want the AXI write or      round robin over the four slices and the
read channel                         element fetcher, one burst each turn
two frames of one tag on one port    each is placed by its own offset; the
                                     order of their host writes is free
frames of one tag for the same       both are written, in the order their
bytes                                bursts reach AW (the link layer must not
                                     send this)
walk against end of the same tag     the walk is served and its frame placed
walk against abort of the same tag   the walk completes, its write-back and
                                     response are dropped, the waiting frame
                                     gets ``TAG_STATE``, logged before the
                                     abort's done log entry
register start against traffic on    traffic on a tag that is not valid gets
the same tag                         ``TAG_STATE``, the start then takes effect
                                     for later frames
end against frames in flight         the end waits for every frame already
                                     accepted for the tag and for its
                                     transfer request in progress
frame of a tag whose end has         the frame waits for the acknowledgement,
drained the port                     and its walk then gets ``TAG_STATE``
abort against frames in flight       frames being written stop at the next
                                     burst, queued data is dropped, and the
                                     request in progress ends with error.
                                     An outbound frame whose first beat has
                                     left the port ends with all its beats
                                     and ``dpN_tx_last``, with
                                     ``dpN_tx_error`` set, before the
                                     request's error completion
ends or aborts of tags on different  each gets its done log entry, in any
slices that complete together        order
MBIST start against traffic          traffic stops at beat boundaries, see 7
===================================  =========================================
