.. ============================================================================
.. top_floorplan.rst
.. Top spine sized from its own cells
.. ============================================================================

==================
Top, floorplan
==================

The top column now has a spine of 840 um. The three context SRAMs stand
turned (R90, pins east) against the west edge, the two 256 x 64 macros
south and north of the AXI and register pins and the 256 x 32 macro below
the southern one. The slices, their orientations, the drive-port pins, the
test pins and the supply taps are placed as before, and no placement
region is used. The die is 1,891.2 x 8,145.9 um.

1 Cause
=======

The spine of 350 um was sized for one slice bus. The top has about 25,000
cells of its own after synthesis, against about 14,000 planned, with
10,321 registers, and they take 888,000 to 901,000 um2 after repair. The
host arbiter's write stages (2,304 registers) and read buffers (2,692) and
the context manager's tag state (1,536) are the largest parts. At the committed
floorplan they spread over 5,500 um of the spine: all four write stages
at 1,600 to 2,500 um beside slice 0, and the tag state at 6,500 to 7,100 um
beside slice 3, so their wires ran along the spine to the centre. The
stack of context SRAMs in the middle of the spine also closed Metal2 to
Metal4 for 2,014 um at the centre, which left strips of 100 and 130 um for
every vertical wire there. The router's line for the committed floorplan on
the present slice views reads:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can
   fill, up to 709% near (172.8, 3499.2) um. With 131024 tracks over 115%
   and 72894 gcell edges short of free tracks ...

2 Fix
=====

The SRAMs were moved to the west edge, where no vertical traffic needs to
pass, and the spine was sized for the top's cells beside them. The SRAM
stacks span 2,546 um of height (2,585.5 to 5,131.5 um). At a placement
density of 0.5, 887,830 um2 of cells need 1,775,700 um2, which is 697 um of
width over that span. With the 123.6 um that the SRAM column and its halo
take, the spine needs 821 um, rounded up to 840 um. A slice bus of 493
signals then takes under a quarter of the vertical tracks across the spine.

The placement density went from 0.6 to 0.5, since at 0.6 the vertical
layers overflowed around the slices' host pins, and the spine has room at
both ends. A density of 0.4 gave no further gain (three seeds, mean 13,758
against 14,940 tracks at a 720 um spine).

Each unit now stays at the centre once it has room. The write stages of all
four slices follow the AXI W multiplexer to the W pins (4,600 to 5,270 um),
because their 128-bit side is wider than their 64-bit side towards the
slice. The read buffers split towards their slices (slices 0 and 1 at 3,030
to 3,360 um, slices 2 and 3 at 4,100 to 4,540 um), because their wide side
is a single broadcast register. Two other means made the route worse and
were dropped: routability-driven placement spread the logic along the spine
again (overflow 90,214), and 48 um keep-out strips in front of the slice
host pins doubled the overflow (20,196 against 10,144).

3 Results
=========

The table below compares the committed floorplan with the new one on the
same slice views (outline 1,010.9 x 2,018.5 um), placer seed 1. The
router's report lists only the first 20,000 crowded edges, so the sum
before is a lower bound.

====================================  ==================  ==================
Item                                  Before (top-05)     After (top-06)
====================================  ==================  ==================
die                                   1,401.1 x 8,145.9   1,891.2 x 8,145.9
spine                                 350.4 um            840.0 um
setup WNS, placement                  +0.367 ns           +0.991 ns
setup WNS, global route               -1.619 ns           +0.596 ns
setup TNS, global route               -391.2 ns           0.0 ns
hold WNS, global route (no tree)      -0.166 ns           -0.148 ns
tracks over 115% of routable          131,024             0
gcell edges short of real tracks      72,894              0
tracks over adjusted capacity         over 166,205        8,980
cells after repair                    896,167 um2         887,830 um2
====================================  ==================  ==================

The new floorplan was judged on three placer seeds, given below with the
trials that led to it.

=========================  ========  ========  ========  ================
Floorplan                  Seed 1    Seed 2    Seed 3    Setup WNS, GR
=========================  ========  ========  ========  ================
spine 720, density 0.5     18,858    14,073    11,889    +0.24 to +0.47
spine 720, density 0.4     13,018    12,724    15,531    +0.31 to +0.41
spine 840, density 0.5     8,980     5,056     10,294    +0.31 to +0.67
spine 840, 256 x 32 north  9,274     6,216     4,487     +0.10 to +0.58
spine 960, density 0.5     4,017     3,278     8,022     +0.56 to +0.88
=========================  ========  ========  ========  ================

The side of the 256 x 32 macro changes the overflow by less than the seeds
do, and it stays south, where setup has more margin. A spine of 960 um
takes the mean from 8,110 to 5,106 tracks for 6% more die area, and was
not kept.

The remaining overflow is against the adjusted capacity only. The router
reports it on Metal2 (5,338 tracks), Metal4 (3,137) and TopMetal1 (438),
every edge with free tracks, and its tightest area at the spine's east edge
in front of slice 1's host pins:

.. code-block:: text

   [INFO GRT-9010] 8217 gcell edges exceed the adjusted capacity by 8980
   tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (835.2, 3528.0) (864.0, 3556.8) um: 107% of
   what detailed routing can fill; 0.0% of the die is above 100%.

Each rail keeps six TopMetal2 taps, at x = 10.0 and 1,881.2 um (tap
centres) on the west and east edges. VDD is at y = 1,337.56, 4,097.56 and
6,797.56 um and VSS at 1,367.56, 4,067.56 and 6,767.56 um, the straps
nearest one sixth, one half and five sixths of the height.

4 Open
======

* The overflow is not zero. It lies where the slices' host pins meet the
  top's channel registers, and every 120 um of spine lowered it by a third
  to a half, with no sign of reaching zero at a reasonable width.
* Slice 0's write stage stands about 3.5 mm from its ``hw_dat`` pins, above
  the 2.25 mm that the slice-to-top budget assumes. Setup is met with the
  slice's views, but flat timing across the hierarchy was not run.
* Detailed routing, the clock tree and sign-off were not run on the new
  floorplan. Hold is before the clock tree.
* The die grew by 490 um in width, and the spine is empty below 2,300 um
  and above 5,700 um.
