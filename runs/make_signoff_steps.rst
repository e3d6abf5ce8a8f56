.. ============================================================================
.. make_signoff_steps.rst
.. One make signoff from a clean checkout: order, times and memory
.. ============================================================================

================================
Whole sign-off from a clean tree
================================

The top's whole run on run top-09 ended ``SIGNOFF FAIL`` without judging
its DRC or LVS. One of its three DRC sessions was stopped by the system for
lack of memory while the own checks ran beside it, and its LVS started
before the slice's run had written the report that shows the slice clean.
Both were faults of the order in which the work was started, so
``make signoff`` now fixes that order:

1. the slice to GDS, with its timing views and abstract;
2. the top to GDS;
3. the slice's sign-off run, with the own checks beside it;
4. the top's run, alone, once the slice's has printed ``SIGNOFF PASS``.

Each step runs under ``scripts/step_meter.py``, which sums the resident
memory of all processes of the step every five seconds and writes the
step's wall time and peak, and the machine's, to
``build/signoff-status/steps.csv``.

1 Run
=====

``make signoff THREADS=8`` ran on a clean checkout of commit cd5a86b, with
an empty build folder, on this machine (15 cores, 47 GiB), at the default
``--record``. Nothing else large ran beside the top's run. The layouts came
out as runs slice-16 and top-09, and the verdicts were these:

::

    SIGNOFF PASS sgdma_slice: 29 passed; not applicable: frozen, rebuilt,
      levels, faults, record
    FAIL  lvs          12 of 13 items passed, 2586 s
          fail pending/*: nothing fails under the pending row sgdma_top:lvs:
          remove the row
    FAIL  drc          3 of 4 items passed, 3181 s
          fail pending/*: nothing fails under the pending row sgdma_top:drc:
          remove the row
    PASS  routing      6 of 6 items passed
    SIGNOFF FAIL sgdma_top (not signed off): 28 passed; failed: drc, lvs;
      not applicable: frozen, rebuilt, faults, record

The table gives each step as the meter wrote it (times in UTC on
2026-12-21, memory in GiB).

The table was copied from ``build/signoff-status/steps.csv``, which
``scripts/step_meter.py`` wrote during the run.

====================  ========  ========  =========  ==========  ===========  ====
Step                  Start     End       Seconds    Peak, step  Peak, all    Exit
====================  ========  ========  =========  ==========  ===========  ====
layout-slice          08:08:57  08:10:08         71         0.8          1.6     0
layout-top            08:10:08  08:12:33        145         1.9          4.9     0
check-scan-shift      08:12:33  08:13:22         48         0.5          8.7     0
check-four-state      08:13:22  08:13:52         30         0.4         10.0     0
check-flat-timing     08:13:52  08:16:11        139         1.7         15.8     0
check-clock-spread    08:16:11  08:16:33         22         1.5         10.3     0
check-utilization     08:16:33  08:16:34          1         0.0          9.5     0
check-supply-em       08:16:34  08:22:31        357         3.7         21.5     0
check-supply-ir       08:22:31  08:22:59         28         2.3         16.3     0
sgdma_slice           08:12:33  08:46:38      2,045        10.5         30.3     0
check-antenna-strict  08:22:59  09:53:34      5,435         7.1         30.8     0
sgdma_top             09:53:35  13:36:07     13,353        33.1         41.1     1
====================  ========  ========  =========  ==========  ===========  ====

The slice's run passed, so the top's run started once the own checks had
ended. In it every check that judges the design passed: drc (the kit's
main rules, 3 of 3 design items) and lvs (12 of 12) with the slice's
passing run in place, slack in all four modes at three corners (setup
+0.043 ns, hold +0.049 ns, as before), routing, antenna, the clock, sdc,
constrained and exceptions audits, and the rest. Its only failing items
were the two ``signoff/pending`` rows that had listed the earlier lost drc
and lvs results: a row under which nothing fails must be removed, and the
run was made on a checkout that still held them. Both rows are removed,
so the same run on the current rows would have nothing left open. Its
exit status 1 is that of ``SIGNOFF FAIL``. Every own check passed, with
the figures of ``signoff.rst``, section 3.

The top's step peaked at 33.1 GiB, its DRC sessions with the run's own
Python process (14 GiB), and the machine at 41.1 GiB. The slice's step and
the own checks beside it peaked at 30.8 GiB together.

2 Where the time goes
=====================

The whole run took 5 h 27 min from the first layout step to the end of
the top's run. The layouts took 4 minutes; the layout tool replays a stage
whose inputs are unchanged within seconds, and builds anew in a few
minutes. The slice's run took 34 minutes and the top's 3 h 43 min. Of the
top's run, DRC took about 27 minutes (it ran on 8 cores) and the timing
audits most of the rest: sign-off runs them one mode at a time, about 36
minutes a mode on one core each, ending 3 h 34 min into the run.

The strict antenna check ran in the own checks' single lane on that
commit, so the top's run waited for it (90 minutes on 4 threads) although
the slice's run had passed after 34 minutes. From commit d04e8db the
antenna check runs in a lane of its own on 8 threads beside the slice's
run and the other own checks, so the top starts when the longer of the
slice's run and that check ends.

3 Later runs
============

The layouts of the current flow at the release commit (runs slice-17 and
top-10) had their whole run as the release's rebuild, which passed at both
levels in 4 h 07 min with every own check (``release_1_0.rst``). The top's
run took 2 h 57 min there, and the strict antenna check, now in its own
lane on 8 threads, 66 minutes beside the slice's run.
