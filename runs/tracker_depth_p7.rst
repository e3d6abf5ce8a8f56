.. ============================================================================
.. tracker_depth_p7.rst
.. Rule P7 at the model's tracker depth
.. ============================================================================

==========================================
Bench record: rule P7 at tracker depth 2
==========================================

1 Case
======

The message model found rule P7 with two tracker entries a port. With
BEHIND_ON_RESPONSE false it reports a deadlock. In its trace two tags share
one port, each holds a used-up current element, and each has a held walk in
flight. The first walk's only response needs an entry, but its own tag's
entry is still current and locked, and the other tag's walk locks the
second entry. The trace ends as follows.

.. code-block:: text

   Rule "frame lookup", p: port_t_1, s: slot_t_1 fired.
   request_queue[0].held:true
   Rule "take request" fired.
   End of the error trace.
   1044250 states, 3388623 rules fired in 12s.

The RTL cannot reach that state, because a slice sends one walk at a time.
In the bench, an entry that only the last resort can replace stands in for
the locked one. With the rule broken, the walk's response then replaces
that entry. This is an error inside the reorder limit, not a deadlock.
The testbench's new held_walk case (``+test=held_walk``) is not one of the
twelve sign-off runs. It builds this state on drive port 0 in four steps:

1. Tag 180 (two elements of 1,024 bytes) moves its first element whole. The
   entry is used up, and it stays because it holds the tag's current
   element.
2. Tag 181 (one element of 1,024 bytes) sends the upper half of its element
   first. Its entry then has a gap, so only the last resort can replace it.
   With ``+tracker_depth=N`` the case starts N - 1 such tags, which take
   every remaining entry.
3. Tag 180 sends a frame of its second element. The walk's one response must
   take the used-up entry's current flag and free that entry before it asks
   for room.
4. The other tags send their lower halves, and every tag is ended.

The case passes when no error is logged, every byte reaches host memory and
every done entry arrives. The spans add up to the depth, so the
specification's reorder limit allows no error here.

2 Build
=======

``make model`` now depends on ``tracker-depth`` (``mk/tracker_depth.mk``).
That target copies ``rtl/`` into ``build/model/tracker_depth/design/`` and
rewrites the ``u_slice0`` instance in the copied ``sgdma_top.sv`` as
``sgdma_slice #(.TRACKER_DEPTH(2))``. A grep fails the target if the new
line is missing. It then writes the bench's file list with the copy's paths
and runs the case in the simulator (``BENCH_SIM`` in ``tools/sim.mk``).

A second copy, ``fault/``, also gets ``tests/faults/rule_p7.patch``. The
patch drives the tracker's ``walk_moved`` from the response's take instead
of its arrival. The held entry then gives up its flag only after the
response has found room. The copy as written must end with ``BENCH PASS``.
The faulty copy must fail with
``unexpected error log entry REPLACED port 0 tag 181``. Nothing in ``rtl/``
changes.

3 Results
=========

The table below gives the runs of the case in the simulator with seed 1.
The last column gives the verdict and the first error.

=====  ==========  =======  ====================================
Depth  RTL         Entries  Result
=====  ==========  =======  ====================================
2      as written  2        PASS, 1,040 cycles
2      rule_p7     2        FAIL, REPLACED port 0 tag 181
8      as written  2        PASS
8      rule_p7     2        PASS, the port still has free entries
8      as written  8        PASS, 2,517 cycles
8      rule_p7     8        FAIL, REPLACED port 0 tag 181
=====  ==========  =======  ====================================

Seeds 2 to 4 gave the same verdicts at depth 2. With two entries filled, the
case cannot reach the state at depth 8, and the fault passes there. At depth
2 it does reach the state, and the fault fails. The faulty runs trip neither
of the tracker's P7 assertions (``walk_moves_current`` and
``walk_releases_held``). Both are written against ``walk_moved``, which the
patch changes, so this fault shows only at the ports. A netlist with the
fault would therefore fail as well.

The tracker run at depth 8 on the faulty copy was also run once by hand in
the simulator. It fails in its release phase, which builds the same state
from a used-up outbound element and seven entries of an inbound tag.

.. code-block:: text

   ERROR unexpected error log entry REPLACED port 1 tag 201 (800910c9)
   ERROR unexpected error log entry OFFSET port 1 tag 201 (800610c9)
   ERROR release round 0: 256 frame bytes never reached host memory

The sign-off bench at depth 8 therefore already catches this fault at the
ports. ``rule_p7.patch`` could be added to the slice's fault configuration
with ``fails = "bench"``. That was not done here.

The table below gives the cost, measured with ``/usr/bin/time -v`` while
the machine ran a whole sign-off.

=================================================  =======  ========
Step                                               Wall     Peak RSS
=================================================  =======  ========
``make tracker-depth``, both copies, from clean    0.8 s    159 MB
one build and run of the case                      0.5 s    181 MB
tracker run at depth 8, faulty copy                3.7 s    518 MB
``finding_behind`` model run, with its compile     69 s     471 MB
sign-off ``--only design,bench -j 4``              316 s    4.2 GB
=================================================  =======  ========

After the bench change, the sign-off bench check on the slice gave the
lines below. The twelve runs are unchanged and took 21.8 s of simulation (limit 40 s).

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 315 s
   figures: bench_inbound_rate_pct=99.2 bench_outbound_rate_pct=98.5 bench_header_latency_cycles=11

4 Not run
=========

The whole of ``make model`` was not run. Of its model runs, only
``finding_behind`` was run, and it gave the deadlock above. In Verilator,
the held_walk case ran only on the design as written at depth 8, with two
and with eight entries filled, and it passed both times. A Verilator build
of the depth-2 copy was stopped after 27 minutes in one C++ file. The case
was not run on a netlist. ``rule_p7.patch`` was not planted through the
sign-off fault configuration. The specification's P7 row already reported
an assertion that had been seen to fail on a broken design. That break was
not repeated here.
