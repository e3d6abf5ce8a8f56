.. ============================================================================
.. signoff.rst
.. Sign-off runs of the frozen design and the own checks
.. ============================================================================

==========================
Sign-off of the frozen RTL
==========================

``make signoff`` was run on a clean checkout of commit 9a29137 (RTL of
commit 203668a), with the layouts of runs slice-15 and top-07. It ran the
sign-off command on the slice and then the top, in the modes ``func``,
``shift``, ``mbist`` and ``capture`` at the slow, typical and fast corners,
and then the project's own checks. The figures went to ``runs/signoff.csv``
with ``--record``. The kit's extra DRC rules were left out at both levels,
as a release of over 10,000 cells leaves them out; they ran once on the
slice's first routed layout, for 51 minutes, and passed.

1 Slice
=======

The slice's run ended with 27 checks passed and its mutant draw failed
(22 of 30 caught where 26 are needed). With that draw listed as open, a
second whole run of the same layout ended ``SIGNOFF OPEN``: 28 passed, open
mutants. Bench cases added after the freeze (commit 5bc5043) raise the
draw to 25 of 30 (``signoff run signoff/sgdma_slice.toml --only
bench,mutants``); the five left change no output that the specification
defines, and stay listed in ``signoff/pending``.

The table gives the worst setup and hold slack of each mode and corner in
the slack check (ns). Shift and capture run at the 40 ns test clock.

========  ==================  ========  =======
Mode      Corner              Setup     Hold
========  ==================  ========  =======
func      slow_1p08V_125C     0.267     0.313
func      typ_1p20V_25C       1.165     0.187
func      fast_1p32V_m40C     1.664     0.084
shift     slow_1p08V_125C     17.784    0.313
shift     fast_1p32V_m40C     19.060    0.084
mbist     slow_1p08V_125C     0.267     0.313
mbist     fast_1p32V_m40C     1.664     0.084
capture   slow_1p08V_125C     17.784    0.313
capture   fast_1p32V_m40C     19.060    0.084
========  ==================  ========  =======

Other figures of the run: power 24.6 mW at the workload, 60,288 timed
endpoints, 8 exceptions over 32 endpoints, DRC and LVS clean, gate-level
simulation of all twelve runs on the synthesized and final netlists from
three random starts and all ones, and equivalence of both netlists with
the RTL (``scan_en`` held at 0).

2 Top
=====

The top's whole run was stopped by the machine's memory limit after its
power check, while its DRC was still running: 15 checks had passed (lock,
design, size, structure, equiv, bench, rtl, coverage, gatesim, mutants,
placement, grid, crossings, antenna, power), and LVS had ended in an error,
since it had started while the slice's second run had emptied the slice's
folder and found no record that the slice was clean. The remaining checks
were started again on the same layout, LVS alone
(``--only lvs --out build/final2/top_lvs``) and the rest together
(``--only drc,corners,parasitics,slack,clocks,electrical,sdc,constrained,
exceptions,ir,levels,record --record``). Both were still running when this
record was written, so the top's DRC, LVS, slack, clocks, electrical,
constraint and IR checks of the frozen layout have no result here. The
whole run of the top on commit 5e02bd7, before the protocol-rule RTL and
the widened top straps, passed DRC, LVS, parasitics, electrical, slack (90
of 90 items in every mode and corner) and corners.

``runs/signoff.csv`` holds the slice's figures, written by the slice's run
with ``--record``; the top's figures are not recorded yet.

The mutant draw of the top catches 26 of 30 and 18 of 20. Its six
survivors (2, 5, 12 and 16 of all, 103 and 105 of control) change no output
that the specification defines: a retired slot's flags that the next frame
clears, a MBIST phase that is always the same before ENABLE, a command
queue entry written half a cycle early with the same data, the order of
done log entries across slices, ``dpN_xdone_error`` while ``dpN_xdone_valid``
is low, and an acknowledge that only ever answers a command of a valid tag.

3 Own checks
============

``make signoff`` ran the project's own checks after the two levels. Their
reports are in ``build/<level>/own/``.

==========================  ======  =====================================================
Check                       Result  Figures
==========================  ======  =====================================================
scan shift                  pass    4 slice chains of 1,668 to 1,669 cells; 20 top chains,
                                    the top's own of 5,314, 5,313, 70 and 95 cells
four-state reset            pass    25 slice and 65 top control outputs known after reset
flat timing, slice          pass    func setup +0.286 ns, hold +0.118 ns (fast)
flat timing, top            fail    func and mbist pass (setup +0.332 ns, hold +0.118 ns);
                                    shift and capture miss hold by 0.068 ns (slow) and
                                    0.032 ns (fast) at the ``rp_*`` pins
clock insertion and skew    pass    insertion 3.338 ns; skew 0.242 ns across the slices'
                                    registers, 0.467 ns with the top's own
slice utilization           pass    54.8% (cells without fill plus SRAMs over the core)
supply EM                   pass    worst 0.49 (slice) and 0.51 (top) of the limit, both
                                    on Metal1 rails
supply IR at 1.25 times     pass    slice 0.25% and 0.27%, top 0.86% and 0.62%, both
                                    levels 1.11% and 0.88% (VDD, VSS)
==========================  ======  =====================================================

The supply checks take the power of the workload's RTL simulation, renamed
onto the final netlists: 28.3 mW a slice and 150.9 mW for the whole design
at the typical corner. Only the registers and ports come from the dump
(about 7% of the slice's pins and 12% of the top's); the timer carries the
activity through the logic.

The flat hold miss is between the tester's pins and the register port's
input registers in the test modes. The flat run takes the pins' reference
from the mean clock arrival over every register, slices included (3.47
ns), while those flops see ``tck`` through the register clock multiplexer
at 3.97 ns. It stands open in ``signoff/pending``.
