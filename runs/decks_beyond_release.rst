.. ============================================================================
.. decks_beyond_release.rst
.. The kit's extra and density rules on the slice
.. ============================================================================

======================================
Slice DRC with extra and density rules
======================================

Sign-off's whole runs leave the kit's extra DRC rules out at both levels,
as a release of over 10,000 cells does, and check no density. The
configuration ``signoff/sgdma_slice_decks.toml`` holds the slice's sign-off
settings with the extra rules and the density rules switched on, and ran on
its own with ``--only drc -j 4`` on the GDS of run slice-17 (35 minutes).

1 Result
========

The main and the extra rules found nothing. Every failing item is a
density rule, because the slice carries no fill:

::

    FAIL  drc          3 of 15 items passed, 2096 s
          fail rule/AFil.g: 1 of 'Min. global Activ density [%]: 35.00.'
          fail rule/M1.j: 1 of 'Min. global Metal1 density [%]: 35.00.'
          fail rule/M2Fil.h: 10 of 'Min. Metal2 and Metal2:filler coverage
               ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00'
          ...

The table gives each layer's global density from the density run and the
rules that fail.

==========  =========  ===============  ===========================
Layer       Density    Rule             Failing rules
==========  =========  ===============  ===========================
Activ       31.83%     35% to 55%       AFil.g
GatPoly     19.06%     15% or more      none
Metal1      26.79%     35% to 60%       M1.j
Metal2      13.83%     35% to 60%       M2.j, M2Fil.h (10 windows)
Metal3      16.45%     35% to 60%       M3.j, M3Fil.h (10 windows)
Metal4      17.75%     35% to 60%       M4.j, M4Fil.h (10 windows)
Metal5      10.32%     35% to 60%       M5.j, M5Fil.h (10 windows)
TopMetal1   11.51%     25% to 70%       TM1.c
TopMetal2   0.00%      25% to 70%       TM2.c
==========  =========  ===============  ===========================

2 Fill
======

No fill is added in the flow. The slice is placed four times inside the
top, whose abstract obstructs every layer over its whole outline, so the
chip's own fill run must cover the block's area on the merged GDS, Activ,
GatPoly where needed and every metal. The integration notes say so
(section 7.1). A fill step in the flow would have to keep the kit's fill
rules against the routed metal and then pass DRC and LVS again at both
levels; it was not tried.

3 Not run
=========

The same configuration for the top (``signoff/sgdma_top_decks.toml``) has
not run to a result. It was started on release 1.0's top GDS at 18:55 UTC,
after the release's whole run had ended, with
``signoff run signoff/sgdma_top_decks.toml --only drc -j 8``. Its decks
began at 19:08, and by 19:32 one of its six parts of extra rules
(``LU.d``) had ended with no marker, while the other parts, the density
rules and the main deck were still running. The run was then stopped at
the end of the working day. The top's extra rules and density
are therefore still unchecked. The extra rules ran once before on the
slice's first routed layout and passed.
