.. ============================================================================
.. integration.rst
.. Chip-integration datasheet of both hardened levels
.. ============================================================================

================================
Planet-SGDMA integration notes
================================

1 Design at the boundary
========================

Planet-SGDMA is delivered as two hardened levels. ``sgdma_slice`` is a hard
macro with four frame-buffer SRAMs, placed four times inside the top
(``u_slice0`` to ``u_slice3``). ``sgdma_top`` is the block that the chip
places. It contains the four slices, the three context SRAMs and the host
side, and it is a tall column between the memory fabric on its west side and
the SAS link layers on its east side. What is seen at the ports and
registers is given in Planet-SGDMA interface, and the floorplan and budgets
in Planet-SGDMA specification.

The current release is release 1.1, commit c1835d9. A clean rebuild of
that commit, which this document calls the release 1.1 rebuild, laid out
both levels as runs slice-20 and top-15. Both levels passed their whole
sign-off record runs (``SIGNOFF PASS``, 29 checks at the slice and 30 at
the top), the slice also its release run (``SIGNOFF PASS``, 30 checks),
and every own check passed at both levels (``runs/release_1_1.rst``). The
top's release run has not been run on any release (section 7.3).

Release 1.0 is commit 39616cf. One ``make signoff`` from a clean checkout
of that commit rebuilt both levels as runs slice-17 and top-10, which this
document calls the release 1.0 rebuild, and signed off both levels in the
same way. Release 1.1 keeps release 1.0's floorplan, supply grid and
constraints: the outlines, placements, blocked layers and supply taps of
section 1 are the same in both releases, as the final layouts of runs
slice-20 and top-15 show. The pin positions of section 1.2, the bench runs
of sections 3.3 and 5.5 and the main DRC, LVS and antenna results of
section 7.2 are release 1.1's. Every other figure that names run slice-17
or top-10, or the release 1.0 rebuild, is still release 1.0's, in
particular the insertion delays, budgets, slack, power, drop, current
density and scan chain lengths of sections 2 to 6; release 1.1's own
figures for these are in its run record (``runs/release_1_1.rst``).
Every figure below names the run or check that made it. "Own check" means
one of the project's own checks that ``make signoff`` runs beside
sign-off.

1.1 Outlines and layers
-----------------------

The outlines below are read from the hand-off abstracts (section 6) of runs
slice-17 and top-10. Both levels have their origin at the lower left corner.

=============  ======================  ===============  =================  ==================
Level          Outline (um)            Area (um2)       Signal routing     Supply grid
=============  ======================  ===============  =================  ==================
sgdma_slice    1,013.28 x 2,022.30     2,049,156        Metal2 to Metal5   Metal5, TopMetal1
sgdma_top      1,893.12 x 8,161.02     15,449,790       Metal2 to          TopMetal1,
                                                        TopMetal1          TopMetal2
=============  ======================  ===============  =================  ==================

No signal of the top is routed on TopMetal2, and no signal of the slice
above Metal5, as the routing check of sign-off confirms. The top places
its slices and SRAMs as the table below gives (run top-10). Slices 2
and 3 are mirrored so that every slice's host pins and clock pin face the
spine centre. The channels between slices are 18.9 um.

==================================  ==============  ====================  ======
Instance                            Drive ports     Origin (um)           Orient
==================================  ==============  ====================  ======
``u_slice0``                        dp0, dp1        (844.80, 7.56)        R0
``u_slice1``                        dp2, dp3        (844.80, 2,048.76)    R0
``u_slice2``                        dp4, dp5        (844.80, 4,089.96)    MX
``u_slice3``                        dp6, dp7        (844.80, 6,131.16)    MX
``u_context_manager.u_sram0``       (256x64)        (4.80, 3,024.00)      R90
``u_context_manager.u_sram1``       (256x64)        (4.80, 4,354.56)      R90
``u_context_manager.u_sram2``       (256x32)        (4.80, 2,593.08)      R90
==================================  ==============  ====================  ======

1.2 Pin edges
-------------

All signal pins of the top lie on three edges, as the final layout of run
top-15 (release 1.1) gives them. The spans below are measured from the
south edge for the west and east edges, and from the west edge for the
south edge, and run from the first pin's lower or left edge to the last
pin's upper or right edge; a position in brackets is a pin's centre. Pins
on Metal3 are 0.72 x 0.20 um, pins on Metal2 0.20 x 0.72 um, at a pitch of
0.84 um or more. The flow places every pin inside a fixed region of its
edge (the middle of the west edge, the half of the east edge in front of
the drive port's slice, the south edge under the spine), but the pin
placer orders the pins inside their regions anew at each build. The pins
of release 1.0 lay in the same regions at other positions, so the chip
must take the pins of the release that it integrates from that release's
hand-off abstract.

=====  ======  =====================  ===============================================
Edge   Layer   Span (um)              Pins
=====  ======  =====================  ===============================================
West   Metal3  3,823.6 to 4,337.9     ``m_axi_*``, ``rp_*``, ``clk`` (3,832.1),
                                      ``reg_clk`` (3,887.5), ``reg_rst_n``
                                      (4,099.2), ``rst_n`` (4,104.2)
East   Metal3  45.3 to 1,008.1        ``dp1_*``
East   Metal3  1,196.1 to 1,990.1     ``dp0_*``
East   Metal3  2,086.5 to 3,049.3     ``dp3_*``
East   Metal3  3,237.3 to 4,031.3     ``dp2_*``
East   Metal3  4,129.3 to 4,923.3     ``dp4_*``
East   Metal3  5,111.3 to 6,074.1     ``dp5_*``
East   Metal3  6,170.5 to 6,964.5     ``dp6_*``
East   Metal3  7,152.5 to 8,115.3     ``dp7_*``
South  Metal2  15.3 to 834.3          ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
                                      ``test_mode``, ``scan_en``, ``scan_in``,
                                      ``scan_out``
=====  ======  =====================  ===============================================

The link layers should be placed in the same south-to-north order as their
drive ports. The north edge has no pins.

The slice's pins are all on Metal3, on its two long edges (final layout
of run slice-20, release 1.1). The spans below are for a slice
placed R0 and are mirrored about the slice's horizontal centre line in
slices 2 and 3.

=====  =====================  ===============================================
Edge   Span (um)              Pins
=====  =====================  ===============================================
West   1,166.7 to 1,994.3     ``hw_*``, ``hr_*``, ``el_*``, ``err_*``,
                              ``mbist_*``, ``clk`` (1,923.6), ``rst_n``
                              (1,601.0), ``test_mode``, ``scan_en``,
                              ``scan_in``, ``scan_out``
East   1,188.5 to 1,982.5     ``dp0_*``
East   37.7 to 1,000.5        ``dp1_*``
=====  =====================  ===============================================

The pins of both abstracts carry the antenna figures of the routed layout
(partial metal areas, gate and diffusion areas).

1.3 Blocked layers
------------------

Each abstract obstructs every layer that its level uses over its whole
outline, so only the pin shapes are open. The table gives what remains
free above each level.

=============  ==========================  =======================================
Level          Obstructed                  Free above the level
=============  ==========================  =======================================
sgdma_slice    Metal1 to TopMetal1         TopMetal2, which carries the top's
                                           supply straps
sgdma_top      Metal1 to TopMetal2         nothing, so chip routes must pass
                                           around the block
=============  ==========================  =======================================

1.4 Supply pins and taps
------------------------

VDD and VSS each enter the top at six TopMetal2 taps from the chip's core
ring, three on each long edge, at the straps nearest one sixth, one half and
five sixths of the die height. Each tap is a 20 x 16 um pin shape that
starts at the die edge. The chip's core ring must connect to all twelve.
Their centres in run top-10 are given below.

====  ==========================  ====================================
Net   x (um)                      y of the centre (um)
====  ==========================  ====================================
VDD   10.00 and 1,883.12          1,337.56, 4,097.56 and 6,797.56
VSS   10.00 and 1,883.12          1,367.56, 4,067.56 and 6,827.56
====  ==========================  ====================================

Every IR and EM figure of the top in section 4 takes these twelve points
as the only sources. The top's abstract also shows as supply pins the ends
of its other straps at the die edges, which no analysis used as a source.
The supply pins and grids of both levels, as the hand-off abstracts of
runs top-10 and slice-17 show them, are given below.

=============  ======  ==========================================================
Level          Net     Supply pins and grid
=============  ======  ==========================================================
sgdma_top      VDD     6 taps as above. TopMetal2 straps 16 um wide at 60 um,
                       east to west across the die, 136 of them, lower edges at
                       9.56 um and every 60 um after. TopMetal1 straps 4.4 um
                       wide at 37.8 um over the spine (22) and the east port
                       strip (1), ending on the south and north edges.
sgdma_top      VSS     As VDD, with the TopMetal2 straps 30 um above the VDD
                       straps and the TopMetal1 straps 18.9 um east of them.
sgdma_slice    VDD     27 TopMetal1 straps 2.2 um wide over the full height,
                       left edges at 12.7 um and every 37.8 um. Metal5 straps
                       1.4 um wide at 75.6 um, whose ends on both long edges
                       are also pins.
sgdma_slice    VSS     26 TopMetal1 straps, left edges at 31.6 um and every
                       37.8 um, and Metal5 straps as VDD.
=============  ======  ==========================================================

The top's TopMetal2 straps cross every slice and land on the slice's
TopMetal1 straps through TopVia2. The slice's Metal1 rails reach TopMetal1
through via stacks, its Metal5 straps tie the TopMetal1 straps across, and
its TopMetal1 straps reach each SRAM's Metal4 supply pins with one row of
cuts at every crossing. In the top, the Metal1 rails of the spine, the
channels and the port strip reach its TopMetal1 straps through via stacks,
and those straps cross the context SRAMs' Metal4 supply pins and join the
TopMetal2 straps.

2 Clocks and port budgets
=========================

2.1 Clock pins and roots
------------------------

The top has the three clock pins below. The block synchronizes every
crossing itself, so no phase relation is needed between them.

=========  ==========  ==========  ===================================================
Pin        Frequency   Period      Root and trees
=========  ==========  ==========  ===================================================
clk        135 MHz     7.407 ns    ``u_core_clock_mux`` at the spine centre, then the
                                   core tree to the top's registers, the context SRAMs
                                   and the ``clk`` pin of each slice
reg_clk    50 MHz      20 ns       ``u_register_clock_mux``, then the register port
                                   tree
tck        25 MHz      40 ns       the TAP's tree in every mode, and in ``test_mode``
                                   also the core and register trees through the two
                                   multiplexers
=========  ==========  ==========  ===================================================

``reg_clk`` is asynchronous to ``clk``, and ``tck`` is asynchronous to both
in functional operation. In ``test_mode`` the block switches its roots to
``tck`` itself, so the chip drives no test clock onto ``clk`` or
``reg_clk``. The timing of both levels assumes a setup uncertainty of
0.22 ns and a hold uncertainty of 0.05 ns at every clock, with 5% on-chip
variation, and the uncertainty must cover the jitter of the chip's sources.

Inside the top, the trunk nets from the core root to each slice's ``clk``
pin are routed at double width and double spacing. The top's tree is
balanced against each slice's own insertion, which the slice's timing view
gives. Sign-off's routing check holds nets with a non-default rule to the
technology's spacing, not to their rule's, so the trunks' double spacing is
not checked.

2.2 Insertion delays
--------------------

The hand-off timing views carry the insertion from each clock pin to the
registers of its tree as clock tree path arcs. The table gives the earliest
and the latest register at each corner, for a rising edge with no
transition at the pin (ns). The top's figures are from its view of run
top-10, which holds the functional mode and times each slice by the slice's
view, and the slice's from its view of run slice-17, timed alone from its
own ``clk`` pin. A transition of 0.1 ns at the pin adds 0.03 to 0.06 ns.

=============  ==========  ==============  ==============  ==============  ==============
Level          Clock       Modes           Slow            Typical         Fast
=============  ==========  ==============  ==============  ==============  ==============
sgdma_top      clk         func, mbist     3.011 to 3.426  1.920 to 2.177  1.295 to 1.474
sgdma_top      reg_clk     func, mbist     0.757 to 0.791  0.475 to 0.495  0.318 to 0.330
sgdma_top      tck         func, mbist     3.956 to 4.091  2.530 to 2.614  1.752 to 1.805
sgdma_slice    clk         every mode      1.617 to 1.853  1.035 to 1.179  0.701 to 0.793
=============  ==========  ==============  ==============  ==============  ==============

The views do not cover ``shift`` and ``capture``, in which ``tck`` drives
every tree through the clock multiplexers. The slice's sign-off record run
of the release 1.0 rebuild gives the mean arrival at its 1,895 port
registers, from which the slice's budgets count, as 1.850 ns slow,
1.171 ns typical and 0.779 ns fast in every mode, with a spread of
0.132 ns over those registers at the slow corner. The top's record run
gives the mean arrival at its port registers in ``func`` as 3.343, 2.140
and 1.456 ns for ``clk``, 0.798, 0.499 and 0.332 ns for ``reg_clk`` and
4.118, 2.624 and 1.806 ns for ``tck`` (slow, typical, fast), and for
``tck`` in ``shift`` as 4.183, 2.706 and 1.866 ns. Its worst port-register
spread is 0.135 ns, on ``tck`` in ``shift`` at the slow corner.

The specification limits the core clock's insertion to 5.1 ns and its skew
across all slices to 0.6 ns, measured flat across the hierarchy at the slow
corner in ``func`` with the 5% derate on late arrivals. The own check
``make check-clock-spread`` gives the figures below on run top-10 (ns). The
latest register of ``clk`` is one of the top's own, and the earliest one of
``u_slice3``.

=========  ============  ========  ========  ========  ==========
Clock      Registers     Min       Max       Skew      Result
=========  ============  ========  ========  ========  ==========
clk        37,327 (all)  3.179     3.632     0.454     pass
clk        26,700        3.179     3.481     0.302     pass
           (slices)
reg_clk    95            0.829     0.864     0.035     pass
=========  ============  ========  ========  ========  ==========

2.3 Balancing at the chip level
-------------------------------

Every port budget of the top counts from the mean clock arrival at the
registers of the tree that times the port. The chip's clock tree must
therefore deliver ``clk`` to the registers of the memory fabric and the
link layers at the chip's arrival at the block's ``clk`` pin plus the
block's mean port arrival at the same corner. Any difference between the
two comes out of the outside share of the port budget in section 2.4. The
register host is balanced the same way against ``reg_clk``, and the chip's
test controller against ``tck``, which in scan drives every tree.

The hand-off timing views carry each clock pin's insertion as clock tree
path arcs (section 2.2), and the hand-off constraints write every budget
against one register clock pin near the mean arrival (section 6.3). Chip
timing should use them rather than the ranges above.

2.4 Port budgets
----------------

Each budget below is the share of the period outside the block, for input
and output delay alike, with a minimum delay of 0, as the top's constraints
and its sign-off configuration give it. In the scan modes the functional
pins are tester pins on ``tck``, strobed at a quarter of its period.

================  ============================  ========  ====================  ===================
Interface         Ports                         Clock     func, mbist (ns)      shift, capture (ns)
================  ============================  ========  ====================  ===================
AXI4 manager      ``m_axi_*``                   clk       2.9                   10.0 on tck
Drive ports       ``dp0_*`` to ``dp7_*``        clk       3.7                   10.0 on tck
Register port     ``rp_*``                      reg_clk   11.0                  10.0 on tck
TAP inputs        ``tms``, ``tdi``              tck       10.0 from the         10.0 from the
                                                          falling edge          falling edge
TAP output        ``tdo``                       tck       10.0                  10.0
Scan chain ends   ``scan_in``, ``scan_out``     tck       20.0 bound,           10.0
                                                          no hold check
Reset pins        ``rst_n``, ``reg_rst_n``,     none      7.407 bound,          20.0 bound,
                  ``trst_n``                              no removal check      no removal check
Test controls     ``test_mode``, ``scan_en``    none      static, values of     static, values of
                                                          section 5.1           section 5.1
================  ============================  ========  ====================  ===================

The timing assumes a ``sg13g2_buf_8`` driving each clock pin, a
``sg13g2_buf_4`` driving every other input and 10 fF on every output. The
tester drives ``tms`` and ``tdi`` on the falling edge of ``tck``, and it
samples ``tdo``, which changes on the falling edge, on the next rising
edge. ``test_mode`` and ``scan_en`` are static while a clock runs, so the
tester must change them only with the clocks stopped.

The slice's budgets below apply at its pins inside the top, as the slice's
constraints give them. They count from the mean arrival at the slice's
registers, and flat timing closes each path across the boundary
(Planet-SGDMA specification, section 8.2).

================  ==========================================  ===================  ===================
Edge              Ports                                       func, mbist (ns)     shift, capture (ns)
================  ==========================================  ===================  ===================
Host edge         ``hw_*``, ``hr_*``, ``el_*``, ``err_*``,    4.5                  4.5
                  ``mbist_*``
Drive edge        ``dp0_*``, ``dp1_*``                        4.5                  4.5
Reset             ``rst_n``                                   4.5                  20.0
Scan chain ends   ``scan_in``, ``scan_out``                   20.0 bound,          20.0
                                                              no hold check
================  ==========================================  ===================  ===================

The own check ``make check-flat-timing`` times both levels flat across the
hierarchy in every mode. On run top-10 it gives +0.159 ns of setup at the
slow corner in ``func``, from ``u_context_manager.raw[0]`` into the context
SRAM ``u_sram1``. The worst hold is at the ``m_axi_rdata[103]`` input,
+0.074 ns at the fast corner in ``func`` and +0.033 ns in ``shift`` and
``capture``, where its budget counts from the mean ``tck`` arrival over the
whole block. Sign-off's slack check, run alone on run top-10, gives
+0.349 ns of setup and +0.083 ns of hold over every mode and corner, and
the slice's record run gives +0.149 ns and +0.101 ns.

2.5 Neighbours at the ports
---------------------------

The memory fabric must accept the block's AXI4 traffic as Planet-SGDMA
interface, section 2.2, gives it, with the following at the chip level:

* AW is sent at once and its W beats only when the whole burst is staged,
  several cycles later, so the fabric must accept AW ahead of W.
* Read responses of one ID must return in request order. Responses of
  different IDs may interleave by burst or by beat.
* Every transaction must complete, with SLVERR or DECERR if need be.
* The AXI4 signals that the block does not have (cache, protection, lock,
  QoS, region and user) must be tied to the values the memory system needs.
* ``m_axi_bready`` is high whenever the block is out of reset.
  ``m_axi_rready`` may be low.

Each link layer must follow the stream and frame rules of Planet-SGDMA
interface, section 2.3, keep out-of-order frames within the reorder limit of
Planet-SGDMA specification, section 4.5, treat a frame that ends with
``dpN_tx_error`` as bad, and accept any ready output low at any time,
including during ``rst_n`` and an MBIST hold.

3 Resets
========

3.1 Reset pins
--------------

Each clock domain has its own active-low reset, asserted asynchronously and
released through a two-stage synchronizer on its own clock. The pins are
given below.

===========  ==========  ======================================================
Pin          Domain      Release
===========  ==========  ======================================================
rst_n        clk         two ``clk`` edges after the pin rises. The slices take
                         the synchronized reset from the top.
reg_rst_n    reg_clk     two ``reg_clk`` edges after the pin rises
trst_n       tck         two ``tck`` edges after the pin rises. The TAP stays in
                         Test-Logic-Reset for those edges and takes ``tms`` from
                         the third.
===========  ==========  ======================================================

Each reset's clock must run at its release. In ``test_mode`` the
synchronizers are bypassed and each pin drives every flop of its domain
directly, so the tester must change the resets only with ``tck`` stopped.
The minimum assertion width of a reset pin was not measured.

3.2 Sequencing
--------------

The resets may be asserted in any order, and each may be asserted alone.
The chip must meet the following:

* Assert all three resets at power-up. The own check
  ``make check-four-state`` found every control output of the top (65) and
  of the slice (25) known after reset, on the final netlists of the release
  1.0 rebuild (runs top-10 and slice-17).
* Reset the memory fabric port and the link layers with ``rst_n``. They
  must drop their transactions with the block.
* Reset the register host with ``reg_rst_n``, or have it lower ``rp_req``
  while ``reg_rst_n`` is asserted. A request that is still high from the
  first ``reg_clk`` edge of that reset is taken as raised before it and is
  never served.
* Assert ``rst_n`` after every MBIST run before traffic resumes (section
  5.5).
* If the TAP is not used in the field, ``trst_n`` may be held low, which
  keeps MBIST from starting.

3.3 Reset of one domain alone
-----------------------------

While a domain is in reset, every ready and acknowledge output of that
domain is low, so no port accepts a transfer. The effect of each reset
alone is given below (Planet-SGDMA interface, section 6).

===========  ===============================================================
Reset        Effect
===========  ===============================================================
rst_n        Every tag becomes not valid, and tracker entries, frame
             buffers, logs and queued work are dropped. AXI valid outputs,
             ``dpN_*_ready``, ``dpN_tx_valid``, ``dpN_xdone_valid``,
             ``m_axi_bready`` and ``m_axi_rready`` are low during the reset.
             Contexts left in the SRAMs are never used. A register access
             that the port had already accepted is answered after the core
             leaves reset, with read data 0 and no write performed. An
             access raised during the reset waits and is then served
             normally.
reg_rst_n    ``rp_ack`` and ``rp_irq`` go low. A core access in flight
             completes in the core without an acknowledge to the host. Core
             state is unchanged.
trst_n       The TAP returns to Test-Logic-Reset with IDCODE selected, and
             the MBIST start level is released. An MBIST engine that has
             begun to use its SRAMs keeps its part of the core held until
             ``rst_n`` is asserted (section 5.5).
===========  ===============================================================

After ``rst_n`` or ``reg_rst_n`` ends, an access in the first cycle of its
domain is served normally. Each reset alone in mid-traffic, and an access
in the first cycle after it, is covered by the bench runs ``reset_core``
and ``reset_port``. Both passed on the RTL and on the slice's synthesized
and final netlists in the slice's record and release runs of the release
1.1 rebuild, and on the top's synthesized and final netlists in the top's
record run.

4 Power
=======

4.1 Peak workload
-----------------

The peak workload is four drive ports reading and four writing 1 KB frames
with tags interleaved, the testbench's ``workload`` run, which also gives
the activity. Two figures exist for its power, both at the typical corner
(1.20 V, 25 C) only, as the table gives. The sign-off figure takes the
activity of every pin from a run without cell delays, so glitch power is
left out, and the top's figure counts each slice at the slice's own
figure. The own supply checks take only the registers and ports from the
workload's RTL simulation (9,604 of the slice's 137,118 pins, about 7%, and
21,039 of the top's 183,278, about 11%) and let the timer carry the
activity through the logic, so their figure is an estimate.

======================  ==============================  ==================================
Level                   Sign-off power check            Own supply checks
                        (slice's record run,            (``make check-supply-ir`` and
                        release 1.0 rebuild)            ``make check-supply-em``, release
                                                        1.0 rebuild)
======================  ==============================  ==================================
sgdma_slice, one        24.73 mW (run slice-17)         28.43 mW (28.41 to 28.43 over
                                                        the four instances)
sgdma_top, whole        132.20 mW (run top-10)          151.43 mW (top's own cells
                                                        37.75 mW, slices 113.68 mW)
======================  ==============================  ==================================

The IR and EM limits apply at 1.25 times the workload's power, which the own
checks scale to 189.3 mW for the whole design, about 158 mA per rail at
1.2 V. Power at the slow and fast corners, in scan and in MBIST was not
measured.

4.2 IR budget
-------------

Static IR drop must stay within 2% of the supply per rail at 1.25 times
the peak workload power, counted from the top's taps to every cell. The
slice and the top add their drops, so the 2% is split equally, 1.0% to
each level at 1.25 times, which is 0.8% at the workload's own power
(Planet-SGDMA specification, section 10.2). The chip's own drop up to the
taps comes on top of these figures and is the chip's to budget. The shares
are given below.

=================  ==================  ==================  ==================
Share              At 1.25 times       At the workload     On 1.2 V, at the
                                                           workload
=================  ==================  ==================  ==================
sgdma_slice        1.0%                0.8%                9.6 mV
sgdma_top          1.0%                0.8%                9.6 mV
Both levels        2.0%                1.6%                19.2 mV
=================  ==================  ==================  ==================

4.3 IR drop and current density per rail
----------------------------------------

The own checks measure static drop and current density on the extracted
grid of each level at 1.25 times the power of section 4.1, at the typical
corner, with every layer's resistance taken from the technology LEF. The
slice's check feeds its grid every 60 um along its TopMetal1 straps, where
the top's TopMetal2 straps land (891 points on VDD and 858 on VSS), and the
top's check at its six taps per rail. The top's check adds the slice's drop
to its own to give the drop of both levels. The table gives the drop (own
checks of the release 1.0 rebuild, runs slice-17 and top-10).

==============  ======  ==============  ==============  ============  ======
Level           Rail    At workload     At 1.25 times   At 1.25       Limit
                        (mV)            (mV)            times (%)     (%)
==============  ======  ==============  ==============  ============  ======
sgdma_slice     VDD     1.676           2.095           0.175         1.0
sgdma_slice     VSS     1.413           1.766           0.147         1.0
sgdma_top       VDD     5.400           6.750           0.562         1.0
sgdma_top       VSS     5.717           7.146           0.596         1.0
Both levels     VDD                     8.845           0.737         2.0
Both levels     VSS                     8.912           0.743         2.0
==============  ======  ==============  ==============  ============  ======

The sign-off IR check measures each level alone at the workload's own power
against the 0.8% share, with ideal sources at the slice's 81 (VDD) and 78
(VSS) TopMetal1 pin shapes and at the top's six taps per rail. It differs
from the own checks in its power and in where it places the sources, and
only the own checks add the drops of the two levels. The table gives the
figures of both levels' record runs of the release 1.0 rebuild (runs
slice-17 and top-10).

==============  ======  ============  ==========  ========
Level           Rail    Drop (mV)     Drop (%)    Limit
==============  ======  ============  ==========  ========
sgdma_slice     VDD     1.38          0.115       0.8%
sgdma_slice     VSS     1.36          0.113       0.8%
sgdma_top       VDD     4.42          0.368       0.8%
sgdma_top       VSS     7.47          0.622       0.8%
==============  ======  ============  ==========  ========

Every supply wire and via must carry less than 70% of the technology LEF's
DC limit after that limit is halved for a 125 C junction and 15 years of
continuous service, that is 0.35 of the LEF's figure at 1.25 times the
power (Planet-SGDMA specification, section 10.3). Sign-off does not judge
current density. The own check gives the worst segment of each rail as a
ratio to that limit, with the ratios on the top's upper layers, which carry
the taps' current, beside it (release 1.0 rebuild, runs slice-17 and
top-10).

==============  ======  ============  =============  =============  =============  =============
Level           Rail    Worst ratio   Worst layer    TopMetal1      TopVia2        TopMetal2
==============  ======  ============  =============  =============  =============  =============
sgdma_slice     VDD     0.568         Metal1 rail    0.010
sgdma_slice     VSS     0.577         Metal1 rail    0.007
sgdma_top       VDD     0.422         Metal1         0.298          0.181          0.317
sgdma_top       VSS     0.409         TopMetal2      0.336          0.208          0.409
==============  ======  ============  =============  =============  =============  =============

The largest current in one TopMetal2 segment of the top is 28.4 mA on VDD
and 36.6 mA on VSS at 1.25 times, and the top's worst VSS segment is the
TopMetal2 strap at its west middle tap (y 4,067.56 um). Both worst points
of the slice lie on the Metal1 rails beside a frame buffer SRAM. The top's
check leaves the segments between a slice's pins on different layers (216
on VDD and 208 on VSS) to the slice's check. Activity for both checks
comes from the RTL dump of registers and ports only, so every figure of
this section is an estimate. Dynamic drop was not measured.

5 Test
======

5.1 Modes and test pins
-----------------------

The test pins sit on the south edge of the top. The chip's test controller
drives them in the modes below, which are also the sign-off modes.

===========  =========  =======  ============================================
Mode         test_mode  scan_en  Clocks and use
===========  =========  =======  ============================================
func         0          0        ``clk``, ``reg_clk`` and ``tck`` run freely
shift        1          1        ``tck`` at up to 25 MHz on every tree shifts
                                 the 20 chains
capture      1          0        ``tck`` pulses on every tree capture
mbist        0          0        ``clk`` at 135 MHz, started and read through
                                 the TAP on ``tck``
===========  =========  =======  ============================================

In functional operation ``test_mode`` and ``scan_en`` must be 0.

5.2 Scan chains
---------------

Every flop of both levels is a scan flop, stitched by placement after the
first global placement. Falling-edge flops lead their chain, and no chain
ends on a synchronizer's first stage. The top's own four chains are cut
from one sequence over its three clock trees (TAP, core and register
port), so two of them change tree. Each change passes a lockup latch
(``scan_lockup_0`` and ``scan_lockup_1``, ``sg13g2_dllrq_1`` with
``RESET_B`` tied high), clocked by the tree it leaves and open while that
clock is low. The slices' chains each stay on the slice's one tree. The
chains are numbered as Planet-SGDMA interface, section 2.1, gives, and
``scan_in[n]`` and ``scan_out[n]`` are the ends of chain *n*. The table
gives their lengths from the stitcher's report and the own check
``make check-scan-shift`` on the final netlists of the release 1.0
rebuild (runs slice-17 and top-10).

==============  =============  ==============================  ======================
Chains          Level          Trees in functional operation   Cells each
==============  =============  ==============================  ======================
0               sgdma_top      TAP (``tck``), then core        2,698, one latch
                               (``clk``)
1, 2            sgdma_top      core (``clk``)                  2,698
3               sgdma_top      core, then register port        2,698, one latch
                               (``reg_clk``)
4k+4 to 4k+7    slice *k*      slice ``clk``                   1,669, 1,669, 1,669
                                                               and 1,668
==============  =============  ==============================  ======================

The 20 chains hold 37,492 scan cells, the top's 10,792 flops and the
slices' 26,700, with the two latches on top. The longest chain holds 2,698
cells, 107.9 us a load at 25 MHz. The own check shifts a random pattern
through every chain at 25 MHz, driving ``scan_in`` and sampling
``scan_out`` on the falling edge of ``tck``, and passed on both levels.
Sign-off proves the netlists equal to the RTL with ``scan_en`` at 0 only,
so the scan path is covered by that simulation and by timing in
``shift``. No test patterns were generated, and fault coverage was not
measured.

5.3 Capture clocking
--------------------

In capture, ``test_mode`` is 1 and ``scan_en`` 0. Every clock tree runs
from ``tck`` through the clock multiplexers, the crossings between the
core, register and TAP trees become paths on one clock, and the reset
synchronizers are bypassed. The slices see ``tck`` on their ``clk`` pin.
Sign-off's slack check, run alone on run top-10, times ``capture`` at
40 ns with setup slack of +6.872 ns at the slow corner and hold slack of
+0.083 ns at the fast corner, and ``shift`` gives the same figures. The
slice's record run gives +16.816 ns and +0.101 ns in both modes.

5.4 Test access port
--------------------

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register, which captures 0b0001. It has the instructions below and no
boundary scan.

===========  ======  =====  ==================================================
Instruction  Code    DR     Function
===========  ======  =====  ==================================================
IDCODE       0001    32     0x15D0A0A1, selected after Test-Logic-Reset
MBIST        1000    12     bit 0 start (level, taken at Update-DR), bits 5:1
                            done (slice 0 to 3, top), bits 10:6 fail (same
                            order), bit 11 hold active, captured at Capture-DR
BYPASS       1111    1      also every other code
===========  ======  =====  ==================================================

``tdo`` changes on the falling edge of ``tck``.

5.5 MBIST
---------

Five engines, one in the top for the three context SRAMs and one in each
slice for its four frame-buffer SRAMs, run a March C- test with a solid and
then a checkerboard background at 135 MHz. One run takes 5,120 ``clk``
cycles, 37.9 us, after the core goes idle (Planet-SGDMA specification,
section 6.2). ``clk`` must run throughout, and the ``mbist`` mode is timed
with the functional constraints. The test is started and read through the
TAP as follows:

1. Load MBIST into the instruction register and shift a DR with bit 0 set.
   The core then holds. Every ready output and the register port's command
   path stop, outstanding AXI transactions complete, and DR bit 11 and
   STATUS bit 4 show the hold.
2. Capture the DR until bits 5:1 are all 1.
3. Read the fail bits 10:6. A bit set marks its engine's SRAMs as failed.
4. Assert ``rst_n`` while start is still set, shift a DR with bit 0 clear,
   and release ``rst_n``. The testbench resets the core before it clears
   start, so that no frame held during the test resumes on the contexts,
   buffers and tracker entries that the test has left invalid.

Clearing start, by a DR update, Test-Logic-Reset or ``trst_n``, ends the
hold only for an engine that still waits for the core to go idle. An
engine that has begun to use its SRAMs keeps its part of the core held,
with DR bit 11 and STATUS bit 4 set, until ``rst_n`` is asserted.

The bench's ``mbist`` run, which starts MBIST in mid-traffic and also
reads IDCODE and BYPASS, passed on the RTL and on the slice's synthesized
and final netlists in the slice's record and release runs of the release
1.1 rebuild, and on the top's synthesized and final netlists in the top's
record run.

6 Hand-off views
================

Each level is handed over as a set of views written from its routed
database. ``make handoff`` builds them into ``build/handoff/LEVEL/`` for
``sgdma_slice`` and ``sgdma_top`` and then reads every view back. The top's
views see the four slices as the hardened block ``sgdma_slice``, whose own
views are handed over beside them. Every file name begins with the level's
name, shown as ``L`` in the table below.

=========  ================================  ===========================================
View       Files                             Made by
=========  ================================  ===========================================
GDS        ``L.gds``                         the final layout, merged with the kit's
                                             cells and SRAMs (the top's also holds the
                                             slice's layout)
LEF        ``L.lef``                         abstract of the routed database, with
                                             signal pins, supply pins, antenna figures
                                             and obstructions
Liberty    ``L_slow.lib``, ``L_typ.lib``,    timing model of the routed database at
           ``L_fast.lib``                    one corner, with that corner's SPEF
Netlist    ``L.v``, ``L_pg.v``               the routed netlist, without and with the
                                             supply connections, fillers left out
SPEF       ``L_slow.spef``, ``L_typ.spef``,  extraction of the routed database
           ``L_fast.spef``
SDC        ``L_func.sdc``, ``L_shift.sdc``,  each mode's constraints as the timer holds
           ``L_mbist.sdc``,                  them on the routed database
           ``L_capture.sdc``
=========  ================================  ===========================================

6.1 Corners
-----------

The timing views and parasitics are given at the three corners below. The
kit's extraction rules are nominal only. The maximum and minimum RC corners
take the nominal ground and coupling capacitance times 1.12 and 0.88, with
the resistance unchanged, as sign-off does.

======  ======================  ======================  ===================
Corner  Cell Liberty            SRAM Liberty            Capacitance
======  ======================  ======================  ===================
slow    ``slow_1p08V_125C``     ``slow_1p08V_125C``     1.12 x nominal
typ     ``typ_1p20V_25C``       ``typ_1p20V_25C``       nominal
fast    ``fast_1p32V_m40C``     ``fast_1p32V_m55C``     0.88 x nominal
======  ======================  ======================  ===================

The nominal SPEF is extracted once with the kit's rules, and the slow and
fast files are written from it with every capacitance and net total scaled.
Cut resistances are taken from the technology LEF (20 ohm for Via1 to Via4,
4.0 ohm for TopVia1 and 2.2 ohm for TopVia2). The routed database holds the
flow's estimate values, a tenth of these, so they are set again before
extraction. The top's SPEF holds its own nets only. The slices' nets are in
the slice's SPEF, which is read once for each of ``u_slice0`` to
``u_slice3``.

6.2 Timing views
----------------

Each Liberty view is written in a session that reads only its own corner's
libraries and parasitics. With several corners loaded, every view would take
the slow corner's clock-to-output. The pins carry no driving cell, because a
driver would be counted into every arc of the view. The slice's view is made
from the flow's constraints, in which ``scan_en`` is free, exactly as the
top's build reads it. The top's view is made from its functional mode
(``test_mode`` and ``scan_en`` at 0), so the test pins carry no arcs. Path
exceptions given with ``-through`` or ``-to``, such as the bounds on the
register port crossings, are not carried into the model.

The top's views read the slice's hand-off views at the same corner. The
flow writes the slice views that the top's build and sign-off read at the
same RC corners and cut resistances. On run slice-17 the two sets
carry the same clock insertion and the same setup and hold arcs, and their
clock-to-output arcs agree within 0.5 ps at the slow and typical corners
and within 29 ps at the fast corner.

6.3 Constraints
---------------

Each SDC file is written by the timer from the routed database, after the
mode's constraints have been read with all three corners and their SPEF
loaded. Every port budget is therefore written against one register clock
pin (``-reference_pin``), chosen nearest the mean clock arrival at every
corner, and the files source no script. The driving cells are written
without a library name, so that one file serves every corner. Apart from the
reference pins, the top's functional file holds the same constraints as
sign-off's own reading of that mode.

6.4 Read-back check
-------------------

``make handoff`` ends with a check that reads every view back and fails on a
mismatch. The items below are checked for each level, and the report is
written to ``build/handoff/LEVEL/check.txt``.

==================  ==========================================================
Item                Passes when
==================  ==========================================================
Netlist             ``L.v`` links at the three corners, and ``L_pg.v`` has the
                    same ports and ``VDD`` and ``VSS``
SPEF                every net with a load is annotated at each corner, and the
                    port nets' wire capacitance is 1.12 and 0.88 times typical
SDC                 each mode is read with no warning and sources no file
Liberty             at each corner the cell's pins equal the netlist's ports
                    in name and direction, ``VDD`` and ``VSS`` are supply pins,
                    and setup, hold and clock-to-output arcs exist
Arcs                the typical and fast views hold the slow view's arcs
LEF                 the signal pins equal the netlist's ports, ``VDD`` and
                    ``VSS`` have shapes, and every routed layer is obstructed
GDS                 the only top cell is the level, its outline equals the
                    LEF's size, and every cell of the netlist has a layout
==================  ==========================================================

On the routed databases of the release 1.0 rebuild (runs slice-17 and
top-10) the check passed every item at both levels. The figures it reports
are given below.

===================  ==================================  ==================================
Item                 sgdma_slice                         sgdma_top
===================  ==================================  ==================================
Signal ports         1,135                               3,105
Ports with supplies  1,137                               3,107
Liberty arcs         2,249, with 1,187 checks and        6,163, with 3,455 checks and
                     1,058 clock-to-output arcs          2,694 clock-to-output arcs
Clocks in the SDC    1 in every mode                     3 in func and mbist, 1 in shift
                                                         and capture
Obstructed layers    Metal1 to TopMetal1                 Metal1 to TopMetal2
GDS outline          1,013.280 x 2,022.300 um            1,893.120 x 8,161.020 um
===================  ==================================  ==================================

``make check-handoff-test`` runs the check on a copy of the slice's views
in which most items carry a fault, such as a pin renamed in the LEF and in
the typical view, a setup arc taken out of the fast view, a constraint on a
port that does not exist, a sourced script and a GDS of another cell. It
passes only when the check fails on each of them and still passes the views
left intact.

7 Fill, DRC and open items
==========================

7.1 Fill and density
--------------------

Both levels fill their standard-cell rows with ``sg13g2_fill_1`` and
``sg13g2_fill_2`` only, and place no decoupling cells. Neither level has
Activ, poly or metal fill. The kit's density rules ran once on the slice's
GDS of run slice-17, release 1.0's (``signoff/sgdma_slice_decks.toml``),
and the table gives each layer's density over the slice against the
rules' window. They ran once on the top's GDS of run top-14, with the four
slices of run slice-19 merged in (``signoff/sgdma_top_decks.toml``), whose
densities over the whole die are in the last column. Runs top-14 and
slice-19 lay out the RTL between the two releases, with review finding S25
mended and S28 to S31 not yet. The density rules have not been run on
release 1.1's runs slice-20 and top-15, whose flow adds no fill either.

==========  ===============  =========  ==========
Layer       Rule             Slice      Top
==========  ===============  =========  ==========
Activ       35% to 55%       31.83%     28.39%
GatPoly     15% or more      19.06%     20.12%
Metal1      35% to 60%       26.79%     22.04%
Metal2      35% to 60%       13.83%     10.78%
Metal3      35% to 60%       16.45%     11.66%
Metal4      35% to 60%       17.75%     14.07%
Metal5      35% to 60%       10.32%     8.13%
TopMetal1   25% to 70%       11.51%     19.32%
TopMetal2   25% to 70%       0.00%      53.33%
==========  ===============  =========  ==========

On the top, 13 density rules fail with 382 markers: the global minimum of
Activ and of each metal from Metal1 to TopMetal1, and the fill coverage of
Activ (17 windows), Metal1 (38) and Metal2 to Metal5 (80 each) in the
rules' 800 x 800 um windows. TopMetal2 passes at the top, whose supply
grid covers it. Every other layer but GatPoly is under its minimum, so the
chip must fill Activ, GatPoly where needed, and Metal1 to TopMetal1 over
the whole block.
Because both abstracts obstruct every layer over the whole outline, the
chip's fill and density run must work on the merged GDS over the block's
area, keeping the kit's fill rules (``*Fil.*``) against the routed metal.

7.2 DRC, LVS and antenna
------------------------

Sign-off runs the kit's main DRC deck (590 rules) at both levels and leaves
the kit's extra rules out, as it does in a release of over 10,000 cells.
The kit's SRAMs are black boxes at both levels, and the top's DRC and LVS
take the slice as a black box, backed by the slice's passing run. The
table gives what was run and what was not. The main deck, LVS and
sign-off's antenna check are those of the release 1.1 rebuild (runs
slice-20 and top-15). The extra rules and density ran only on the earlier
layouts that the table names (section 7.1) and have not been run on runs
slice-20 and top-15.

======================  ==================================  ==================================
Check                   sgdma_slice (run slice-20)          sgdma_top (run top-15)
======================  ==================================  ==================================
Main DRC deck           pass in the record and release      pass in the record run
                        runs
Extra DRC rules         pass on run slice-17 of release     4 of 6 parts clean on run top-14;
                        1.0, on their own                   the front-end and LU.c rules did
                        (signoff/sgdma_slice_decks.toml);   not end (section 7.3); not run on
                        not run on run slice-20             run top-15
Density                 12 density rules fail on run        13 density rules fail on run
                        slice-17, since the slice has no    top-14, since neither level has
                        fill (section 7.1); not run on      fill (section 7.1); not run on
                        run slice-20                        run top-15
LVS                     pass in both runs, 282,287          pass in the record run, 1,618,872
                        instances, 38,474 nets and 1,137    instances, 56,869 nets and 3,107
                        ports                               ports, the slice as a checked block
Antenna (sign-off)      pass in both runs                   pass in the record run
Own strict antenna      not run                             0 violations on the merged GDS of
                                                            the release 1.1 rebuild, with no
                                                            credit for a diode that a partial
                                                            net reaches only through an upper
                                                            layer
======================  ==================================  ==================================

The chip's DRC must therefore run the kit's extra rules and the density
rules over the block. Sign-off also notes that the router's own checker
skips some enclosure rules of the technology LEF.

7.3 Open items
--------------

The items below are open in release 1.1 (Sign-off of the design, section
4, and the pending list of the sign-off configuration). Apart from the
density rules, which the release runs leave out, none fails a sign-off
check that ran to a result.

==================================  ==========================================================
Item                                State
==================================  ==========================================================
Top's release run                   Not run on any release. The top's record run passed on
                                    release 1.1 (``SIGNOFF PASS``, 30 checks), and its
                                    ``--release`` run takes about three hours more. The
                                    slice's release run passed on release 1.1.
Top extra DRC rules and density     Run only on run top-14 (section 7.1). There the main rules
                                    and four of the six parts of extra rules ran clean, and 13
                                    density rules fail for lack of fill. The front-end extra
                                    rules and the latch-up rules LU.c and LU.c1 had not ended
                                    after nearly 4 hours and were stopped. None of them has
                                    run on run top-15. The chip's DRC must cover them (section
                                    7.2).
Slice extra rules and density       Run only on run slice-17 of release 1.0, where the extra
                                    rules pass and 12 density rules fail because the slice has
                                    no fill. Neither has run on run slice-20. The chip must
                                    add fill over the block (section 7.1).
Activity of the supply checks       Taken from the RTL dump of registers and ports only, so
                                    the IR and EM figures of section 4 are estimates.
Protocol rules at gate level        The bench catches rules P3 and P7 broken at the ports, but
                                    P2, P4 and P12 broken are caught only by assertions inside
                                    the RTL, which are absent from gate-level simulation.
                                    Traced at all 233 ports of the top (``make fault-ports``),
                                    P2 and P12 broken change nothing, and P4 changes only the
                                    order of two done log entries, which the interface leaves
                                    free.
Faults configuration                The slice's configuration with protocol rules broken in
                                    the RTL (``signoff/sgdma_slice_faults.toml``) has not been
                                    run on release 1.1 itself. It passed 9 of 9 on commit
                                    d9acce6, which has release 1.1's RTL and the bench since
                                    the release (``runs/frame_len_count.rst``).
Weaknesses of the directed cases    The bench's directed cases of review findings S28 to S31
                                    (``make design-faults``) leave parts unjudged, among them
                                    a TAP reset through ``tms``, a failing SRAM in the top's
                                    MBIST engine and an abort that joins its tag's waiting end
                                    on a port other than dp0 (``runs/design_faults.rst``,
                                    section 3).
Bench run ``reorder`` at seed 3     Fails with ``tag 3 spanned at most 7 elements, short of
                                    the limit of 8``: at that seed the run's random traffic
                                    does not reach the reorder limit. Sign-off runs the bench
                                    at seed 1.
Top routing room                    Globally routed once placed, before the clock tree, the
                                    top stays over the adjusted capacity: the router's
                                    congestion report of run top-15 sums 22,682 tracks over it
                                    in 10,002 gcells, and every edge has free tracks. Detailed
                                    routing closes with no router marker and no wiring fault.
==================================  ==========================================================

Release 1.0 also carries five faults of its RTL that release 1.1 mends
(design review findings S25 and S28 to S31). Among them, a frame discarded
in the cycle in which the inbound mapper presents a lookup for it can stop
inbound traffic (bench case ``make discarded-lookup``). Release 1.0's
placed slice utilization of 53.1% (run slice-17) lay 0.1 point over the
floorplan check's window of 50% +/- 3; release 1.1 places the slice at
52.6% (run slice-20), inside it.
