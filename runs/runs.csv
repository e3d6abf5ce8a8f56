run,level,stage_reached,wns_ns,tns_ns,hold_ns,overflow,drc_count,area_um2,note
slice-01,sgdma_slice,6_groute,0.041,0.000,-0.221,854,,923780,first full RTL 36905 cells; Metal2 adjustment 0.65
slice-02,sgdma_slice,5_place,,,,,,,stopped: chain ports unconstrained after stitching; see slice_scan_chain_constraints.rst
slice-03,sgdma_slice,6_groute,-0.270,-1.114,-0.226,48,,900837,RTL 35882 cells
slice-04,sgdma_slice,5_place,-0.643,-32.070,-0.201,,,904800,RTL 35991 cells; reset recovery through buffer chains; see slice_reset_tree.rst
slice-05,sgdma_slice,6_groute,0.153,0.000,-0.244,32,,900309,crosstalk repairs off; RTL 35608 cells
slice-06,sgdma_slice,6_groute,0.235,0.000,-0.245,174,,,band 50.4 um
slice-07,sgdma_slice,6_groute,0.190,0.000,-0.244,6,,900309,band 40.3 um; Metal2 adjustment 0.50
slice-08,sgdma_slice,6_groute,0.374,0.000,-0.241,6,,906407,cell density 40% at band ends
slice-09,sgdma_slice,6_groute,0.082,0.000,-0.244,9,,,Metal2 adjustment 0.45; RTL 35689 cells
slice-10,sgdma_slice,6_groute,-0.060,-0.120,-0.246,4,,899846,one row of cuts at SRAM supply crossings
slice-t2,sgdma_slice,6_groute,0.170,0.000,-0.242,23,,899462,trial on netlist of slice-10: band 45.4 um with band-end density
slice-t3,sgdma_slice,6_groute,0.126,0.000,-0.246,3,,902287,trial on netlist of slice-10: no band-end density
slice-t4,sgdma_slice,6_groute,-0.189,-0.190,-0.220,16,,899505,trial on netlist of slice-10: band 43.2 um on the gcell grid
slice-t5,sgdma_slice,6_groute,-0.015,-0.015,-0.245,7,,899246,trial on netlist of slice-10: two cuts a rail stack
slice-t6,sgdma_slice,6_groute,0.140,0.000,-0.244,109,,903138,trial on netlist of slice-10: band 80.6 um at 50% density
slice-t7,sgdma_slice,6_groute,-0.029,-0.057,-0.247,23,,899075,trial on netlist of slice-10: band 30.2 um
slice-t9,sgdma_slice,6_groute,0.215,0.000,-0.243,44,,900554,trial on netlist of slice-10: band 45.4 um fenced to SRAM registers
slice-11,sgdma_slice,6_groute,0.260,0.000,-0.248,45,,657696,RTL 26421 cells; flow as slice-t3
slice-12,sgdma_slice,6_groute,0.363,0.000,-0.247,38,,651861,host pins spread over twice their span; RTL 26421 cells
top-01,sgdma_top,5_place,0.282,0.000,-0.137,,,898515,first top placement on slice views of slice-05
top-02,sgdma_top,5_place,0.151,0.000,-0.214,,,899843,slice views of slice-11; chains end off synchronizer first stages
top-03,sgdma_top,5_place,0.258,0.000,-0.224,,,902635,slice views of slice-12
slice-t10,sgdma_slice,6_groute,0.139,0.000,,28,,,trial: flow of slice-12 on the netlist of slice-13 (26446 cells)
slice-13,sgdma_slice,6_groute,0.248,0.000,-0.245,0,,652857,band and B-side placement regions; pairs at the slice ends; see slice_band_ends.rst
top-04,sgdma_top,6_groute,-2.403,-722.809,-0.214,160323,,901314,first global route of the top on slice views of slice-13; report lists 20000 edges; see top_global_route.rst
top-t1,sgdma_top,6_groute,-2.393,-375.343,-0.222,160182,,,trial: TopMetal1 open over the slices in their abstract
top-05,sgdma_top,6_groute,-1.619,-391.184,-0.166,166205,,896167,committed floorplan on the present slice views (outline 1010.9 x 2018.5); report lists 20000 edges; router 131024 tracks over 115%
top-t2,sgdma_top,6_groute,-0.068,-0.068,-0.169,28791,,889508,trial on slice views of slice-13: spine 600 um with the SRAMs on the west edge beside the AXI pins
top-t3,sgdma_top,6_groute,-0.736,-2.307,0.044,90214,,986386,trial: top-t2 with routability-driven placement at 0.70; logic spread along the spine; report lists 20000 edges
top-t4,sgdma_top,6_groute,-0.039,-0.039,-0.155,19476,,886423,trial on slice views of slice-13: spine 720 um
top-t5,sgdma_top,6_groute,0.447,0.000,-0.171,14374,,889831,trial on slice views of slice-13: spine 720 um and placement density 0.50
top-t6,sgdma_top,6_groute,0.379,0.000,-0.128,20196,,885562,trial: top-t5 on the present slice views with 48 um keep-out strips in front of the slice host pins
top-t7,sgdma_top,6_groute,0.471,0.000,-0.137,18858,,883460,trial: top-t5 on the present slice views; seeds 2 and 3 give 14073 and 11889; 256x32 SRAM north of the pins 10144
top-t8,sgdma_top,6_groute,0.411,0.000,-0.148,13018,,896096,trial: top-t7 at placement density 0.40; seeds 2 and 3 give 12724 and 15531
top-06,sgdma_top,6_groute,0.596,0.000,-0.148,8980,,887830,spine 840 um; die 1891.2 x 8145.9; seeds 2 and 3 give 5056 and 10294; see top_floorplan.rst
top-t9,sgdma_top,6_groute,0.368,0.000,-0.129,9274,,,trial: top-06 with the 256x32 SRAM and one 256x64 north of the pins; seeds 2 and 3 give 6216 and 4487 at +0.101 and +0.580 ns
top-t10,sgdma_top,6_groute,0.875,0.000,-0.155,4017,,,trial: top-06 with a spine of 960 um; seeds 2 and 3 give 3278 and 8022
slice-14,sgdma_slice,6_groute,0.385,0.000,-0.246,0,,663595,two transfer requests per port (26895 cells after synthesis); outline 1010.9 x 2018.5; placement WNS +0.201
slice-15,sgdma_slice,8_route,0.309,0.000,0.118,4,0,674933,frozen RTL (27163 cells); tree skew bound 0.1 ns; routed with 0 router markers and 0 opens; overflow is tracks over the adjusted capacity after the tree (all edges have free tracks); placed WNS +0.089
top-07,sgdma_top,8_route,0.332,0.000,0.116,30569,0,950210,frozen RTL (25903 cells); die 1893.1 x 8161.0; TopMetal2 16 um and TopMetal1 4.4 um straps; overflow is tracks over the adjusted capacity after the tree (all edges have free tracks); 0 router markers and 0 opens; placed WNS +0.978
top-08,sgdma_top,8_route,0.240,0.000,0.137,32660,0,950210,top-07 with the register port inputs' hold repaired against the whole chip's mean tck arrival (see top_register_port_hold.rst); flat shift and capture hold +0.250/+0.028 ns; 0 router markers and 0 wiring faults; a second build gave the same DEF
slice-16,sgdma_slice,8_route,0.340,0.000,0.114,5,0,684673,RTL with the tracker release fix (27105 cells); outline of the frozen netlist kept (core 1003.68 x 2007.18 um at 49.9%); 0 router markers and 0 wiring faults; placed WNS +0.334
top-09,sgdma_top,8_route,0.214,0.000,0.103,26972,0,949156,views of slice-16 with the register port hold repair of top-08; 0 router markers and 0 wiring faults; placed WNS +0.806
slice-17,sgdma_slice,8_route,0.193,0.000,0.101,0,0,684673,flow at sign-off's RC corners (setup repair at 1.12 times capacitance and hold at 0.88; slew kept 10% under its limit) with the technology LEF's cut resistance; sign-off slack +0.149/+0.101 ns and electrical pass (slack and electrical checks alone); 0 router markers and 0 wiring faults; whole run of release 1.0 passed (runs/release_1_0.rst)
top-10,sgdma_top,8_route,0.159,0.000,0.132,18531,0,963922,views of slice-17 and the same flow; wires over 500 um split before routing; four own scan chains of 2698 cells with two lockup latches; sign-off slack +0.349/+0.083 ns and electrical pass (slack and electrical checks alone); 0 router markers and 0 wiring faults; whole run of release 1.0 passed (runs/release_1_0.rst)
slice-18,sgdma_slice,8_route,0.222,0.000,0.106,0,0,678098,slice-17 with the reset-free registers' tie split by the design repair in place of the placer's buffer tree; placed at 52.8%; sign-off slack +0.269/+0.098 ns and electrical pass (slack and electrical checks alone); not kept (see top-11)
top-11,sgdma_top,8_route,0.037,0.000,0.100,21906,0,960451,top-10 flow on slice-18's views; sign-off slack +0.198/+0.072 ns and electrical pass; flat skew 0.726 ns and flat shift hold -0.020 ns fail the own checks; not kept
top-12,sgdma_top,8_route,0.279,0.000,0.124,18531,0,,top-10 flow with the slices' clocks balanced against the top's registers on global-route estimates (7 buffers); flat skew 0.376 ns and flat shift hold +0.101 ns; sign-off not run
top-13,sgdma_top,8_route,0.104,0.000,0.103,21906,0,,top-12 flow on slice-18's views (14 balance buffers); flat skew 0.418 ns and flat shift hold +0.099 ns; sign-off slack +0.379/+0.057 ns; electrical and clocks pass (those checks alone)
slice-19,sgdma_slice,8_route,0.229,0.000,0.103,0,0,,current flow with the inbound mapper fix (review S25) and the reset-free registers' tie left to the design repair; final report +0.268 ns setup; sign-off +0.269/+0.093 ns and electrical pass (slack and electrical checks alone); own flat; clock spread and utilization checks pass
top-14,sgdma_top,8_route,0.200,0.000,0.130,21681,0,,current flow on slice-19's views with the slices' clocks balanced (9 buffers); final report +0.247 ns setup; sign-off +0.247/+0.071 ns and electrical pass (slack and electrical checks alone); flat skew 0.385 ns; flat func +0.200/+0.103 ns and shift hold +0.103 ns
slice-20,sgdma_slice,8_route,0.181,0.000,0.110,0,0,,current flow on the RTL with review S28 to S31 mended (MBIST hold and done; abort of a frame's first beat); final report +0.266/+0.080 ns; sign-off +0.267/+0.099 ns and electrical pass; SIGNOFF PASS 29 checks and --release 30 in the release 1.1 rebuild (commit c1835d9)
top-15,sgdma_top,8_route,0.370,0.000,0.119,22682,0,,current flow on slice-20's views with the per-port command table (review S31); final report +0.424/+0.077 ns; sign-off +0.411/+0.093 ns; SIGNOFF PASS 30 checks in the release 1.1 rebuild (commit c1835d9)
