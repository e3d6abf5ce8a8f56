.. ============================================================================
.. spec.rst
.. Specification with floorplan, clocking and budgets
.. ============================================================================

============================
Planet-SGDMA specification
============================

1 Design
========

Planet-SGDMA is the scatter-gather DMA engine of an eight-port 3 Gb/s
SAS/SATA RAID-on-chip controller, built in IHP SG13G2 for a 135 MHz core
clock. The top level ``sgdma_top`` holds the host side and four instances
of one hardened partition, ``sgdma_slice`` (``u_slice0`` to ``u_slice3``).
Slice *k* port *j* is drive port ``2k+j`` of the top. What is seen at the
ports and registers is specified in Planet-SGDMA interface, and this
document does not repeat it.

The top contains the units below.

=================  =========================  ===================================
Unit               Module                     Function
=================  =========================  ===================================
Context manager    sgdma_context_manager      contexts of 256 tags in three SRAMs,
                                              tag state flops, walk pipeline, tag
                                              start, end and abort
Element fetcher    sgdma_element_fetcher      16-byte element reads, element
                                              checks, chain limit
Host arbiter       sgdma_host_arbiter         AXI4 manager, round robin over the
                                              four slices and the fetcher, one
                                              64-byte stage per slice and
                                              direction, response routing
Register port      sgdma_register_port        ``reg_clk`` handshake and the
                                              crossing to the core register file
TAP                sgdma_tap                  IDCODE, BYPASS and the MBIST register
MBIST              sgdma_mbist                March test of the context SRAMs
=================  =========================  ===================================

Each slice contains the units below.

=====================  =========================  ===================================
Unit                   Module                     Function
=====================  =========================  ===================================
Frame buffer           sgdma_frame_buffer         two 2P SRAMs per port as one
                                                  256 x 64-bit buffer with two 1 KB
                                                  frame slots
Reorder tracker        sgdma_reorder_tracker      ``TRACKER_DEPTH`` element entries
                                                  per port, match by tag and offset
Inbound path           sgdma_inbound              slot allocation, host address and
                                                  split decision, host write requests
Frame splitter         sgdma_frame_splitter       outbound frames at element ends and
                                                  at 1 KB, host read requests
Realigner              sgdma_realigner            64-bit byte rotator with a holding
                                                  register, one per direction
Slice host interface   sgdma_slice_host_if        arbitration of the two ports onto
                                                  the host-side channels
MBIST                  sgdma_mbist                March test of the four buffer SRAMs
=====================  =========================  ===================================

Clock gates, clock multiplexers, synchronizers and SRAMs are instantiated
only through wrappers (``sgdma_clock_gate``, ``sgdma_clock_mux``,
``sgdma_sync``, ``sgdma_reset_sync`` and ``sgdma_sram_*``).

2 Data flow
===========

2.1 Inbound
-----------

An inbound frame enters on ``dpN_rx_*`` at the slice's drive edge. When its
header is accepted, the frame takes a free slot of its port and is written
through SRAM port A as it streams in. Its tag and offset are looked up in the
port's reorder tracker at the same time. A hit gives the host address at
once, and a miss sends a walk request to the context manager, whose
response fills an entry (section 4).

The inbound path cuts the frame into host bursts. A burst ends at the first
of the element's end, the frame's end and a 64-byte host address boundary,
so it carries 1 to 64 bytes. It is requested on ``hw_req`` once all of its
bytes are in the slot, so a stalled link never holds the AXI write channel.
The slot is read through port B, and the realigner rotates each beat from
frame byte lanes to host byte lanes, keeping the bytes that spill into the
next beat in its holding register. The top sends AW at once, stages the
burst, and sends its W beats at 128 bits a cycle once the whole burst is
staged. The write response returns to the slice on ``hw_rsp``.

The remaining-length update and the split decision take one cycle, so
consecutive beats may each cross an element boundary without a gap.

2.2 Outbound
------------

The link layer asks for outbound data with a transfer request on
``dpN_xfer_*``. The request is looked up in the tracker like a frame, and
the frame splitter cuts it into frames of at most 1,024 bytes that never
cross an element end. Each frame takes a free slot, and its host reads are
requested on ``hr_req`` in bursts of the same form as inbound. A read is
requested only when the slot has room for it. The top sends AR at once and
returns the data on ``hr_dat`` at most one 64-bit beat a cycle, in host byte
lanes. The realigner rotates it to frame lanes, and it is written to the slot
through port B. The frame leaves on ``dpN_tx_*`` through port A, with
``dpN_tx_error`` on its last beat if any of its reads failed. After the last
frame of the request the port pulses ``dpN_xdone_valid``.

2.3 Port and slice rate
-----------------------

Port A of a buffer serves the link side and port B the host side. Inbound
traffic writes through A and reads through B, and outbound traffic does the
reverse. One drive port therefore sustains at most one 8-byte beat a
cycle, summed over its two directions. It may move one beat each way in a
cycle, because the outbound stream leaves from an output register that is
read ahead. A slice reaches its full rate of one beat a cycle in each
direction (8 bytes at 135 MHz, 1.08 GB/s) only with its two directions on
different ports, which is how the peak workload runs.

2.4 Host burst size
-------------------

Host bursts carry at most 64 bytes and never cross a 64-byte host address
boundary. Three figures set this size:

* Latency. A burst is requested only once its bytes are in the slot. A 1 KB
  frame sent as one burst would bring its first AW no earlier than cycle
  132, after all 128 beats. The first 64-byte burst of a frame spans at most
  8 beats, which adds at most 7 cycles to the budget of section 2.5.
* Write rate. AXI4 does not interleave the write data of different bursts.
  A slice delivers 8 bytes a cycle, so W beats sent as they arrive would
  leave the 128-bit channel idle every other cycle, and four slices would
  share 1.08 GB/s. Staged bursts go out at 16 bytes a cycle, 2.16 GB/s.
  Four drive ports writing at the 3 Gb/s line rate (300 MB/s each) need
  1.2 GB/s, 56% of that, and the read side is the same.
* Staging cost. One stage per slice and direction holds 64 bytes, so the
  eight stages take 8 x 512 = 4,096 data flops at the top. Bursts of 128
  bytes would double this, an estimated 260,000 um2 more at 63.5 um2 a scan
  flop, with no gain in rate because the W channel already runs at full
  width.

2.5 Latency and rate
--------------------

Without contention a new frame's header reaches its first host request
(``m_axi_awvalid`` inbound, ``m_axi_arvalid`` outbound) within 12 cycles.
The count starts at the clock edge that accepts the header's first beat or
the transfer request. The table below is the path of a tracker miss on a
tag whose current element covers the offset, one register per cycle.

=====  =================================================================
Cycle  Register
=====  =================================================================
1      header in the slice's input flops
2      walk request in the slice's ``el_req`` output flops, after the
       tracker lookup
3      context manager input flops
4      context SRAM address, after arbitration
5      context SRAM raw output flops
6      element response at the top, after the cover check
7      ``el_rsp`` in the slice's input flops
8      tracker fill and host address
9      host request in the slice's ``hw_req`` or ``hr_req`` output flops,
       after the split decision
10     host arbiter input flops
11     AW or AR in the top's port output flops
=====  =================================================================

Eleven registers leave one cycle in hand. The cover check needs no adder,
because the context stores the current element's end offset.

With 1 KB frames and a new tag on every frame, a slice running alone that
paid all 12 cycles on every frame would move 128 beats in 140 cycles, which
is 128 / 140 = 91.4% of its rate. The second slot lets the next frame's walk
run while the current frame drains, so the measured rate should be higher.
The testbench's throughput run (``test=throughput``) prints the figures
below from one run with one slice active, 1 KB frames and a new tag on every
frame.

=========================  =========
Figure                     Limit
=========================  =========
``inbound_rate_pct``       91 or more
``outbound_rate_pct``      91 or more
``header_latency_cycles``  12 or less
=========================  =========

3 Slice-to-top channels
=======================

The slice reaches the top over a host write channel, a host read channel,
an element channel and an error report channel, all on ``clk``. Every slice
port is registered inside the slice, and the top registers the other end
beside its own logic. No pipeline stage is placed on the wires between
them. Port numbers on these channels are slice-local (0 or 1), and the top
adds twice the slice number to make the drive port. Directions below are
seen from the slice.

3.1 Host write channel
----------------------

The host write channel has the signals below.

================  ===  =====  ===============================================
Signal            Dir  Width  Function
================  ===  =====  ===============================================
hw_req_valid      out  1      one request per host burst
hw_req_ready      in   1
hw_req_addr       out  40     first byte address
hw_req_bytes      out  7      1 to 64, inside one 64-byte aligned block
hw_req_port       out  1      slice-local port
hw_req_tag        out  8      the frame's tag, for the error log
hw_dat_valid      out  1
hw_dat_ready      in   1
hw_dat_data       out  64     host byte lanes
hw_dat_strb       out  8      bytes written
hw_dat_last       out  1      last beat of the burst
hw_rsp_valid      in   1      one response per request, no ready
hw_rsp_port       in   1
hw_rsp_tag        in   8
hw_rsp_error      in   1      ``m_axi_bresp`` was SLVERR or DECERR
================  ===  =====  ===============================================

A burst has ``ceil(((addr mod 8) + bytes) / 8)`` beats, and beat *i* holds
the host bytes from ``(addr rounded down to 8) + 8i`` upward. The beats
follow the requests in order. The slice requests a burst only once all of its
bytes are in its frame buffer, and then sends its beats without gaps unless
``hw_dat_ready`` is low. The top stages the burst in its one stage for the
slice, packing two 64-bit beats into one 128-bit AXI beat by address bit 3,
and sends W once the burst is complete. Responses come back in request order
for each slice, and the slice always accepts them. The top logs
``WRITE_RESP`` errors itself.

3.2 Host read channel
---------------------

The host read channel has the signals below.

================  ===  =====  ===============================================
Signal            Dir  Width  Function
================  ===  =====  ===============================================
hr_req_valid      out  1      one request per host burst
hr_req_ready      in   1
hr_req_addr       out  40     as ``hw_req_addr``
hr_req_bytes      out  7      as ``hw_req_bytes``
hr_req_port       out  1
hr_req_tag        out  8
hr_dat_valid      in   1      no ready
hr_dat_data       in   64     host byte lanes, lanes outside the burst
                              are don't care
hr_dat_last       in   1      last beat of each burst
hr_dat_error      in   1      from the beat whose response had an error
                              to the end of its burst
hr_dat_port       in   1      the request's port
================  ===  =====  ===============================================

Bursts return in request order. The slice requests a burst only when it has
room for the data, and the top sends at most one beat a cycle to a slice.
The top logs ``READ_RESP`` errors itself.

3.3 Element channel
-------------------

The element channel carries walk and retire requests to the top, element
responses back, and tag end and abort commands with their acknowledgements.
Each of the four parts has its own valid and ready pair (``el_req_valid``
and ``el_req_ready``, and likewise ``el_rsp_``, ``el_cmd_`` and ``el_ack_``).

================  ===  =====  ===============================================
Signal            Dir  Width  Function
================  ===  =====  ===============================================
el_req_op         out  2      0 WALK, 1 RETIRE
el_req_tag        out  8
el_req_gen        out  2      valid when ``el_req_gen_known`` is 1
el_req_gen_known  out  1      the port holds an entry of the tag, otherwise
                              the top uses the tag's current generation
el_req_port       out  1
el_req_dir        out  1      0 inbound, 1 outbound
el_req_offset     out  32     the offset needed (WALK) or the new start
                              (RETIRE)
el_req_held       out  1      the port holds the tag's current element
el_rsp_tag        in   8
el_rsp_gen        in   2
el_rsp_port       in   1
el_rsp_start      in   32     element start offset
el_rsp_end        in   32     element end offset, exclusive
el_rsp_addr       in   40     host address of the start offset
el_rsp_current    in   1      the element is the tag's current element after
                              the walk
el_rsp_last       in   1      last response of the walk
el_rsp_error      in   1      the walk failed, the other fields are don't
                              care and ``el_rsp_last`` is 1
el_cmd_tag        in   8
el_cmd_port       in   1
el_cmd_abort      in   1      0 end, 1 abort
el_ack_tag        out  8
el_ack_port       out  1
================  ===  =====  ===============================================

The responses of one walk are contiguous, never interleaved with another
walk's responses to the same slice. A slice has at most one WALK in flight
at a time, for either port, and sends no RETIRE of a tag with a walk in
flight. One walk per tag would be enough for the context, but a second walk
parked in the top's input register could then hold back the RETIRE that the
first walk's tracker fill waits for, and the slice would deadlock. A RETIRE has no
response. A walk is in flight from its request until the slice has taken its
last response, also when its frame was discarded. Section 4 gives the rules
for both.

The two ports of a slice share ``el_req``. A walk goes ahead of a retire,
and of two retires port 0 goes first. When both ports offer a walk in the
same cycle, they take turns: port 0 wins the first such contest after
``rst_n``, and each later contest goes to the port that lost the one
before. A walk that meets no walk of the other port leaves the turn as it
is. A port whose walk is refused asks again from its lookup, so two ports
with frames waiting meet only when their lookups fall in the same cycle,
for example when both take a header in one cycle on an idle slice.

Every command gets exactly one acknowledgement, once the port has finished
with the tag. For an end, every frame accepted for the tag has been written
with its write responses back, and its transfer request in progress has
completed with ``dpN_xdone_valid``. For an abort, the tag's tracker entries
are invalid, its queued data is dropped, its request in progress has ended
with ``dpN_xdone_error``, and writes already sent have their responses back.
In either case the port sends the acknowledgement only after the last
response of its walk of the tag, with no walk or retire of the tag waiting
in the slice, and while the top's request register is empty
(``el_req_ready`` high). From the purge of an end, or the arrival of an
abort, until the top has taken the acknowledgement, the port sends no walk
of the tag.

The top holds accepted ends and aborts in a table of 16 entries, one for
each tag with a command not yet sent, and sends each on ``el_cmd`` once its
port has acknowledged its previous command, so a port has at most one
command outstanding.

3.4 Error reports
-----------------

Errors found in the slice go to the top's log on the channel below.

================  ===  =====  ===============================================
Signal            Dir  Width  Function
================  ===  =====  ===============================================
err_valid         out  1
err_ready         in   1
err_tag           out  8
err_cause         out  4      ``FRAME_LEN``, ``REPLACED`` or ``OFFSET``
err_port          out  1      slice-local port
================  ===  =====  ===============================================

The slice also has ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in[3:0]``, ``scan_out[3:0]``, ``mbist_start``, ``mbist_done`` and
``mbist_fail``. Its ``rst_n`` is already synchronized by the top.

4 Walks and the reorder tracker
===============================

4.1 Context
-----------

The context manager alone reads and writes contexts, so a tag's walk
position never leaves the top. A context is 160 bits at the tag's address in
the three context SRAMs, read and written whole in one access. It holds the
fields below.

=====================================  ====
Field                                  Bits
=====================================  ====
current element start offset           32
current element end offset             32
host address of the start              40
next element pointer, bits 39:4        36
bound drive port                       3
direction                              1
current element is LAST                1
current element is bad                 1
unused                                 14
=====================================  ====

Elements are 16-byte aligned, so the pointer's low four bits are not
stored. The bad flag keeps a first element written through the registers
that failed its checks, so the first walk that reaches it gets the error.

Valid, ending, aborting, acknowledged, busy and a two-bit generation are
flops for each tag, 7 x 256 = 1,792 in all, reset by ``rst_n``. A context left in the SRAMs
is therefore never used after a reset. Walks of one tag are serialized by
its busy flop.

4.2 Walks
---------

A frame or transfer request that misses in the tracker sends a WALK for its
offset. The responses are as Planet-SGDMA interface, section 5.1 gives them,
with the following rules:

* The list has a defined end. A data element with LEN 0 is bad
  (``BAD_ELEMENT``), and a walk beyond a current element marked LAST ends
  with ``OFFSET``. Every data element therefore moves the walk forward, so a
  list can loop only through chain elements, which the chain limit stops
  after four in a row.
* The walk request says whether the port holds the tag's current element
  (``held``). When it does not, a forward walk first returns the old current
  element with ``current`` 0, provided it still has bytes (start below end).
  Every data element fetched follows, and the one that covers the offset
  comes last with ``current`` 1.
* When the port holds the current element, the entry is locked from the
  walk request to the walk's first response that is not an error. That
  response takes the entry's ``current`` flag, and frees the entry if it
  has no bytes left, before it asks for an entry itself.
* A RETIRE sets the current element's start to the request's offset and
  advances its host address by the same amount. The top applies it only if
  the tag is valid, the generation matches, the tag has no walk in flight and
  the offset lies between the current start and end, both included. It
  ignores it otherwise.
* A RETIRE reads the context in the access stage and writes it in the check
  stage. No walk, retire or reread of its tag is granted in between.
* The tracker of a port serves two clients, the inbound mapper and the
  frame splitter, each with at most one lookup at a time. A frame presents
  its lookup only while it is not discarded, and a granted lookup is waited
  for until its retry, walk or result. The tracker keeps the tag, offset and
  limit of each client's granted lookup to place the responses of its walk,
  so these always belong to the lookup that sent the walk, and every result
  goes to the lookup it was computed for.
* A frame discarded, or a request aborted, while its lookup is outstanding
  is given up. The tracker drops the later responses of its walk, if one
  was sent, and the client makes no new lookup until no result of the old
  one can arrive. The walk stays in flight for the slice until its last
  response (section 3.3).

4.3 Tracker entries
-------------------

Each port keeps ``TRACKER_DEPTH`` entries, 8 in this design (8 to 20 are
accepted), so a slice has 32. A frame or request is matched by tag, and by
start at or below its offset and end above it, against every entry of its
port, and by direction, so that a frame never meets an entry that a transfer
request of the same tag filled. An entry holds the fields below.

=========================  ====
Field                      Bits
=========================  ====
valid                      1
tag                        8
direction                  1
generation                 2
start offset               32
end offset                 32
host address of the start  40
next                       32
bytes not yet moved        32
current                    1
locked                     1
use order                  4
Total                      186
=========================  ====

The bytes of a host burst count as moved when its request is sent. The
entry's count then falls by the burst's bytes, and if the burst starts at
``next``, ``next`` advances by the same amount. An entry is in order while
``next`` plus the count equals its end, that is, while every byte moved so
far lies below ``next``. An entry that moves a later range first has a gap
and keeps it, because ``next`` can't skip ranges that the entry has no
record of. An entry is freed when its count reaches zero, when its tag's end
is acknowledged, or when its tag aborts.

4.4 Replacement
---------------

A frame, transfer request or element response that needs an entry takes
one in this order:

1. A free entry.
2. The least recently used entry that is its tag's current element, is in
   order and is not locked. The port first sends a RETIRE with the entry's
   ``next``, so a later refill returns only the bytes not yet moved. An
   entry with a gap is never replaced this way, because a refill would
   return bytes already moved and its count could never reach zero.
3. The least recently used entry behind its tag's walk position (``current``
   0) that still has bytes to move. This is done only while no entry of the
   first two kinds exists and the port can take no work that might free one,
   which is when both slots hold frames waiting for an entry, or when a
   transfer request waits for an entry and no frame held in the slots can
   free one. The tag then gets a ``REPLACED`` error, and any later frame for
   the lost range gets an ``OFFSET`` error.

The second condition of step 3 lets an outbound request that skips more
elements than the port has entries drop the skipped ones, which its own
frames will never use.

4.5 Reorder limit
-----------------

The limit on frame order follows from the rules above. For one tag on one
port, let its span be the number of its elements from the one that holds its
lowest byte not yet moved to the one that holds the highest byte of any
frame accepted so far. Elements below the span are finished and their
entries free, and no element above it has been walked. A span of
``TRACKER_DEPTH`` (8) elements or fewer therefore fits in the port's
entries of a port that serves that tag alone, no entry with bytes left is
replaced, and every frame is placed without error. The two slots don't change this, because each frame held in
them lies inside the span. With 4 KB elements, for example, the frames of a
tag may arrive in any order within 32 KB.

Tags on one port share its entries. A tag whose frames arrive in order holds
only its current element, which is retired and refilled as other tags need
room, so any number of such tags place every frame. Frames are placed
without error while the spans of the tags whose frames arrive out of order,
in both directions, plus one entry for each frame of an in-order tag held in
the slots, add up to ``TRACKER_DEPTH`` or fewer.

4.6 Error causes
----------------

The error log records the causes below. Planet-SGDMA interface, section 3
gives the log's format.

====  ===============  ========================  ==============================
Code  Cause            Found by                  Condition
====  ===============  ========================  ==============================
1     BAD_ELEMENT      element fetcher           address bits above 39, LEN 0,
                                                 or address plus LEN above 2^40
2     CHAIN_LIMIT      element fetcher           more than four chain elements
                                                 in a row
3     FETCH_RESP       element fetcher           error response to an element
                                                 read
4     WRITE_RESP       host arbiter              SLVERR or DECERR write response
5     READ_RESP        host arbiter              SLVERR or DECERR read response
6     OFFSET           context manager, slice    walk below the current element
                                                 or beyond LAST, frame in a
                                                 range lost to replacement
7     FRAME_LEN        slice                     frame of 0 or more than 1,024
                                                 bytes or with last on the
                                                 wrong beat, transfer request
                                                 of length 0
8     TAG_STATE        context manager           tag not valid, stale, bound
                                                 elsewhere, or command refused
9     REPLACED         slice                     entry with bytes left replaced
====  ===============  ========================  ==============================

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The design has the three clocks below.

=========  ==========  ========  ============================================
Clock      Frequency   Period    Use
=========  ==========  ========  ============================================
clk        135 MHz     7.407 ns  core, slices, MBIST
reg_clk    50 MHz      20 ns     register port, asynchronous to ``clk``
tck        25 MHz      40 ns     TAP in every mode, scan shift clock
=========  ==========  ========  ============================================

In ``test_mode`` the clock multiplexers at the top switch the core and
register clock roots to ``tck``, so the slices see ``tck`` on their ``clk``
pin. Every clock has a setup uncertainty of 0.22 ns and a hold uncertainty of
0.05 ns, with 5% OCV, at the slow corner (1.08 V, 125 C) and the fast corner
(1.32 V, -40 C for the cells). Clocks are gated through ``sgdma_clock_gate``
on ``sg13g2_slgcp_1``, whose test enable is on ``scan_en``.

5.2 Crossings
-------------

Three crossings join the clock domains. The register port reaches the core
by a four-phase level handshake with held data, and each side's reset is
synchronized into the other. The TAP drives the MBIST start level into
``clk``, and the MBIST done, fail and hold levels return into ``tck``.
Every request, acknowledge and level passes a two-stage ``sgdma_sync``.
The register port's crossings keep a maximum delay of one core period
(7.407 ns). Held data is taken at least two receiving edges after its
request is seen, so that bound leaves a period in hand. The MBIST start
level into ``clk`` and the status levels into ``tck`` keep 20.0 ns, half a
``tck`` period, because the slices' engines lie up to 6 mm from the TAP.
Every bound ignores clock latency, and no crossing has a hold check in the
functional modes.

5.3 Resets
----------

Each domain has its own reset (``rst_n``, ``reg_rst_n``, ``trst_n``),
asserted asynchronously and released through ``sgdma_reset_sync`` two edges
after the pin. In ``test_mode`` the synchronizer is bypassed, so the pin
controls the flops directly. The slices take the core reset from the top's
synchronizer. The memory fabric port and the link layers are in the core
reset domain. What each reset does at the ports is given in Planet-SGDMA
interface, section 6.

5.4 Modes
---------

Timing is checked in the modes below.

=========  =========  =======  ============  =================================
Mode       test_mode  scan_en  Clocks        Purpose
=========  =========  =======  ============  =================================
func       0          0        all three     functional operation
shift      1          1        tck only      scan shift at 25 MHz
mbist      0          0        all three     SRAM BIST inputs selected, clk at
                                             135 MHz
capture    1          0        tck only      scan capture, every tree on tck
=========  =========  =======  ============  =================================

5.5 Capture timing
------------------

In capture, every clock tree runs from ``tck``, and the crossings of section
5.2 become paths on one clock. The core tree arrives up to its 5.1 ns
insertion delay after the bare ``tck`` tree of the TAP, and the register tree
has its own delay. A path from a TAP or register flop into a core flop, or the
reverse, can therefore fail hold by several nanoseconds. Capture gets its own
timing run with ``test_mode`` 1, ``scan_en`` 0 and every tree on ``tck``, at
both corners. Hold on the crossing paths is fixed by delay cells. The
maximum delay of section 5.2 must still hold at the slow corner with those
cells in place.

6 Test
======

6.1 Scan
--------

Every flop is scanned. Each slice has four chains, stitched inside the slice
and brought to its scan ports. The top has four chains of its own. The
twenty chains go to the top's scan pins, numbered as Planet-SGDMA interface,
section 2.1 states. The following rules apply:

* A chain stays on one clock tree. Where it must change trees, a lockup latch
  joins the two parts.
* A chain never ends on a synchronizer's first stage, because the wire to
  the scan output would load that flop and shorten its settling time.
  Synchronizer stages are stitched in order, so the first stage drives only
  the stage after it.

A slice has 6,567 flops (section 9.1), about 1,640 a chain,
which take 70 us to load at 25 MHz.

6.2 MBIST
---------

One ``sgdma_mbist`` engine tests the three context SRAMs at the top, and one
in each slice tests its four buffer SRAMs. The TAP starts them and reads
their results, as Planet-SGDMA interface, section 7 states. An engine runs
the following sequence:

1. Start rises. The unit that owns the SRAMs stops taking work, and the
   engine waits until it is idle.
2. One cycle with every SRAM disabled, the BIST enable raised, and one more
   disabled cycle. The macro datasheet forbids any access in the cycle
   before and after a BIST enable change.
3. March C- with a solid and then a checkerboard background, one access a
   cycle. Reads are registered raw and compared in the next cycle.
4. A disabled cycle, the BIST enable lowered, a disabled cycle, then the
   fail bit, and done 16 cycles later.
5. Start falls, which clears done and fail. The engine keeps its unit held
   until ``rst_n``, because the SRAMs no longer hold what the unit left in
   them. Start falling during step 1 ends the hold at once.

March C- takes 10 accesses per address, so two backgrounds over 256
addresses take 5,120 cycles, 37.9 us at 135 MHz, plus the wait for idle.
Contexts, buffers and tracker entries are invalid afterwards, so ``rst_n``
must be asserted before traffic resumes.

7 Memories
==========

The design has 19 SRAMs from the kit's library, each behind a wrapper with
``A_DLY`` and ``B_DLY`` tied high.

=======================  ================================  =====  ===============
Use                      Macro                             Count  Size (um)
=======================  ================================  =====  ===============
Frame buffers            RM_IHPSG13_2P_256x32_c2_bm_bist   16     702.83 x 136.97
Context 63:0, 127:64     RM_IHPSG13_1P_256x64_c2_bm_bist   2      784.48 x 118.78
Context 159:128          RM_IHPSG13_1P_256x32_c2_bm_bist   1      416.64 x 118.78
=======================  ================================  =====  ===============

Each slice has four of the two-port macros, two per port side by side as one
256 x 64-bit buffer of 2 KB, which holds two 1 KB slots of 128 beats. The
three single-port macros are read together at the tag's address. All signal
pins of a macro lie on one long edge, its supply pins are Metal4 stripes
across it, and it blocks Metal1 to Metal4 only.

Every SRAM output is registered in flops beside the macro pins with no logic
in between. The read takes 5.2 to 5.4 ns of the 7.407 ns period at the slow
corner, which leaves under 1.8 ns after the 0.22 ns uncertainty for wire and
setup. The context cover check (about 1.8 ns with wire) and the inbound
read, rotate and arbitrate path (about 7.7 ns), both estimates, could not
follow it in the same cycle, so selection and rotation happen in the next
one.

8 Timing budgets
================

8.1 Ports
---------

The outside share of each period, and what is left inside after the
0.22 ns setup uncertainty, are given below for inputs and outputs alike.

=================  ========  =========  ========
Ports              Clock     Outside    Inside
=================  ========  =========  ========
``m_axi_*``        clk       2.9 ns     4.29 ns
``dp*``            clk       3.7 ns     3.49 ns
``rp_*``           reg_clk   11 ns      8.78 ns
=================  ========  =========  ========

The AXI share is small because the memory fabric is adjacent, and the drive
ports' share is larger because the link layers sit across a channel. Port
budgets count from the mean clock arrival at the port registers.

The test pins run on ``tck``, and the tester takes 10 ns of each path. It
drives ``tms`` and ``tdi`` on the falling edge for the TAP to sample on the
rising edge, and it samples ``tdo``, which changes on the falling edge, on
the next rising edge. In shift, the chain ends have 10 ns of the 40 ns period
outside.

8.2 Slice-to-top paths
----------------------

A slice-to-top path runs from a flop in the slice to a flop beside the top's
logic at the spine centre, or back, in one cycle with only wire and repeaters
between. The farthest slice pins (slices 0 and 3) are one slice height and
the spine width, about 2.25 mm, from those flops. The slice is timed alone
with 4.5 ns of the period outside on every host-side port. The outside needs
about 2.25 ns at the slow corner (estimate), made up as follows.

==================================================  ========
Part                                                Delay
==================================================  ========
repeated wire, 2.25 mm, a buffer every 450 um       1.40 ns
top register setup                                  0.25 ns
clock arrival, slice registers against the top's    0.60 ns
==================================================  ========

The slice keeps 7.407 - 0.22 - 4.5 = 2.69 ns for clock to output and its own
route to the pin, about 0.6 ns, so both levels keep over 2 ns in hand.
Inputs count the same way, with the top register's clock to output in place
of its setup. The slice's drive-edge ports also have 4.5 ns outside, which is
the top's 3.7 ns, about 0.3 ns for the top's pin buffer and wire, and up to
0.5 ns between the slice's port registers and the top's mean arrival. Flat
timing across the hierarchy checks the whole path.

8.3 Clock tree
--------------

The core clock root is the clock multiplexer at the spine centre. Trunks
from the root to each slice's entry buffers use twice the minimum width and
spacing (0.40 um and 0.42 um on Metal2 to Metal5). The clock pins of slices
1 and 2 lie near the root, and those of slices 0 and 3 about 1.9 mm away, so
the near trunks are delayed to match the far ones. Insertion delay is at most
5.1 ns, and skew across all slices at most 0.6 ns, both measured flat across
the hierarchy.

9 Floorplan
===========

9.1 Slice area
--------------

The plan's estimate of 476,000 um2 of slice cells (17,000 cells, with 32
tracker entries of 145 bits) was made before the tracker entry grew to 186
bits for ``next``, the lock, the use order and the direction. The first
synthesis of the full RTL replaced it. The table below gives the cell counts of the slice at
three tracker depths, at the slow corner and a 7.407 ns clock. Counts leave
out buffers and ties.

=============  ======  =====  ===========================================
Depth a port   Cells   Flops  Note
=============  ======  =====  ===========================================
16             35,853  9,051  above the locked ceiling of 34,000
12             30,983  7,686
8              26,343  6,378  nearest the planned 17,000, and chosen
=============  ======  =====  ===========================================

``TRACKER_DEPTH`` is therefore 8, inside the accepted range of 8 to 20.
Each entry costs about 150 flops, 150 cells of range compare and 110 cells
of select, so the tracker stays the largest unit at any depth. The flow's
synthesis of the frozen RTL (run slice-15 in the run table) gives 27,163
cells and 6,675 flops, 520,269 um2 before scan and 621,739 um2 with every
flop swapped for its scan twin and a buffer on every pin.

The top has 25,903 cells and 10,792 flops of its own (680,694 um2, run
top-07), against 14,000 planned. The per-slice write stage and read buffer
that keep the AXI write channel at 128 bits a cycle (design review R4) take
about 4,600 flops of that, and the per-tag flops 1,792. Both levels are
inside their locked ceilings (34,000 and 28,000).

9.2 Slice outline
-----------------

Utilization is measured as standard cells after scan insertion and before
the clock tree, plus SRAMs, over the core area. It is fixed at 50% at RTL
freeze. The four buffer macros take 4 x 96,267 um2, about 385,067 um2. The
frozen netlist has 621,739 um2 of cells after scan and port buffers, so the
core area is (621,739 + 385,067) / 0.5 = 2,013,612 um2. A 2:1 core of that
area is 1,003.7 um wide and 2,007.2 um tall on the row and site grid. The
core margins (4.8 um east and west, 7.56 um north and south) bring the die
to 1,013.3 x 2,022.3 um, 2,049,156 um2. The floorplan script derives these
figures from each synthesis.

9.3 Slice placement
-------------------

Host-side pins are on the west long edge, clustered towards the north end,
and drive-port pins on the east long edge, port 0 in the north half and port
1 in the south half. Each port's two buffer macros stand as vertical strips
(R90 and R270), 136.97 um wide and 702.83 um tall, with their pin edges
facing a buffer band of 40.32 um between them. Each pair stands at its end
of the slice, port 0 at the north end and port 1 at the south end, three
rows from the core edge, so the outer end of each band is closed. Host-side
logic (tracker, realigners, host interface) lies west of the strips and
link-side logic east of them.

Placement regions keep the wiring of each pair inside its own height. The
band holds only the registers loaded from its pair's B-port outputs (the
frame buffer's and the MBIST engine's) and the compare logic behind them.
The host read select lies west of the north pair, and the drivers of each
pair's B-port data, address and enables lie beside its west strip. Without
them the placer put these cells in the gap between the pairs, and their
wires left the bands by their inner ends, which overflowed global routing
by 38 tracks (run slice-12). With them the overflow is zero (run slice-13).

Routing uses Metal1 to Metal5, and the supply grid uses Metal5 and
TopMetal1. TopMetal1 straps run north to south over each strip and reach
every Metal4 supply stripe of the macro through a via stack. Metal5 straps
in the logic regions lie at the height of a macro stripe of the same net, so
they take no further track over the strips.

9.4 Metal5 track budget
-----------------------

Data crosses the strips between east and west on Metal5 (pitch 0.42 um, width
0.20 um). Over one strip, 702.83 um tall, Metal5 has 702.83 / 0.42 = 1,673
tracks. The signals that cross the strips of one port are estimated below.

================================================  =====  =====
Group                                             West   East
================================================  =====  =====
headers, transfer requests and completions        190    190
buffer port B data, both directions               128    0
buffer port A data, both directions               0      128
beat handshakes                                   0      6
buffer control (address, enables)                 10     10
MBIST data, address and control to the wrappers   85     0
clock, reset and test                             10     10
Total                                             423    344
================================================  =====  =====

Each macro has 80 Metal4 supply stripes, 64 of them 4.42 um wide and 16 of
them 2.81 um wide. The via stack onto a stripe lands on a Metal5 pad as wide
as the stripe, and a signal's centre line must keep 0.34 um from it (0.24 um
spacing and half the wire's width). A 4.42 um stripe therefore blocks
(4.42 + 2 x 0.34) / 0.42, at most 13 tracks, and a 2.81 um stripe at most 9.
With every stripe connected, the supply takes 64 x 13 + 16 x 9 = 976 tracks
and leaves 697. The worst strip carries about 423 signals, 61% of what is
left.

9.5 Top die
-----------

The top is a tall column with the memory fabric to the west and the link
layers to the east. A spine runs along the west side, and the four slices
are stacked east of it. The plan's spine of 350 um was sized for one slice
bus beside the context SRAMs. The top's own logic, about 888,000 um2 after
repair (section 9.1), did not fit it: placed in a 350 um spine with the SRAM
stack at its centre, global routing was up to seven times over capacity
there (run top-04). The spine is therefore derived from the top's area.

* SRAMs. The three context SRAMs stand R90 with their pins east, against
  the west edge: the two 256x64 macros just south and north of the AXI and
  register pins at mid-height, and the 256x32 macro below the southern one.
  They take a column 123.6 um wide.
* Spine width. 888,000 um2 at a placement density of 0.5 needs 1,776,000
  um2. Beside the 2,546 um of SRAM stacks that is 697 um, and with the SRAM
  column 821 um, rounded up to 840 um. One slice bus of 493 signals then
  takes under a quarter of the spine's vertical tracks.
* Die. 10 um margin, 840 um spine, a channel, a 1,013.3 um slice and 10 um
  margin make 1,893.1 um of width. Four slices of 2,022.3 um with three
  channels of 18.9 um, and the margins, make 8,161.0 um of height, so the
  die is 15,449,790 um2.

Global routing of this floorplan (run top-06) finds no edge short of real
tracks, with 8,980 tracks over the adjusted capacity in front of the host
pins of slices 1 and 2. Setup at the slow corner is met with 0.596 ns at
global routing. The write stages settle beside the AXI W pins, and the read
buffers toward their slices. The write stage of slice 0 is then about 3.5 mm
from its ``hw_dat`` pins, beyond the 2.25 mm that section 8.2 assumes, so
flat timing across the hierarchy must confirm those paths. On the routed
design it does (section 9.7).

Slices 0 and 1 are placed R0 in the south half and slices 2 and 3 mirrored
(MX) in the north half, slice 0 southmost. Every slice's host pins and clock
pin then sit at the end that faces the spine centre. Slices 1 and 2 connect
at the centre, and the spine carries only one slice bus on each side of it.
Channels between slices are plain and at most 30 um wide. Drive-port pins
sit on the east edge in front of their slice's ports, which places them from
south to north as dp1, dp0, dp3, dp2, dp4, dp5, dp6 and dp7. Test pins are on
the south edge. The top routes signals up to TopMetal1 and power on
TopMetal2.

9.6 Clock trees
---------------

Each level builds its own tree with at most eight loads a leaf, the
Liberty fanout limit, and a skew bound of 0.1 ns in the tree builder. The
slice's tree has a skew of 234 ps and 1.65 to 1.88 ns of latency at
placement. At the top, the core tree runs from the clock multiplexer to
the top's registers and to each slice's ``clk`` pin, balanced against the
slice's clock latency from its timing view. The trunks from the root to the
slices' pins (24 nets) have a non-default rule of double width and double
spacing, so that a neighbour's coupling cannot move one slice's arrival
against another's.

Insertion delay and skew are measured flat across the hierarchy by the
project's own script (``make check-clock-spread``), at the slow corner in
``func`` with the 5% derate on late arrivals. The limits are 5.1 ns of
insertion and 0.6 ns of skew across all slices.

9.7 Routing and RTL freeze
--------------------------

Both levels route with no marker left by the router's checker and no open.
Global routing after the tree exceeds the adjusted capacity on some edges
(the adjustments hold back 65% of Metal2 and 50% of Metal3), but every edge
has free tracks and detailed routing closes. Each slice pin at the top has
an antenna diode beside it, since the slice's abstract carries no antenna
figures.

The RTL is frozen at the sign-off run recorded in ``runs/signoff.csv``.
The frozen slice has 27,163 cells (6,675 flops, 520,269 um2), and the top
has 25,903 cells of its own (10,792 flops, 680,694 um2). The slice's
outline is 1,013.28 x 2,022.30 um (2,049,156 um2) and the top's
1,893.12 x 8,161.02 um (15,449,790 um2). A later change of the RTL needs a
reason from a report, a review finding or a failing test.

One change followed the freeze, for the failing bench case ``test=release``
(review finding S15). The reorder tracker replaced an entry of another tag
in the cycle in which a walk's first response freed its tag's used-up
element, against section 4.2. It now replaces nothing in that cycle. The
slice then has 27,105 cells (520,214 um2) and keeps the frozen outline, at
49.9% utilization.

A second change followed for the failing bench case
``test=discarded_lookup`` (review finding S25). The inbound mapper presented
the lookup of a frame discarded in that cycle and went idle, so the tracker
could grant it and walk for a frame that the mapper no longer waited on,
against section 4.2. The next frame's lookup then replaced the offset kept
for that walk, and the walk's result was taken as that frame's. The mapper
now presents no lookup for a discarded frame. Synthesis of the slice then
gives 27,114 cells (520,694 um2).

The changes for review findings S28 to S31 give the slice 27,138 cells
(520,774 um2) and the top 27,298 cells of its own (10,872 flops,
695,401 um2). Both keep their outlines.

10 Power
========

10.1 Supply
-----------

VDD and VSS each enter at six TopMetal2 taps from the core ring, three on
each long edge of the top, at one sixth, one half and five sixths of the die
height (for VDD at 1,337.56, 4,097.56 and 6,797.56 um from the south edge,
and 30 um beside them for VSS, run top-09). The
top's grid uses TopMetal2 and joins the slices' TopMetal1 pins by a macro
grid. The peak workload is four ports reading and four writing 1 KB frames
with tags interleaved. It is the testbench's workload run
(``test=workload``), which also gives the activity.

10.2 IR drop
------------

At 1.25 times the peak workload power, static drop stays within 2% per rail.
The slice and the top add their drops, so the 2% is shared equally, 1.0% to
each level at 1.25 times the power. Static drop is proportional to current,
so each level is held to 1.0 / 1.25 = 0.8% at the workload's own power, which
is the figure that sign-off measures. On the 1.2 V supply these are 9.6 mV
per level at the workload's power and 24 mV for both levels at 1.25 times
it.

The slice's grid has Metal1 rails, Metal5 straps of 1.4 um at 75.6 um
between two rails, and TopMetal1 straps of 2.2 um at 37.8 um that are its
supply pins. The top's grid has TopMetal1 straps of 4.4 um at 37.8 um over
the spine and TopMetal2 straps of 16 um at 60 um over the whole die, which
land on the slices' pins. The straps of the top were widened from 2.2 and
8 um after the first routed run: at the workload's power the narrower ones
left 1.16% of drop at 1.25 times in the spine and crowded each tap's
current into its first TopVia2 (``runs/first_full_pass.rst``).

10.3 Current density
--------------------

Every supply wire and via must carry less than 70% of the technology LEF's
DC limit after that limit is halved for a 125 C junction and 15 years of
continuous service. The limit used is therefore 0.35 of the LEF's figure,
applied to the extracted supply currents scaled by 1.25. The LEF gives
milliamperes per micron of width for wires, and the project reads its
figure for a cut layer as milliamperes per cut.

===================  ==========  =========  ===========================
Layer                LEF limit   Halved     Limit used (0.35 of LEF)
===================  ==========  =========  ===========================
Metal1               1.0 mA/um   0.5 mA/um  0.35 mA/um
Metal2 to Metal5     2.0 mA/um   1.0 mA/um  0.70 mA/um
TopMetal1            15 mA/um    7.5 mA/um  5.25 mA/um
TopMetal2            16 mA/um    8.0 mA/um  5.6 mA/um
Via1 to Via4         0.4 mA      0.2 mA     0.14 mA per cut
TopVia1              1.4 mA      0.7 mA     0.49 mA per cut
TopVia2              10 mA       5.0 mA     3.5 mA per cut
===================  ==========  =========  ===========================

At the workload's own power the same limits equal 0.28 of the LEF's figure.
Sign-off does not judge current density, so the project's own script checks
it against the extracted segment currents.

11 Protocol models
==================

The tag, walk and tracker protocol is model-checked by two Murphi models
(``make model``, outside CI). The message model runs one slice with its
ports, two frame slots and two tracker entries a port, the context manager
at message level, firmware and the link layer, in five configurations of up
to two tags and two ports. The pipeline model runs the context manager's
walk pipeline one clock edge per rule with its flops and context memory.
Both check ownership, data, order and freedom from stuck states, and each
configuration finishes within five minutes. The models leave out element
errors and chain elements, frame lengths, bursts, write errors, other
slices and the register port, and use a two-value generation.

The models showed the rules below to be needed. Each rule as first written
is kept as a variant that ``make model`` expects to fail. The table gives
each rule and whether the RTL follows it yet.

====  ==================================================  =====================
Rule  Rule                                                RTL
====  ==================================================  =====================
P1    An end leaves the tag's walks running; only an      follows
      abort or the final context clear drops a walk
P2    A dropped walk ends with one ``TAG_STATE``          follows; assertion
      response with last set, and its write-back is       seen to fail on a
      dropped                                             broken design
P3    A port acknowledges an end or abort only after the  follows; assertion
      last response of its walk of that tag               and port check seen
                                                          to fail on a broken
                                                          design
P4    A port acknowledges only after the top has taken    follows; assertion
      every walk and retire it sent for the tag           seen to fail on a
                                                          broken design
P5    Ending and aborting stay set until the last         follows; assertion
      outstanding command's acknowledge, which alone      seen to fail on a
      clears the context, writes the done log and         broken design
      allows a start
P6    The write-back of a forward walk is done no later   met by the pipeline's
      than its last response                              timing
P7    A forward walk's response puts its tag's current    follows; assertion
      element behind the walk position at once            and port check seen
                                                          to fail on a broken
                                                          design
P8    A finished current element stays in the tracker     follows section 5.2
      until it is retired at its end offset
P9    A current element with out-of-order bytes is        follows section 5.2
      replaced as a last resort
P10   The last resort applies while every frame or        follows section 5.2
      request of the port waits, an empty slot counting
      as waiting
P11   The reorder limit counts, for each tag on the port  follows section 4.5
      whose frames arrive out of order, its elements
      from the one that holds its lowest byte not yet
      moved to the one that holds the highest byte of
      any frame accepted so far, plus one entry for each
      frame of an in-order tag held in the slots
P12   A retire holds its tag busy from its grant to its   follows; assertion
      write-back                                          seen to fail on a
                                                          broken design
====  ==================================================  =====================

Frames carry no generation, so firmware must restart a tag only after the
link layer will send no more frames of the tag's previous I/O. Each
finding's counterexample is a testbench case: P1, P2 and P3 in the
end_abort run, P4, P7 and P12 in the tracker run, P5 in the registers run
and P11 in the reorder run. At depth 8 the P7 case cannot show the
deadlock that the model found at depth 2, because a slice sends one walk at
a time, and in the counterexample a second walk locks the other entry. The
release phase of the tracker run shows the same rule at depth 8 with an
entry that only the last resort can replace in place of the locked one. It
fills a port with a used-up current element and seven such entries, and a
walk of one response must then take the used-up entry. ``make model`` also
runs the testbench's held_walk case, which does the same with one such
entry, on a copy of the RTL in which slice 0 has a tracker depth of 2, once
as written and once with ``tests/faults/rule_p7.patch`` planted in the
copy. The faulty copy must fail on a ``REPLACED`` error within the reorder
limit. The P4 case holds the element reads so that a retire meets the
acknowledge of its tag at the top. The P2 and P12 cases repeat their race
while moving the abort or the second slice's walk by one cycle a round,
so that some rounds meet it. Each sweep
counts the rounds that met the race from what the ports show, and the run
fails when none did. The P2 sweep counts the first round whose walk is
dropped (``TAG_STATE`` in the error log) after a round whose walk
completed, because the write-back comes more than a cycle after the walk's
last element. The P12 sweep counts the rounds whose two frame headers are
four cycles apart, the distance at which the walk asks for the top's
pipeline while the retire is in its access stage.

Each of P2, P3, P4 and P12 is also broken in the RTL by a patch in
``tests/faults``, which the sign-off configuration
``signoff/sgdma_slice_faults.toml`` plants one at a time. The end_abort run
fails on P2 and P3 and the tracker run on P4 and P12, each on an assertion
of the RTL. P3 also shows at the ports: an abort acknowledged ahead of the
walk that it drops writes the tag's done log entry before the walk's
``TAG_STATE`` entry, and the end_abort run checks that order at every such
done entry, so a netlist with the fault fails too. The faults of P2 and
P12 change nothing at the ports. A dropped walk's write-back (P2) goes to a
context that the abort's acknowledgement clears before anything reads it.
A walk from another slice that reads the context in a retire's access stage
(P12) gets ``TAG_STATE`` either way. The fault of P4 changes only when its
tag's end completes. A retire that reaches the top after its tag's
acknowledgement is ignored, because the tag is then not valid or has a new
generation, and the end's done log entry can come ahead of an entry from
another slice that would otherwise precede it. The interface leaves that
order free, so no port check can reject it. These three are caught only by
the RTL's assertions, which gate-level simulation lacks. ``make
fault-ports`` traces every port of ``sgdma_top`` in the runs that hold the
four cases, with each fault planted and without, with the assertions made
to report only. The P2 and P12 traces equal those without the fault, each
sweep meeting its race, and the P3 and P4 traces differ, on the register
port's read data. The P7 patch is planted the
same way. At depth 8 it trips neither of the tracker's P7 assertions, and
the tracker run fails at the ports in its release phase, on a ``REPLACED``
entry within the reorder limit.
