.. ============================================================================
.. slice_reset_tree.rst
.. Reset recovery lost to chains of single buffers
.. ============================================================================

=========================
Slice, reset distribution
=========================

With the RTL of the first full slice, placement ended 0.643 ns short of
setup at the slow corner, and every failing path was a recovery check from
``rst_n``. The worst path carried no logic at all: 26 buffers in a row, most
of them driving one load, each 0.11 to 0.13 ns, 2.9 ns from the pin to the
far corner of the slice (2.2 mm). The reset has 9,200 loads and 4.5 ns of
the period outside the slice, so its tree has 2.7 ns at most.

::

    4.500    4.500 ^ input external delay
    0.038    4.538 ^ rst_n (in)
    0.136    4.674 ^ load_slew18135/X (sg13g2_buf_16)
    ... 24 more buffers, fanout 1 or 2 ...
    0.116    7.614 ^ load_slew18181/X (sg13g2_buf_16)
            -0.643   slack (VIOLATED)

The buffers were not for slew or load, which stood far inside their limits
(slews of 35 ps). They came from the router's repair of nets that switching
neighbours could disturb, which it applies to reset nets and which no limit
of the sign-off asks for. On the same placed database, taking out the reset
tree's 221 buffers and repairing setup alone left a tree of 185 buffers
that met every recovery check (+0.122 ns); repairing the limits after it
brought the chains back (-1.43 ns).

The placement stage now leaves those repairs out (``tools/layout_hooks.tcl``).
The table below gives the figures before and after, on netlists that
differed only by small RTL edits between the runs.

==========================  ============  ============
Slow corner, placement      Before        After
==========================  ============  ============
setup WNS                   -0.643 ns     +0.105 ns
setup TNS                   -32.07 ns     0.00 ns
failing endpoints           52            0
cell area                   904,800 um2   900,309 um2
==========================  ============  ============

Hold at the fast corner (-0.19 ns) is not repaired before the clock tree
and is left to that stage. The reset still crosses the slice on a buffer
tree of about 1.5 ns; the clock tree stage will show whether its skew to
the registers eats the margin.
