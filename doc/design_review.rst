.. ============================================================================
.. design_review.rst
.. Review findings, fixes and covering runs
.. ============================================================================

===============================
Planet-SGDMA design review
===============================

1 Findings
==========

The architecture was worked through for faults in ordinary operation, at
its limits, on errors and mode changes, and against its area, timing,
clock and power budgets. Only faults shown by a concrete case are kept.
Findings R1 to R12, m1 and m2 were fixed before design work began. S1 to
S5 are further cases, whose fixes changed the walk and tracker rules and
added the capture timing run. S6 to S10 were found by the first placements
and simulations of the full design, S11 to S14 by the first routed runs,
their sign-off and the project's own checks. S15 was found by a bench case
after the RTL freeze and S16 by the flat timing of the routed top. S17 to
S21 were found in closure, by the whole sign-off runs, by setting the
flow's timing against sign-off's, and by reading the own checks' inputs
and the scan chains' lengths. S22 and S23 were found by the release's
clean rebuild, as failures of its make rules and own checks, S24 by
reading the top's worst path stage by stage in both timers, S25 by a
bench case written for a weakness found by reading the RTL, and S26 by the
top's flat checks on a new slice's views. S27 was found by tracing the
design's ports with each protocol fault planted, S28, S30 and S31 by
simulation of the top at tracker depth 8, and S29 by reading the MBIST
status crossing. Every fix is now part of the Planet-SGDMA
specification or of the flow.

The table below gives each failing case, its severity, the fix, and the run
that covers it. Runs named ``test=`` are testbench runs.

====  ========================================  ========  ========================================  ==============================
ID    Failing case                              Severity  Fix                                       Covered by
====  ========================================  ========  ========================================  ==============================
R1    A 1 KB inbound frame inside one element   serious   Host bursts of at most 64 bytes inside    test=throughput
      was one 128-beat burst, requested only              one 64-byte block, each requested once    (``header_latency_cycles`` at
      when all of it was in the slot, so its              its bytes are in the slot.                most 12)
      first AW came at cycle 132 or later.
R2    The return path had the spine stage and   serious   No stage on the slice-to-top wires, the   test=throughput, slow-corner
      the slice input register in one cycle,              end offset stored so the cover check      sign-off timing and flat
      giving AW at cycle 13 and 128 / 141 =               needs no adder, and the latency table     timing of the slice-to-top
      90.8%.                                              recounted to 11 registers.                paths
R3    SRAM clock to output is 5.15 to 5.39 ns   serious   Every SRAM output registered raw beside   placed timing at the slow
      at the slow corner, so the cover check              the macro, with selection and rotation    corner, then sign-off setup in
      (about 1.8 ns with wire) and the inbound            in the next cycle.                        every mode
      read, rotate and arbitrate path (about
      7.7 ns) failed.
R4    AXI4 does not interleave W, so 64-bit     serious   One staged 64-byte burst per slice and    test=workload (aggregate rate
      slice beats left every other W cycle                direction, W sent at 128 bits a cycle     without throttling)
      idle, and four slices writing reached               from a full stage, one burst of read
      only 1.08 GB/s.                                     buffer per slice.
R5    17 tags interleaved on one port, each     serious   A miss inside the current element is a    test=reorder (more tags than
      with one 4 KB element, evicted each                 refill, current elements are replaced     entries, and at the limit),
      other's entries, and every later frame              first, an entry behind the walk with      model check of the walk and
      became an offset error.                             bytes left only when the port can take    tracker
                                                          no other work, and the reorder limit is
                                                          stated.
R6    A tag ended while its last frame waited   serious   End drains through the bound port, and    test=end_abort (end with a
      behind other bursts, so completion came             completion follows the last write         frame in flight, host memory
      before the data landed, or a later walk             response. Abort discards.                 checked at completion)
      found a cleared context.
R7    After ``rst_n`` or ``reg_rst_n`` alone,   serious   Four-phase level handshake with each      test=resets (each reset alone
      toggle handshakes repeated an access or             side's reset synchronized into the        in mid-traffic, an access in
      acknowledged one that never ran, and                other, and the memory fabric port and     the first cycle after each
      outstanding AXI reads returned stale                link layers in the core reset domain.     reset)
      data to a reset requester.
R8    An abort cleared the context while an     serious   Valid, busy and generation flops per      model check of the message
      element read was outstanding, and the               tag, the generation carried in walks,     protocol with each
      walk then wrote it back and sent an                 elements and entries, end and abort       counterexample as a bench
      element, reviving the tag or corrupting             acknowledged by the port before a         test, test=end_abort (abort
      its next I/O.                                       restart, and stale walks answered with    during a walk, tag reuse)
                                                          an error.
R9    A read error gave a good outbound frame,  serious   ``dpN_tx_error``, a completion for every  test=errors (AXI error
      a request stopped by a bad element never            request, response checks, an address      injection, bad elements, chain
      ended, a chain loop walked forever, and             plus length check, a chain limit, and     loop)
      an element near 2^40 wrapped to 0.                  the tag and cause in the log with
                                                          ``rp_irq``.
R10   MBIST started through the live TAP        serious   A start holds the core until it is idle,  test=mbist (start during
      during traffic switched the BIST enable             each SRAM is disabled for a cycle around  traffic), MBIST and TAP runs
      while a frame was written, and overwrote            every BIST enable change, and a core      on both final netlists
      live contexts.                                      reset must follow.
R11   With horizontal SRAM strips, about 840    serious   Vertical strips facing a buffer band,     global route of the slice
      signals had to pass one strip on 674                host-side logic west and link-side logic  without overflow, congestion
      vertical tracks.                                    east, and data crossing on Metal5 under   map
                                                          a stated track budget.
R12   4,640 tracker flops and about 1,080 port  serious   Estimate raised to 476,000 um2 (slice     first synthesis cell count and
      flops took 363,000 um2, against 370,000             about 930 x 1,860 um, top about 1,330 x   area in runs/, outline at RTL
      um2 estimated for all slice cells.                  7,550 um), and the outline derived again  freeze
                                                          from the first synthesis.
m1    The 11-bit length field allows 2,047      minor     Frames of 0 or more than 1,024 bytes are  test=errors
      bytes, which would overrun a 1 KB slot.             discarded as ``FRAME_LEN``, and a slot
                                                          is capped at 128 beats.
m2    A chain from TAP flops on the bare        minor     Chains stay on one tree, with a lockup    hold in shift mode at
      ``tck`` tree into flops on the                      latch where they must change.             sign-off, scan shift
      multiplexed core tree failed shift hold                                                       simulation through every chain
      by nanoseconds.
S1    With 17 inbound tags, 2 KB elements and   serious   Entries advance ``next`` as in-order      test=reorder
      in-order 1 KB frames, a replaced entry              bytes move, a replaced current element
      lost its byte count, the refill                     is written back by a RETIRE request, and
      restarted it, and finished elements                 an entry with gaps is never replaced as
      filled the tracker.                                 refillable.
S2    The list had no defined end, so an        serious   LAST flag on data elements, zero-length   test=errors
      overrun wrote to arbitrary host memory,             data elements bad, and a walk beyond the
      and zero-length elements with a chain               LAST element an offset error.
      back looped forever.
S3    A replaced current element could not be   serious   A walk request says whether the port      test=reorder
      recovered once its tag walked on.                   holds the current element, the current
                                                          element is returned too when it is not
                                                          held, and a held current entry is locked
                                                          while its tag's walk is in flight.
S4    An outbound request that skipped 16       serious   Entries behind the walk position may      test=skip
      elements hung its port, because the                 also be replaced when a transfer request
      skipped elements' entries could be                  waits and no frame in the port's slots
      neither freed nor replaced.                         can free one.
S5    Scan capture between the ``tck``,         serious   A capture timing run of its own           the capture mode of each
      register and core trees was never timed,            (``test_mode`` 1, ``scan_en`` 0, every    level's sign-off run, and the
      so hold on the crossing paths went                  tree on ``tck``, both corners), with      capture rows of
      unchecked.                                          hold fixed on the crossing paths.         ``make check-flat-timing``
S6    The top's 25,000 cells did not fit the    serious   Spine derived from the top's area:        routing of the top, run top-07
      350 um spine planned for the slice buses            840 um, with the context SRAMs against    (no edge short of real tracks,
      alone, and the SRAM stack closed its                the west edge beside the AXI pins.        no marker after detailed
      centre to Metal2-Metal4, so global route                                                      routing)
      was seven times over capacity there.
S7    With one transfer request at a time a     serious   A port holds two requests, so the next    test=throughput
      port's next request could only start its            request's walk and host reads overlap     (``outbound_rate_pct`` 98.5)
      walk after the previous frame had left:             the previous frame.
      84.8% outbound rate against 91%.
S8    Under the MBIST hold the top stopped      serious   The top accepts slice host requests and   test=mbist
      taking slice host requests that the                 the slices take element responses and
      slices had to finish before going idle,             commands under the hold, and idle is
      so MBIST started in traffic never began.            reported one cycle after the hold.
S9    A slice's second walk parked in the       serious   One walk in flight per slice.             test=tracker, test=workload
      top's input register held back the
      RETIRE that the first walk's tracker
      fill waited for, and the slice hung.
S10   An end or abort written while sixteen     serious   Such a command is refused at once and     test=registers
      were outstanding waited for a done log              logged with ``TAG_STATE``.
      read that the busy register port could
      never make.
S11   A stitched scan output left its old net   serious   The net keeps its other loads under a     sign-off equiv, rtl and
      under the port's name, which a DEF                  name of its own, and the tie goes only    structure checks of the slice
      reader joins to the port again: drivers             when nothing else reads the net.
      fought on ``scan_out[0]`` and two
      registers differed from the RTL.
S12   A walk disturbed by an abort while its    serious   The element fetcher ends such a walk      test=end_abort
      element read was in flight judged the               with ``TAG_STATE`` once the read
      element and logged ``BAD_ELEMENT``                  returns.
      instead of ``TAG_STATE``.
S13   ``dpN_tx_last``, ``dpN_tx_error``,        minor     Those flops now have a reset.             ``make check-four-state``
      ``dpN_xdone_error`` and ``hw_dat_last``
      had no reset and stayed unknown after
      reset.
S14   The top's 8 um TopMetal2 and 2.2 um       serious   Straps of 16 um on TopMetal2 and 4.4 um   ``make check-supply-em`` and
      TopMetal1 straps crowded each tap's                 on TopMetal1.                             ``make check-supply-ir``
      current into its first TopVia2 (1.012 of
      the EM limit) and left 1.16% of drop in
      the spine at 1.25 times the power.
S15   A walk from a used-up current element     serious   No replacement in the cycle in which the  test=release
      on a full port replaced an entry of                 walk's first response frees its tag's
      another tag, which then got ``OFFSET``,             used-up element; the fill takes that
      although the response freed the used-up             entry in the next cycle.
      entry one cycle later.
S16   The register port's input flops missed    serious   The flow repairs those inputs' hold       ``make check-flat-timing``
      hold in scan by 0.068 ns, flat, against             against the chip's mean ``tck`` arrival
      the chip's mean ``tck`` arrival, which              (run top-08).
      the slices' registers set 0.5 ns
      earlier.
S17   The top's whole sign-off lost its DRC,    serious   ``make signoff`` starts the top's run     ``make signoff``, steps in
      killed for memory while the own checks              only once the slice's has passed, and     ``runs/make_signoff_steps.rst``
      ran beside it, and its LVS, which began             runs the own checks beside the slice's
      before the slice's run had passed.                  run, never beside the top's DRC.
S18   The flow timed routed wires at nominal    serious   Every extraction takes the LEF's cut      ``make timing-correlation``,
      capacitance at both corners and with a              resistance; repair and reports work at    runs slice-17 and top-10
      tenth of the LEF's cut resistance: it               sign-off's RC corners, each corner and
      read the top's worst path at +0.214 ns              mode alone; the slice's views take their
      where sign-off read +0.043 ns, and the              corner's RC.
      slice's views hid 0.15 ns of insertion.
S19   The own supply checks solved the grid     minor     The supply checks take every layer's      ``make check-supply-em`` and
      with the wire estimates' resistance,                sheet and cut resistance from the         ``make check-supply-ir``
      ten times the LEF's on Metal1 and a                 technology LEF.
      tenth of it on the cuts.
S20   Repair left a ``sg13g2_buf_1`` driving    serious   Repair splits wires over 500 um at the    sign-off electrical, run
      1.7 mm of the top's reset: sign-off read            top before routing.                       top-10
      2.86 ns of slew against 2.51 ns, the
      layout tool's timer 0.54 ns.
S21   The top's own scan chains followed its    minor     Four chains of 2,698 cells over the       ``make check-scan-shift``,
      clock trees (5,314, 5,313, 70 and 95                three trees, with a lockup latch where    sign-off shift and capture
      cells), so the chip's shift time was                a chain changes tree.
      twice the balanced one.
S22   ``make signoff``'s two lanes rewrote the  minor     Each make writes its stage keys through   ``make signoff`` from a clean
      same stage key files at once, which                 a temporary file of its own.              checkout of the release
      stopped the strict antenna check at its                                                       commit
      start.
S23   The top's own EM and IR checks stopped    minor     The checks read the taps from the top's   ``make check-supply-em`` and
      on an empty list of supply taps, which              common sign-off settings.                 ``make check-supply-ir``
      had moved to the top's common sign-off
      settings when the deck choice was split
      out.
S24   The flow's final report read the top's    minor     The final reports take OpenROAD's         ``make timing-correlation``,
      worst setup 190 ps under sign-off's: the            extraction of the final layout, as        runs slice-17 and top-10
      layout tool extracts small nets about a             sign-off does, and read the parasitics
      tenth higher, and the port budgets took             before the constraints.
      their reference registers on wires
      without parasitics.
S25   The inbound mapper presents the lookup    serious   The mapper presents no lookup for a       ``make discarded-lookup``,
      of a frame discarded in that cycle; its             discarded frame, and two assertions       ``make discarded-lookup-other-tag``
      walk's result, computed for the next                check that no lookup reloads a walk
      frame's offset, can be taken as that                record and that results reach only a
      frame's, and the AXI write channel then             waiting mapper. Changed after the
      stalls on a request of 0 bytes.                     freeze (section 9.7 of the
                                                          specification), after release 1.0.
S26   The top's tree matched its registers to   minor     After the tree, the slices' clocks are    ``make check-clock-spread``,
      each slice view's latest register, so a             balanced against the top's registers on   runs top-12 and top-13
      change of 30 ps in the views moved the              global-route estimates, at the middles
      top's registers 0.4 ns and failed flat              of their arrival ranges.
      skew and shift hold (run top-11).
S27   The specification held that the faults    minor     Section 11 states that the P4 fault       ``make fault-ports``
      of P2, P4 and P12 change nothing at the             moves its tag's done log entry, in an
      ports. Traced at every port, the P4                 order that the interface leaves free,
      fault moved its tag's done log entry                and the port traces check it.
      ahead of another slice's abort.
S28   An MBIST engine ended its core's hold     serious   An engine that has left its wait for      test=mbist, make design-fault-
      when start fell, so trst_n, Test-Logic-             idle keeps the hold until rst_n. Changed  mbist-tap-reset and design-
      Reset or a DR update clearing start                 after release 1.0.                        fault-mbist-start-cleared
      resumed held frames on SRAMs that the
      test had overwritten, and a frame left
      with wrong data and no dpN_tx_error.
S29   An engine raised done and fail on one     serious   Done rises 16 clk cycles after fail is    make design-fault-mbist-
      clk edge, and they cross into tck on                final, more than the crossing's 20 ns     status-order
      separate bits, so a capture could show              bound plus two tck periods.
      done without fail and pass a failing
      SRAM.
S30   An abort in the cycle in which the port   serious   The beat taken in that cycle counts as    make design-fault-abort-open-
      took a frame's first beat dropped the               sent, so the frame ends with all its      frame, frame check in every
      rest of the frame, so the link was left             beats and dpN_tx_error.                   run
      inside a frame.
S31   An end or abort for a port whose link     serious   Commands wait in a 16-entry table by tag  make design-fault-command-
      stalled held every later command of                 and go to a port only once it has         other-port
      every port, and with 16 queued a COMMAND            acknowledged its last one.
      write got no rp_ack.
====  ========================================  ========  ========================================  ==============================

The capture mode of S5 is timed in both levels' sign-off runs and flat by
the project's own script (``runs/signoff.rst``).
