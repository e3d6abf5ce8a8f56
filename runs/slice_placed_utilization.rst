.. ============================================================================
.. slice_placed_utilization.rst
.. Placed slice utilization and the placer's tie trees
.. ============================================================================

====================================
Slice, placed utilization (slice-18)
====================================

The floorplan check holds the placed slice to 50% +/- 3 points. Run
slice-17 placed at 53.1%, 0.1 point over, on the fixed outline of the
frozen netlist (49.9% after the scan swap). Its placement stage added
64,259 um2 of cells, 3.19 points of the 2,014,566 um2 core. The stage was
rerun with a database written after each step, and every cell that was new
in the placed database was traced to the step that made it and to the
signal it serves.

The table below splits the added area by step, on a rerun that gave
slice-17's placement cell for cell.

=================================  =================================  ========  ======
Step                               Cells                              um2       Points
=================================  =================================  ========  ======
Timed global placement's repair    5,890 buffers and inverters in,    +36,531   1.81
                                   976 netlist buffers out
Port buffers                       1,123 buf_1 (594 in, 529 out)      +8,150    0.40
Design repair                      581 buffers, 652 ties, 122 tie     +8,602    0.43
                                   tree buffers out
Tie cell for each load             658 ties in place of 654           +29       0.00
Setup repair                       1,279 buffers, 1,764 rebuilt       +10,946   0.54
                                   gates, 12,491 sizes, 2,813 cells
                                   out, 19 hold buffers
Total                                                                 +64,259   3.19
=================================  =================================  ========  ======

The next table gives the same cells by the signal they serve, from the
root net or the loads of each buffer tree. Host side is west of the SRAM
strips and link side east of them.

=========================================  =====  ========  =====================
Class                                      Cells  um2       Where
=========================================  =====  ========  =====================
Timing buffers, other logic                2,704  21,562    host side 57%
Design repair buffers, other logic           220  1,747     host side 56%
Rebuilt gates, setup repair                2,065  20,118    host side 52%
scan_en tree                               1,212  8,399     host side 58%
Port buffers                               1,123  8,424     link side 64% (inputs)
Buffers on the tie of the reset pins       1,070  7,092     host side 63%
Ties at the SRAM bit-mask and BIST pins      652  4,732     buffer bands 99%
Other SRAM inputs (data, enables, BIST)      360  3,497     host and link sides
Tracker tag-and-offset fanout                373  3,097     host side 71%
rst_n tree                                   131  1,335     band and link side
Hold buffers                                  19    298     bands 73%
SRAM address nets                             18    212     host side 66%
Ties elsewhere                                 6     44
Netlist cells taken out                    2,345  -19,942
Sizing, net                                1,357  +3,643
=========================================  =====  ========  =====================

The largest class that served no check was the tie of the 6,112
registers without reset. Synthesis gives them one tie-high net with 6,632
loads, and the placer's repair buffered it like a signal, into a tree of
1,074 buffers that the later steps kept. A constant has no slew or timing
to repair, and it wants tie cells near its loads, not buffers.

::

    4_pdn    tie-high net _21040_: 6,632 loads (6,112 RESET_B)
    5_place  1,074 buffers fed from ties, 7,121 um2; 658 ties, 4,776 um2

The placement stage now keeps the tie nets out of the placer's repair
(they are held with set_dont_touch through global placement) and leaves
their split to the design repair, which gives each tie at most eight loads.
The tie for each load after the design repair is dropped for the slice,
since on an unbuffered tie net it would place 6,771 tie cells. The top
keeps its flow (ties_by_repair 0). The slice now has 1,420 ties (10,306
um2) and no tie tree, 1,591 um2 less than the tree and its ties. By
step, the placer's repair added 8,549 um2 less (its tie tree had taken
8,018), the design repair 6,249 um2 more (the new ties) and the setup
repair 4,274 um2 less. The routed slice has 4,002 um2 less cell area.

The figures before and after are given below, on the same netlist and
outline.

=============================  ==================  ==================
Figure                         slice-17            slice-18
=============================  ==================  ==================
Placed cells, floorplan check  684,673 um2         678,098 um2
Placed utilization             53.1% (FAIL)        52.8% (PASS)
Placed setup WNS, slow         +0.334 ns           +0.283 ns
Flow setup, func slow          +0.120 ns           +0.222 ns
Flow hold, func fast           +0.101 ns           +0.099 ns
Routed stage (8_route)         +0.193 / +0.101 ns  +0.222 / +0.106 ns
Sign-off setup                 +0.149 ns           +0.269 ns
Sign-off hold                  +0.101 ns           +0.098 ns
Sign-off electrical            pass                pass, 37 of 37
Routed cell area               722,180 um2         718,178 um2
Routed utilization (own)       54.96%              54.76%
=============================  ==================  ==================

The placed figure is 0.2 point inside the window, which is about the spread
that small flow changes have given the repairs. Two sources are left
untried. Each of the 652 SRAM bit-mask and BIST pins keeps a tie of its
own. Where the pins of one bit column lie together they could share one,
up to about 3,700 um2. The scan_en tree has 1,212 buffers where a tree of
fanout eight needs about 960.

A first try took every port buffer out, since the constraints give each
port's driver, load and delays. It placed at 52.5% and met slack at
sign-off (+0.255 / +0.093 ns), but it failed the electrical check, which
asks for a buffer at every port that switches:

::

    FAIL  electrical   36 of 37 items passed
          fail port_buffers: 309 ports meet logic with no buffer or pad between

It also saved no area. The clock tree stage placed 1,381 hold buffers in
place of 671, about half of the increase on paths from input ports, and
the routed cell area was 721,830 um2. The port buffers therefore stay.

What was run: ``make slice THREADS=4`` (twice, with the same DEF from both
builds), ``make check-floorplan`` and ``make check-floorplan-test``, and
``signoff run signoff/sgdma_slice.toml --only slack,electrical -j 4`` on
the routed slice. The other sign-off checks, the equivalence check of the
placed netlist, the own layout checks beyond utilization, and the top's
rebuild on the new slice views were not run.

Effect on the top
=================

The top was rebuilt on run slice-18's views as run top-11, with its own
flow unchanged (``ties_by_repair`` 0). Sign-off's slack and electrical
checks passed (setup +0.198 ns, hold +0.072 ns), but the top's placement
and clock tree came out differently from run top-10, and the project's own
flat checks failed:

::

    skew clk                     0.726 ns, limit 0.600 ns  FAIL
    own      10627     3.839     4.153     0.314
    blocks   26700     3.428     3.764     0.337
    shift    fast   8.781   0.000   -0.020   -0.423   0 FAIL

The top's own registers now arrive 0.4 ns after the slices' registers,
against 0.15 ns in run top-10, and the register port's scan hold follows.
The slice's views moved by about 30 ps, so the top's tree is this
sensitive to them. The change is therefore not in the flow, the placed
slice stays at 53.1%, and the miss stays listed. The top's tree must first
hold its balance to the slices' views, whatever their small changes.

==========================  ============  ============
Flat figure                 top-10        top-11
==========================  ============  ============
Clock insertion             3.632 ns      4.153 ns
Skew, all registers         0.454 ns      0.726 ns
Shift hold, fast            +0.033 ns     -0.020 ns
Func setup, slow            +0.159 ns     +0.037 ns
==========================  ============  ============

Kept with the top's clock balance
=================================

The top's tree now balances the slices' registers against its own after
the tree is built, whatever the slices' views give (``top_clock_balance.rst``).
On run slice-18's views the top (run top-13) passes the flat skew check at
0.418 ns and flat shift hold at +0.099 ns, and sign-off's slack, electrical
and clocks checks (+0.379 / +0.057 ns). The tie change is therefore in the
flow since release 1.0, and the placed slice is at 52.8%, inside the
floorplan check's window. Release 1.0 itself (run slice-17) stays at 53.1%.
Neither slice-18 nor top-13 has had a whole sign-off run.

