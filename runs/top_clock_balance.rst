.. ============================================================================
.. top_clock_balance.rst
.. Top clock tree balanced against the slices' views
.. ============================================================================

==============================================================
Top clock balance against the slice views (top-12 and top-13)
==============================================================

The top's core tree clocks its own 10,627 registers and the clock pins of
the four slices, whose insertion comes from the slice's timing views. Run
top-11, the flow of run top-10 on run slice-18's views, placed the middle of
the top's register arrivals 0.40 ns after that of the slices' registers in
flat timing, against 0.18 ns in top-10, and failed the flat skew and shift
hold checks.

1 Cause
=======

The tree builder matches the top's registers to the latest register of each
slice, the view's ``max_clock_tree_path``, not to the middle of the slice's
registers. On placement estimates it balanced top-10 exactly so (register
mean 3.309 ns, slice pin 1.436 ns plus 1.889 ns of view). On slice-18's views
the builder built a deeper tree, which the layout tool announced only there
(``tools/log_excerpts.rst``, section Top clock tree depth).

The slice branches grew from 7 to 9 and 10 levels, and the top's registers
from a mean of 3.309 to 3.683 ns, 0.10 ns past the slices' latest register.
Routing then added 0.20 to 0.29 ns to the register tree and 0.06 to 0.09 ns
to the slice pins. A probe of both tree databases gave these arrivals at the
slow corner (ns):

==========================================  ============  ============
Figure                                      top-10        top-11
==========================================  ============  ============
Slice clock pin, placement estimate         1.436         1.855
Top register mean, placement estimate       3.309         3.683
Slice clock pin, routed                     1.497         1.945
Top register mean, routed                   3.511         3.969
Register mean less pin, placement estimate  1.873         1.828
Register mean less pin, global route        1.997         1.998
Register mean less pin, routed              2.014         2.024
View insertion (min to max, rise)           1.65 to 1.89  1.44 to 1.74
==========================================  ============  ============

Placement estimates read the register mean against the slice pins 0.14 to
0.20 ns short, while global-route estimates read it within 0.02 ns of the
routed figure in both runs. Flat timing, which derates the slices' own tree,
reads each slice's registers 4% later than the view.

2 Fix
=====

After the tree is built, the top's finish step balances the slices against
the top's registers (``balance_slice_clocks`` in the top's procedures). It
routes the design globally, takes the middle of the top's register arrivals
and, for each slice, the pin arrival plus the middle of the view's insertion
at the pin's slew, times 1.05. The earlier side gets ``sg13g2_buf_8`` cells
ahead of its branch, one a round, until the gap is under half the last
round's gain: a chain at each slice's clock pin, or a buffer ahead of each
branch that leaves the slice trunks when the top's registers are early. The
new cells are held with ``set_dont_touch``, their nets take the trunk rule,
and the stage writes the figures to ``7_cts_balance.txt``. The repairs then
run on the balanced tree as before. The step takes about 25 s.

The stage reports of both runs (ns, latest clock of the tree, so each figure
counts from the ``tck`` port):

.. code-block:: text

   top-12, slice-17 views           top-13, slice-18 views
   branch    before  after  bufs    branch    before  after  bufs
   own        4.800  4.800     0    own        5.118  5.117     0
   u_slice0   4.576  4.729     1    u_slice0   4.671  5.115     4
   u_slice1   4.564  4.818     2    u_slice1   4.731  5.086     3
   u_slice2   4.566  4.818     2    u_slice2   4.733  5.084     3
   u_slice3   4.528  4.780     2    u_slice3   4.679  5.124     4

3 Results
=========

Runs top-12 and top-13 are the top-10 flow with the balance, on slice-17's
and slice-18's views. Flat figures come from ``make check-clock-spread`` and
``make check-flat-timing`` on each run's final netlists and SPEF, at the slow
corner for insertion, skew and setup (ns). The top-11 figures are those of
its own flat run.

============================  ============  ============  ============  ============
Figure                        top-10        top-11        top-12        top-13
============================  ============  ============  ============  ============
Slice views                   slice-17      slice-18      slice-17      slice-18
Balance buffers               0             0             7             14
Clock insertion               3.632         4.153         3.746         4.191
Skew, all registers           0.454         0.726 FAIL    0.376         0.418
Top registers                 3.393-3.632   3.839-4.153   3.414-3.652   3.806-4.079
Slice registers               3.179-3.481   3.428-3.764   3.370-3.746   3.773-4.191
Flat shift hold, fast         +0.033        -0.020 FAIL   +0.101        +0.099
Flat shift hold, slow         +0.233        +0.087        +0.261        +0.321
Flat func setup, slow         +0.159        +0.037        +0.279        +0.104
Flat func hold, fast          +0.074        +0.016        +0.101        +0.106
Routed setup WNS, slow        +0.159        +0.037        +0.279        +0.104
Routed hold WNS, fast         +0.132        +0.100        +0.124        +0.103
Router markers                0             0             0             0
============================  ============  ============  ============  ============

The slices now sit within 0.1 ns of the top's registers on either view,
so the skew stays 0.18 ns or more under its limit and shift hold keeps
0.1 ns. What is left is the per-slice error of the global-route estimate
(0.07 ns on the far slices of top-13) and one buffer step (about 0.1 ns).
The worst flat setup of top-13 is a path of the top alone, from a context
register to an SRAM data pin, and equals the routed figure. Standard-cell
area changed by 0.1% at most. A rebuild of top-12 gave the same routed database
and netlist, byte for byte.

The scan shift simulation passes on top-13 at both levels, and on its bad
case fails as it should:

.. code-block:: text

   scan shift sgdma_slice: PASS in 8 s
   scan shift sgdma_top: PASS in 35 s
   scan shift on its bad case: fails as expected in 9 s

4 Sign-off
==========

``signoff run signoff/sgdma_top.toml --only slack,electrical,clocks -j 4``
ran on top-13, with the slice's views as given:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 1589 s
   PASS  slack        90 of 90 items passed, 1590 s
   PASS  clocks       32 of 32 items passed, 9435 s

The clocks check took 2.6 hours, most of it in its audit of each mode's
ports. Its figures on top-13 were a clock latency of 4.458 ns, a clock skew
of 0.366 ns, a port skew of 0.177 ns and a clock slew of 57.8 ps. The worst
slack figures against top-10 and top-11 (ns) are given below.

==========================  ========  ========  ========
Figure                      top-10    top-11    top-13
==========================  ========  ========  ========
Setup, func slow            +0.349    +0.198    +0.379
Hold, worst mode, fast      +0.083    +0.072    +0.057
==========================  ========  ========  ========

The worst hold of top-13 is a drive-port input that passes through the top
into ``u_slice3`` in the ``shift`` and ``capture`` modes, whose clock pin now
comes 0.2 ns later behind its four balance buffers.

5 Not run
=========

Sign-off was not run on top-12. The rest of sign-off on top-13 (equivalence,
rtl, crossings, the constraint audits, drc and lvs) and the own supply and
antenna checks were not run on either build. The branch of the step that
delays the top's registers ran only on the tree database of top-11, with a
raised derate to make the slices late, and not in a flow run. The build of
top-13 had the step's text before its last comment edits; top-12, built with
both texts, gave the same routed database and netlist byte for byte.
