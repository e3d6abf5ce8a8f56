.. ============================================================================
.. top_placement.rst
.. First placements of the top column
.. ============================================================================

===================
Top, placement
===================

The top was placed on its column floorplan with the slice's placed views:
the spine of 350.4 um on the west side with the three context SRAMs stacked
at the die's middle (turned R90, pins east), the four slices east of it
(slices 0 and 1 upright south of the middle, 2 and 3 mirrored north of it),
and a 30.2 um strip on the east edge for the drive ports' buffers. The
slices are placed by their connection to the drive-port pins, the SRAMs by
master name.

The table below gives the outline and the figures of the latest run.

============================  ===================================
Item                          Value
============================  ===================================
die                           1,397.8 x 8,127.0 um
slice outline                 1,007.0 x 2,011.0 um
channel between slices        22.7 um
top cells (synthesis)         24,980, 652,802 um2 without buffers
registers                     10,321
setup WNS, slow corner        +0.258 ns
setup TNS, slow corner        0.00 ns
hold WNS, fast corner         -0.224 ns, before the clock tree
============================  ===================================

Each rail has six taps on TopMetal2, three on each long edge, at 1,338,
4,038 and 6,798 um for VDD (the strap of the rail nearest one sixth, one half
and five sixths of the height); every supply pin is on its net and the grid
check passes. The taps are single 8 um straps, below the DC limit for the
current a tap is expected to carry (``grid_sizing.rst``).

The first run stitched the TAP's chain (the only chain on the bare ``tck``
tree) so that it ended on the first stage of a synchronizer
(``u_mbist_status_sync.stage[0][8]``), and put the falling-edge ``tdo``
register at its head by chance. The stitching now keeps every falling-edge
register at the head of its chain and moves the last register that is no
first stage to the end; the latest chains end on ``stage[1]`` registers.

The timing above counts the slices by their placed views, so paths inside a
slice are left out, and the views have no clock tree. The top has not been
routed globally yet.
