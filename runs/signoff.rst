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
