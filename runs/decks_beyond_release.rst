.. ============================================================================
.. decks_beyond_release.rst
.. The kit's extra and density rules on the slice and the top
.. ============================================================================

==================================
DRC with extra and density rules
==================================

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

3 The top
=========

The same configuration for the top (``signoff/sgdma_top_decks.toml``)
first started on release 1.0's top GDS at 18:55 UTC on 2026-12-21 and was
stopped unfinished at the end of that working day, and a second start on
the same GDS was lost with its machine. It then ran to a result on the top
GDS of the clean rebuild of commit b282706 (run top-14, with the four
slices of run slice-19 merged in), on its own output folder:

::

    signoff run signoff/sgdma_top_decks.toml --only drc -j 8 --out build/signoff/top_decks

It started at 23:21 UTC, as the slice's sign-off run of that rebuild
ended, beside the strict antenna check, the fault configuration, the
protocol models and the slice's ``--release`` run; the top's sign-off run
of that rebuild was not made (``runs/rebuild_b282706.rst``). The check of
the GDS against the database took 21 minutes, and then the kit's decks ran
as separate KLayout runs side by side, with the times below (this machine
runs about twice as long as release 1.0's).

==============================  ================================  =======  =======
Part                            Rules                             Seconds  Markers
==============================  ================================  =======  =======
main, back end                  back-end tables, in tiles         1,096    0
main, front end                 tables Activ to thick gate oxide  1,059    0
main, wells                     tables NWell and nBuLay           2,266    0
density                         the density rules                 7,278    382
extra 1                         LU.a                              4,002    0
extra 2                         LU.d                              1,929    0
extra 3                         LU.d1                             2,335    0
extra 5                         88 outputs: slots, metal, via     1,464    0
                                and fill rules
extra 0                         179 outputs: seal ring, pSD,      stopped  n/a
                                contacts, wells, devices, pads
extra 4                         LU.c, LU.c1                       stopped  n/a
==============================  ================================  =======  =======

Extra parts 0 and 4 had run 13,920 s each, from 23:42, when the run was
stopped at 03:34 UTC to end the working day. The run therefore printed no
verdict, and these two parts wrote no report. On the top, the main rules
and four of the six parts of extra rules ran clean; the front-end extra
rules (part 0) and the latch-up rules LU.c and LU.c1 (part 4) are still
unchecked there. Both ran clean on the slice alone (section 1).

The main rules and the four extra parts that ended found nothing. Every marker
of the density rules comes from the absence of fill. The table gives each
layer's global density over the whole die, the four slices included, from
the density run's report.

==========  =========  ===============  =======================================
Layer       Density    Rule             Failing rules (markers)
==========  =========  ===============  =======================================
Activ       28.39%     35% to 55%       AFil.g (1), AFil.g2 (17 windows)
GatPoly     20.12%     15% or more      none
Metal1      22.04%     35% to 60%       M1.j (1), M1Fil.h (38 windows)
Metal2      10.78%     35% to 60%       M2.j (1), M2Fil.h (80 windows)
Metal3      11.66%     35% to 60%       M3.j (1), M3Fil.h (80 windows)
Metal4      14.07%     35% to 60%       M4.j (1), M4Fil.h (80 windows)
Metal5      8.13%      35% to 60%       M5.j (1), M5Fil.h (80 windows)
TopMetal1   19.32%     25% to 70%       TM1.c (1)
TopMetal2   53.33%     25% to 70%       none
==========  =========  ===============  =======================================

The density run gave 382 markers in 13 rules. TopMetal2 passes at the top,
where the top's supply grid covers it, and fails on the slice alone, which
has none. The fill that the chip must add is stated in the integration
notes (section 7.1): Activ and every metal from Metal1 to TopMetal1 over
the whole block, on the merged GDS.

The slice's part of this record ran on run slice-17, the layout of release
1.0, and was not repeated on run slice-19 alone; the top's run above
holds slice-19 four times.
