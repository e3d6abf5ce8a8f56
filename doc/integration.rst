.. ============================================================================
.. integration.rst
.. Integration notes for the chip level
.. ============================================================================

================================
Planet-SGDMA integration notes
================================

1 Design at the boundary
========================

Planet-SGDMA is delivered as one hard block, ``sgdma_top``, with its four
slices and 19 SRAMs inside. It is a tall column of about 1,330 x 7,550 um
(estimate until the first synthesis) placed between the memory fabric on
its west side and the SAS link layers on its east side. Its ports, registers
and reset behaviour are given in Planet-SGDMA interface, and its budgets and
floorplan in Planet-SGDMA specification. This note lists what the chip must
provide at the boundary.

2 Clocks
========

The block needs the three clocks below.

=========  ==========  ====================================================
Pin        Frequency   Relation
=========  ==========  ====================================================
clk        135 MHz     core clock, shared with the memory fabric and the
                       link layers
reg_clk    50 MHz      asynchronous to ``clk``, shared with the register host
tck        25 MHz      test pin, asynchronous to both in functional operation
=========  ==========  ====================================================

The block synchronizes every crossing itself, so no phase relation is needed
between the clocks. Its timing assumes a setup uncertainty of 0.22 ns and a
hold uncertainty of 0.05 ns at its clock pins, which must cover the jitter of
the chip's sources. In ``test_mode`` the block switches its core and register
roots to ``tck`` internally, so the chip drives no test clock onto ``clk`` or
``reg_clk``. The register host drives the four-phase handshake of
Planet-SGDMA interface, section 2.4, on ``reg_clk``, with 11 ns of the 20 ns
period for input and output outside the block.

The insertion delay from ``clk`` to the block's registers is up to 5.1 ns.
Port budgets count from the mean arrival at the block's port registers, so
the chip's clock tree must balance the registers of the memory fabric and
link layers against that arrival, taken from the block's Liberty model.

3 Resets
========

Each clock domain has its own active-low reset (``rst_n``, ``reg_rst_n``,
``trst_n``). Each is asserted asynchronously and released inside the block
two edges of its clock after the pin rises, so its clock must run at
release. The resets may be asserted in any order and each may be asserted
alone. The following rules apply at the chip level:

* Assert all three at power-up.
* Reset the memory fabric port and the link layers with ``rst_n``. They must
  drop their transactions with the block, as Planet-SGDMA interface, section
  6 states.
* Assert ``rst_n`` after every MBIST run before traffic resumes.
* If the chip does not use the TAP in the field, ``trst_n`` may be held low,
  which keeps MBIST off.

In ``test_mode`` the reset synchronizers are bypassed, and the tester drives
the reset pins directly.

4 Memory fabric
===============

The block is an AXI4 manager with 128-bit data, 40-bit addresses and 3-bit
IDs. It issues only the burst forms given in Planet-SGDMA interface, section
2.2, and the fabric must accept them. The fabric must also meet the
following:

* Accept AW ahead of its W beats. The block sends AW at once and W only when
  the whole burst is staged, several cycles later, and W bursts follow AW
  order.
* Return read responses of one ID in request order. Responses of different
  IDs may interleave by burst or by beat.
* Complete every transaction, with SLVERR or DECERR if need be. The block
  logs error responses and ends the affected transfers.
* Tie the AXI4 signals that the block does not have (cache, protection,
  lock, QoS, region and user) to the values the memory system needs.
* Expect ``m_axi_bready`` high whenever the block is out of reset.
  ``m_axi_rready`` may be low.

The fabric's side of the port has 2.9 ns of the 7.407 ns period for input
and output, because it is adjacent. The AXI and register pins sit on the
west edge at the middle of the die height. The write and read channels each
carry up to 16 bytes a cycle, 2.16 GB/s. Four drive ports writing and four
reading at the 3 Gb/s line rate need about 1.2 GB/s in each direction.

5 Link layers
=============

Each drive port ``dpN`` connects to one link layer. The link layers sit east
of the block across a channel and have 3.7 ns of the 7.407 ns period for
input and output. A link layer must meet the following:

* Follow the valid/ready and frame rules of Planet-SGDMA interface, section
  2.3, with each frame's beats contiguous on its port and its header fields
  held for the whole frame.
* Never send two frames for the same bytes of a tag.
* Keep out-of-order frames within the reorder limit of Planet-SGDMA
  specification, section 4.5.
* Send a transfer request only while ``dpN_xfer_ready`` is high. A port holds
  up to two and completes them in order.
* Treat a frame that ends with ``dpN_tx_error`` as bad.
* Accept any ready output low at any time, including during ``rst_n`` and
  an MBIST hold.
* Reset with ``rst_n`` and drop frames in progress.

A drive port moves at most one 8-byte beat a cycle over both directions,
1.08 GB/s, well above the 300 MB/s of a 3 Gb/s link.

6 Test
======

The test pins sit on the south edge. The chip's test controller drives them
in the modes below.

===========  =========  =======  ============================================
Mode         test_mode  scan_en  Clocks and use
===========  =========  =======  ============================================
functional   0          0        ``clk``, ``reg_clk`` and ``tck`` run freely
shift        1          1        ``tck`` at up to 25 MHz shifts the 20 chains
capture      1          0        ``tck`` pulses capture
MBIST        0          0        ``clk`` at 135 MHz, started and read through
                                 the TAP
===========  =========  =======  ============================================

``tdo`` changes on the falling edge of ``tck``. The chains are numbered as in
Planet-SGDMA interface, section 2.1, and their lengths come with the netlist.
A slice chain holds about 1,750 flops (estimate). One MBIST run takes about
38 us at 135 MHz after the core goes idle.

7 Supply
========

VDD and VSS each enter at six TopMetal2 taps, three on each long edge, at
one sixth, one half and five sixths of the die height (about 1,258, 3,775
and 6,292 um from the south edge, estimate). The chip's core ring must
connect to all twelve. The block uses the following budgets from its taps
inward:

* Static IR drop within 2% of the supply per rail at 1.25 times the peak
  workload power.
* Every supply wire and via below 0.35 of the technology LEF's DC limit at
  1.25 times the peak workload power.

The chip's own drop and current density up to the taps fall outside these
figures and are the chip's to budget. The block's power at the peak workload
is measured on the final netlist and handed over with the IR figures.

8 Placement
===========

The block is placed as a column with its west edge facing the memory fabric
and its east edge facing the link layers. The pins are on the edges below.

========  ===================================================================
Edge      Pins
========  ===================================================================
West      AXI4 manager, register port, ``clk``, ``rst_n``, ``reg_clk`` and
          ``reg_rst_n``, at the middle of the die height
East      drive ports, from south to north dp1, dp0, dp3, dp2, dp4, dp5, dp6
          and dp7, each in front of its slice port
South     ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``test_mode``,
          ``scan_en``, ``scan_in`` and ``scan_out``
========  ===================================================================

The link layers should be placed in the same order as their drive ports. The
block routes signals up to TopMetal1 and power on TopMetal2, so chip routes
must pass around it.

9 Hand-off views
================

The block is handed over with the views below, built by make from one clean
rebuild of the routed databases.

=========  ==================================================================
View       Content
=========  ==================================================================
GDS        merged layout of the top, the four slices and the SRAMs
LEF        abstract with outline, pins, obstructions and supply taps
Liberty    timing model at each corner
Netlist    Verilog after routing, with scan chains
SPEF       parasitics at each corner
SDC        constraints of the functional, shift and MBIST modes
=========  ==================================================================

The worst-segment EM ratio and the IR figures per rail come with the views.
Until every level passes sign-off, the views come from the best routed
database, and the README says that the block is not signed off.
