.. ============================================================================
.. top_global_route.rst
.. First global route of the top column
.. ============================================================================

=====================
Top, global route
=====================

The top now runs the slice's global route stage with its own settings:
signals on Metal2 to TopMetal1, the same layer adjustments as its placement
(Metal2 0.65, Metal3 0.50, Metal4 to TopMetal1 0.15), a congestion report and
a congestion map. It was routed on the slice views of ``slice-13``, which
close Metal1 to TopMetal1 over each slice, so every wire of the top runs in
the spine, the channels between the slices and the port strip.

The route does not close. The router counts 121,290 tracks over on the
crowded edges, and its report lists the first 20,000 edges, with 160,323
tracks over. All of them lie in the spine between 2,500 and 5,000 um from
the south edge, around the three context SRAMs, where the four slice buses,
the AXI pins, the host arbiter and the context manager meet. The router
finds 11% of the die asking for more than detailed routing can fill, up to
seven times the capacity at (172.8, 3643.2) um, and 62,449 edges short of
real tracks (its line is in Log excerpts, section 5).

The vertical layers are the limit. The table below gives the demand on each
layer over the whole die against its adjusted capacity.

==========  ==========  ==========  ======  =============
Layer       Capacity    Demand      Usage   Tracks over
==========  ==========  ==========  ======  =============
Metal2      243,479     252,056     104%    118,702
Metal3      452,707     175,402     39%     13,225
Metal4      720,199     436,601     61%     50,708
Metal5      765,907     213,682     28%     6,858
TopMetal1   45,006      48,663      108%    26,823
==========  ==========  ==========  ======  =============

The table below gives the figures of the run (``top-04``).

==============================  ===================================
Item                            Value
==============================  ===================================
die                             1,396.3 x 8,111.9 um
slice outline                   1,006.1 x 2,007.2 um
top cells after repair          901,314 um2
setup WNS, placement            +0.308 ns
setup WNS, global route         -2.403 ns (TNS -722.8 ns)
hold WNS, global route          -0.214 ns, before the clock tree
overflow (edges listed)         160,323 tracks on 20,000 edges
==============================  ===================================

A trial took the TopMetal1 obstruction out of the slice's abstract, leaving
only its supply straps, so that the buses could cross the slices between
them. The overflow stayed the same (160,182 tracks, 55,795 edges short of
tracks instead of 62,449), so the slices are not what limits the route: the
spine's centre is. With the global route's wires, setup falls from +0.308 ns
to -2.403 ns; the worst paths are recovery checks from the core reset
synchronizer through about 30 buffers to the context manager's tag flops.

The spine was sized for the slice buses alone, at about 240 um of a 350 um
spine. The top has 25,000 cells of its own after synthesis, against about
14,000 foreseen, which take 901,000 um2 after repair and gather at the
spine's centre. The next floorplan of the top
has to give the centre more width (the spine, or room beside the context
SRAMs), derived from this area and from the buses that meet there. Metal2's
adjustment of 0.65 also leaves it the fullest layer, but the centre asks for
seven times its capacity, which no adjustment covers.
