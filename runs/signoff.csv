name,figure,value
sgdma_slice,bench_header_latency_cycles,11
sgdma_slice,bench_inbound_rate_pct,99.2
sgdma_slice,bench_outbound_rate_pct,98.5
sgdma_slice,bench_workload_axi_rate_gbps,32.65
sgdma_slice,bench_workload_end_ns,41212
sgdma_slice,bench_workload_start_ns,16558
sgdma_slice,cell_area_um2,718468
sgdma_slice,core_area_um2,2.01457e+06
sgdma_slice,die_area_um2,2.04916e+06
sgdma_slice,excepted_endpoints,32
sgdma_slice,exceptions,8
sgdma_slice,hold_slack_ns,0.098869
sgdma_slice,max_delays_ns,20
sgdma_slice,period_ns,7.407
sgdma_slice,power_mw,24.5643
sgdma_slice,setup_slack_ns,0.266621
sgdma_slice,synth_cells,27470
sgdma_slice,timed_endpoints,60360
sgdma_slice,wire_length_um,2.84268e+06
sgdma_top,bench_header_latency_cycles,11
sgdma_top,bench_inbound_rate_pct,99.2
sgdma_top,bench_outbound_rate_pct,98.5
sgdma_top,bench_workload_axi_rate_gbps,32.65
sgdma_top,bench_workload_end_ns,41212
sgdma_top,bench_workload_start_ns,16558
sgdma_top,cell_area_um2,1.12357e+06
sgdma_top,core_area_um2,1.5343e+07
sgdma_top,die_area_um2,1.54498e+07
sgdma_top,excepted_endpoints,11296
sgdma_top,exceptions,30
sgdma_top,hold_slack_ns,0.093139
sgdma_top,max_delays_ns,27.407
sgdma_top,period_ns,7.407
sgdma_top,power_mw,134.426
sgdma_top,setup_slack_ns,0.410595
sgdma_top,synth_cells,28616
sgdma_top,timed_endpoints,115636
sgdma_top,wire_length_um,7.85118e+06
