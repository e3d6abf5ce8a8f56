.. ============================================================================
.. bench_faults_and_discarded_lookup.rst
.. Bench checks seen to fail, and the discarded lookup
.. ============================================================================

====================================================
Bench record: faults, discarded lookup, abort window
====================================================

1 Checks seen to fail
=====================

Two bench checks had not been seen to fail. Each now has a bad input in
``tests/faults`` that fails exactly that check, and both stand as
``[[fault]]`` entries in ``signoff/sgdma_slice_faults.toml``. There is no
fault configuration of the top. None is needed, because the slice's bench
holds the whole design, and a fault in the top's RTL is planted through the
slice's configuration as well.

1.1 Frame behind a failed read (errors run)
-------------------------------------------

``read_error_first_slot.patch`` keeps the frame behind a failed read when
that frame holds the first slot (``behind_failed`` also requires
``s == 1``). In the simulator the errors run then fails on the link port
model's frame order check alone, with no assertion of the RTL involved.

.. code-block:: text

   54790868 ERROR drive port 5 frame tag 27 offset 2048, expected tag 28 offset 0
   60643188 ERROR drive port 5 frame tag 28 offset 3072, expected tag 29 offset 0
   71014388 ERROR drive port 5 sent frame tag 45 offset 1088, but request tag 45 offset 0 was to end with READ_RESP before any frame

A probe of the splitter (a copy of the RTL in the build folder) gave the
slots at each failed read of drive port 5, listed in the table below.

===  ======================  ======================
Tag  Failed frame            Frame behind
===  ======================  ======================
27   offset 1024, slot 1     offset 2048, slot 0
28   offset 2048, slot 1     offset 3072, slot 0
29   offset 3072, slot 0     offset 4096, slot 1
45   offset 64, slot 1       offset 1088, slot 0
===  ======================  ======================

Tags 27 and 28 already reach the order that tag 45 was added for. Tag 45
reaches it by another route, because its failed frame is committed to empty
buffers after the 64-byte frame of the short first element has left. The
fault does not tell the routes apart, so tag 45 fails together with 27 and
28. The case stays as it is.

1.2 Walk turns with the headers apart (inbound run)
---------------------------------------------------

The walk turns check fails when fewer than four of its six rounds are
contests, or when a winner repeats. Slice mutant 23 had failed only the
second part. ``walk_turns_apart.patch`` changes the bench, not the design:
port 1 takes its frame of each round one cycle after port 0, so no round
is a contest. The inbound run then fails on this check alone.

.. code-block:: text

   66458468 walk turns round 0: headers at 8924 and 8925, first writes at 8935 and 8942, no contest
   72658964 walk turns round 5: headers at 9761 and 9762, first writes at 9772 and 9779, no contest
   72658964 ERROR walk turns: 0 of 6 rounds had both headers in one cycle, and 0 of them went to the winner of the round before

Without the patch the same run has six contests, and the winners alternate.

2 Rule P7 at tracker depth 8
============================

``rule_p7.patch`` fails the tracker run of the sign-off bench at depth 8 in
its release phase, so it is now a ``[[fault]]`` entry of the slice's fault
configuration. The tracker's own P7 assertions do not trip, and the run
fails at the ports.

.. code-block:: text

   206263100 ERROR unexpected error log entry REPLACED port 1 tag 201 (800910c9)
   206443100 ERROR unexpected error log entry OFFSET port 1 tag 201 (800610c9)
   243280020 ERROR release round 0: 256 frame bytes never reached host memory

The fault run of the slice caught all seven faults, both before the bench
changes of sections 3 and 4 and on the final bench. The table below gives
the run and the first failure of each.

=====================  ==========  ==========================================
Fault                  Run         First failure
=====================  ==========  ==========================================
rule_p2                end_abort   assertion ``walk_drop_last_error``
rule_p3                tracker     assertion ``ack_after_walk``
rule_p4                tracker     assertion ``retire_in_io``
rule_p7                tracker     ``REPLACED`` entry of tag 201, port 1
rule_p12               tracker     assertion ``retire_serialized``
read_error_first_slot  errors      frame after the error frame, tags 27, 28
                                   and 45
walk_turns_apart       inbound     0 of 6 rounds were contests
=====================  ==========  ==========================================

3 Lookup of a discarded frame
=============================

In ``MAP_PRESENT`` the inbound mapper presents its lookup without looking
at the slot's discard flag. When the frame is discarded in that cycle, the
tracker can grant the lookup while the mapper goes idle, and a miss sends a
walk for the discarded frame. The tracker's walk record of the inbound
client reloads on every lookup grant, so a lookup of the next frame while
that walk is in flight overwrites the walk's offset. The response is then
computed against the next frame's offset, and a mapper in ``MAP_WAIT`` for
the next frame takes it as its own. This was confirmed in simulation.

The case ``+test=discarded_lookup`` (``make discarded-lookup``) is not a
sign-off run. Tag 170 on drive port 0 has elements of 100, 1,024 and 1,024
bytes. A frame at offset 0 puts the first element in the tracker. The frame
at offset 64 (64 bytes) spans the first two elements and carries last on
its second beat. The next frame, at offset 1124 in the third element,
follows at once. The table below gives the cycles of a probe run (bench
cycle count).

=====  ======================================================================
Cycle  Event
=====  ======================================================================
250    header at offset 64 looked up, hit on the first element
252    result of the first segment (36 bytes at host 0xa5000080), not
       covered; the frame's last beat arrives on beat 1, so it is discarded
253    mapper in ``MAP_PRESENT`` with its slot discarded, lookup of offset
       100 presented and granted; miss, walk sent for the second element
254    mapper idle; header at offset 1124 looked up and granted, miss, walk
       refused; the walk record now holds offset 1124
255    lookup retried every second cycle, ``MAP_WAIT`` and ``MAP_PRESENT``
       in turn
272    response of the second element (offsets 100 to 1124) fills an entry;
       its result, computed for offset 1124, is host 0xa5000500 with 0 bytes
       left, not covered
273    result taken by the mapper in ``MAP_WAIT`` as the first segment of the
       frame at offset 1124
295    host write request of 0 bytes at 0xa5000500 (``hw_req_bytes`` must be
       1 to 64)
297    AW at 0xa5000500 with AWLEN 3, and no W beat follows
299    AW at 0xa5000540 for the frame's 64 bytes, and no W beat follows
=====  ======================================================================

``make discarded-lookup`` fails as follows. No W beat follows either AW,
and in the probe with four slices described next no later inbound write of
any slice completed.

.. code-block:: text

   9572436 ERROR frame behind a discarded lookup: 64 frame bytes never reached host memory
   9572436 frame behind a discarded lookup: last beat of the discarded frame at 252, next header at 254
   17583100 ERROR frame behind a discarded lookup: tag 170 end never completed

The race depends on the phase of the retries. In a probe with the same
case on one port of each slice and 0 to 3 idle cycles before the next
header, the stale result was taken with 0 and 2 idle cycles. With 1 and 3 it
arrived in ``MAP_PRESENT``, was ignored, and the frame was mapped by its
own walk. With 60 or more idle cycles, after the walk had ended, all four
frames were placed and the run passed. The lookup also reaches the entry
counts. The discarded frame's walk fills the second element, and a result
that reaches an idle mapper still takes the discarded bytes off that
entry's count. The bench never sends a discarded range again, so this
alone changes nothing at the ports. By reading, a next frame of another tag
would instead make the response look abandoned, and the walk record would
stay set, so that the slice sends no further walk. That was not simulated.

The RTL is frozen, so the case stays as a listed miss: the row
``discarded_lookup`` in ``signoff/pending`` names it, and
``make discarded-lookup`` fails until the RTL changes. Gating
``lookup_valid`` in ``MAP_PRESENT`` with ``!map_discarded`` would remove
the grant at cycle 253. That change was not tried, because the RTL is
frozen.

4 Abort window in the bench's model
===================================

The bench marked an aborted tag in its model only after the register write
of the abort had completed. The abort reaches the core inside that write,
so a request that ends in the window may end either way, and one that ended
with error was judged as not aborted. The tag 18 phase of the end_abort run
had its own allowance for this. ``abort_tag`` now waits for the register
host, marks the tag in the model in the cycle that the write starts, and
marks the requests accepted during the write once it has completed. The
allowance in the tag 18 phase is removed.

With the old marking and without the allowance, end_abort fails on the
window, and with the new marking it passes.

.. code-block:: text

   112091748 ERROR drive port 1 request tag 18 offset 964 ended with error at offset 964

5 Runs
======

The sign-off runs below each used their own output folder. The "before"
figures are those of the landed bench.

=================================================  ===================  ===================
Run                                                Before               After
=================================================  ===================  ===================
slice faults ``--only faults``                     4 of 4 faults        7 of 7 faults
slice ``--only design,bench,coverage -j 4``        PASS                 PASS
slice lines / branches                             98.787 % / 97.665 %  98.787 % / 97.665 %
slice twelve runs (``rtl_simulation_s``)           23.5 s               20.7 s
top ``--only design,bench,coverage -j 4``          PASS                 PASS
top lines / branches                               98.837 % / 97.994 %  98.837 % / 97.994 %
top twelve runs (``rtl_simulation_s``)             26.0 s to 30.1 s     21.0 s
slice mutants, all / control                       27 of 30, 19 of 20   27 of 30, 19 of 20
top mutants, all / control                         26 of 30, 19 of 20   26 of 30, 19 of 20
=================================================  ===================  ===================

The lists of uncovered lines and branches are unchanged at both levels.
The slice's "before" time of the twelve runs is the clean bench of the
fault run, on the same loaded machine, and the top's comes from the earlier
runs of the bench record. The change touches the tag 18 phase, whose hang
catches slice mutant 0, so the mutants of both levels were drawn again.
Mutant 0 is still caught there ("walks after an outbound walk was given up:
drive port 0 still busy after 20000 cycles"). The survivors are the same as
before, slice 2, 21, 26 and 94, and top 2, 5, 12, 16 and 105. The bench
figures did not move (inbound 99.2 %, outbound 98.5 %, header latency 11
cycles). The design, bench, coverage and mutant runs used four jobs and
stayed under 4.7 GB of resident memory, summed over their processes. The
fault run builds one bench per fault, and a build takes about 4 GB, so
with four jobs it reached 10.8 GB (measured on a repeat that was stopped),
and with two jobs 8.4 GB. The fault run on the final bench used two jobs.

.. code-block:: text

   slice faults:  PASS  faults       7 of 7 items passed, 1407 s   (-j 4, before the bench changes)
                  PASS  faults       7 of 7 items passed, 1866 s   (-j 2, final bench)
   slice:         PASS  design       14 of 14 items passed, 1 s
                  PASS  coverage     3 of 3 items passed, 405 s
                  PASS  bench        15 of 15 items passed, 405 s
   top:           PASS  design       14 of 14 items passed, 2 s
                  PASS  bench        17 of 17 items passed, 422 s
                  PASS  coverage     7 of 7 items passed, 428 s
   slice:         PASS  mutants      2 of 2 items passed, 501 s
   top:           PASS  mutants      2 of 2 items passed, 834 s

6 Not run
=========

The whole sign-off was not run, nor gate-level simulation. The first
fault run, with four jobs, was not metered for memory. The
discarded_lookup case ran in the simulator only, not in the sign-off bench,
and not on a netlist. The probes of sections 1.1 and 3 ran on copies of
the RTL in the build folder and are not kept. The tracker depth 2 case of
``make model`` was not run again.
