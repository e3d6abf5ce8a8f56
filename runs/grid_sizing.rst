.. ============================================================================
.. grid_sizing.rst
.. Strap widths and pitches from current and drop limits
.. ============================================================================

==================
Power grid sizing
==================

1 Limits
========

The technology LEF gives an average DC limit for each supply layer and cut.
A supply wire or via must carry less than 70% of half that limit at 1.25
times the peak workload power, which is 0.35 of the LEF's figure at 1.25
times, or 0.28 of it at the workload's own power. The static drop is held to
0.8% of the supply per rail and per level at the workload's own power, 9.6 mV
at 1.2 V.

The table below gives the limits used for the straps.

============  ==============  ===============  ==================  =================
Layer         LEF limit       at 1.25 times    at the workload     Strap, workload
============  ==============  ===============  ==================  =================
Metal1        1.0 mA/um       0.35 mA/um       0.28 mA/um          rail 0.44 um: 0.12 mA
Metal5        2.0 mA/um       0.70 mA/um       0.56 mA/um          1.40 um: 0.78 mA
TopMetal1     15 mA/um        5.25 mA/um       4.2 mA/um           2.20 um: 9.2 mA
TopMetal2     16 mA/um        5.6 mA/um        4.48 mA/um          8.00 um: 35.8 mA
Via1 to Via4  0.4 mA/cut      0.14 mA/cut      0.112 mA/cut
TopVia1       1.4 mA/cut      0.49 mA/cut      0.39 mA/cut
TopVia2       10 mA/cut       3.5 mA/cut       2.8 mA/cut
============  ==============  ===============  ==================  =================

2 Workload current
==================

No activity from the sustained workload exists yet, so the currents below
are estimates. A slice has four two-port SRAMs, each rated at 37.7 uW/MHz
for an access at the typical corner, and in the peak workload each port of
each SRAM is accessed every cycle: 8 x 37.7 uW/MHz x 135 MHz = 41 mW. The
slice's logic (about 36,000 cells, 9,200 registers) is taken at 25 mW, so a
slice draws about 66 mW, 55 mA per rail at 1.2 V. The top's own logic and
its three SRAMs are taken at 30 mW, so the whole design draws about 250 mA
per rail. These figures are replaced by the workload's power once the
testbench gives its activity.

3 Slice
=======

Metal1 rails follow the rows. TopMetal1 straps, 2.20 um wide, run the
height of the slice at a pitch of 37.8 um per net (VDD and VSS alternate
every 18.9 um) and are the slice's supply pins. Metal5 straps, 1.40 um wide
at 75.6 um, tie the TopMetal1 straps across; they lie between two rails,
because a wider strap leaves the rails' via stacks to TopMetal1 no room.

The figures below are for a slice fed along its TopMetal1 pins, as the top's
TopMetal2 straps cross them every 60 um per net.

* Rails. Logic draws about 1e-5 mA/um2 over the core outside the SRAMs. A
  VDD rail serves two rows (7.56 um) and is fed every 37.8 um, so it carries
  at most 1.4e-3 mA, 1% of its 0.12 mA. Its drop over half a pitch
  (0.307 ohm/um) is under 0.01 mV.
* Via stacks from the rails to TopMetal1 (four levels of five 20-ohm cuts
  and one level of two 4-ohm cuts, about 18 ohm) carry under 3e-3 mA: 0.05 mV.
* TopMetal1 straps. The whole slice current (55 mA) spreads over 29 straps
  per net, 1.9 mA each at most against 9.2 mA allowed. Between two TopMetal2
  crossings 60 um apart a strap drops under 0.01 mV.
* SRAMs. Each SRAM draws about 8.5 mA per rail through the TopMetal1 straps
  that cross its Metal4 supply pins (three or four straps, 41 VDD and 33
  VDDARRAY pins). One row of cuts at each crossing (five Via4 cuts, two
  TopVia1 cuts) gives over 500 Via4 cuts per net and SRAM, where 76 carry the
  current within the limit. A full via stack at each crossing would cover
  most of Metal5 in the strap's column over the strip, where the buses cross
  the strips, so the crossings take one row of cuts
  (``slice_congestion.rst``).

The slice's own drop is therefore well under 1 mV at 55 mA, far inside
9.6 mV, and its straps are sized by the top's needs below rather than by its
own.

4 Top
=====

Each rail enters at six TopMetal2 taps on the long edges, at one sixth, one
half and five sixths of the die height (about 1,500, 4,500 and 7,500 um on
the 9,000 um die). TopMetal2 straps, 8.0 um wide at 60 um per net, run
across the die over the slices and land on the slices' TopMetal1 pins;
TopMetal1 straps, 2.20 um at 37.8 um, feed the rails of the spine, the
channels and the port strip.

* Taps. With 250 mA per rail over six taps, a tap carries about 42 mA, and
  the middle ones more. A single 8 um strap at a tap allows 35.8 mA, so each
  tap has to spread into several TopMetal2 straps at the edge (a wide stub
  over three or more straps, about 25 um of TopMetal2 for the middle taps).
* Vertical distribution. TopMetal2 runs across the die only, so current
  from the three tap heights reaches the rows between them on TopMetal1.
  With uniform load of 250 mA over 9,000 um and feeds every 3,000 um, the
  drop between feeds is i r L^2 / 8. On the spine's TopMetal1 straps alone
  (350 um wide, 20 um of strap per net) r = 1.0e-3 ohm/um and the drop is
  32 mV, over three times the top's 9.6 mV. With the slices' TopMetal1 straps
  as well (29 straps per net, 64 um) the drop is about 7.6 mV, and with
  slice straps 4.4 um wide about 4 mV.
* Horizontal spread from a tap. A tap's 42 mA running 750 um along one 8 um
  TopMetal2 strap drops about 22 mV; spread over five straps by the stub,
  about 4.5 mV.

5 What follows
==============

The 2% limit across both levels is met only if the slices' TopMetal1 straps
carry the top's current along the die, which puts them in the top's drop as
well as the slice's, and if each tap is a stub over several TopMetal2
straps. The straps now in the flow (TopMetal1 2.20 um at 37.8 um in both
levels, TopMetal2 8.0 um at 60 um, single-strap taps) connect every supply
pin and pass the grid checks, but the taps are below the DC limit at 42 mA
and the top's drop is not yet shown within 9.6 mV. The next grid change
widens the slice's TopMetal1 straps to 4.4 um, makes each tap a stub over
five TopMetal2 straps, and measures both levels' drop with the workload's
power; the division of the 2% between the levels may need to follow the
current path rather than an equal split.
