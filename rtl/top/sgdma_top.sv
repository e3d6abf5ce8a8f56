// =============================================================================
// sgdma_top.sv
// Scatter-gather DMA top: host side and four slices
// =============================================================================

module sgdma_top (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         reg_clk,
    input  logic         reg_rst_n,

    // Test access port
    input  logic         tck,
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,
    input  logic         trst_n,

    // Scan
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic [19:0]  scan_in,
    output logic [19:0]  scan_out,

    // AXI4 manager write address
    output logic [2:0]   m_axi_awid,
    output logic [39:0]  m_axi_awaddr,
    output logic [7:0]   m_axi_awlen,
    output logic [2:0]   m_axi_awsize,
    output logic [1:0]   m_axi_awburst,
    output logic         m_axi_awvalid,
    input  logic         m_axi_awready,

    // AXI4 manager write data
    output logic [127:0] m_axi_wdata,
    output logic [15:0]  m_axi_wstrb,
    output logic         m_axi_wlast,
    output logic         m_axi_wvalid,
    input  logic         m_axi_wready,

    // AXI4 manager write response
    input  logic [2:0]   m_axi_bid,
    input  logic [1:0]   m_axi_bresp,
    input  logic         m_axi_bvalid,
    output logic         m_axi_bready,

    // AXI4 manager read address
    output logic [2:0]   m_axi_arid,
    output logic [39:0]  m_axi_araddr,
    output logic [7:0]   m_axi_arlen,
    output logic [2:0]   m_axi_arsize,
    output logic [1:0]   m_axi_arburst,
    output logic         m_axi_arvalid,
    input  logic         m_axi_arready,

    // AXI4 manager read data
    input  logic [2:0]   m_axi_rid,
    input  logic [127:0] m_axi_rdata,
    input  logic [1:0]   m_axi_rresp,
    input  logic         m_axi_rlast,
    input  logic         m_axi_rvalid,
    output logic         m_axi_rready,

    // Drive port 0 inbound
    input  logic        dp0_rx_valid,
    output logic        dp0_rx_ready,
    input  logic [63:0] dp0_rx_data,
    input  logic        dp0_rx_last,
    input  logic [7:0]  dp0_rx_tag,
    input  logic [31:0] dp0_rx_offset,
    input  logic [10:0] dp0_rx_length,

    // Drive port 0 outbound
    output logic        dp0_tx_valid,
    input  logic        dp0_tx_ready,
    output logic [63:0] dp0_tx_data,
    output logic        dp0_tx_last,
    output logic [7:0]  dp0_tx_tag,
    output logic [31:0] dp0_tx_offset,
    output logic [10:0] dp0_tx_length,
    output logic        dp0_tx_error,

    // Drive port 0 transfer requests
    input  logic        dp0_xfer_valid,
    output logic        dp0_xfer_ready,
    input  logic [7:0]  dp0_xfer_tag,
    input  logic [31:0] dp0_xfer_offset,
    input  logic [31:0] dp0_xfer_length,
    output logic        dp0_xdone_valid,
    output logic [7:0]  dp0_xdone_tag,
    output logic        dp0_xdone_error,

    // Drive port 1 inbound
    input  logic        dp1_rx_valid,
    output logic        dp1_rx_ready,
    input  logic [63:0] dp1_rx_data,
    input  logic        dp1_rx_last,
    input  logic [7:0]  dp1_rx_tag,
    input  logic [31:0] dp1_rx_offset,
    input  logic [10:0] dp1_rx_length,

    // Drive port 1 outbound
    output logic        dp1_tx_valid,
    input  logic        dp1_tx_ready,
    output logic [63:0] dp1_tx_data,
    output logic        dp1_tx_last,
    output logic [7:0]  dp1_tx_tag,
    output logic [31:0] dp1_tx_offset,
    output logic [10:0] dp1_tx_length,
    output logic        dp1_tx_error,

    // Drive port 1 transfer requests
    input  logic        dp1_xfer_valid,
    output logic        dp1_xfer_ready,
    input  logic [7:0]  dp1_xfer_tag,
    input  logic [31:0] dp1_xfer_offset,
    input  logic [31:0] dp1_xfer_length,
    output logic        dp1_xdone_valid,
    output logic [7:0]  dp1_xdone_tag,
    output logic        dp1_xdone_error,

    // Drive port 2 inbound
    input  logic        dp2_rx_valid,
    output logic        dp2_rx_ready,
    input  logic [63:0] dp2_rx_data,
    input  logic        dp2_rx_last,
    input  logic [7:0]  dp2_rx_tag,
    input  logic [31:0] dp2_rx_offset,
    input  logic [10:0] dp2_rx_length,

    // Drive port 2 outbound
    output logic        dp2_tx_valid,
    input  logic        dp2_tx_ready,
    output logic [63:0] dp2_tx_data,
    output logic        dp2_tx_last,
    output logic [7:0]  dp2_tx_tag,
    output logic [31:0] dp2_tx_offset,
    output logic [10:0] dp2_tx_length,
    output logic        dp2_tx_error,

    // Drive port 2 transfer requests
    input  logic        dp2_xfer_valid,
    output logic        dp2_xfer_ready,
    input  logic [7:0]  dp2_xfer_tag,
    input  logic [31:0] dp2_xfer_offset,
    input  logic [31:0] dp2_xfer_length,
    output logic        dp2_xdone_valid,
    output logic [7:0]  dp2_xdone_tag,
    output logic        dp2_xdone_error,

    // Drive port 3 inbound
    input  logic        dp3_rx_valid,
    output logic        dp3_rx_ready,
    input  logic [63:0] dp3_rx_data,
    input  logic        dp3_rx_last,
    input  logic [7:0]  dp3_rx_tag,
    input  logic [31:0] dp3_rx_offset,
    input  logic [10:0] dp3_rx_length,

    // Drive port 3 outbound
    output logic        dp3_tx_valid,
    input  logic        dp3_tx_ready,
    output logic [63:0] dp3_tx_data,
    output logic        dp3_tx_last,
    output logic [7:0]  dp3_tx_tag,
    output logic [31:0] dp3_tx_offset,
    output logic [10:0] dp3_tx_length,
    output logic        dp3_tx_error,

    // Drive port 3 transfer requests
    input  logic        dp3_xfer_valid,
    output logic        dp3_xfer_ready,
    input  logic [7:0]  dp3_xfer_tag,
    input  logic [31:0] dp3_xfer_offset,
    input  logic [31:0] dp3_xfer_length,
    output logic        dp3_xdone_valid,
    output logic [7:0]  dp3_xdone_tag,
    output logic        dp3_xdone_error,

    // Drive port 4 inbound
    input  logic        dp4_rx_valid,
    output logic        dp4_rx_ready,
    input  logic [63:0] dp4_rx_data,
    input  logic        dp4_rx_last,
    input  logic [7:0]  dp4_rx_tag,
    input  logic [31:0] dp4_rx_offset,
    input  logic [10:0] dp4_rx_length,

    // Drive port 4 outbound
    output logic        dp4_tx_valid,
    input  logic        dp4_tx_ready,
    output logic [63:0] dp4_tx_data,
    output logic        dp4_tx_last,
    output logic [7:0]  dp4_tx_tag,
    output logic [31:0] dp4_tx_offset,
    output logic [10:0] dp4_tx_length,
    output logic        dp4_tx_error,

    // Drive port 4 transfer requests
    input  logic        dp4_xfer_valid,
    output logic        dp4_xfer_ready,
    input  logic [7:0]  dp4_xfer_tag,
    input  logic [31:0] dp4_xfer_offset,
    input  logic [31:0] dp4_xfer_length,
    output logic        dp4_xdone_valid,
    output logic [7:0]  dp4_xdone_tag,
    output logic        dp4_xdone_error,

    // Drive port 5 inbound
    input  logic        dp5_rx_valid,
    output logic        dp5_rx_ready,
    input  logic [63:0] dp5_rx_data,
    input  logic        dp5_rx_last,
    input  logic [7:0]  dp5_rx_tag,
    input  logic [31:0] dp5_rx_offset,
    input  logic [10:0] dp5_rx_length,

    // Drive port 5 outbound
    output logic        dp5_tx_valid,
    input  logic        dp5_tx_ready,
    output logic [63:0] dp5_tx_data,
    output logic        dp5_tx_last,
    output logic [7:0]  dp5_tx_tag,
    output logic [31:0] dp5_tx_offset,
    output logic [10:0] dp5_tx_length,
    output logic        dp5_tx_error,

    // Drive port 5 transfer requests
    input  logic        dp5_xfer_valid,
    output logic        dp5_xfer_ready,
    input  logic [7:0]  dp5_xfer_tag,
    input  logic [31:0] dp5_xfer_offset,
    input  logic [31:0] dp5_xfer_length,
    output logic        dp5_xdone_valid,
    output logic [7:0]  dp5_xdone_tag,
    output logic        dp5_xdone_error,

    // Drive port 6 inbound
    input  logic        dp6_rx_valid,
    output logic        dp6_rx_ready,
    input  logic [63:0] dp6_rx_data,
    input  logic        dp6_rx_last,
    input  logic [7:0]  dp6_rx_tag,
    input  logic [31:0] dp6_rx_offset,
    input  logic [10:0] dp6_rx_length,

    // Drive port 6 outbound
    output logic        dp6_tx_valid,
    input  logic        dp6_tx_ready,
    output logic [63:0] dp6_tx_data,
    output logic        dp6_tx_last,
    output logic [7:0]  dp6_tx_tag,
    output logic [31:0] dp6_tx_offset,
    output logic [10:0] dp6_tx_length,
    output logic        dp6_tx_error,

    // Drive port 6 transfer requests
    input  logic        dp6_xfer_valid,
    output logic        dp6_xfer_ready,
    input  logic [7:0]  dp6_xfer_tag,
    input  logic [31:0] dp6_xfer_offset,
    input  logic [31:0] dp6_xfer_length,
    output logic        dp6_xdone_valid,
    output logic [7:0]  dp6_xdone_tag,
    output logic        dp6_xdone_error,

    // Drive port 7 inbound
    input  logic        dp7_rx_valid,
    output logic        dp7_rx_ready,
    input  logic [63:0] dp7_rx_data,
    input  logic        dp7_rx_last,
    input  logic [7:0]  dp7_rx_tag,
    input  logic [31:0] dp7_rx_offset,
    input  logic [10:0] dp7_rx_length,

    // Drive port 7 outbound
    output logic        dp7_tx_valid,
    input  logic        dp7_tx_ready,
    output logic [63:0] dp7_tx_data,
    output logic        dp7_tx_last,
    output logic [7:0]  dp7_tx_tag,
    output logic [31:0] dp7_tx_offset,
    output logic [10:0] dp7_tx_length,
    output logic        dp7_tx_error,

    // Drive port 7 transfer requests
    input  logic        dp7_xfer_valid,
    output logic        dp7_xfer_ready,
    input  logic [7:0]  dp7_xfer_tag,
    input  logic [31:0] dp7_xfer_offset,
    input  logic [31:0] dp7_xfer_length,
    output logic        dp7_xdone_valid,
    output logic [7:0]  dp7_xdone_tag,
    output logic        dp7_xdone_error,

    // Register port
    input  logic         rp_req,
    output logic         rp_ack,
    input  logic         rp_write,
    input  logic [11:0]  rp_addr,
    input  logic [31:0]  rp_wdata,
    output logic [31:0]  rp_rdata,
    output logic         rp_irq
);

endmodule
