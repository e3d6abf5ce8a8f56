.. ============================================================================
.. flow_signoff_extraction.rst
.. Runs slice-17 and top-10: final report against sign-off's timer
.. ============================================================================

=====================================
Final report and sign-off extraction
=====================================

On run top-10 the flow's final report read functional setup at the slow
corner at +0.159 ns and ``signoff run --only slack`` at +0.349 ns, on the
same path from ``u_context_manager.raw[0]`` to ``A_DIN[35]`` of
``u_context_manager.u_sram1``. Scan shift setup read 118 ps (typical) and
88 ps (fast) better in the flow than in sign-off, and scan shift hold 32
and 39 ps worse. The layouts of both runs are unchanged here. Only the
final report was run again.

1 Functional setup at the slow corner
=====================================

Both sides read the same Liberty files (sign-off's run-time copy of the
256x64 SRAM's view equals the kit's file that the flow reads), the same
derates, drivers and loads from the same SDC, and the same slice views. The
flow's report session, given sign-off's SPEF in place of its own, read
+0.348 ns, so the whole gap lies in the parasitics.

The table compares the path stage by stage (slow corner, load in fF, stage
delay with its wire in ps). The required times differ by 4.7 ps.

============================  ==============  ========  ========  ========  ========  =======
Stage                         Cell            Load      Load      Delay     Delay     Diff
                                              flow      sign-off  flow      sign-off
============================  ==============  ========  ========  ========  ========  =======
Launch clock to raw[0]/CLK                                          3494.3    3493.0     +1.3
raw[0]$_DFF_P_/Q              sdfrbpq_1            6.8       6.4     354.4     350.4     +4.0
rebuffer34210/X               buf_1               29.3      28.0     241.7     234.7     +7.0
_20205_/Y                     nand2_1             14.6      14.1     257.5     252.0     +5.5
_20211_/Y                     nor2_1               7.0       6.8     181.8     175.7     +6.1
_21023_/X                     a21o_2              43.5      41.3     286.1     279.7     +6.4
_21038_/Y                     nor2b_2             28.6      26.7     210.6     200.0    +10.6
remap28898/Y                  a21oi_2             15.0      14.2     178.2     174.3     +3.9
All 40 logic stages                              482.4     465.4    6478.5    6366.8   +111.7
max_length26903/X             dlygate4sd2_1      106.3      92.3     785.0     728.8    +56.2
hold34826/X                   buf_1                5.0       4.8     274.7     259.4    +15.3
Arrival at A_DIN[35]                                               11032.8   10848.3   +184.5
Required time                                                      11192.2   11196.9     -4.7
Slack                                                                159.5     348.7   -189.2
============================  ==============  ========  ========  ========  ========  =======

Almost every net on the path read 0.1 to 0.5 fF more in the flow, and the
few longer ones 2 to 3 fF, which cost the 40 logic stages 112 ps together.
The delay cell's net (``net26899``) read 104.3 fF in the flow against
90.2 fF in sign-off, with the same resistance (232 ohm). The cell's delay
rises by 4 ps a fF, and its output slew (551 against 477 ps) slows the hold
buffer behind it by another 15 ps.

The flow extracts with the layout tool's own engine, and sign-off with the
OpenROAD's extractor, from the same rules scaled by 1.12. Over the top's 52,986
nets the two agree in total (1.004) but not by size of net, as the table
shows (flow's capacitance over sign-off's, slow corner).

===============  ======  =========  ======
Sign-off load    Nets    Total      Median
===============  ======  =========  ======
under 5 fF       23,153  1.090      1.101
5 to 10 fF        7,266  1.039      1.035
10 to 20 fF       7,568  1.035      1.033
20 to 50 fF       6,852  1.009      1.009
50 to 100 fF      4,297  0.993      0.992
over 100 fF       3,850  0.995      0.989
===============  ======  =========  ======

No single factor on the flow's rules can match both ends. Of the layout
tool's extraction options, the coupling threshold, the resistance limit and
LEF resistance changed nothing, and a shorter coupling reach or context
depth lowered nets of every size without narrowing the spread (a twentieth
of the nets still read over 20% high). OpenROAD's extractor, run on the final
DEF with the flow's corner rules, gave exactly sign-off's capacitance on
every net.

``max_length26903`` was placed as a ``sg13g2_buf_1`` to split a long wire.
After the clock tree it was a ``sg13g2_buf_8``, and the routing stage's
hold repair sized it to ``sg13g2_dlygate4sd2_1``. Sign-off reads it at
0.729 ns too. The path holds ``A_DIN[35]`` (hold time 0.389 ns at the fast
corner) by +0.215 ns with the delay cell, which takes 0.234 ns there. A
buffer in its place would leave roughly 0.05 ns, under the hold margin of
0.10 ns. Keeping delay cells out of the repair would not close the gap and
would cost hold there.

2 Scan shift setup and hold
===========================

The port budgets count from the register nearest the mean clock arrival,
which the SDC picks when it is read. The flow's report read the SDC first
and the parasitics after, so it picked its reference registers on
unannotated wires. Sign-off reads the parasitics first.

* The worst shift setup path at the typical corner runs from ``tms`` to
  ``u_tap.state[0]``, timed from the falling ``tck`` edge. The flow counted
  from ``u_host_arbiter.g_stage[3].g_slot[5].stored_data[20]`` (22.789 ns),
  sign-off from ``...g_read_slice[1].u_read_record.g_entry[3].stored[12]``
  (22.889 ns). The flow's input arrived 100 ps early.
* The worst shift hold path at the fast corner runs from
  ``m_axi_rdata[103]`` to ``u_host_arbiter.r_data[103]``. The flow counted
  from ``...g_slot[5].stored_data[14]`` (1.710 ns), sign-off from
  ``...g_read_input[3].u_read_request.u_fifo.g_entry[0].stored[6]``
  (1.772 ns). The flow's input arrived 62 ps early.

The table splits the top's gaps between the two causes (slack in ns). Each
column after the first is the flow's report session with the change named.

================  ======  ===========  ==========  ======  ========
Mode, corner      Before  SPEF first   Open        Both    Sign-off
                                       extraction
================  ======  ===========  ==========  ======  ========
func fast setup    2.326   2.301        2.318       2.292   2.290
func fast hold     0.108   0.130        0.105       0.128   0.126
shift typ setup    8.091   7.962        8.057       7.970   7.973
shift typ hold     0.147   0.185        0.144       0.183   0.179
shift fast setup   8.725   8.656        8.693       8.637   8.637
shift fast hold    0.044   0.088        0.040       0.086   0.083
================  ======  ===========  ==========  ======  ========

3 Fix
=====

Both changes touch the final report only, so no layout was rebuilt.

* ``flow/final_parasitics.tcl`` extracts the final DEF at the three RC
  corners in OpenROAD, with the flow's corner rules and the technology
  LEF's cut resistance, and the final reports read these parasitics
  (``final_CORNER.spef``) in place of the routed stage's.
* ``flow/mode_timing.tcl`` reads the parasitics before the SDC, and again
  after it.

The repairs on routed wires still see the layout tool's extraction, which
errs on the safe side for setup by the amounts above.

4 Correlation
=============

The tables compare the final reports with ``signoff run --only slack`` on
the same layouts (slack in ns, difference flow less sign-off in ps). They
were printed by ``make timing-correlation``.

Top, run top-10 (sign-off setup +0.349 ns, hold +0.083 ns), before:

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

Top, after:

=======  ======  ======  ========  =====  ======  ========  =====
Mode     Corner  Setup   Sign-off  Diff   Hold    Sign-off  Diff
=======  ======  ======  ========  =====  ======  ========  =====
func     slow     0.348     0.349     -1   0.340     0.341     -1
func     typ      1.686     1.682     +4   0.203     0.207     -4
func     fast     2.292     2.290     +2   0.128     0.126     +2
shift    slow     6.881     6.872     +9   0.335     0.326     +9
shift    typ      7.970     7.973     -3   0.183     0.179     +4
shift    fast     8.637     8.637     -0   0.086     0.083     +3
mbist    slow     0.348     0.349     -1   0.340     0.341     -1
mbist    typ      1.686     1.682     +4   0.203     0.207     -4
mbist    fast     2.292     2.290     +2   0.128     0.126     +2
capture  slow     6.881     6.872     +9   0.335     0.326     +9
capture  typ      7.970     7.973     -3   0.183     0.179     +4
capture  fast     8.637     8.637     -0   0.086     0.083     +3
=======  ======  ======  ========  =====  ======  ========  =====

Slice, run slice-17 (sign-off setup +0.149 ns, hold +0.101 ns), before:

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

Slice, after:

=======  ======  ======  ========  =====  ======  ========  =====
Mode     Corner  Setup   Sign-off  Diff   Hold    Sign-off  Diff
=======  ======  ======  ========  =====  ======  ========  =====
func     slow     0.149     0.149     -0   0.267     0.267     -0
func     typ      1.164     1.164     +0   0.187     0.196     -9
func     fast     1.690     1.690     +0   0.101     0.101     -0
shift    slow    16.817    16.816     +1   0.267     0.267     -0
shift    typ     18.050    18.050     -0   0.187     0.196     -9
shift    fast    18.747    18.748     -1   0.101     0.101     -0
mbist    slow     0.149     0.149     -0   0.267     0.267     -0
mbist    typ      1.164     1.164     +0   0.187     0.196     -9
mbist    fast     1.690     1.690     +0   0.101     0.101     -0
capture  slow    16.817    16.816     +1   0.267     0.267     -0
capture  typ     18.050    18.050     -0   0.187     0.196     -9
capture  fast    18.747    18.748     -1   0.101     0.101     -0
=======  ======  ======  ========  =====  ======  ========  =====

The slice's functional setup at the slow corner now agrees exactly. Its
worst hold at the typical corner reads 9 ps low, on the output hold of
``dp1_tx_data[47]``: the flow's timer and sign-off's each take a register
nearest the mean clock arrival, and they pick different ones
(``g_port[0].u_splitter.g_frame[1].align_q[1]`` in the flow,
``g_port[0].u_tracker.g_entry[3].count_q[31]`` in sign-off), as at the top
in shift mode at the slow corner (+9 ps).

5 Not run
=========

Only sign-off's slack check was run, on runs slice-17 and top-10, and its
electrical check was not. The flow's repairs, the slice's timing views, the
hand-off parasitics and the own checks (flat timing among them) still take
the layout tool's extraction, and none of them was run again. No layout was
rebuilt.