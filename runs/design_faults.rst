.. ============================================================================
.. design_faults.rst
.. MBIST release, open frame and blocked commands: cause, fix, runs
.. ============================================================================

=====================================================
MBIST release, open frames and blocked tag commands
=====================================================

Four faults of the RTL were found after release 1.0, three in simulation of
``sgdma_top`` at tracker depth 8 and one by reading the MBIST status
crossing. They are review findings S28 to S31. All four were mended in one
change of the RTL (commit 1a49832), with no change of the constraints, and
both levels were laid out again from a clean checkout (runs slice-20 and
top-15, ``release_1_1.rst``).

1 Causes
========

S28, MBIST hold ended by a TAP reset. ``sgdma_mbist`` set ``core_hold``
from ``phase_next != IDLE``, and every phase returned to ``IDLE`` when
start fell. The TAP clears the start level on ``trst_n`` and in
Test-Logic-Reset, so a TAP reset, or a DR update that clears start, ended
the hold after the March test had overwritten the frame buffers, the
contexts and the tracker entries. Held frames then resumed on that state.
With all eight ports busy and ``trst_n`` pulsed alone, dp7 sent a frame of
tag 107 whose byte 536 was 0xff where host memory held 0xd8, with
``dp7_tx_error`` 0.

S29, done and fail captured apart. An engine raised ``done`` and ``fail``
on the same ``clk`` edge. They cross into ``tck`` on separate bits of one
two-stage ``sgdma_sync``, each bounded to 20 ns with nothing on the skew
between them, from engines up to 6 mm from the TAP. A capture edge between
the two arrivals, or a late-resolving first stage on the fail bit, showed
done 1 and fail 0, so a part with a failing SRAM passed the procedure of
the integration notes, section 5.5.

S30, an abort left an outbound frame open. In ``sgdma_frame_splitter``,
``abort_mark`` (end the frame with error) needed ``tx_commit != 0``, which
does not yet count a beat taken in the current cycle. A frame whose first
beat entered the output register in the abort's cycle was therefore
dropped: the beat was sent, no other beat followed, and the request's error
completion came with the link still inside the frame.

S31, tag commands blocked by another port. The context manager sent every
end and abort from one 16-entry queue through one pending register, which
waited until its slice's ``el_cmd`` register was free, and each slice took
commands into one input register for both ports, emptied only when the
addressed port's tag control was idle. An end for a port whose link had
stalled, followed by any command for that port, held the slice's register,
then the top's pending register, so the commands of every port waited.
With the queue full, a COMMAND write got no ``rp_ack`` either.

2 Fixes
=======

* S28: an engine that leaves its wait for idle sets ``tested``, which holds
  ``core_hold`` until ``rst_n``, whatever start does. Start falling while
  the engine still waits for idle ends the hold at once.
* S29: ``done`` rises ``DONE_DELAY`` = 16 ``clk`` cycles after the first
  cycle of ``FINISH``, in which ``fail`` is final. 118.5 ns is more than
  the crossing's bound of 20 ns plus two ``tck`` periods of 40 ns.
* S30: ``abort_mark`` also holds when ``take`` moves a beat of the frame in
  the abort's cycle, so the frame ends with all its beats, ``dpN_tx_last``
  and ``dpN_tx_error``.
* S31: accepted ends and aborts wait in a table of 16 entries, one for each
  tag with a command not yet sent. An abort that follows an end of the same
  tag joins the tag's entry and is sent after the end. A round-robin choice
  takes one entry a cycle whose port is free into a pending register of its
  slice, and the port stays busy until the top takes its acknowledge. The
  slice's input register therefore never holds a command for a busy port,
  and the table can't fill, since at most 16 tags are outstanding. Two
  assertions check both.

The documents state the new behaviour in the interface (sections 3, 6, 7
and 8), the specification (sections 3.3 and 6.2) and the integration notes
(sections 3.3 and 5.5).

3 Cases
=======

Each fault has a directed run in the bench, run by ``make design-faults``
(part of ``make test``) with a file list that adds a probe module beside
the bench. The table gives the first error of each run on the RTL before
the fix (commit 0d0d1df) and the result on the fixed RTL, both at seed 1
in the simulator.

=====================  ================================================  ===========
Run                    First error before the fix                        After
=====================  ================================================  ===========
mbist_tap_reset        drive port 1 sent a beat of tag 101 offset 4070,  pass, 1 s
                       9 cycles after the release began
mbist_start_cleared    the same beat, 106 cycles after a DR update       pass, 1 s
                       cleared start
abort_open_frame       request tag 66 completed while its frame at       pass, 4 s
                       offset 1024 had sent 1 of 128 beats
command_other_port     end of tag 41 on drive port 1 not in the done     pass, 2 s
                       log within 4,000 cycles with drive port 0's
                       link stalled; a COMMAND write not acknowledged
                       within 200 ``reg_clk`` cycles
mbist_status_order     slice 2's engine raised done with fail 1, which   pass, 1 s
                       had held for 0 ``clk`` cycles, against 14
=====================  ================================================  ===========

The link-port model now also fails any run in which a request completes
while one of its frames has started and not ended, or which ends with a
frame open. The sign-off run ``mbist`` checks the new hold: start cleared
before the core went idle ends it at once, start cleared or ``trst_n``
after the engines began keeps DR bit 11 and STATUS bit 4 set until
``rst_n``, and a COMMAND write that waits in the hold is answered after
``rst_n`` with nothing written. It passed at seeds 1, 2 and 3 and in
Verilator at seed 1, and failed on the RTL before the fix.

The cases do not cover everything, and these weaknesses stay open:

* ``mbist_status_order`` checks the 14-cycle margin at each engine's
  outputs, in zero-delay simulation. It makes only slice 2's engine fail (a
  frame-buffer cell stuck at 1), never the top's, and its DR capture check
  alone could not fail there.
* ``mbist_tap_reset`` watches the drive ports' output beats and the AXI
  address and write handshakes after the release. Inbound beats and
  transfer requests are not judged, and a TAP reset through ``tms`` is not
  run.
* ``abort_open_frame`` is one directed scenario, a sweep of the abort's
  cycle around a frame's first beat on dp1. The frame check treats a last
  beat as ended once presented.
* ``command_other_port`` stalls dp0 only. Its twelve idle tags on dp2 to
  dp7 are each ended and at once aborted, and on the fixed RTL every such
  abort was refused because the end had already completed, so the path of
  an abort joining its tag's entry is taken only by tag 40 on dp0.
* At seed 3 the sign-off run ``reorder`` fails with ``tag 3 spanned at most
  7 elements, short of the limit of 8``, on the bench before and after
  these changes. The run's random traffic did not reach the reorder limit
  at that seed. Sign-off runs the bench at seed 1.

4 Figures
=========

Synthesis of the fixed RTL, against commit b282706 in the same flow (build
of this run and of a checkout of commit 0d0d1df):

=====================  ===========  ===========
Figure                 b282706      Fixed
=====================  ===========  ===========
Slice logic cells      27,114       27,138
Slice registers        6,675        6,681
Top logic cells        25,903       27,298
Top registers          10,792       10,872
Top synthesis slack    -0.782 ns    -1.123 ns
=====================  ===========  ===========

The top's cells stay under the specification's ceiling of 28,000. Most of
the 1,395 added cells are the command table's tag comparators, its
round-robin choice and the 16-to-1 selection of the chosen command. A first
version with a choice and a selection per slice gave 28,205 cells and was
not kept. The synthesis slack is an estimate with ideal clocks; its worst
path, from ``check_tag`` into the error log registers, was there before.
After layout the flow's final report reads the top at +0.424 ns setup and
+0.077 ns hold, and sign-off's slack check reads +0.411 / +0.093 ns (run
top-15, slack and electrical checks alone, before the whole run).

5 Mutants
=========

The sign-off mutant check of the top (``signoff run signoff/sgdma_top.toml
--only lock,design,bench,coverage,mutants``, as ``make check-function``
runs it) on the fixed RTL first caught 26 of 30 mutants and 18 of 20 in
control logic. Three survivors were new, all in the command table:

=====  ==============================================  ==========================
No.    Mutant                                          Answer
=====  ==============================================  ==========================
1      ``entry_tag`` of entry 14, bit 7 stuck at 0     Killed by the new phase
                                                       of the ``registers`` run
96     entry 13's fields loaded by every command       Killed by the same phase
       pushed elsewhere (``entry_new[13]`` inverted)
10     ``after_last[15]`` of the command arbiter       Survives, see below
       inverted
=====  ==============================================  ==========================

No sign-off run had more than a few table entries in use at once. The
``registers`` run now stalls drive port 0 with a frame of tag 128 waiting,
ends tag 128 and then tags 129 to 143, and aborts tags 131, 141, 142 and
128 after their ends, so that all 16 entries are in use and entry 14 holds
tag 128's abort. It requires every COMMAND write to be answered within 200
``reg_clk`` cycles, the refusal of an abort of tag 143 while 16 tags are
outstanding, and one done log entry for each tag, with the right aborted
bit, once the link moves. On mutant 1 the abort of tag 128 never completes,
and on mutant 96 the end of tag 143 is not answered, in both cases at seeds
1, 2 and 3. The run passes on the RTL at the same seeds and in Verilator at
seed 1, in 13,702 cycles at seed 1 (10,052 before).

Mutant 10 leaves the grant one-hot and among the requesting entries, since
the arbiter takes the lowest request of the masked set or, if that set is
empty, of all requests. It changes only which waiting entry is chosen
first, so only the order in which commands of different tags reach their
ports, and a chosen entry's port is busy until its acknowledge, so no entry
can win twice in a row over another that waits. The interface leaves the
order of done log entries of different tags free. It stays a survivor
within the bar.

With the new phase the check caught 27 of 30 and 19 of 20. The other three
survivors are those of release 1.0 at shifted numbers: the frame
splitter's discard flag of slot 1 (changes no port), the memory test
engine's ``second_op`` in ENABLE (proved equal, ``make mutant-proofs``) and
``ack_effective`` stuck at 1 (changes no port), answered in
``bench_survivors_and_rules.rst``.
