.. ============================================================================
.. ci_checks_on_bad_inputs.rst
.. Stage checks of the CI flow seen to fail
.. ============================================================================

============================
CI stage checks, bad inputs
============================

The slice flow stops on an unconstrained endpoint, a constraint that matches
nothing, an illegal macro placement or a supply pin off its net
(``flow/checks.tcl``). Each check was run once on a damaged copy of the
placed slice (``build/sgdma_slice/5_place.odb``) in a scratch session, and
each stopped the session as it should.

The table below lists the damage and what the check printed.

===========================  ==============================================  =========================================================
Check                        Damage                                          Message
===========================  ==============================================  =========================================================
constraint matches nothing   a delay on the port ``dp2_rx_valid``            constraints name objects that do not exist, with
                             added to the slice constraints                  the router's line naming dp2_rx_valid
unconstrained endpoint       the output delays of ``dp0_*`` and ``dp1_*``    unconstrained or unclocked endpoints: 260, such as
                             left out                                        dp0_rx_ready, dp0_tx_data[0] ..
illegal macro, overlap       one SRAM moved 1 um onto its neighbour          ... u_sram.u_macro overlaps ... u_sram.u_macro
illegal macro, outside       one SRAM moved 2 mm east and 1 nm off grid      lies outside the core, is off the manufacturing grid
supply pin off its net       the VDD pin of one NAND gate disconnected       1 supply pins off their net, such as _27429_/VDD
===========================  ==============================================  =========================================================

The first try of the macro case moved a fixed SRAM without freeing it, and
the database refused the move, so that case was run again with the SRAM
freed for the move and fixed again before the check.

The same check for unconstrained endpoints also stopped a real run of the
slice (see ``slice_scan_chain_constraints.rst``). The grid's connectivity is
checked per supply net by the router's own grid check, which was not damaged
here.
