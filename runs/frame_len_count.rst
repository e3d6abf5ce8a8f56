.. ============================================================================
.. frame_len_count.rst
.. Bench count of FRAME_LEN entries: the fault it answers, runs, weaknesses
.. ============================================================================

============================================
Bench record: FRAME_LEN entries counted
============================================

1 The fault
===========

In ``sgdma_frame_splitter``, line 301, the zero-length report is cleared
when the slice's error output takes it:

.. code-block:: text

   end else if (error_ready) begin
       error_valid <= 1'b0;

With the condition inverted (``!(error_ready)``), the report stays raised
in every cycle that the slice takes it and falls in a cycle that it is not
taken. Through the top's one-deep slice input, whose ready falls for a
cycle after each entry, the request is logged twice. Had the slice's output
been busy in the report's first cycle, it would not have been logged at all.

The errors run sends one zero-length request, tag 16 on drive port 5
(``send_request(5, 16, 0, 0)``). With the fault, ``ERR_LOG`` gave two
entries ``FRAME_LEN port 5 tag 16``, and the run passed. The model
matched each entry against the kinds of error it expected, one cause,
port and tag, and counted no more than whether a kind was seen. The
interface (Planet-SGDMA interface, section 3) says that a frame or request
that a length check fails is logged once.

2 The check
===========

The model now counts, for each ``FRAME_LEN`` kind, the frames and
requests that fail the length check (inbound frames of 0 or more than
1,024 bytes or with ``last`` on the wrong beat, and transfer requests of
length 0). Two checks use the count:

* an entry beyond the count fails at once:
  ``FRAME_LEN port P tag T logged N times for M frames or requests of a
  bad length, each logged once``;
* at the close of a phase, a required kind seen at least once but fewer
  times than the count fails: ``PHASE: FRAME_LEN port P tag T logged N
  times for M frames or requests of a bad length``.

A kind never seen fails as before (``expected error log entry ... never
came``). The design logs each ``FRAME_LEN`` once in every bench run: in
the errors run at seed 1 tag 15 on port 4 has its five entries for five
bad frames, and tags 31, 33, 35 and 37 two each for their frames of 0 and
1,100 bytes.

3 Runs
======

Simulator runs, on the RTL of commit d9acce6 with the fault planted in a
copy in the build folder, and on the RTL as it is:

==============================  ==========================  ===================
Run                             RTL as it is                With the fault
==============================  ==========================  ===================
errors, seeds 1 to 4            pass                        fail at every seed,
                                                            ``FRAME_LEN port 5
                                                            tag 16 logged 2
                                                            times for 1``
all twelve runs, seeds 1, 2, 4  12 of 12 pass               not run
all twelve runs, seed 3         11 of 12 pass; reorder      not run
                                fails as before (tag 3
                                spanned 7 elements)
``make design-faults``          5 of 5 pass                 not run
==============================  ==========================  ===================

The sign-off command's bench, coverage and mutant checks of the top on
the same commit (``signoff run signoff/sgdma_top.toml --only
lock,design,bench,coverage,mutants``) passed: bench 17 of 17 items,
coverage 7 of 7, and mutants with the same four survivors as before (3, 6
and 10 of the whole draw, 107 of the control draw).

Both bad inputs stand in ``signoff/sgdma_slice_faults.toml``:

* ``tests/faults/zero_length_error_held.patch``, the fault of section 1;
* ``tests/faults/frame_len_counted_twice.patch``, a bench patch that
  expects the zero-length request's entry twice, so that the check at the
  phase's close is seen to fail. In the simulator the errors run then fails
  with ``lengths and tag state: FRAME_LEN port 5 tag 16 logged 1 times for
  2 frames or requests of a bad length``.

The slice's fault configuration ran on a clean checkout of commit d9acce6
with an empty build folder, 20:06 to 20:37 UTC:

.. code-block:: text

   signoff run signoff/sgdma_slice_faults.toml --only faults -j 4 --out build/signoff/faults
   PASS  faults       9 of 9 items passed, 1877 s

Each fault failed the sign-off bench. The new ones failed in the errors
run on the check they stand for:

==========================  ==========  =====================================
Fault                       Run         First failure
==========================  ==========  =====================================
zero_length_error_held      errors      ``FRAME_LEN port 5 tag 16 logged 2
                                        times for 1 frames or requests of a
                                        bad length, each logged once``
frame_len_counted_twice     errors      ``lengths and tag state: FRAME_LEN
                                        port 5 tag 16 logged 1 times for 2
                                        frames or requests of a bad length``
==========================  ==========  =====================================

The other seven failed where ``bench_faults_and_discarded_lookup.rst``,
section 2, gives: rule_p2 in end_abort, rule_p3, rule_p4, rule_p7 and
rule_p12 in tracker, read_error_first_slot in errors and walk_turns_apart
in inbound.

4 Weaknesses
============

The items below remain, found by reading the bench after this change.

* Only ``FRAME_LEN`` is counted. The interface says that a frame or
  request that a walk fails is logged once too, but ``OFFSET``,
  ``BAD_ELEMENT``, ``CHAIN_LIMIT``, ``FETCH_RESP`` and ``TAG_STATE`` entries
  are still matched as kinds, so a second entry of such a kind passes.
  ``WRITE_RESP`` and ``READ_RESP`` are counted against the failed bursts,
  as before, and ``REPLACED`` is matched as a kind.
* The bench sends a zero-length transfer request on drive port 5 alone.
  A fault in the zero-length report of one of the other seven splitters,
  such as a mutant planted in one instance, is not reached. Zero-length
  inbound frames go to every port.
