.. ============================================================================
.. slice_band_ends.rst
.. Global route overflow at the band ends, cause and fix
.. ============================================================================

=======================
Slice, band ends
=======================

1 Before
========

After the fixes recorded in Slice, global route, the slice still routed with
38 tracks of overflow on 27 gcell edges (``slice-12``): 29 tracks at the
south end of port 0's band, 4 at the north end of port 1's band, 3 at the
host pins and 2 elsewhere. Every overflowing edge was vertical, and every
one still had free tracks beyond the adjusted capacity (the router's line is
in Log excerpts, section 4).

The nets of the overflowing gcells were traced through buffers to their
registers, SRAM pins and ports. The table below counts them by what they
connect.

======================================================  ===========  ===========
Nets                                                    Port 0 end   Port 1 end
======================================================  ===========  ===========
host interface logic placed in the band and at its end  41           1
B outputs (``B_DOUT``) to their registers               31           4
MBIST engine buses (BIST address, data, enables)        18           25
B write data (``B_DIN``) from the splitter realigner    12           3
B output registers to the host read select              0            10
port logic (tracker, inbound, splitter)                 9            12
address, enables, scan enable and others                8            3
total                                                   119          58
======================================================  ===========  ===========

The placement explains each group. Port 0's 64 B output registers stood
110 to 230 um south of its strips, with the MBIST engine's copies of the same
outputs, because the engine and its compare logic had settled in port 1's
band. Twelve of the host interface's write request registers sat in port
0's band rows, and its request queue and write clock gate at the band's end,
halfway between the host pins and the inbound path. The
splitter realigners, which drive the B write data, stood in the gap between
the pairs.

All of these share one geometry. A wire from a band pin to a cell beyond its
pair's height has two routes of equal length, across a strip on Metal5 or
along the band and out of its end. The router stops once no edge lacks real
tracks, so the wires that took the band stay over its adjusted capacity.
Holding the registers in the band alone made it worse (44, 30, 52 and 19
tracks on four placements of the same netlist), because the host interface
selects between the two pairs' B outputs bit by bit, and each select cell
then settled at the end of port 0's band, halfway between its two inputs.

2 Fix
=====

The placement stage now reads ``flow/sgdma_slice/regions.tcl``, which finds
the cells by their connections to the SRAM pins and fences them:

* Each band holds the registers that its pair's B outputs load (the frame
  buffer's and the MBIST engine's) and the MBIST compare logic behind them.
  Other logic is kept out. Tie cells and buffers that the repairs add on
  their nets join the band.
* The host read select (the cells that the B output registers drive) stands
  in a region west of the pair nearer the host pins, 100 um inside its
  height, so that the other pair's wires run north on the west side.
* The cells that drive each pair's B inputs stand beside its west strip at
  mid-height.

Each pair also stands at its end of the slice, three rows from the core
edge, so the outer end of its band is closed. Placement makes room for wires
where its routes pass 70% of the capacity. The A output registers stay on
the link side east of the strips: with them the bands were too full, and
detailed placement failed on 14 cells.

The global route stage counted a congestion report left by an earlier run
whenever a route had no edge over, because the router then writes none. It
now removes the old report first.

3 Results
=========

The table below compares the last run of the old flow, the old flow on the
new flow's netlist, and the new flow. Timing is setup at the slow corner and
hold at the fast corner, before the clock tree.

==========================  ==============  ==============  ==============
Item                        slice-12        old flow        slice-13
==========================  ==============  ==============  ==============
cells (synthesis)           26,421          26,446          26,446
overflow, tracks            38              28              0
gcell edges over            27              23              0
setup WNS, placement        +0.254 ns       +0.166 ns       +0.197 ns
setup WNS, global route     +0.363 ns       +0.139 ns       +0.248 ns
setup TNS                   0.00 ns         0.00 ns         0.00 ns
hold WNS, global route      -0.247 ns       n/a             -0.245 ns
utilization                 0.521           0.524           0.523
die                         1007.0 x 2011.0 1006.1 x 2007.2 1006.1 x 2007.2
==========================  ==============  ==============  ==============

Single placements differ by tens of tracks, so each step was judged on eight
draws of the placer's seed on the 26,446-cell netlist. The table below gives
the overflow of each draw. The flow uses the first draw.

================================================  ==========================
Flow                                              Overflow by draw (tracks)
================================================  ==========================
old flow                                          28 36 37 14 61 26 25 24
old flow, room for wires at 70%                   11 12
pairs at the ends, bands, host read select        16 22 18 7 6 18 17 15
pairs at the ends, bands, B input drivers         27 34 34 25
pairs centred, all three regions                  5 12 10 0
pairs at the ends, all three regions              5 1 0 2 0 1 0 4
the same, room for wires at 70% (new flow)        0 0 0 0 0 0 2 1
================================================  ==========================

After the fix, 73 nets cross the inner end of the north band and 96 that of
the south band on Metal2 and Metal4, against 114 and 109 before, and none of
those edges is over. The MBIST engine's shared buses are now the largest
group there (27 and 38 nets). The regions, as the placement stage reports
them:

::

    region band_south    212 cells in 617.45 18.90 657.77 721.73
    region band_north    216 cells in 617.45 1285.20 657.77 1988.03
    region host_read      70 cells in 215.68 1385.20 415.68 1407.88
    region fill_south     75 cells in 331.68 358.98 475.68 381.66
    region fill_north     75 cells in 331.68 1625.28 475.68 1647.96

4 Open
======

Two of the eight draws still leave one or two tracks over in the host-side
logic, so a change of the netlist can bring single tracks back. The MBIST
buses cross both band ends because one engine serves both pairs; a buffer per
pair on its shared nets would take them off the ends if that margin is
needed. The A output registers of the west strips stand about 200 um from
their pins, across the east strip, which the specification's rule for raw
output registers does not allow; placed timing meets with them there. Timing
after the clock tree and detailed routing are not yet run. The overflow
figures of the earlier runs could have counted an older report only where a
run had no edge over; none of those runs reported zero.
