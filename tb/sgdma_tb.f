// =============================================================================
// sgdma_tb.f
// Design, kit models and testbench files for simulation
// =============================================================================

+define+FUNCTIONAL
rtl/common/sgdma_pkg.sv
rtl/common/sgdma_clock_gate.sv
rtl/common/sgdma_clock_mux.sv
rtl/common/sgdma_mbist.sv
rtl/common/sgdma_reset_sync.sv
rtl/common/sgdma_sram_1p_256x32.sv
rtl/common/sgdma_sram_1p_256x64.sv
rtl/common/sgdma_sram_2p_256x32.sv
rtl/common/sgdma_sync.sv
rtl/slice/sgdma_frame_buffer.sv
rtl/slice/sgdma_frame_splitter.sv
rtl/slice/sgdma_inbound.sv
rtl/slice/sgdma_input_register.sv
rtl/slice/sgdma_realigner.sv
rtl/slice/sgdma_reorder_tracker.sv
rtl/slice/sgdma_slice.sv
rtl/slice/sgdma_slice_host_if.sv
rtl/slice/sgdma_tag_control.sv
rtl/top/sgdma_channel_input.sv
rtl/top/sgdma_context_manager.sv
rtl/top/sgdma_element_fetcher.sv
rtl/top/sgdma_fifo.sv
rtl/top/sgdma_host_arbiter.sv
rtl/top/sgdma_register_port.sv
rtl/top/sgdma_registers.sv
rtl/top/sgdma_round_robin.sv
rtl/top/sgdma_tap.sv
rtl/top/sgdma_top.sv
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v
tb/sgdma_tb_pkg.sv
tb/sgdma_tb_axi_memory.sv
tb/sgdma_tb_link_port.sv
tb/sgdma_tb_register_host.sv
tb/sgdma_tb_tap_driver.sv
tb/sgdma_tb.sv
