.. ============================================================================
.. slice_scan_chain_constraints.rst
.. Chain ports unconstrained after stitching
.. ============================================================================

===================================
Slice, chain ports after stitching
===================================

The slice's second placement run stopped in the placement stage, once the
four scan chains were stitched, on the check for unconstrained endpoints:

::

    unconstrained or unclocked endpoints: 8, such as scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] g_port[0].u_splitter.u_realigner.held[29]$_DFF_P_/SCD ..

The constraints bound the chain ports with a path delay (20 ns, no hold
check) in the functional and flow modes. They were read when ``scan_in`` had
no load and ``scan_out`` was tied low, and the timer kept the exceptions off
the paths that the stitching made. The four ``scan_out`` ports and the four
first cells of the chains were left untimed.

The placement stage now reads the constraints a second time, right after
stitching. The same database then timed both ends:

==================================  ==============  ================================
Endpoint                            Before          After
==================================  ==============  ================================
``scan_out[0]``                     unconstrained   19.63 ns slack, path delay
first cell of chain 0, ``SCD``      unconstrained   19.65 ns slack, path delay
endpoints left unconstrained        8               0
==================================  ==============  ================================

The check counts an endpoint as timed when some check times it. The timer's
own list also names the scan-enable pins of the clock gates and scan cells,
which only the path delay from ``scan_en`` bounds while the flow leaves
``scan_en`` free; those pins (6,640 in the latest slice) are timed and counted apart in
``reports/check_setup.txt``.
