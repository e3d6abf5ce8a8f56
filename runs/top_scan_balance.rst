.. ============================================================================
.. top_scan_balance.rst
.. Top run top-10: the top's own chains balanced over three trees
.. ============================================================================

=======================================
Top scan chains balanced over the trees
=======================================

The stitcher gave each of the top's clock trees chains of its own. The core
tree (10,627 cells) took two chains and the TAP tree (70) and the register
port's tree (95) one each, so the top's longest chain held 5,314 cells
against 1,669 in a slice. The longest chain sets the shift time of the whole
chip, 212.6 us a load at 25 MHz.

1 Fix
=====

The stitcher now orders each tree by its serpentine, joins the trees into
one sequence and cuts it into four chains of equal length. The TAP tree
leads, because its falling-edge ``tdo`` flop must lead a chain, then the
core tree, then the register port's tree. Where a chain passes from one
tree to the next, an ``sg13g2_dllrq_1`` lockup latch (``scan_lockup_N``,
``RESET_B`` tied high) is clocked by the tree it leaves and is open while
that clock is low. The next tree therefore takes each bit half a ``tck``
period after it left, whatever the skew between the trees. The rule that
no chain ends on a synchronizer's first stage now holds for the cell ahead
of each latch as well.

In functional modes and in the flow the latch launches on one tree's
functional clock into a scan input on another tree, which no flip-flop
samples with ``scan_en`` at 0. Each such path keeps a bound of half a
``tck`` period and no hold check. The flow's ``tck`` copies of the trees
and the sign-off modes ``shift`` and ``capture`` time the latch paths as
they stand. The latches are listed under ``[[allow]]`` in the top's
sign-off configuration. The slice has one tree, and its chains and layout
came out unchanged.

The table gives the top's own chains before (run top-09) and after, read
from the stitcher's report.

=====  ============================  =========  =====================  =========  =======
Chain  Trees before                  Cells      Trees after            Cells      Latches
=====  ============================  =========  =====================  =========  =======
0      core                          5,314      TAP, core              2,698      1
1      core                          5,313      core                   2,698      0
2      TAP                           70         core                   2,698      0
3      register port                 95         core, register port    2,698      1
=====  ============================  =========  =====================  =========  =======

The longest chain of the chip falls from 5,314 to 2,698 cells, and a load
from 212.6 us to 107.9 us. The sixteen slice chains hold 1,668 to 1,669.

2 Results
=========

The scan shift simulation passes at both levels, and the top's chains
shift exactly as traced:

.. code-block:: text

   chain 0: 2698 cells, 2954 bits through
   chain 3: 2698 cells, 2954 bits through
   scan shift sgdma_top: PASS in 32 s

Run top-10 carries this change together with the flow's repair at
sign-off's RC corners (``flow_signoff_correlation.rst``), so its figures
hold both. The table compares it with run top-09 (ns). Sign-off figures
come from ``signoff run signoff/sgdma_top.toml --only slack,electrical``
(31 minutes, 90 of 90 slack items and 37 of 37 electrical items passed),
flat figures from ``make check-flat-timing``. Each figure is the worst of
register and port paths.

==================================  ========  ========
Figure                              top-09    top-10
==================================  ========  ========
Sign-off shift setup, slow          +5.251    +6.872
Sign-off shift setup, fast          +7.938    +8.637
Sign-off shift hold, slow           +0.316    +0.326
Sign-off shift hold, fast           +0.049    +0.083
Sign-off capture setup, slow        +5.251    +6.872
Sign-off capture hold, fast         +0.049    +0.083
Sign-off func setup, slow           +0.043    +0.349
Sign-off func hold, fast            +0.100    +0.126
Flat shift and capture hold, slow   +0.237    +0.233
Flat shift and capture hold, fast   +0.028    +0.033
Router markers                      0         0
==================================  ========  ========

Sign-off's worst shift hold is now an AXI read data input
(``m_axi_rdata[103]``); the register port's outputs, which set it in
top-09, are repaired in the flow against the chip's mean ``tck`` arrival
like its inputs. The crossings check passes 16 of 16 items and the
structure check 7 of 7, with two listed latches, on a build with this
stitching and the earlier flow.

With this stitching on the earlier flow, the electrical check failed at
the slow corner on one pin (``rebuffer15324/Y``, 311.1 fF against 300 fF):
a net's new route took a 0.7 mm detour, and the flow, which then repaired
at nominal capacitance, read 279 fF. The repair at the slow corner's
maximum capacitance of run top-10 removes it.

3 Not run
=========

The whole sign-off was not run on run top-10, so equivalence, the rtl
check, the clock, sdc, constrained and exceptions audits, drc and lvs are
unchecked on it. The floorplan check reads the slice alone and holds no
chain to a length, so the top's chains are checked only by the scan shift
simulation.
