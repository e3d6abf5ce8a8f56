.. ============================================================================
.. release_1_1.rst
.. Clean rebuild and sign-off of release 1.1
.. ============================================================================

=====================
Release 1.1 rebuild
=====================

Release 1.1 is commit c1835d9. It carries the RTL fixes of review findings
S25 and S28 to S31 (``discarded_lookup_fix.rst``, ``design_faults.rst``)
and the flow of commit b282706. A clean checkout of it, with an empty
build folder, was built and signed off from 22:51 UTC on 2026-12-22 on a
machine of 15 cores and 47 GiB. The layouts came out as runs slice-20 and
top-15, the same files as the layouts of the same RTL made earlier that
evening (final DEF of the top with the same checksum).

Both levels are signed off: ``SIGNOFF PASS`` at ``sgdma_slice`` (29
checks) and at ``sgdma_top`` (30 checks), with ``--record``, and every
own check passed. The slice's ``--release`` run passed too (section 2).

1 How the run went
==================

``make signoff THREADS=8`` built both levels (steps 1 and 2) and started
step 3: the slice's sign-off run, the strict antenna check in a lane of its
own, and the short own checks one at a time. On this machine the layouts
took 1.25 to 1.5 times as long as on release 1.0's, and at that ratio the
top's run, which ``make signoff`` starts only once the antenna check has
ended, would have ended after the working day.

The top's run needs only the slice's run to have passed (its ``lvs`` and
``levels`` checks read the slice's report). So make was stopped at 23:03,
with the slice's run, the antenna check and the supply EM check running,
and a script waited for the slice's verdict and then started the top's run
with the command and step meter that ``make signoff`` uses::

    python3 scripts/step_meter.py --csv build/signoff-status/steps.csv --name sgdma_top \
        --log build/signoff-status/sgdma_top.log -- signoff run signoff/sgdma_top.toml -j 8 --record

Stopping make ended the shell of the short own checks' lane after
``check-supply-em`` had started. That check ran to its end, and its exit
status was taken from the step table; ``check-supply-ir``, the last of the
lane, was then run by hand through the same meter. The slice's lane and the
antenna lane went on as started.

The top's run started at 23:26, once the slice's had passed, and ran beside
the strict antenna check until 00:01. The antenna check was given an
out-of-memory score of 1000, so that it, not the top's DRC, would be
stopped if memory ran out. The machine's peak was 41.8 GiB while both ran
(step table), and nothing was stopped. The top's run ended ``SIGNOFF PASS``
at 02:31 after 11,115 s, with a peak of 34.3 GiB. From the start of the
layouts to the top's verdict the rebuild took 3 h 40 min.

2 Figures of the rebuild
========================

The tables were printed by ``scripts/release_figures.py BUILD`` from the
rebuild's build folder. The step table holds the top's run as the script
above metered it, and ``check-supply-ir`` as run by hand.

Verdicts
--------

    SIGNOFF PASS sgdma_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS sgdma_top: 30 passed; not applicable: frozen, rebuilt, faults, record

===========  =======  ======  ======  ===
Level        Verdict  Passed  Failed  N/A
===========  =======  ======  ======  ===
sgdma_slice  PASS     29      0       5
sgdma_top    PASS     30      0       4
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
layout-slice          22:51:13  22:53:16  123      0.9         7.3        0
layout-top            22:53:16  22:57:59  283      2.0         8.4        0
check-scan-shift      22:57:59  22:59:01  62       0.8         12.5       0
check-four-state      22:59:01  22:59:41  40       0.3         13.7       0
check-flat-timing     22:59:41  23:01:58  136      1.6         20.3       0
check-clock-spread    23:01:58  23:02:15  17       1.6         18.2       0
check-utilization     23:02:15  23:02:16  1        0.0         16.5       0
check-supply-em       23:02:16  23:10:06  470      4.7         29.2       0
check-supply-ir       23:10:12  23:10:35  23       2.1         27.3       0
sgdma_slice           22:57:59  23:25:59  1,680    11.3        29.3       0
check-antenna-strict  22:57:59  00:01:48  3,828    8.6         41.8       0
sgdma_top             23:26:06  02:31:21  11,115   34.3        42.0       0
====================  ========  ========  =======  ==========  =========  ====

Slack
-----

=======  ======  ===========  ==========  =========  ========
Mode     Corner  Slice setup  Slice hold  Top setup  Top hold
=======  ======  ===========  ==========  =========  ========
func     slow    +0.267       +0.327      +0.411     +0.380
func     typ     +1.178       +0.207      +1.701     +0.225
func     fast    +1.685       +0.099      +2.329     +0.127
shift    slow    +17.437      +0.327      +6.671     +0.380
shift    typ     +18.316      +0.207      +7.979     +0.198
shift    fast    +18.816      +0.099      +8.672     +0.093
mbist    slow    +0.267       +0.327      +0.411     +0.380
mbist    typ     +1.178       +0.207      +1.701     +0.225
mbist    fast    +1.685       +0.099      +2.329     +0.127
capture  slow    +17.437      +0.327      +6.671     +0.380
capture  typ     +18.316      +0.207      +7.979     +0.198
capture  fast    +18.816      +0.099      +8.672     +0.093
=======  ======  ===========  ==========  =========  ========

Supply at 1.25 times
--------------------

===========  ====  ========  =============================  =======
Level        Rail  EM ratio  Worst segment                  Drop, %
===========  ====  ========  =============================  =======
sgdma_slice  VDD   0.393     Metal1 rail (656.40, 11.34)    0.115
sgdma_slice  VSS   0.369     Metal1 rail (637.50, 1292.76)  0.101
sgdma_top    VDD   0.319     TopMetal2 (14.00, 4097.56)     0.546
sgdma_top    VSS   0.411     TopMetal2 (14.00, 4067.56)     0.583
both levels  VDD                                            0.661
both levels  VSS                                            0.684
===========  ====  ========  =============================  =======

    sgdma_slice: power at the workload 28.25 mW, scaled by 1.25
    sgdma_top: power at the workload 152.15 mW, scaled by 1.25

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
sgdma_top    synth/test=mbist       pass    passes from seed1, seed2, seed3, ones
sgdma_top    synth/test=reset_port  pass    passes from seed1, seed2, seed3, ones
sgdma_top    synth/test=registers   pass    passes from seed1, seed2, seed3, ones
sgdma_top    final/test=mbist       pass    passes from seed1, seed2, seed3, ones
sgdma_top    final/test=reset_port  pass    passes from seed1, seed2, seed3, ones
sgdma_top    final/test=registers   pass    passes from seed1, seed2, seed3, ones
===========  =====================  ======  =====================================

Bench
-----

============================  ======  ======
Figure                        Slice   Top
============================  ======  ======
bench_inbound_rate_pct        99.2    99.2
bench_outbound_rate_pct       98.5    98.5
bench_header_latency_cycles   11      11
bench_workload_axi_rate_gbps  32.65   32.65
rtl_simulation_s              23.395  22.876
============================  ======  ======

Slice release run
-----------------

The slice's ``--release`` run compares its figures with those that the
``--record`` run had written to ``runs/signoff.csv``. It ran on the
rebuild's build folder with its own output folder, from 00:57 to 01:38
(2,421 s), beside the top's run:

::

    signoff run signoff/sgdma_slice.toml --release -j 4 --out build/signoff/sgdma_slice_release
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS sgdma_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

3 Own checks of the top
=======================

The own checks read the top's routed layout of this build:

* flat timing, slow and fast corners: functional setup +0.181 ns and hold
  +0.110 ns, shift hold +0.082 ns and capture hold +0.082 ns, every mode
  passes;
* clock spread: insertion 3.677 ns (limit 5.1 ns), skew 0.402 ns over all
  37,431 registers (limit 0.6 ns), 0.301 ns over the top's own 10,707;
* scan shift: 20 chains shift through, the top's four of 2,718 cells and
  the slices' sixteen of 1,668 or 1,671;
* four-state: 65 control outputs of the top and 25 of the slice known after
  the first reset and after each reset pulsed alone;
* strict antenna: no violation on the top's merged GDS.

4 Not run
=========

* The top's ``--release`` run.
* ``signoff/sgdma_slice_faults.toml`` (7 of 7 on commit b282706) and
  ``make model`` (passed on commit b282706; the models are unchanged).
* The top's extra DRC rules and density, last run on run top-14
  (``decks_beyond_release.rst``).
* The bench cases added after the release (``make design-faults`` and the
  link-port model's check of open frames) are not part of this run's
  sign-off bench. CI runs them on every landing.
