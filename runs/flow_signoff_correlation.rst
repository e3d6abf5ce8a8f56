.. ============================================================================
.. flow_signoff_correlation.rst
.. Flow's final slack against sign-off's, runs slice-17 and top-10
.. ============================================================================

==============================
Flow and sign-off correlation
==============================

On run top-09 the flow's last report read the top's worst setup path
(``check_tag[1]`` to a response's host address register) at +0.214 ns and
sign-off at +0.043 ns. The slice read +0.340 ns in the flow and +0.267 ns
in sign-off. The flow could not see how close the top was to its limit,
and its repair aimed at the wrong figure.

1 Causes
========

Two differences in the wires made most of the gap:

* The flow extracted every routed level once, with the kit's nominal
  rules, for both corners. Sign-off times the slow corner with every
  capacitance times 1.12 and the fast corner times 0.88.
* The platform's RC script, which every stage reads, stores a tenth of the
  technology LEF's resistance for Via1 to Via4 and the two top vias (2.0
  ohm a cut for 20), and extraction takes the database's figure. Sign-off
  resets them to the LEF's before it extracts. The slice's views for the
  top were written the same way, so the top saw the slice about 0.15 ns
  too fast at the slow corner (clock insertion 1.731 against 1.875 ns).

2 Fix
=====

* Every extraction in the flow, the views and the own checks takes the
  technology LEF's cut resistance (``flow/cut_resistance.tcl``).
* ``scripts/corner_rules.py`` writes run-time copies of the extraction
  rules with the capacitance scaled to each RC corner. An extraction with
  the copy equals sign-off's scaling (505.14 against 451.01 pF on the
  slice, exactly 1.12 times).
* The repair on routed wires runs three times: setup at the slow corner's
  maximum capacitance, hold at the fast corner's minimum, and a last round
  at maximum capacitance. The last round mends the slew that hold buffers
  leave at the SRAMs' address pins, which sign-off read at 0.637 ns
  against 0.595 ns before it. Slew keeps a tenth of its limit in hand.
* The routed stage writes SPEF at all three corners and reports each mode
  at each corner in a session of its own (``flow/mode_timing.tcl``), as
  sign-off does. ``make timing-correlation`` prints the tables below.
* The slice's views take the RC corner of their library corner.
* At the top, a ``sg13g2_buf_1`` of the reset's repair drove 1.7 mm of the
  spine. Sign-off read its slew at 2.86 ns against a limit of 2.51 ns, the
  flow's timer at 0.54 ns. Repair at placement and after the tree now
  splits wires over 500 um at the top.

3 Correlation
=============

The tables compare the flow's final report with ``signoff run --only
slack,electrical`` on the same layout, both levels passing slack and
electrical. Slack is in ns and the difference (flow less sign-off) in ps;
a row past 25 ps is marked. They were printed by
``scripts/timing_correlation.py``.

Slice, run slice-17 (sign-off setup +0.149 ns, hold +0.101 ns):

=======  ======  ======  ========  =====  ======  ========  =====
Mode     Corner  Setup   Sign-off  Diff   Hold    Sign-off  Diff
=======  ======  ======  ========  =====  ======  ========  =====
func     slow     0.120     0.149    -29   0.261     0.267     -6 *
func     typ      1.156     1.164     -8   0.195     0.196     -1
func     fast     1.696     1.690     +6   0.101     0.101     -0
shift    slow    16.812    16.816     -4   0.261     0.267     -6
shift    typ     18.073    18.050    +23   0.195     0.196     -1
shift    fast    18.775    18.748    +27   0.101     0.101     -0 *
mbist    slow     0.120     0.149    -29   0.261     0.267     -6 *
mbist    typ      1.156     1.164     -8   0.195     0.196     -1
mbist    fast     1.696     1.690     +6   0.101     0.101     -0
capture  slow    16.812    16.816     -4   0.261     0.267     -6
capture  typ     18.073    18.050    +23   0.195     0.196     -1
capture  fast    18.775    18.748    +27   0.101     0.101     -0 *
=======  ======  ======  ========  =====  ======  ========  =====

Top, run top-10 (sign-off setup +0.349 ns, hold +0.083 ns):

=======  ======  ======  ========  =====  ======  ========  =====
Mode     Corner  Setup   Sign-off  Diff   Hold    Sign-off  Diff
=======  ======  ======  ========  =====  ======  ========  =====
func     slow     0.159     0.349   -190   0.343     0.341     +2 *
func     typ      1.693     1.682    +11   0.210     0.207     +3
func     fast     2.326     2.290    +36   0.108     0.126    -18 *
shift    slow     6.842     6.872    -30   0.343     0.326    +17 *
shift    typ      8.091     7.973   +118   0.147     0.179    -32 *
shift    fast     8.725     8.637    +88   0.044     0.083    -39 *
mbist    slow     0.159     0.349   -190   0.343     0.341     +2 *
mbist    typ      1.693     1.682    +11   0.210     0.207     +3
mbist    fast     2.326     2.290    +36   0.108     0.126    -18 *
capture  slow     6.842     6.872    -30   0.343     0.326    +17 *
capture  typ      8.091     7.973   +118   0.147     0.179    -32 *
capture  fast     8.725     8.637    +88   0.044     0.083    -39 *
=======  ======  ======  ========  =====  ======  ========  =====

The slice now agrees within 29 ps, and hold within 6 ps. Its worst setup
path, from ``hw_req_ready``, counts from the mean clock arrival of the
port registers; the two timers give the clock port's driver 0.053 and
0.095 ns and pick different reference registers, which leaves about
30 ps.

The top does not yet agree. Its hold agrees within 39 ps, but its
functional setup at the slow corner reads 190 ps worse in the flow, on the
same path as sign-off (``raw[0]`` to ``u_sram1`` ``A_DIN[35]``, required
times within 5 ps). The path has about forty stages, and the layout tool's
extraction gives each net a few percent more capacitance than sign-off's
(median +2.6% by net on the slice), which the stages add up. One stage is
a delay cell (``sg13g2_dlygate4sd2_1``) that the wire-length repair used
as a buffer, driving 92 fF in 0.785 ns. The flow errs on the safe side
there, but it over-repairs, and its shift setup at the typical corner
reads 118 ps better than sign-off's. The cause and the fix are in
``flow_signoff_extraction.rst``.

4 Before and after
==================

The table gives the worst slack of each level before (runs slice-16 and
top-09, flow at nominal extraction) and after (ns).

======================  ==========  ==========  ==========  ==========
Figure                  slice-16    slice-17    top-09      top-10
======================  ==========  ==========  ==========  ==========
Flow setup, slow        +0.340      +0.120      +0.214      +0.159
Sign-off setup, slow    +0.267      +0.149      +0.043      +0.349
Flow hold, fast         +0.114      +0.101      +0.103      +0.044
Sign-off hold, fast     +0.094      +0.101      +0.049      +0.083
======================  ==========  ==========  ==========  ==========

The flow's figures after are the worst of its per-mode reports. The
slice's sign-off setup fell from +0.267 to +0.149 ns: every stage's wire
estimates now carry the cuts' real resistance, so placement and repair
came out differently, and the worst path is now the input from
``hw_req_ready``. The repair aims at zero, so it spends nothing on either
figure.

5 Not run
=========

Only the slack and electrical checks were run on runs slice-17 and top-10.
Their whole sign-off runs, the drc, lvs and antenna checks among them,
are still to come. The own checks (scan shift, four-state, flat timing,
clock spread, utilization, supply EM and IR) were run on both and pass;
the strict antenna check was not.
