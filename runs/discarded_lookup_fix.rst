.. ============================================================================
.. discarded_lookup_fix.rst
.. Inbound mapper fix for the discarded lookup
.. ============================================================================

=======================================
Discarded lookup: cause, fix and runs
=======================================

1 Cause
=======

The reorder tracker keeps one walk record for each of its two clients, the
inbound mapper and the frame splitter. The record loads the tag, offset and
limit of every granted lookup, and it places the responses of the client's
walk and computes their result. That is safe only while a client with a
walk in flight makes no lookup, so every granted lookup must be waited for.

The inbound mapper broke this in ``MAP_PRESENT``. Its lookup did not look
at the slot's discard flag, while the state went to ``MAP_IDLE`` on that
flag. A frame discarded in that cycle therefore left a granted lookup that
nothing waited for. On a miss its walk went out, and the mapper was
then free to take the next header. Every route of review finding S25 starts
there:

* The next frame's lookups reloaded the record, so the walk's result was
  computed for the next frame's offset and taken by the mapper in
  ``MAP_WAIT`` as its own (``make discarded-lookup``, a host write of 0
  bytes and a stalled AXI write channel).
* With the next frame on another tag, the walk's responses matched no
  record and were dropped as abandoned, while the record stayed set and
  nothing cleared it. ``walk_busy`` then held every later walk of the slice
  back.
* A result that reached an idle mapper, or one in ``MAP_PRESENT``, was
  ignored there, but the tracker still took its bytes off the entry's
  count in the same cycle.

2 Fix
=====

``lookup_valid`` in ``MAP_PRESENT`` now also needs ``!map_discarded``, so
a discarded frame presents no lookup in the cycle that the mapper leaves
it. The term is a 2:1 multiplexer of flops, beside the existing
``segment_space``, and the fast start from the input register is not
touched. Every other way out of ``MAP_WAIT`` and ``MAP_WALK`` already waits
for the lookup's outcome (retry, walk or result), or gives the walk up with
``abandon`` and waits in ``MAP_DRAIN`` until no result of it can arrive.
The frame splitter already keeps a granted lookup when its request stops.
So no client makes a lookup while its walk is in flight, the record is
loaded only by the lookup that sent the walk, and a result reaches only
the lookup it belongs to. A lookup granted before its frame was discarded
still claims that frame's own range, as the frame's earlier segments
already did.

Two assertions state this in the RTL:

=========================================  ========================================
Assertion                                  Rule
=========================================  ========================================
``lookup_keeps_record`` (tracker, per      no lookup is granted to a client whose
client)                                    walk record is set
``result_to_lookup`` (inbound)             a result arrives only in ``MAP_WAIT``,
                                           ``MAP_WALK`` or ``MAP_DRAIN``
=========================================  ========================================

On the RTL before the fix ``lookup_keeps_record`` fails in both discarded
lookup cases. In ``test=discarded_lookup`` it first fails at cycle 254 (at
1,882,932 ps), in client 0 of drive port 0's tracker, when the next
header's lookup is granted while the discarded frame's walk is in flight.

A probe (copies of the bench in the build folder, not kept) held the next
header back by 0 to 5 and 8 cycles, in both cases, on the RTL before and
after the fix. The RTL before the fix had the assertions added. The table
below gives the outcome. "Ports" is the bench's own verdict, and the
assertion columns count failing cycles.

========  ==========  ==============  ==============  ==================  ==========
Case      Idle        Before: ports   Before:         Before:             After
          cycles                      record check    result check
========  ==========  ==============  ==============  ==================  ==========
same tag  0, 2, 4, 8  FAIL            6 to 10         0                   PASS
same tag  1, 3, 5     PASS            7 to 9          1                   PASS
171       all         FAIL (hang)     1,081 to 1,085  0                   PASS
========  ==========  ==============  ==============  ==================  ==========

With 1, 3 and 5 idle cycles the stale result arrives in ``MAP_PRESENT`` at
cycle 273 and is ignored, so the ports pass and only the assertions show
the lost claim. After the fix every probe passed with no assertion firing.

The Planet-SGDMA specification states the rule in section 4.2 and records
the change in section 9.7. The second case, ``test=discarded_lookup_other_tag`` (``make
discarded-lookup-other-tag``), sends tag 171's first frame as the next
frame. It confirms in simulation the route that had been found only by
reading: before the fix, the record stayed set and the frame was never
placed (``tag 171 end never completed``).

3 Runs
======

Each sign-off run used its own output folder and four jobs, one at a time.
The table below gives the runs before and after the fix. The "before"
figures of the sign-off runs are those of the landed bench.

============================================  ===================  ===================
Run                                           Before               After
============================================  ===================  ===================
``make discarded-lookup``                     FAIL                 PASS
``make discarded-lookup-other-tag``           FAIL                 PASS
slice ``lock,design,bench,coverage``          PASS                 PASS
slice lines / branches                        98.787 % / 97.665 %  98.787 % / 97.665 %
slice twelve runs (``rtl_simulation_s``)      20.7 s               21.9 s
top ``lock,design,bench,coverage``            PASS                 PASS
top lines / branches                          98.837 % / 97.994 %  98.837 % / 97.994 %
top twelve runs (``rtl_simulation_s``)        21.0 s               23.6 s
slice mutants, all / control                  27 of 30, 19 of 20   27 of 30, 19 of 20
top mutants, all / control                    26 of 30, 19 of 20   26 of 30, 19 of 20
inbound / outbound rate, header latency       99.2 %, 98.5 %, 11   99.2 %, 98.5 %, 11
slice synthesis, cells                        27,105               27,114
slice synthesis, area (um2)                   520,213.9            520,694.1
============================================  ===================  ===================

.. code-block:: text

   slice:  PASS  design       14 of 14 items passed, 1 s
           PASS  bench        15 of 15 items passed, 459 s
           PASS  coverage     3 of 3 items passed, 460 s
   top:    PASS  design       14 of 14 items passed, 2 s
           PASS  bench        17 of 17 items passed, 480 s
           PASS  coverage     7 of 7 items passed, 487 s
   figures: bench_inbound_rate_pct=99.2 bench_outbound_rate_pct=98.5 bench_header_latency_cycles=11
   slice:  PASS  mutants      2 of 2 items passed, 593 s
   top:    PASS  mutants      2 of 2 items passed, 1055 s

The survivors are the same as before, slice 2, 21, 26 and 94, and top 2,
5, 12, 16 and 105. No assertion of the RTL fired in the twelve runs at
either level. The top's bench run and both mutant runs peaked at 4.3 to
4.7 GB in their largest process (the slice's bench run was not metered).

The term's path reaches the walk request flops of ``el_req`` through the
tracker's compare. Static timing of the two synthesized slice netlists at
the slow corner, with ideal clocks and without wires, gives the slacks
below. They are estimates, before placement.

============================================  ===========  ===========
Paths (setup slack, ns)                       Before       After
============================================  ===========  ===========
worst into the ``el_req`` flops               1.43         1.41
from ``map_state``, port 0 / port 1           2.21 / 2.25  2.36 / 2.17
from ``slot_discard``, port 0 / port 1        2.21 / 2.30  2.38 / 2.28
============================================  ===========  ===========

The simulator's runs of the twelve cases (``make sim-rtl``), ``make model``
(every protocol model and the tracker depth 2 case, 17 minutes, 0.6 GB) and
``make mutant-proofs`` pass, and every patch in ``tests/faults`` still
applies.

4 Not run
=========

The added term's timing was first checked only on the synthesized netlist.
The layouts of the fixed RTL were then built as runs slice-19 and top-14,
which pass sign-off's slack and electrical checks (slice +0.269 /
+0.093 ns, top +0.247 / +0.071 ns) and the own flat timing and clock
checks, and CI's equivalence of the placed slice against the RTL passed.
Gate-level simulation, the fault configuration and the whole sign-off were
not run on them. The two discarded lookup cases ran in the simulator only,
outside the sign-off bench, which already has its twelve runs.
