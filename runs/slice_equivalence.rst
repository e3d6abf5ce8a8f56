.. ============================================================================
.. slice_equivalence.rst
.. Placed slice netlist against the RTL
.. ============================================================================

===========================
Slice, placed netlist proof
===========================

``make equivalence`` proves the last netlist of the CI flow, the placed and
repaired slice with its scan cells and stitched chains
(``build/sgdma_slice/5_place.v``), equal to the slice's RTL. The reference
is the RTL as one flat module of word-level cells. ``scan_en`` is held at 0
and the chain outputs are taken off both designs, so the chains are not
compared; the four SRAMs are compared at their pins. Registers are matched
freely, helped by the stages that synthesis writes.

The proof passed on two netlists of the slice as its RTL grew:

========================  ============  ===========  ===================
Netlist                   Cells         Registers    Result
========================  ============  ===========  ===================
first full slice          35,991        9,183        equivalent
latest slice              26,421        6,563        equivalent
========================  ============  ===========  ===================

The reference names two places where the RTL reads an index or a constant
that may be x; the proof lets the netlist take any value there. Clock
domain crossings and glitches are not judged by this proof, and the slice
has one clock. The top's netlist is not yet proved: its flow ends at
placement with the slices as boxes, and a job for it is open.
