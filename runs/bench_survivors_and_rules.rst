.. ============================================================================
.. bench_survivors_and_rules.rst
.. Mutant survivors answered, and protocol rules at the ports
.. ============================================================================

==========================================
Bench record: survivors and port checks
==========================================

1 Mutant survivors
==================

The mutant draw of the slice and of the top (default seed, 30 mutants over
all modules and 20 in control logic) left seven survivors at the slice and
six at the top. Each one is now answered by a bench case that fails on it,
or by the reason that it changes no port, or changes a port only where the
specification leaves the outcome free.

1.1 Counts
----------

The table below gives the counts of ``signoff run ... --only mutants -j 4``
before and after the bench changes, each with its own output folder.

=====  =======  ==========  ==========  ==========
Level  Draw     Before      After       Bar
=====  =======  ==========  ==========  ==========
slice  all      26 of 30    27 of 30    26 of 30
slice  control  17 of 20    19 of 20    14 of 20
top    all      26 of 30    26 of 30    26 of 30
top    control  18 of 20    19 of 20    14 of 20
=====  =======  ==========  ==========  ==========

1.2 Slice survivors
-------------------

The slice's survivors and their answers are listed below.

====  ==========================================  ===========================
No.   Mutant                                      Answer
====  ==========================================  ===========================
2     ``sgdma_mbist`` line 96, the ENABLE case    Changes no port. Proved
      item of ``second_op_next`` compares         equal at the engine's pins
      ``phase`` with bit 0 inverted               (section 1.4).
21    ``sgdma_slice_host_if`` line 708,           Changes no port (section
      ``request_ahead`` of port 1 stuck at 0      1.5).
23    ``sgdma_slice_host_if`` line 578, the turn  Killed by the inbound run's
      toggles on a walk of port 0 alone instead   walk turn case.
      of on a contest
26    ``sgdma_inbound`` line 326, ``stuck`` of    Survives. Changes the last
      port 1 taken as idle in every mapper state  resort by at most one cycle
                                                  (section 1.6).
92    ``sgdma_reorder_tracker`` line 639, entry   Killed by the tracker run's
      3 of port 0 takes a gap in every cycle      case of a current element
                                                  moved in order.
94    ``sgdma_inbound`` line 609, ``slot_mapped`` Changes no port (section
      of slot 1 of port 1 cleared when the slot   1.7).
      goes outbound
106   ``sgdma_reorder_tracker`` line 217, every   Killed by the errors run's
      response of port 1 taken as awaited         frame given up during its
                                                  walk.
====  ==========================================  ===========================

The three new cases are these:

* Walk turns (inbound run). Both ports of slice 0 take a one-beat frame of
  a new tag in the same cycle on an idle slice, six times. Each pair is a
  contest for ``el_req``, and the winner's frame reaches AW first. The
  case fails unless at least four rounds are contests and their winners
  alternate. The specification now states the turn rule (section 3.3).
  With the mutant, port 0 won every round.
* Current element moved in order (tracker run). On drive port 0, entries
  0 to 2 hold elements behind one tag's walk position, entry 3 its current
  element moved in order, and entries 4 to 7 elements behind another tag's
  walk position. That tag's current element then needs room, which only
  entry 3 can give by a retire. With the mutant, entry 3 showed a gap, the
  last resort replaced another entry, and an unexpected ``REPLACED`` entry
  failed the run.
* Frame given up during its walk (errors run). Drive port 3 takes a frame
  with last on the wrong beat while its walk is in flight, then a transfer
  request of the same inbound tag. The walk's response must be dropped, so
  the request gets ``TAG_STATE``. With the mutant, the response filled an
  outbound entry, the request hit it and frames left.

1.3 Top survivors
-----------------

The top's survivors and their answers are listed below.

====  ==========================================  ===========================
No.   Mutant                                      Answer
====  ==========================================  ===========================
2     ``sgdma_frame_splitter`` line 672, slice 2  Changes no port (section
      port 1, ``frame_discard`` of slot 1 not     1.8).
      cleared when its frame leaves
5     as slice 2, in the top's engine             Changes no port. Proved
                                                  (section 1.4).
12    ``sgdma_clock_gate``, clock inverted at the Changes no port. Proved
      gate of entry 2 of the context manager's    (section 1.9).
      command queue
16    ``sgdma_round_robin`` line 29, the          Survives. Reorders done log
      acknowledge arbiter skips the slice after   entries of completions that
      the last winner                             meet at the arbiter, an
                                                  order the interface now
                                                  states as free.
103   ``sgdma_frame_splitter`` line 800, slice 3  Killed by the link port's
      port 0, ``xdone_error`` not held between    check that the completion
      completions                                 fields hold.
105   ``sgdma_context_manager`` line 757,         Changes no port (section
      ``ack_effective`` stuck at 1                1.10).
====  ==========================================  ===========================

Mutant 103 changes ``dp6_xdone_error`` only while ``dp6_xdone_valid`` is
low: the register returns to 0 a cycle after each completion instead of
holding. The interface now gives both completion fields as held until the
next completion, with ``dpN_xdone_error`` 0 after ``rst_n``, and the link
port model checks this in every cycle.

The errors run also has a new request on drive port 5 whose short first
element lets the frame with the failing read be the oldest, in the second
slot, with the next frame of its request in the first. It checks that the
frame behind the failed one is dropped when the failed frame leaves. It
does not kill mutant 2, which touches only the second slot's flag.

1.4 Memory test engine (slice 2, top 5)
---------------------------------------

``second_op`` is read only through ``last_op``, which ignores it while
``element`` is 0 or 5, and through ``next_read``, which is 0 whenever
``element_next`` is 0. The mutant leaves ``second_op`` unchanged in the
ENABLE phase instead of clearing it, and ENABLE also sets ``element`` to 0.
From there ``second_op`` and ``element`` change together only in MARCH with
``start`` high, which clears ``second_op`` in every branch that moves
``element`` off 0. So the two designs differ only in ``second_op`` while
``element`` is 0, where it is not read. A miter of the original and the
mutated engine (``sby``, ``abc pdr``, reset in the first cycle, the
mutated compare also allowed to clear ``second_op`` in QUIET_IN) proves
every output equal in every cycle, for both parameter sets (four two-port
memories of 32 bits, and three one-port memories of 64 bits). The same
miter fails in five cycles on a control mutant that starts the march at
address 1.

1.5 Acknowledge against a request in ``el_req`` (slice 21)
----------------------------------------------------------

An acknowledge is offered only while ``el_req_ready`` is high, so
``request_ahead`` matters only in a cycle in which the top takes the
request. A walk there is already covered by ``walk_ahead``, because a walk
is pending from the cycle it is loaded. The mutant therefore lets an
acknowledge leave in the cycle that a retire of its tag enters the top,
and the top may then take the acknowledge first. If that acknowledge is
the tag's last, the tag is cleared and the retire finds it not valid, or
with a new generation after a restart, and is ignored. If it is the first
of an end and an abort, the tag stays valid and the retire applies as
before. Either way nothing at the ports changes. The retire would apply to
a new I/O only after four restarts of the tag while it waits in one input
register, which can't happen because each restart needs an end and its
acknowledgement. The RTL assertion ``retire_in_io`` fails on this order,
so the RTL bench still sees the mutant when the race occurs.

1.6 Mapper status (slice 26)
----------------------------

The mutant differs from the RTL only while the mapper of port 1 is not
idle and neither slot holds an unmapped frame, which happens only while
the mapped frame has been given up (PRESENT for one cycle, WAIT and DRAIN
until its lookup leaves the tracker). The tracker reads ``stuck`` only for
the last resort, which also needs its lookup stages empty, so the one
cycle in which the mutant can act is the last DRAIN cycle. There the last
resort may come one cycle earlier than in the RTL, which changes the
outcome only if a frame is taken into a slot in that same cycle and its
own lookup would have freed an entry. No bench case places a header on
that cycle, and none is added, because it would depend on the tracker's
internal timing rather than on a rule that the specification gives. The
mutant stays a survivor within the bar.

1.7 Slot mapped flag (slice 94)
-------------------------------

``slot_mapped[s]`` is read in ``unmapped`` and ``release_in``, both gated
by the slot being inbound, and in ``cur_mapped``, which matters only while
a segment of the slot exists or is pushed, so also only while the slot is
inbound. Every allocation that makes the slot inbound writes the flag to
0. The mutant writes 0 when the slot goes outbound instead of keeping the
old value, which no reader sees before the next allocation overwrites it.
A miter of the inbound path alone, with the splitter's releases limited to
outbound slots, found no difference in 35 frames of ``abc pdr`` before its
time limit, which is not a proof. The argument above is the answer.

1.8 Discard flag of the second slot (top 2)
-------------------------------------------

In the mutated netlist the change feeds only ``frame_discard[1]``: the flag
is no longer cleared when the frame in slot 1 leaves. The flag is read
only for a slot that holds a committed frame (the burst issue, the read
data, the transmit head and the drop of the head), and every commit writes
it from ``own_failed``. The second slot becomes the transmit head again
only after a commit to it. So the stale value is never read. A probe run
confirmed the case that would matter for the first slot: the frame with
the failed read left from slot 1 while the next frame waited in slot 0,
and slot 0 was dropped.

1.9 Command queue clock gate (top 12)
-------------------------------------

With its clock inverted, the gate of entry 2 opens on the falling edge, so
the entry loads the same data half a cycle early. The data and the push
come from flops of ``clk``, so they do not change in that half cycle. The
queue reads its head only when it pops, and it pops only a filled entry,
which the entry being written is not. A miter of ``sgdma_fifo`` (depth 4,
width 2, entry 2's gate on the inverted clock, inputs changing only at the
rising edge, the gate modelled as a latch) proves the count equal and the
head equal at every pop (``sby``, ``abc pdr``, multiclock). The same miter
fails in nine steps when entry 2's gate also opens on a pop.

1.10 Acknowledge effect (top 105)
---------------------------------

An acknowledge answers exactly one end or abort that the context manager
sent to the tag's bound port. Until the last acknowledge the tag stays
valid with ending or aborting set, and the context's port field is written
only by a start, which needs the tag not valid, or by a walk's write-back,
which needs the walk's port to match. So every acknowledge that reaches
the check stage is effective, and forcing ``ack_effective`` to 1 changes
nothing. The RTL assertion ``ack_expected`` checks this in every bench
run. The only exception is a context overwritten by the memory test, after
which the specification requires ``rst_n`` before traffic resumes.

2 Protocol rules at the ports
=============================

The four faults in ``tests/faults`` were run with every assertion of the
RTL turned off (the simulator's option, in a copy outside the repository),
so that only the bench's own checks could fail.

====  ============================  ==========================================
Rule  Result without assertions     Caught where
====  ============================  ==========================================
P2    end_abort passes              inside only: the dropped walk's write-back
                                    goes to a context that the abort's
                                    acknowledgement clears before any read
P3    end_abort fails: done entry   at the ports, by the new check of the
      of tags 14 and 18 before the  done log against the error log
      dropped walk's TAG_STATE
P4    tracker passes                inside only: a retire that reaches the
                                    top after the acknowledgement is ignored
P12   tracker passes                inside only: the racing walk comes from
                                    another slice and gets TAG_STATE anyway
====  ============================  ==========================================

The new P3 check reads the error log again whenever a done entry of a tag
with a dropped walk arrives, and fails if the walk's ``TAG_STATE`` entry is
not there. The interface states that order in its ordering table.

The sweeps now count their races from port events:

* P2 (end_abort, abort against a walk's last element). A round's walk was
  dropped if the round logged ``TAG_STATE`` for tag 20. The first dropped
  round after a completed one met the race, because the release moves one
  cycle a round and the write-back follows the last element by more than a
  cycle. In the passing run, rounds 3 to 8 completed and 9 to 14 were
  dropped, so one round met the race. An RTL probe, outside the
  repository, marked rounds 9 and 10.
* P12 (tracker, retire against a walk from another slice). The race is met
  when the other slice's header comes four cycles after the retiring
  frame's, found with an RTL probe. The run measures each round's header
  distance at the drive ports and counts the rounds at four. In the
  passing run the distances ran from -4 to 11 and one round met the race,
  the one the probe marked.

A copy of the bench with the P2 sweep cut to rounds 3 to 8 and the P12
sweep moved sixteen cycles later failed both counts: "no round had its
walk complete and the next one's dropped" (0 of 6 walks dropped) and "no
round had the other slice's header 4 to 4 cycles behind" (distances 12 to
27).

P7 needs a slice at tracker depth 2. Sign-off benches may not override a
parameter, and ``TRACKER_DEPTH`` is a parameter of ``sgdma_slice`` that the
top does not override, so the case can't join a sign-off bench or an
``[[extra_bench]]``. The simulator also refuses a defparam through two
levels of hierarchy (``dut.u_slice2.TRACKER_DEPTH``). It can be an own check
beside ``make model``: a script writes a copy of ``sgdma_top.sv`` into the
build folder with one slice instantiated as
``sgdma_slice #(.TRACKER_DEPTH(2))``, builds the testbench against it, and
runs one short case on that slice's port (a held current element walked
past three elements, as in the model's counterexample), chosen by a
plusarg of its own outside the twelve sign-off runs. The RTL in ``rtl/``
stays as it is. It costs one more build of the bench, about 2 minutes of
elaboration and 5 of compilation on one core, and a run of a few seconds,
too much for CI's 20 minutes alongside the rest, so it would run with
``make model``. It was not built here.

3 Runs
======

Every run below used ``--out`` under the build folder. The "before" runs
of design, bench, coverage and the top's mutants ran from a clean export of
the committed tree, the slice's "before" mutants from the clone before any
bench change. The summary lines are these:

======================================================  ======================
Run                                                     Result
======================================================  ======================
slice ``--only mutants -j 4``, before                   all 26 of 30, control
                                                        17 of 20
slice ``--only mutants -j 4``, after                    all 27 of 30, control
                                                        19 of 20
top ``--only mutants -j 4``, before                     all 26 of 30, control
                                                        18 of 20
top ``--only mutants -j 4``, after                      all 26 of 30, control
                                                        19 of 20
slice ``--only design,bench,coverage``, before          PASS, lines 98.787 %,
                                                        branches 97.665 %
slice ``--only design,bench,coverage``, after           PASS, lines 98.787 %,
                                                        branches 97.665 %
top ``--only design,bench,coverage``, before            PASS, lines 98.837 %,
                                                        branches 97.994 %
top ``--only design,bench,coverage``, after             PASS, lines 98.837 %,
                                                        branches 97.994 %
slice ``--only gatesim``, after                         PASS, 24 of 24 items
slice faults ``--only faults``, after                   PASS, 4 of 4 faults
                                                        fail the bench
======================================================  ======================

The twelve runs took 24.7 s before and 25.1 s after at the slice, run two
at a time on a loaded machine, within the 40 s allowed. The bench figures
did not move (inbound 99.2 %, outbound 98.5 %, header latency 11 cycles).

Not run: the whole sign-off, the top's gate-level simulation, and the P7
case at depth 2. The fault runs without assertions used a copy of the RTL
with the four faults behind plusargs and with probes, built outside the
repository with the simulator's option that drops assertions. The proofs
of sections 1.4 and 1.9 are rebuilt by ``make mutant-proofs``
(``tests/mutant_proofs``), which patches each mutant into a copy of the
RTL module, proves it equal, and sees a second, output-changing mutant
fail the same miter; CI runs them (10 seconds). The slice 94 attempt
(section 1.7) ended without an answer and is not kept.

Two new checks have not been seen to fail: the read-error case on drive
port 5 (it does not kill top mutant 2) and the walk turns check with the
two headers in different cycles (the failing input tried had them in the
same cycle). They are listed as weaknesses.
