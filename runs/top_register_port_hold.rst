.. ============================================================================
.. top_register_port_hold.rst
.. Top run top-08: register port input hold in scan
.. ============================================================================

=====================================
Register port input hold in scan mode
=====================================

The flat timing of run top-07 missed hold in the ``shift`` and ``capture``
modes on every path from an ``rp_*`` input pin to the register port's input
registers. Register-to-register hold passed in every mode.

1 Cause
=======

In scan the tester drives the register port pins on ``tck``, and their
budget counts from the mean ``tck`` arrival at the registers. Flat, the
26,700 slice registers set that mean, at 3.47 ns (slow corner), while the
register port's flops see ``tck`` through the register clock multiplexer at
3.97 ns. The top's own flow and its sign-off see the slices only as views,
so their mean is taken over the top's registers alone and the paths met
there. From the flat report of top-07 (fast corner, shift mode):

.. code-block:: text

   1.570    1.570   clock network delay (propagated)
   0.000    1.570 v input external delay
   0.000    1.678 v u_register_port.wdata_hold[17]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   1.753    1.753   clock network delay (propagated)
  -0.093    1.710   library hold time
  -0.032   slack (VIOLATED)

2 Fix
=====

The top's SDC gives the register port inputs a second minimum input delay
in the flow only, 0.5 ns early against the register tree on ``tck``, once
the tree is built. Hold repair after the clock tree then inserted 710 hold
buffers, those of the register port inputs among them. The sign-off modes
read the same budgets as before. The rebuilt layout (run top-08) came out
bit for bit the same in a second build.

The table compares the two runs (ns). Flat figures come from
``make check-flat-timing`` on each run's final netlists and SPEF.

==============================  ========  ========
Figure                          top-07    top-08
==============================  ========  ========
Routed setup WNS, slow          +0.332    +0.240
Routed hold WNS, fast           +0.116    +0.137
Flat shift hold, slow           -0.068    +0.250
Flat shift hold, fast           -0.032    +0.028
Flat capture hold, slow         -0.068    +0.250
Flat capture hold, fast         -0.032    +0.028
Flat func setup, slow           +0.332    +0.240
Flat func hold, fast            +0.118    +0.118
Router markers                  0         0
==============================  ========  ========

The worst flat hold in the test modes is now the ``rp_irq`` output
(+0.028 ns at the fast corner), whose budget takes the same mean reference.
