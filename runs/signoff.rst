.. ============================================================================
.. signoff.rst
.. Sign-off runs of the released layouts and the own checks
.. ============================================================================

=======================
Sign-off of the design
=======================

The sign-off command ran on the slice and then on the top, each a whole run
in the modes ``func``, ``shift``, ``mbist`` and ``capture`` at the slow,
typical and fast corners, with ``--record``. The design is the RTL after
the tracker fix of review finding S15, laid out as runs slice-16 and
top-09. Both levels were rebuilt from a clean checkout of commit a00a6e8,
whose RTL, constraints, flow and bench are those of commit ba3ee7c, and
gave the same layouts and figures. The figures are in
``runs/signoff.csv``. The kit's extra DRC rules were left out at both
levels, as a release of over 10,000 cells leaves them out; they ran once on
the slice's first routed layout, for 51 minutes, and passed.

Commit fb9b33f then added three bench cases for protocol rules P2, P4 and
P12 (section 4). With that bench, on the same layouts, the slice's whole
run passed again with the same figures, and the top's design, bench,
coverage, mutants and gatesim checks passed (``--only``), with 98.8% of
lines and 98.0% of branches covered and the same mutant counts.

A later ``make signoff`` from a clean checkout of commit cd5a86b rebuilt
the same layouts and ran both levels in the fixed order, with the own
checks beside the slice's run: the slice passed again, and the top's run
passed every check that judges the design, drc and lvs among them
(``make_signoff_steps.rst``).

1 Slice
=======

The slice's run ended ``SIGNOFF PASS``: 28 checks passed, and frozen,
rebuilt, levels, goals and faults had nothing to judge. Its mutant draw
catches 26 of 30 over all modules and 17 of 20 in control logic.

The table gives the worst setup and hold slack of each mode and corner in
the slack check (ns). Shift and capture run at the 40 ns test clock.

========  ==================  ========  =======
Mode      Corner              Setup     Hold
========  ==================  ========  =======
func      slow_1p08V_125C     0.267     0.342
func      typ_1p20V_25C       1.182     0.208
func      fast_1p32V_m40C     1.696     0.094
shift     slow_1p08V_125C     16.745    0.342
shift     fast_1p32V_m40C     18.721    0.094
mbist     slow_1p08V_125C     0.267     0.342
mbist     fast_1p32V_m40C     1.696     0.094
capture   slow_1p08V_125C     16.745    0.342
capture   fast_1p32V_m40C     18.721    0.094
========  ==================  ========  =======

Other figures of the run: power 24.70 mW at the workload, clock latency
1.869 ns and skew 0.231 ns, 60,288 timed endpoints, 8 exceptions over 32
endpoints, DRC and LVS clean, 98.8% of lines and 97.7% of branches
covered, gate-level simulation of all twelve runs on the synthesized and
final netlists from three random starts and all ones, and equivalence of
both netlists with the RTL (``scan_en`` held at 0).

The four survivors of the slice's draw are 2 (an MBIST phase that is
always the same before ENABLE), 21 (an acknowledge offered one cycle
earlier, still after the top has taken the request ahead of it), 23 (the
turn between the two ports' walks) and 26 (the inbound mapper counted as
stuck one cycle early), each judged by reading the RTL to change no output
that the specification defines. A bench case that measures the turn between
the two ports' element fetches caught the same change as 23 on the frozen
RTL's mutant netlist. It needs a thirteenth bench run, which the sign-off
command does not take, and a rule on the turn that the specification does
not state, so it is not part of the bench.

2 Top
=====

The top's whole run (``signoff run signoff/sgdma_top.toml --record -j 8``)
on run top-09 took 3 hours 51 minutes and ended ``SIGNOFF FAIL``: 28
checks passed, and drc and lvs failed without a result on the design.

* One of the three DRC sessions was stopped by the system for lack of
  memory (``klayout exited with -9``, at rule AFil.c), because the
  project's own checks had been started beside the run. The other two
  found nothing.
* The LVS check began before the slice's own run had ended, so it found
  no passing run of the slice to stand for the slice's inside
  (``nothing shows that this macro is clean``). The other 12 items passed.

Each of the two checks was then run alone on the same GDS, with the
slice's passing run in place, in a folder of its own:

==========================================  ==========================
Run                                         Result
==========================================  ==========================
``--only drc -j 1 --out .../top_drc``       drc 3 of 3 items passed
``--only lvs -j 4 --out .../top_lvs``       lvs 12 of 12 items passed
==========================================  ==========================

These checks passed in the whole run:

==============  ==========================================================
Checks          Result
==============  ==========================================================
function        lock, design, bench (17 items), coverage (98.6% of lines,
                97.7% of branches), mutants (26 of 30 and 18 of 20),
                gatesim (24 runs)
logic           size, structure, equiv, rtl, crossings (16 items)
layout          placement, macros (15 items), grid, routing, antenna,
                power, ir (7.5 mV, 0.63%)
timing          parasitics, electrical (37 items), slack (90 of 90 items in
                every mode and corner), corners (18 items), clocks (32
                items), sdc (40 items), constrained (33 items), exceptions
project         levels, goals
==============  ==========================================================

The four timing audits, which the clocks, sdc, constrained and exceptions
checks share, ran one mode at a time from 70 to 229 minutes into the run,
33 to 49 minutes each. The run's power at the workload is 132.2 mW,
its clock latency 4.709 ns and skew 0.219 ns, over 114,846 timed endpoints.
Both whole-run misses stand in ``signoff/pending`` until one whole run of
the top passes drc and lvs together.

The table gives the worst setup and hold slack of each mode and corner in
the slack check's reports (ns).

========  ==================  ========  =======
Mode      Corner              Setup     Hold
========  ==================  ========  =======
func      slow_1p08V_125C     0.043     0.394
func      typ_1p20V_25C       1.649     0.224
func      fast_1p32V_m40C     2.268     0.100
shift     slow_1p08V_125C     5.251     0.316
shift     fast_1p32V_m40C     7.938     0.049
mbist     slow_1p08V_125C     0.043     0.394
mbist     fast_1p32V_m40C     2.268     0.100
capture   slow_1p08V_125C     5.251     0.316
capture   fast_1p32V_m40C     7.938     0.049
========  ==================  ========  =======

The worst setup path runs in the context manager, from ``check_tag[1]`` to
a response's host address register, at +0.043 ns. The flow's own timer and
the project's flat timing read +0.214 ns for the worst path; sign-off times
the slow corner with maximum RC (the extraction's capacitance times 1.12).

The top's mutant draw catches 26 of 30 and 18 of 20. Its six survivors
(2, 5, 12 and 16 of all, 103 and 105 of control) change no output that the
specification defines: a retired slot's flags that the next frame clears, a
MBIST phase that is always the same before ENABLE, a command queue entry
written half a cycle early with the same data, the order of done log
entries across slices, ``dpN_xdone_error`` while ``dpN_xdone_valid`` is
low, and an acknowledge that only ever answers a command of a valid tag.

The earlier whole run of the top on run top-08 (frozen RTL, commit
09e9113) passed every check it reached, drc and lvs among them, before it
was stopped for the tracker fix; its audit had run for an hour on one
mode.

3 Own checks
============

The project's own checks ran on the same layouts, after the rebuild.
Their reports are in ``build/<level>/own/``.

==========================  ======  =====================================================
Check                       Result  Figures
==========================  ======  =====================================================
scan shift                  pass    4 slice chains of 1,668 to 1,669 cells; 20 top chains,
                                    the top's own of 5,314, 5,313, 70 and 95 cells
four-state reset            pass    25 slice and 65 top control outputs known after reset
flat timing, slice          pass    every mode; func setup +0.319 ns (slow), hold +0.110 ns
                                    (fast)
flat timing, top            pass    every mode; func setup +0.214 ns (slow), hold +0.108 ns
                                    (fast); shift and capture hold +0.237 ns (slow) and
                                    +0.028 ns (fast)
clock insertion and skew    pass    insertion 3.572 ns; skew 0.262 ns across the slices'
                                    registers, 0.302 ns with the top's own
slice utilization           pass    54.9% (cells without fill plus SRAMs over the core)
supply EM                   pass    worst 0.58 (slice) and 0.59 (top) of the limit, all on
                                    Metal1 rails
supply IR at 1.25 times     pass    slice 0.42% and 0.42%, top 0.68% and 0.62%, both
                                    levels 1.10% and 1.04% (VDD, VSS)
strict antenna, top GDS     pass    0 violations; the kit's antenna rules with no credit
                                    for a diode that a partial net reaches only through
                                    an upper layer (87 minutes on 4 threads)
==========================  ======  =====================================================

The supply checks take the power of the workload's RTL simulation, renamed
onto the final netlists: 28.4 mW a slice and 151.4 mW for the whole design
at the typical corner. Only the registers and ports come from the dump
(about 7% of the slice's pins and 12% of the top's); the timer carries the
activity through the logic.

The slice's drop and EM ratio rose from 0.25% and 0.49 (run slice-15) to
0.42% and 0.58 (run slice-16), both well inside their limits. Both worst
points sit on the Metal1 rails beside a frame buffer SRAM. The cause of the
rise was not analysed.

4 Open items and weaknesses
===========================

These items are known and not closed. None fails a sign-off check, and
the discarded lookup fails an own case.

* The bench catches each of protocol rules P2, P3, P4 and P12 when it is
  broken in the RTL, P2, P4 and P12 only on assertions inside the RTL,
  which are absent from gate-level simulation. The configuration
  ``signoff/sgdma_slice_faults.toml`` plants the four patches of
  ``tests/faults`` one at a time: the end_abort run fails on P2 and P3, the
  tracker run on P4 and P12. The P2 and P12 cases sweep their race over a
  few cycles and meet it in a few rounds, and the bench does not report a
  sweep that no longer meets it. Rule P7 broken fails the tracker run at
  the ports (``bench_faults_and_discarded_lookup.rst``).
* The inbound mapper presented the lookup of a frame discarded in that
  cycle, and the walk's result could be taken for the next frame, which
  stalled the AXI write channel (``make discarded-lookup``). The RTL after
  release 1.0 fixes it (``discarded_lookup_fix.rst``); the layouts of this
  record still hold the fault.
* The slice's sign-off runs give 23.8 s to 26.3 s for the bench's twelve
  runs (figure ``rtl_simulation_s``), but on a fully loaded machine they
  have taken up to 41 s of CPU, against the sign-off command's advice of
  40 s together.
* The kit's extra DRC rules have run once, on the first routed slice; the
  top's spine has not been checked against them. Density is not checked.
* Activity for the supply checks comes from the RTL dump of registers and
  ports only; the timer propagates it through the logic.
* The top's post-tree global route stays over the adjusted capacity on many
  edges (all with free tracks); detailed routing closes with 0 markers.
