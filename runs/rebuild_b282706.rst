.. ============================================================================
.. rebuild_b282706.rst
.. The clean rebuild of commit b282706: the slice signed off, the top's run
.. not made, and the runs made in its place
.. ============================================================================

===============================
Clean rebuild of commit b282706
===============================

Commit b282706 carries the RTL fix of design review S25 and the flow
changes since release 1.0; the commits after it change only records, the
README and one script of records. ``make signoff THREADS=8`` ran on a clean
checkout of it, with an empty build folder, from 22:20 UTC on 2026-12-21.
The layouts match runs slice-19 and top-14: the slice's sign-off slack
(+0.269 / +0.093 ns), the top's flat skew (0.385 ns) and the top's flat
functional slack (+0.200 / +0.103 ns) are the figures recorded for those
runs. The build of those runs was lost with an earlier machine, so the
files were not compared.

The slice is signed off at this commit and every own check passed. The top
has no verdict at this commit: its run was stopped at its start, for the
reason given in section 1. Release 1.0 remains the last release whose two
levels are signed off.

1 Time on this machine
======================

The rebuild's machine (15 cores of 2.0 GHz, 47 GiB) ran every step
about twice as long as the machine of release 1.0 did (``release_1_0.rst``,
section Steps):

=====================  ============  ==========  =====
Step                   Release 1.0   This run    Ratio
=====================  ============  ==========  =====
layout-slice           98 s          213 s       2.2
layout-top             185 s         528 s       2.9
sgdma_slice            1,494 s       2,997 s     2.0
check-antenna-strict   3,947 s       8,039 s     2.0
sgdma_top              10,607 s      not run
=====================  ============  ==========  =====

At that ratio the top's run would take about 21,000 s (5.9 h). Most of it
goes to the ``clocks`` check's audit of each mode's ports: that check
alone took 9,435 s on run top-13 (``runs/top_clock_balance.rst``, section
4), against the top's whole run of 10,607 s at release 1.0. It
would have started at 00:46, once the strict antenna check had ended, and
could not have ended within the working day. It was therefore stopped two
seconds after it started (exit 143 in the step table), and ``make
signoff`` exited 1 with ``failed sgdma_top``. The hours went to the runs
of section 4, which each end within the day: the top's decks beyond the
release bar, the slice's ``--release`` run, the fault configuration and
the protocol models.

The whole of ``make signoff`` would take about 9 h on this machine: 12
minutes of layout, 2 h 14 min of the strict antenna check (beside which
the slice's run and the other own checks end), and the top's run. What sets
the time is the sign-off command's own checks of the top, which the
project does not change. The strict antenna check, given eight threads,
was seen at one core's load each time it was looked at: it runs in
KLayout's deep mode, which keeps each net whole across the merged GDS, and
its thread setting serves the tiled mode, which would cut nets at tile
edges. Starting the top's run as soon as the slice's has passed would save up to 84 minutes here, but puts the antenna check
(7.4 GiB) beside the top's DRC (34.2 GiB at release 1.0), the collision
that ``make signoff`` was ordered to avoid; it was not changed.

2 Figures of the rebuild
========================

The tables were printed by ``scripts/release_figures.py BUILD sgdma_slice``
from the rebuild's build folder. The verdict, slack, gate-level and bench
tables hold the slice only; the own checks cover both levels.

Verdicts
--------

    SIGNOFF PASS sgdma_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

===========  =======  ======  ======  ===
Level        Verdict  Passed  Failed  N/A
===========  =======  ======  ======  ===
sgdma_slice  PASS     29      0       5
===========  =======  ======  ======  ===

Own checks
----------

====================  ======
Own check             Result
====================  ======
check-scan-shift      pass
check-four-state      pass
check-flat-timing     pass
check-clock-spread    pass
check-utilization     pass
check-supply-em       pass
check-supply-ir       pass
check-antenna-strict  pass
====================  ======

Steps
-----

====================  ========  ========  =======  ==========  =========  ====
Step                  Start     End       Seconds  Peak, step  Peak, all  Exit
====================  ========  ========  =======  ==========  =========  ====
layout-slice          22:20:08  22:23:41  213      0.9         1.3        0
layout-top            22:23:41  22:32:29  528      2.0         2.3        0
check-scan-shift      22:32:29  22:33:49  80       1.2         6.3        0
check-four-state      22:33:49  22:34:40  51       0.3         7.9        0
check-flat-timing     22:34:40  22:38:01  201      1.7         14.3       0
check-clock-spread    22:38:02  22:38:23  22       1.6         11.2       0
check-utilization     22:38:24  22:38:24  1        0.0         10.2       0
check-supply-em       22:38:25  22:52:16  832      4.5         18.0       0
check-supply-ir       22:52:17  22:52:58  41       2.2         17.4       0
sgdma_slice           22:32:29  23:22:26  2,997    11.1        17.7       0
check-antenna-strict  22:32:29  00:46:28  8,039    7.4         38.6       0
sgdma_top             00:46:28  00:46:30  2        0.0         28.1       143
====================  ========  ========  =======  ==========  =========  ====

Slack
-----

=======  ======  ===========  ==========
Mode     Corner  Slice setup  Slice hold
=======  ======  ===========  ==========
func     slow    +0.269       +0.293
func     typ     +1.182       +0.183
func     fast    +1.689       +0.093
shift    slow    +16.939      +0.293
shift    typ     +18.127      +0.183
shift    fast    +18.791      +0.093
mbist    slow    +0.269       +0.293
mbist    typ     +1.182       +0.183
mbist    fast    +1.689       +0.093
capture  slow    +16.939      +0.293
capture  typ     +18.127      +0.183
capture  fast    +18.791      +0.093
=======  ======  ===========  ==========

Supply at 1.25 times
--------------------

===========  ====  ========  ============================  =======
Level        Rail  EM ratio  Worst segment                 Drop, %
===========  ====  ========  ============================  =======
sgdma_slice  VDD   0.426     Metal1 rail (656.40, 729.54)  0.115
sgdma_slice  VSS   0.415     Metal1 rail (637.50, 725.76)  0.108
sgdma_top    VDD   0.429     Metal1 (808.42, 2755.62)      0.583
sgdma_top    VSS   0.419     TopMetal2 (14.00, 4067.56)    0.604
both levels  VDD                                           0.698
both levels  VSS                                           0.712
===========  ====  ========  ============================  =======

    sgdma_slice: power at the workload 29.06 mW, scaled by 1.25
    sgdma_top: power at the workload 155.23 mW, scaled by 1.25

Gate-level runs
---------------

===========  =====================  ======  =====================================
Level        Item                   Status  Text
===========  =====================  ======  =====================================
sgdma_slice  synth/test=mbist       pass    passes from seed1, seed2, seed3, ones
sgdma_slice  synth/test=reset_port  pass    passes from seed1, seed2, seed3, ones
sgdma_slice  synth/test=registers   pass    passes from seed1, seed2, seed3, ones
sgdma_slice  final/test=mbist       pass    passes from seed1, seed2, seed3, ones
sgdma_slice  final/test=reset_port  pass    passes from seed1, seed2, seed3, ones
sgdma_slice  final/test=registers   pass    passes from seed1, seed2, seed3, ones
===========  =====================  ======  =====================================

Bench
-----

============================  ======
Figure                        Slice
============================  ======
bench_inbound_rate_pct        99.2
bench_outbound_rate_pct       98.5
bench_header_latency_cycles   11
bench_workload_axi_rate_gbps  32.65
rtl_simulation_s              36.346
============================  ======

3 Own checks of the top
=======================

The own checks read the top's routed layout of this build:

* flat timing, slow and fast corners: functional setup +0.200 ns and hold
  +0.103 ns, shift and capture hold +0.103 ns, every mode passes;
* clock spread: insertion 3.563 ns (limit 5.1 ns), skew 0.385 ns over all
  37,327 registers (limit 0.6 ns), 0.356 ns over the slices' registers;
* scan shift: 20 chains shift through, the top's four of 2,698 cells and
  the slices' sixteen of 1,668 or 1,669;
* four-state: 65 control outputs of the top and 25 of the slice known after
  the first reset and after each reset pulsed alone;
* strict antenna: no violation on the top's merged GDS.

4 Runs in place of the top's
============================

Four runs used the hours in which the top's run would have run. Each ran
on the rebuild's build folder with its own output folder, and the times
are UTC.

Slice release run
-----------------

The slice's ``--release`` run compares its figures with those that the
``--record`` run had written to ``runs/signoff.csv``. It ran from 00:47 to
02:01 (4,431 s) beside the top's decks and the protocol models:

::

    signoff run signoff/sgdma_slice.toml --release -j 4 --out build/signoff/sgdma_slice_release
    PASS  drc          3 of 3 items passed, 1835 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sgdma_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

Fault configuration
-------------------

``signoff/sgdma_slice_faults.toml`` plants each listed fault and requires
the bench to fail on it. It ran from 23:22 to 00:33:

::

    signoff run signoff/sgdma_slice_faults.toml --only faults -j 2 --out build/signoff/faults
    PASS  faults       7 of 7 items passed, 4254 s

Protocol models
---------------

``make model`` ran from 00:37 to 01:06 and exited 0: the seven
configurations of the walk, tag and pipeline models found no error, each
finding variant failed with its expected message, and the slice at tracker
depth 2 placed its held frame 201 cycles after it was queued while the copy
with rule P7 broken failed on ``unexpected error log entry REPLACED port 0
tag 181``. Its first start, at 00:33, stopped at once because the machine
lacked the Rumur model checker; the README now names it among what the
project needs.

Decks of the top
----------------

The kit's extra DRC rules and density rules ran on the top's GDS of this
rebuild from 23:21, on their own output folder. Their result is in
``runs/decks_beyond_release.rst``, section 3.

5 Not run
=========

The top's ``--record`` and ``--release`` runs were not run at this commit
(section 1), so the top's rows of ``runs/signoff.csv`` are still those of
release 1.0 (run top-10); the slice's rows are this rebuild's. No netlist
of the top was simulated at gate level at this commit, and the top's
sign-off DRC, LVS, equivalence, mutant and coverage checks did not run on
it.
