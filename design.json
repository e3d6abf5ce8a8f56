{
  "top": "sgdma_top",
  "files": [
    "rtl/common/sgdma_pkg.sv",
    "rtl/common/sgdma_clock_mux.sv",
    "rtl/common/sgdma_clock_gate.sv",
    "rtl/common/sgdma_sram_1p_256x32.sv",
    "rtl/common/sgdma_sram_1p_256x64.sv",
    "rtl/common/sgdma_mbist.sv",
    "rtl/common/sgdma_reset_sync.sv",
    "rtl/common/sgdma_sync.sv",
    "rtl/common/sgdma_sram_2p_256x32.sv",
    "rtl/slice/sgdma_frame_buffer.sv",
    "rtl/slice/sgdma_realigner.sv",
    "rtl/slice/sgdma_frame_splitter.sv",
    "rtl/slice/sgdma_inbound.sv",
    "rtl/slice/sgdma_reorder_tracker.sv",
    "rtl/slice/sgdma_input_register.sv",
    "rtl/slice/sgdma_slice_host_if.sv",
    "rtl/slice/sgdma_tag_control.sv",
    "rtl/slice/sgdma_slice.sv",
    "rtl/top/sgdma_fifo.sv",
    "rtl/top/sgdma_channel_input.sv",
    "rtl/top/sgdma_round_robin.sv",
    "rtl/top/sgdma_context_manager.sv",
    "rtl/top/sgdma_element_fetcher.sv",
    "rtl/top/sgdma_host_arbiter.sv",
    "rtl/top/sgdma_register_port.sv",
    "rtl/top/sgdma_registers.sv",
    "rtl/top/sgdma_tap.sv",
    "rtl/top/sgdma_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 7.407, "target_ns": 7.407},
    {"port": "reg_clk", "period_ns": 20.0, "target_ns": 20.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "reg_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "sgdma_tb",
    "files": [
      "tb/sgdma_tb_pkg.sv",
      "tb/sgdma_tb_axi_memory.sv",
      "tb/sgdma_tb_link_port.sv",
      "tb/sgdma_tb_register_host.sv",
      "tb/sgdma_tb_tap_driver.sv",
      "tb/sgdma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=inbound",
      "+test=outbound",
      "+test=reorder",
      "+test=tracker",
      "+test=end_abort",
      "+test=errors",
      "+test=reset_core",
      "+test=reset_port",
      "+test=registers",
      "+test=mbist",
      "+test=throughput",
      "+test=workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sgdma_tb_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "sgdma_slice"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/sgdma_top/settings.tcl",
    "sdc": [
      "constraints/sgdma_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
