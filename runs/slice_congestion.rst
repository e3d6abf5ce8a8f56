.. ============================================================================
.. slice_congestion.rst
.. Global route of the slice, the bands and their ends
.. ============================================================================

=======================
Slice, global route
=======================

The first full slice routed globally with 854 tracks of overflow on 966
gcell edges, nearly all vertical: along the west edge just south of the host
pins, and at the ends of the buffer bands between each port's two SRAM
strips. Two causes were found and mended, and one remains.

1 Causes mended
===============

Metal2 held 35% of its tracks for routing (an adjustment of 0.65), which
suits the detailed router's speed but left the tall, narrow slice short of
vertical tracks, where every host wire runs north and south. At 0.50, and
then 0.45, the overflow on one placement fell from 32 to 6 tracks.

Over the strips, the TopMetal1 straps reached the SRAMs' Metal4 supply pins
by full via stacks at every crossing, one every 6 um down each strap. Their
Metal5 landings covered most of Metal5 in each strap's column, so the
horizontal capacity across a strip fell to 4 tracks a gcell, and the buses
that cross the strips overflowed there. One row of cuts at each crossing
still gives each SRAM six times the cuts its current needs
(``grid_sizing.rst``) and leaves Metal5 open; that overflow went away.

2 What remains
==============

Every wire between a band and the logic around it either crosses a strip on
Metal5 or runs along the band and out of its end. The ends facing the gap
between the ports carry most of them, and stay a few tracks over their
adjusted capacity, with free tracks left on every such edge. The trials
below ran on one netlist (35,689 cells), so only the floorplan moved:

=========================================================  =============  ==============
Floorplan of the bands                                     Overflow       Edges over
=========================================================  =============  ==============
band 40.3 um, cell density 40% at each band end            4              4
band 40.3 um                                               3              3
band 43.2 um, strip pin edges on the 7.2 um gcell grid     16             11
band 45.4 um, cell density 40% at each band end            23             26
band 30.2 um                                               23             18
band 80.6 um, cell density 50% in the band                 109            66
band 45.4 um, only the SRAM output registers in the band   44             28
=========================================================  =============  ==============

A wider band takes more logic and sends more wires out of its ends; a
narrower one pushes the SRAM registers out of it, and their wires come back
in through the ends. Thinning the cells at the ends changed nothing, and a
fence that kept all else out of the band made it worse, since the register
outputs themselves leave through the ends. The flow keeps the 40.3 um band
with no blockage. Lowering the adjustments further (Metal2 0.40, Metal4
0.05) left 1 to 12 tracks over on three of these placements, which is
within the spread between placements, so they stay as they are.

On the latest RTL (26,421 cells) the overflow was 45 tracks, 18 of them at
the west edge just south of the host pins, whose wires all left the edge
over 520 um. Spread over twice that span the host pins' part fell to 3, and
the whole to 38; the rest lies at the band ends, 29 tracks at the south end
of port 0's band. The congestion map is
``build/sgdma_slice/pictures/congestion.png``. The ends of the bands stay
the slice's limit on wiring between the two sides, and this stage is not yet
met.

The band ends were cleared later by placement regions and a new position of
the pairs, as the record Slice, band ends describes.
