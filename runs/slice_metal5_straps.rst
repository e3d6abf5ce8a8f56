.. ============================================================================
.. slice_metal5_straps.rst
.. Metal5 strap width against the rails' via stacks
.. ============================================================================

=====================
Slice, Metal5 straps
=====================

The slice's grid first had Metal5 straps 2.20 um wide at 75.6 um beside
TopMetal1 straps of the same width. The grid stage stopped: the rails next
to every Metal5 strap got no via stack to TopMetal1, and the grid builder
could not add straps to reach them. It named 130 such stretches of rail, each
about 15.6 um high across the whole slice, one at every Metal5 strap (the
lines are in ``tools/log_excerpts.rst``).

Metal5 runs parallel to the rails, so a strap over a rail blocks that
rail's stacks, of either net, and a strap between two rails has to leave
room for their stacks' Metal5 landing. The straps were moved between rails
(centre 1.89 um off a rail) and their width tried on the same floorplan:

=============  ==================
Width (um)     Rails left without a stack
=============  ==================
2.20           130 channels
2.00           130 channels
1.80           130 channels
1.60           130 channels
1.50           130 channels
1.40           none
1.20           none
=============  ==================

The straps are 1.40 um wide, centred between two rails, at 75.6 um per pair
(``flow/sgdma_slice/settings.tcl``). Every supply shape of the slice is
connected. The current they carry and the drop they cause are in
``grid_sizing.rst``.
