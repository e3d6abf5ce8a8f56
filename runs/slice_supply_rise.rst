.. ============================================================================
.. slice_supply_rise.rst
.. Supply EM and IR rise from run slice-15 to slice-16
.. ============================================================================

=====================================
Slice supply figures, slice-15 to 16
=====================================

1 Result
========

The slice's worst supply EM ratio rose from 0.49 to 0.58 of the limit, and
its static drop at 1.25 times the workload power from 0.25% to 0.42%,
between runs slice-15 and slice-16. The cause is the clock tree. In
slice-16 the tree builder placed a second-level clock buffer and three leaf
buffers in one row at the inner (north) end of drive port 1's buffer band.
Every band row is an island of Metal1 rail between the halos of the two
SRAM strips, 30.24 um long and fed by a single via stack of each net, so
the four buffers' 84 uW pass through one stack and one short rail. The
grid, the outline, the SRAM places and the workload activity are the same
in both runs. Both figures stay well inside their limits.

2 Cause
=======

Both runs were rebuilt from their commits and gave the recorded figures.
The slice of run slice-15 was built from commit b79cc2b, the last commit
before fb81e1d, whose slice RTL, constraints and flow are those of commit
9a29137 on which the sign-off record took the slice-15 figures. Run
slice-16 was built from commit c369568, and its final DEF is identical to
the one of the sign-off rebuild. Between the two layouts the die (1,013.28
x 2,022.30 um), the 1,299 rows, the four SRAM places and every supply wire
and via of the DEF are the same. The netlist has 58 cells fewer (27,105
against 27,163), which is enough for placement and the tree to come out
differently.

The tree's upper levels moved. In slice-15 the buffers of the first two
levels below the root stood in the host-side and link-side logic, none of
them in a band. In slice-16 the second-level buffer ``clkbuf_2_1_0_clk``,
which drives three third-level buffers between y 624 and 888 um on both
sides of the strips, stands at (629.28, 721.98). That is the first row past
the north end of port 1's strips, where only the band between the strips'
halos (x 627.36 to 657.60) holds cells. Three leaf buffers share the row,
each clocking eight of the band's SRAM B-side read registers and MBIST
registers. The table gives the cells of that row in both runs, with their
power at the workload.

==========================  ===============  ==========  ===========
Row at y 721.98 in band     Cell             slice-15    slice-16
==========================  ===============  ==========  ===========
``clkbuf_2_1_0_clk``        sg13g2_buf_8     absent      38.2 uW
``clkbuf_leaf_155_clk``     sg13g2_buf_8     absent      19.8 uW
``clkbuf_leaf_156_clk``     sg13g2_buf_4     absent      13.3 uW
``clkbuf_leaf_157_clk``     sg13g2_buf_4     absent      12.7 uW
All cells of the row                         0.5 uW      84.1 uW
Row filled by cells                          98%         79%
==========================  ===============  ==========  ===========

The only TopMetal1 straps that cross the band are one of each net, VDD at
x 656.40 and VSS at x 637.50, so each band rail has one via stack to
TopMetal1. The whole row's current, 70.1 uA on VDD and 71.1 uA on VSS at
the workload, leaves through that stack, and the check takes the Metal1
rail beside it as carrying the same. Scaled by 1.25 this is 0.0876 and
0.0889 mA on a 0.44 um rail, or 0.199 and 0.202 mA/um against 0.35. A rail
outside the bands runs on past a stack every 37.8 um, so part of a
cluster's current leaves through the neighbouring stacks. The slice-15
worst was a cluster of the same power on such a rail, a ``sg13g2_buf_16``
and a ``sg13g2_buf_8`` of 84.3 uW at (384.00, 888.30), which sent 60.5 uA
through its nearest stack (0.491). The slice-16 report reads:

::

   VDD   Metal1 rail       5838       0.0876       0.44       0.1991      0.350    0.569
   VSS   Metal1 rail       5380       0.0889       0.44       0.2020      0.350    0.577
   worst VDD     0.569  Metal1 rail (656.40, 721.98)              0 unmatched  PASS
   worst VSS     0.577  Metal1 rail (637.50, 725.76)              0 unmatched  PASS

In slice-15 the band's heaviest stack, at the outer end of port 0's band,
carried 48.9 uA (ratio 0.40). In slice-16 the worst stack outside the bands
falls to 0.39.

The worst VDD drop sits on the same island. The drop is 0.26 mV at the via
stack and 4.02 mV at the row's west end, 29 um away, so the rail itself
takes 3.75 mV. The worst VSS drop is of the same kind at another place. A
``sg13g2_buf_16`` and a ``sg13g2_buf_8`` of the tree (55.9 uW together)
stand at the east end of a host-side rail, where the rail stops at the halo
of port 0's west strip, 29 um beyond its last VSS stack at x 448.50. In slice-15 a
single ``sg13g2_buf_8`` (32.5 uW) stood at the same kind of rail end beside
port 1's strip. The sign-off IR check of slice-16 also finds its worst
drop on the band row at y 721.98 (1.379 mV on VDD and 1.358 mV on VSS at
the workload's power).

The table below gives the figures of both runs. Drops are at 1.25 times
the workload power, positions in um from the slice's origin.

==========================  ==================================  ==================================
Figure                      slice-15 (b79cc2b)                  slice-16 (c369568)
==========================  ==================================  ==================================
Power at the workload       28.31 mW, clock 5.97 mW             28.42 mW, clock 6.15 mW
Worst EM, VDD               0.491 at (391.80, 888.30),          0.569 at (656.40, 721.98),
                            host-side logic                     port 1 band, north end
Worst EM, VSS               0.434 at (864.30, 997.92),          0.577 at (637.50, 725.76),
                            link-side logic                     port 1 band, north end
Heaviest band stack         48.9 uA, ratio 0.397,               71.1 uA, ratio 0.577,
                            port 0 band, north end              port 1 band, north end
Worst drop, VDD             3.013 mV (0.251%) at                5.021 mV (0.418%) at
                            (629.73, 2007.01), port 0 band      (627.97, 722.10), port 1 band
Worst drop, VSS             3.177 mV (0.265%) at                5.035 mV (0.420%) at
                            (477.56, 461.46), rail end          (477.56, 1678.62), rail end
                            beside port 1's west strip          beside port 0's west strip
==========================  ==================================  ==================================

The activity was ruled out by exchanging it. Each layout was checked again
with the other commit's workload dump, renamed onto its own netlist. Both
gave their own figures to the last digit (28.42 mW, 0.569, 0.577, 4.017 and
4.028 mV on the slice-16 layout, 28.31 mW, 0.491, 0.434, 2.410 and 2.542 mV
on the slice-15 layout). The tracker fix does not act in the workload run,
whose window is 16,558 to 41,212 ns in both commits.

A band row can carry about 148 uW at the workload before its stack and
rail reach the limit (0.154 mA at 1.25 times), 1.76 times the present
cluster. No change was made. Keeping clock buffers out of the band rows,
or giving each band rail a second stack, would bound these islands, and
either is a layout change that needs its own run.

3 What was run
==============

Each commit was cloned into a folder of its own with its own build folder,
and the slice and its views were built with ``make slice views THREADS=4``
(1.5 minutes, under 1 GB). ``make activity THREADS=4`` built the bench with
tracing and ran the workload twice. Both runs passed. The renaming of the
dump onto the four slice copies was run by hand with the same command as
the makefile, for the slice's netlist only. The makefile's rule renames
onto the top's netlist as well, and the top was not built. The checks ran
as ``make check-supply-em check-supply-ir OWN_LEVELS=sgdma_slice
THREADS=4`` with the check's inputs narrowed to the slice's SPEF and
database. A first attempt that left the inputs as they were stopped on the
missing top netlist and removed the renamed dumps, which were then written
again. The two exchanged runs used the same command with the other dump
and a separate output folder. Cell power by instance and cell positions
came from the timer on the same database, SPEF, constraints and dump.

The top level, its supply checks and every sign-off check were not run.
The sign-off figures quoted here are from the report of the existing
sign-off rebuild of the slice-16 layout. The grid was not solved at the
slow or fast corner.

The supply checks solved the grid with the layer resistances that the
flow stores in the database for its wire estimates (``set_layer_rc``),
1.367 ohm/sq on Metal1 and 2.0 ohm a cut on Via1 to Via4, where the
technology LEF gives 0.135 ohm/sq and 20 ohm. On the band island the rail
term dominates the drop, which is why the supply check reads 4.0 mV where
the sign-off IR check reads 1.4 mV at the same row. The EM ratios do not
depend on this, since an island's current is set by its cells. The supply
checks now take every layer's resistance from the technology LEF; the
figures above are from before that change.

4 Power basis of the supply figures
===================================

The supply checks take the timer's power of the routed level at the typical
corner (1.20 V, 25 C, for cells and SRAMs), with the functional mode's
constraints at 135 MHz on the built tree and the project's own extraction.
The activity is the workload run's RTL dump over its window only, 24,654 ns
or 3,328 cycles of four ports reading and four writing 1 KB frames. The
registers and ports come from the dump (9,604 of 137,204 slice pins, 7%)
and the timer carries the activity through the logic. The slice is judged
at the copy that draws most (``u_slice0``, 28.42 mW, the four copies 28.40
to 28.42 mW). The whole design's 151.37 mW is the top's own 37.72 mW plus
the four copies' 113.65 mW. Currents and drops are solved at 1.2 V at that
power and scaled by 1.25, so the EM and IR figures stand at 35.5 mW a
slice and 189.2 mW for the design.

The sign-off power check runs the same workload on the final netlist at
the typical corner, with at least 95% of the pins annotated, clock pins
included, but averages it over the whole run of 48,343 ns, which adds the
reset, set-up and drain around the window. It reports 24.70 mW for the
slice and 132.23 mW for the design (98.80 mW of it the four slices).

The table compares the two bases.

=========================  ============  ============  =========
Power                      Supply check  Sign-off      Ratio
=========================  ============  ============  =========
Slice                      28.42 mW      24.70 mW      1.151
Whole design               151.37 mW     132.23 mW     1.145
Slice, times 1.25          35.53 mW      24.70 mW      1.438
Whole design, times 1.25   189.21 mW     132.23 mW     1.431
Four band-end buffers      83.98 uW      82.42 uW      1.019
=========================  ============  ============  =========

The specification asks for the drop and current limits at 1.25 times the
peak workload's power, and takes the workload run as the peak. The totals
behind the checks are 1.15 times sign-off's figure, so the grid's supply
currents and the top's tap currents are judged at 1.43 to 1.44 times
sign-off's power. The worst EM and IR points are clock buffers, which
switch every cycle in and out of the window and draw the same under both
bases within 2%, so there the checks stand at 1.25 x 1.019 = 1.27 times
sign-off's power. The checks therefore judge the grid at no less than 1.25
times sign-off's workload power anywhere, with the least spare at the worst
points. At 1.25 times the slice uses 0.577 of the EM limit and 0.42% of its
1.0% drop, and the two levels together 1.10% of 2%. The worst segment would
reach the limit at 2.17 times the checks' power.

Gate-level power over the window alone was not measured. The SRAMs and the
data path draw mostly inside the window, so the window's own gate-level
power lies above sign-off's whole-run 24.70 mW. The totals' margin of 1.15
covers that only while the window draws less than 28.42 mW at gate level,
which was not checked. The worst points do not depend on it, because they
draw clock power.

Neither basis is at the fast corner. At 1.32 V the same activity would
draw about 10% more current, which would move the worst EM ratio to about
0.63 (an estimate, not run). Leakage is 0.01 mW of the slice at the typical
corner and was not taken at 125 C.
