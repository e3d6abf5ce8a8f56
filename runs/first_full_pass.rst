.. ============================================================================
.. first_full_pass.rst
.. Both levels from placement to GDS and sign-off
.. ============================================================================

===================================
First full pass to GDS, both levels
===================================

The flow gained three stages after placement: clock trees with setup and
hold repair (``flow/cts.tcl``), global and detailed routing with antenna
repair, repair on extracted wires and fill (``flow/route.tcl``), and the
final DEF, netlists and merged GDS (``flow/finish.tcl``,
``flow/gds_merge.py``). Each level now reaches GDS in a few minutes. The
first runs stopped or failed on the causes below, each mended before the
next run.

1 Metal5 straps against the rails' via stacks
==============================================

The slice's first detailed route left 1,091 spacing markers, all on Metal5
and all on the supply nets, 53 in each TopMetal1 column::

    violation type: Metal Spacing
        srcs: net:VDD net:VSS
        bbox = (12.8350, 64.5700) - (14.7650, 64.7500) on Layer Metal5

The straps were meant to sit mid-way between two rails
(``slice_metal5_straps.rst``), but the offset of 20.09 um put their centres 1.19 um off a
rail, so each strap came 0.18 um from the Metal5 landing of the next rail's
stack. An offset of 20.79 um puts them 1.89 um off, 0.88 um clear of both
stacks, and the markers went to 0.

2 A scan output's old net under the port's name
================================================

Sign-off found two registers whose next state differed from the RTL
(``u_host_if.el_req_offset[19]``, ``u_host_if.el_req_op[1]``) and a net
with drivers that fight, ``scan_out[0]``. Synthesis had shared the tied-low
net of ``scan_out[0]`` with those two registers' inputs. The stitching
disconnected the port and left the net under its old name, and a DEF
reader joins a net to the port of the same name. The net now keeps its
loads under a name of its own (``scan_out_logic_N``), and the tie is
removed only from a net with no other load. Both checks then passed.

3 Ports and chain ends
======================

The electrical check found 305 ports that met logic with no buffer between,
and shift hold missed by 1.3 ps from ``scan_in[3]``, since the flow's mode
left the chain ends without a hold check. Every port now gets a buffer after
global placement, and the flow's constraints give the chain ends a minimum
delay of 0 for hold repair while the sign-off modes keep their own.

4 Clock skew
============

At the tree builder's default the slice's tree had 312 ps of skew and the
top's 218 ps. A bound of 0.1 ns gave 234 ps and 121 ps, the smallest that
either reached; the slice's leaves behind its clock gates set the floor.

5 Top power grid
================

With the workload's power (151.5 mW with the four slices), the top's first
grid of 8 um TopMetal2 straps and 2.2 um TopMetal1 straps failed the own
checks: EM 1.012 of the limit at the east middle VSS tap's first TopVia2,
and 1.16% (VDD) and 1.03% (VSS) of drop at 1.25 times. Widened to 16 um
and 4.4 um, the worst EM ratio is 0.54 (a Metal1 rail) and the drop 0.74%
and 0.58%.

6 Results
=========

The table gives the routed results of the runs before and after these
changes (the layout's own timing at the slow and fast corners, and the
router's check).

===========================  ===============  ===============
Figure                       First run        After the fixes
===========================  ===============  ===============
slice setup WNS, routed      +0.337 ns        +0.211 ns
slice hold WNS, routed       +0.111 ns        +0.086 ns
slice router markers         1,091            0
top setup WNS, routed        +0.707 ns        +0.444 ns
top hold WNS, routed         +0.101 ns        +0.106 ns
top router markers           0                0
===========================  ===============  ===============

The figures after the fixes are from the RTL of the protocol-rule changes,
which made the slice's placed slack 0.1 ns smaller. The sign-off runs of
the frozen design are in ``signoff.rst``.

The kit's extra DRC rules ran once on the slice (51 minutes) and passed.
Both levels now leave them out, as a release of over 10,000 cells does, so
the top's spine has not been checked against them.
