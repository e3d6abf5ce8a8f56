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
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [19:0]  scan_in,      // bits 3:0 reach the top's chains after stitching
    /* verilator lint_on UNUSEDSIGNAL */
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

    // =========================================================================
    // Clocks and resets
    // =========================================================================

    // In scan, tck drives both clock roots
    logic core_clk;
    logic register_clk;
    logic core_rst_n;
    logic tap_rst_n;

    sgdma_clock_mux u_core_clock_mux (
        .clk_func    (clk),
        .clk_test    (tck),
        .select_test (test_mode),
        .clk_out     (core_clk)
    );

    sgdma_clock_mux u_register_clock_mux (
        .clk_func    (reg_clk),
        .clk_test    (tck),
        .select_test (test_mode),
        .clk_out     (register_clk)
    );

    sgdma_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    sgdma_reset_sync u_tap_reset (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tap_rst_n)
    );

    // The top's own chains are stitched by the scan flow
    assign scan_out[3:0] = 4'b0000;

    // =========================================================================
    // Slice channels
    // =========================================================================

    // Host write
    logic [3:0]        hw_req_valid;
    logic [3:0]        hw_req_ready;
    logic [3:0][39:0]  hw_req_addr;
    logic [3:0][6:0]   hw_req_bytes;
    logic [3:0]        hw_req_port;
    logic [3:0][7:0]   hw_req_tag;
    logic [3:0]        hw_dat_valid;
    logic [3:0]        hw_dat_ready;
    logic [3:0][63:0]  hw_dat_data;
    logic [3:0][7:0]   hw_dat_strb;
    logic [3:0]        hw_dat_last;
    logic [3:0]        hw_rsp_valid;
    logic [3:0]        hw_rsp_port;
    logic [3:0][7:0]   hw_rsp_tag;
    logic [3:0]        hw_rsp_error;

    // Host read
    logic [3:0]        hr_req_valid;
    logic [3:0]        hr_req_ready;
    logic [3:0][39:0]  hr_req_addr;
    logic [3:0][6:0]   hr_req_bytes;
    logic [3:0]        hr_req_port;
    logic [3:0][7:0]   hr_req_tag;
    logic [3:0]        hr_dat_valid;
    logic [3:0][63:0]  hr_dat_data;
    logic [3:0]        hr_dat_last;
    logic [3:0]        hr_dat_error;
    logic [3:0]        hr_dat_port;

    // Element requests and responses
    logic [3:0]        el_req_valid;
    logic [3:0]        el_req_ready;
    logic [3:0][1:0]   el_req_op;
    logic [3:0][7:0]   el_req_tag;
    logic [3:0][1:0]   el_req_gen;
    logic [3:0]        el_req_gen_known;
    logic [3:0]        el_req_port;
    logic [3:0]        el_req_dir;
    logic [3:0][31:0]  el_req_offset;
    logic [3:0]        el_req_held;
    logic [3:0]        el_rsp_valid;
    logic [3:0]        el_rsp_ready;
    logic [3:0][7:0]   el_rsp_tag;
    logic [3:0][1:0]   el_rsp_gen;
    logic [3:0]        el_rsp_port;
    logic [3:0][31:0]  el_rsp_start;
    logic [3:0][31:0]  el_rsp_end;
    logic [3:0][39:0]  el_rsp_addr;
    logic [3:0]        el_rsp_current;
    logic [3:0]        el_rsp_last;
    logic [3:0]        el_rsp_error;

    // Tag end and abort
    logic [3:0]        el_cmd_valid;
    logic [3:0]        el_cmd_ready;
    logic [3:0][7:0]   el_cmd_tag;
    logic [3:0]        el_cmd_port;
    logic [3:0]        el_cmd_abort;
    logic [3:0]        el_ack_valid;
    logic [3:0]        el_ack_ready;
    logic [3:0][7:0]   el_ack_tag;
    logic [3:0]        el_ack_port;

    // Slice error reports
    logic [3:0]        err_valid;
    logic [3:0]        err_ready;
    logic [3:0][7:0]   err_tag;
    logic [3:0][3:0]   err_cause;
    logic [3:0]        err_port;

    // =========================================================================
    // Test access port and MBIST
    // =========================================================================

    logic       tap_mbist_start;
    logic [4:0] tap_mbist_done;
    logic [4:0] tap_mbist_fail;
    logic       tap_mbist_hold;
    logic       mbist_start;
    logic [4:0] mbist_done;
    logic [4:0] mbist_fail;
    logic       core_hold;
    logic       core_idle;

    sgdma_tap u_tap (
        .tck         (tck),
        .trst_n      (tap_rst_n),
        .tms         (tms),
        .tdi         (tdi),
        .tdo         (tdo),
        .mbist_start (tap_mbist_start),
        .mbist_done  (tap_mbist_done),
        .mbist_fail  (tap_mbist_fail),
        .mbist_hold  (tap_mbist_hold)
    );

    // Start level into the core, status levels back to tck
    sgdma_sync #(
        .WIDTH (1)
    ) u_mbist_start_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (tap_mbist_start),
        .q     (mbist_start)
    );

    sgdma_sync #(
        .WIDTH (11)
    ) u_mbist_status_sync (
        .clk   (tck),
        .rst_n (tap_rst_n),
        .d     ({core_hold, mbist_fail, mbist_done}),
        .q     ({tap_mbist_hold, tap_mbist_fail, tap_mbist_done})
    );

    // Context SRAM test, comparing only the 32 bits of the third memory
    logic         bist_en;
    logic [2:0]   bist_enable;
    logic         bist_write;
    logic [7:0]   bist_addr;
    logic [63:0]  bist_wdata;
    logic [191:0] bist_rdata;

    /* verilator lint_off PINCONNECTEMPTY */
    sgdma_mbist #(
        .MEMS       (3),
        .WIDTH      (64),
        .TWO_PORT   (1'b0),
        .CHECK_MASK ({32'h0000_0000, 32'hFFFF_FFFF, {128{1'b1}}})
    ) u_mbist (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .start     (mbist_start),
        .core_idle (core_idle),
        .core_hold (core_hold),
        .done      (mbist_done[4]),
        .fail      (mbist_fail[4]),
        .bist_en   (bist_en),
        .a_enable  (bist_enable),
        .a_write   (bist_write),
        .a_addr    (bist_addr),
        .a_wdata   (bist_wdata),
        .b_enable  (),
        .b_addr    (),
        .rdata     (bist_rdata)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    // =========================================================================
    // Register port and register file
    // =========================================================================

    logic        access_valid;
    logic        access_write;
    logic [11:0] access_addr;
    logic [31:0] access_wdata;
    logic        access_done;
    logic [31:0] access_rdata;
    logic        core_irq;

    sgdma_register_port u_register_port (
        .reg_clk        (register_clk),
        .reg_rst_n      (reg_rst_n),
        .clk            (core_clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .rp_req         (rp_req),
        .rp_ack         (rp_ack),
        .rp_write       (rp_write),
        .rp_addr        (rp_addr),
        .rp_wdata       (rp_wdata),
        .rp_rdata       (rp_rdata),
        .rp_irq         (rp_irq),
        .core_req_valid (access_valid),
        .core_write     (access_write),
        .core_addr      (access_addr),
        .core_wdata     (access_wdata),
        .core_req_done  (access_done),
        .core_rdata     (access_rdata),
        .core_irq       (core_irq)
    );

    logic        command_request;
    logic [1:0]  command_code;
    logic [7:0]  command_tag;
    logic [2:0]  command_port;
    logic        command_dir;
    logic        command_last;
    logic        command_bad;
    logic [39:0] command_addr;
    logic [31:0] command_length;
    logic [39:4] command_next;
    logic        command_done;
    logic        command_accepted;
    logic        command_opened;
    logic [15:0] command_state;

    logic        walk_error_valid;
    logic [7:0]  walk_error_tag;
    logic [2:0]  walk_error_port;
    logic [3:0]  walk_error_cause;
    logic        write_error_valid;
    logic [7:0]  write_error_tag;
    logic [2:0]  write_error_port;
    logic        read_error_valid;
    logic [7:0]  read_error_tag;
    logic [2:0]  read_error_port;
    logic        done_valid;
    logic [7:0]  done_tag;
    logic        done_aborted;

    sgdma_registers u_registers (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .hold              (core_hold),
        .access_valid      (access_valid),
        .access_write      (access_write),
        .access_addr       (access_addr),
        .access_wdata      (access_wdata),
        .access_done       (access_done),
        .access_rdata      (access_rdata),
        .irq               (core_irq),
        .command_request   (command_request),
        .command_code      (command_code),
        .command_tag       (command_tag),
        .command_port      (command_port),
        .command_dir       (command_dir),
        .command_last      (command_last),
        .command_bad       (command_bad),
        .command_addr      (command_addr),
        .command_length    (command_length),
        .command_next      (command_next),
        .command_done      (command_done),
        .command_accepted  (command_accepted),
        .command_opened    (command_opened),
        .command_state     (command_state),
        .walk_error_valid  (walk_error_valid),
        .walk_error_tag    (walk_error_tag),
        .walk_error_port   (walk_error_port),
        .walk_error_cause  (walk_error_cause),
        .write_error_valid (write_error_valid),
        .write_error_tag   (write_error_tag),
        .write_error_port  (write_error_port),
        .read_error_valid  (read_error_valid),
        .read_error_tag    (read_error_tag),
        .read_error_port   (read_error_port),
        .err_valid         (err_valid),
        .err_ready         (err_ready),
        .err_tag           (err_tag),
        .err_cause         (err_cause),
        .err_port          (err_port),
        .done_valid        (done_valid),
        .done_tag          (done_tag),
        .done_aborted      (done_aborted)
    );

    // =========================================================================
    // Context manager and element fetcher
    // =========================================================================

    logic        context_idle;
    logic        walk_start;
    logic [31:0] walk_offset;
    logic        walk_held;
    logic [31:0] walk_current_start;
    logic [31:0] walk_current_end;
    logic [39:0] walk_current_addr;
    logic [39:4] walk_next;
    logic        walk_disturbed;
    logic        fetch_response_valid;
    logic        fetch_response_ready;
    logic [31:0] fetch_element_start;
    logic [31:0] fetch_element_end;
    logic [39:0] fetch_element_addr;
    logic        fetch_element_last;
    logic [39:4] fetch_next;
    logic        fetch_finish_valid;
    logic [3:0]  fetch_finish_cause;
    logic        fetch_finish_done;

    sgdma_context_manager u_context_manager (
        .clk                  (core_clk),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .hold                 (core_hold),
        .idle                 (context_idle),
        .el_req_valid         (el_req_valid),
        .el_req_ready         (el_req_ready),
        .el_req_op            (el_req_op),
        .el_req_tag           (el_req_tag),
        .el_req_gen           (el_req_gen),
        .el_req_gen_known     (el_req_gen_known),
        .el_req_port          (el_req_port),
        .el_req_dir           (el_req_dir),
        .el_req_offset        (el_req_offset),
        .el_req_held          (el_req_held),
        .el_rsp_valid         (el_rsp_valid),
        .el_rsp_ready         (el_rsp_ready),
        .el_rsp_tag           (el_rsp_tag),
        .el_rsp_gen           (el_rsp_gen),
        .el_rsp_port          (el_rsp_port),
        .el_rsp_start         (el_rsp_start),
        .el_rsp_end           (el_rsp_end),
        .el_rsp_addr          (el_rsp_addr),
        .el_rsp_current       (el_rsp_current),
        .el_rsp_last          (el_rsp_last),
        .el_rsp_error         (el_rsp_error),
        .el_cmd_valid         (el_cmd_valid),
        .el_cmd_ready         (el_cmd_ready),
        .el_cmd_tag           (el_cmd_tag),
        .el_cmd_port          (el_cmd_port),
        .el_cmd_abort         (el_cmd_abort),
        .el_ack_valid         (el_ack_valid),
        .el_ack_ready         (el_ack_ready),
        .el_ack_tag           (el_ack_tag),
        .el_ack_port          (el_ack_port),
        .command_request      (command_request),
        .command_code         (command_code),
        .command_tag          (command_tag),
        .command_port         (command_port),
        .command_dir          (command_dir),
        .command_last         (command_last),
        .command_bad          (command_bad),
        .command_addr         (command_addr),
        .command_length       (command_length),
        .command_next         (command_next),
        .command_done         (command_done),
        .command_accepted     (command_accepted),
        .command_opened       (command_opened),
        .command_state        (command_state),
        .error_valid          (walk_error_valid),
        .error_tag            (walk_error_tag),
        .error_port           (walk_error_port),
        .error_cause          (walk_error_cause),
        .done_valid           (done_valid),
        .done_tag             (done_tag),
        .done_aborted         (done_aborted),
        .walk_start           (walk_start),
        .walk_offset          (walk_offset),
        .walk_held            (walk_held),
        .walk_current_start   (walk_current_start),
        .walk_current_end     (walk_current_end),
        .walk_current_addr    (walk_current_addr),
        .walk_next            (walk_next),
        .walk_disturbed       (walk_disturbed),
        .fetch_response_valid (fetch_response_valid),
        .fetch_response_ready (fetch_response_ready),
        .fetch_element_start  (fetch_element_start),
        .fetch_element_end    (fetch_element_end),
        .fetch_element_addr   (fetch_element_addr),
        .fetch_element_last   (fetch_element_last),
        .fetch_next           (fetch_next),
        .fetch_finish_valid   (fetch_finish_valid),
        .fetch_finish_cause   (fetch_finish_cause),
        .fetch_finish_done    (fetch_finish_done),
        .bist_en              (bist_en),
        .bist_enable          (bist_enable),
        .bist_write           (bist_write),
        .bist_addr            (bist_addr),
        .bist_wdata           (bist_wdata),
        .bist_rdata           (bist_rdata)
    );

    logic        fetch_valid;
    logic        fetch_ready;
    logic [39:4] fetch_addr;
    logic        fetch_data_valid;
    logic [97:0] fetch_data;
    logic        fetch_error;

    sgdma_element_fetcher u_element_fetcher (
        .clk                (core_clk),
        .rst_n              (core_rst_n),
        .walk_start         (walk_start),
        .walk_offset        (walk_offset),
        .walk_held          (walk_held),
        .walk_current_start (walk_current_start),
        .walk_current_end   (walk_current_end),
        .walk_current_addr  (walk_current_addr),
        .walk_next          (walk_next),
        .walk_disturbed     (walk_disturbed),
        .response_valid     (fetch_response_valid),
        .response_ready     (fetch_response_ready),
        .element_start      (fetch_element_start),
        .element_end        (fetch_element_end),
        .element_addr       (fetch_element_addr),
        .element_last       (fetch_element_last),
        .next_pointer       (fetch_next),
        .finish_valid       (fetch_finish_valid),
        .finish_cause       (fetch_finish_cause),
        .finish_done        (fetch_finish_done),
        .read_valid         (fetch_valid),
        .read_ready         (fetch_ready),
        .read_addr          (fetch_addr),
        .read_data_valid    (fetch_data_valid),
        .read_data          (fetch_data),
        .read_error         (fetch_error)
    );

    // =========================================================================
    // Host arbiter
    // =========================================================================

    logic host_idle;

    sgdma_host_arbiter u_host_arbiter (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .idle              (host_idle),
        .hw_req_valid      (hw_req_valid),
        .hw_req_ready      (hw_req_ready),
        .hw_req_addr       (hw_req_addr),
        .hw_req_bytes      (hw_req_bytes),
        .hw_req_port       (hw_req_port),
        .hw_req_tag        (hw_req_tag),
        .hw_dat_valid      (hw_dat_valid),
        .hw_dat_ready      (hw_dat_ready),
        .hw_dat_data       (hw_dat_data),
        .hw_dat_strb       (hw_dat_strb),
        .hw_dat_last       (hw_dat_last),
        .hw_rsp_valid      (hw_rsp_valid),
        .hw_rsp_port       (hw_rsp_port),
        .hw_rsp_tag        (hw_rsp_tag),
        .hw_rsp_error      (hw_rsp_error),
        .hr_req_valid      (hr_req_valid),
        .hr_req_ready      (hr_req_ready),
        .hr_req_addr       (hr_req_addr),
        .hr_req_bytes      (hr_req_bytes),
        .hr_req_port       (hr_req_port),
        .hr_req_tag        (hr_req_tag),
        .hr_dat_valid      (hr_dat_valid),
        .hr_dat_data       (hr_dat_data),
        .hr_dat_last       (hr_dat_last),
        .hr_dat_error      (hr_dat_error),
        .hr_dat_port       (hr_dat_port),
        .fetch_valid       (fetch_valid),
        .fetch_ready       (fetch_ready),
        .fetch_addr        (fetch_addr),
        .fetch_data_valid  (fetch_data_valid),
        .fetch_data        (fetch_data),
        .fetch_error       (fetch_error),
        .write_error_valid (write_error_valid),
        .write_error_tag   (write_error_tag),
        .write_error_port  (write_error_port),
        .read_error_valid  (read_error_valid),
        .read_error_tag    (read_error_tag),
        .read_error_port   (read_error_port),
        .m_axi_awid        (m_axi_awid),
        .m_axi_awaddr      (m_axi_awaddr),
        .m_axi_awlen       (m_axi_awlen),
        .m_axi_awsize      (m_axi_awsize),
        .m_axi_awburst     (m_axi_awburst),
        .m_axi_awvalid     (m_axi_awvalid),
        .m_axi_awready     (m_axi_awready),
        .m_axi_wdata       (m_axi_wdata),
        .m_axi_wstrb       (m_axi_wstrb),
        .m_axi_wlast       (m_axi_wlast),
        .m_axi_wvalid      (m_axi_wvalid),
        .m_axi_wready      (m_axi_wready),
        .m_axi_bid         (m_axi_bid),
        .m_axi_bresp       (m_axi_bresp),
        .m_axi_bvalid      (m_axi_bvalid),
        .m_axi_bready      (m_axi_bready),
        .m_axi_arid        (m_axi_arid),
        .m_axi_araddr      (m_axi_araddr),
        .m_axi_arlen       (m_axi_arlen),
        .m_axi_arsize      (m_axi_arsize),
        .m_axi_arburst     (m_axi_arburst),
        .m_axi_arvalid     (m_axi_arvalid),
        .m_axi_arready     (m_axi_arready),
        .m_axi_rid         (m_axi_rid),
        .m_axi_rdata       (m_axi_rdata),
        .m_axi_rresp       (m_axi_rresp),
        .m_axi_rlast       (m_axi_rlast),
        .m_axi_rvalid      (m_axi_rvalid),
        .m_axi_rready      (m_axi_rready)
    );

    // MBIST may start once no walk and no AXI transaction is in flight. The
    // walk request readys are flops, so they are low only from the second
    // cycle of the hold.
    logic hold_settled;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_settled <= 1'b0;
        end else begin
            hold_settled <= core_hold;
        end
    end

    assign core_idle = hold_settled && context_idle && host_idle;

    // =========================================================================
    // Slices
    // =========================================================================

    sgdma_slice u_slice0 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),

        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[7:4]),
        .scan_out         (scan_out[7:4]),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done[0]),
        .mbist_fail       (mbist_fail[0]),

        .dp0_rx_valid     (dp0_rx_valid),
        .dp0_rx_ready     (dp0_rx_ready),
        .dp0_rx_data      (dp0_rx_data),
        .dp0_rx_last      (dp0_rx_last),
        .dp0_rx_tag       (dp0_rx_tag),
        .dp0_rx_offset    (dp0_rx_offset),
        .dp0_rx_length    (dp0_rx_length),

        .dp0_tx_valid     (dp0_tx_valid),
        .dp0_tx_ready     (dp0_tx_ready),
        .dp0_tx_data      (dp0_tx_data),
        .dp0_tx_last      (dp0_tx_last),
        .dp0_tx_tag       (dp0_tx_tag),
        .dp0_tx_offset    (dp0_tx_offset),
        .dp0_tx_length    (dp0_tx_length),
        .dp0_tx_error     (dp0_tx_error),

        .dp0_xfer_valid   (dp0_xfer_valid),
        .dp0_xfer_ready   (dp0_xfer_ready),
        .dp0_xfer_tag     (dp0_xfer_tag),
        .dp0_xfer_offset  (dp0_xfer_offset),
        .dp0_xfer_length  (dp0_xfer_length),
        .dp0_xdone_valid  (dp0_xdone_valid),
        .dp0_xdone_tag    (dp0_xdone_tag),
        .dp0_xdone_error  (dp0_xdone_error),

        .dp1_rx_valid     (dp1_rx_valid),
        .dp1_rx_ready     (dp1_rx_ready),
        .dp1_rx_data      (dp1_rx_data),
        .dp1_rx_last      (dp1_rx_last),
        .dp1_rx_tag       (dp1_rx_tag),
        .dp1_rx_offset    (dp1_rx_offset),
        .dp1_rx_length    (dp1_rx_length),

        .dp1_tx_valid     (dp1_tx_valid),
        .dp1_tx_ready     (dp1_tx_ready),
        .dp1_tx_data      (dp1_tx_data),
        .dp1_tx_last      (dp1_tx_last),
        .dp1_tx_tag       (dp1_tx_tag),
        .dp1_tx_offset    (dp1_tx_offset),
        .dp1_tx_length    (dp1_tx_length),
        .dp1_tx_error     (dp1_tx_error),

        .dp1_xfer_valid   (dp1_xfer_valid),
        .dp1_xfer_ready   (dp1_xfer_ready),
        .dp1_xfer_tag     (dp1_xfer_tag),
        .dp1_xfer_offset  (dp1_xfer_offset),
        .dp1_xfer_length  (dp1_xfer_length),
        .dp1_xdone_valid  (dp1_xdone_valid),
        .dp1_xdone_tag    (dp1_xdone_tag),
        .dp1_xdone_error  (dp1_xdone_error),

        .hw_req_valid     (hw_req_valid[0]),
        .hw_req_ready     (hw_req_ready[0]),
        .hw_req_addr      (hw_req_addr[0]),
        .hw_req_bytes     (hw_req_bytes[0]),
        .hw_req_port      (hw_req_port[0]),
        .hw_req_tag       (hw_req_tag[0]),
        .hw_dat_valid     (hw_dat_valid[0]),
        .hw_dat_ready     (hw_dat_ready[0]),
        .hw_dat_data      (hw_dat_data[0]),
        .hw_dat_strb      (hw_dat_strb[0]),
        .hw_dat_last      (hw_dat_last[0]),
        .hw_rsp_valid     (hw_rsp_valid[0]),
        .hw_rsp_port      (hw_rsp_port[0]),
        .hw_rsp_tag       (hw_rsp_tag[0]),
        .hw_rsp_error     (hw_rsp_error[0]),

        .hr_req_valid     (hr_req_valid[0]),
        .hr_req_ready     (hr_req_ready[0]),
        .hr_req_addr      (hr_req_addr[0]),
        .hr_req_bytes     (hr_req_bytes[0]),
        .hr_req_port      (hr_req_port[0]),
        .hr_req_tag       (hr_req_tag[0]),
        .hr_dat_valid     (hr_dat_valid[0]),
        .hr_dat_data      (hr_dat_data[0]),
        .hr_dat_last      (hr_dat_last[0]),
        .hr_dat_error     (hr_dat_error[0]),
        .hr_dat_port      (hr_dat_port[0]),

        .el_req_valid     (el_req_valid[0]),
        .el_req_ready     (el_req_ready[0]),
        .el_req_op        (el_req_op[0]),
        .el_req_tag       (el_req_tag[0]),
        .el_req_gen       (el_req_gen[0]),
        .el_req_gen_known (el_req_gen_known[0]),
        .el_req_port      (el_req_port[0]),
        .el_req_dir       (el_req_dir[0]),
        .el_req_offset    (el_req_offset[0]),
        .el_req_held      (el_req_held[0]),
        .el_rsp_valid     (el_rsp_valid[0]),
        .el_rsp_ready     (el_rsp_ready[0]),
        .el_rsp_tag       (el_rsp_tag[0]),
        .el_rsp_gen       (el_rsp_gen[0]),
        .el_rsp_port      (el_rsp_port[0]),
        .el_rsp_start     (el_rsp_start[0]),
        .el_rsp_end       (el_rsp_end[0]),
        .el_rsp_addr      (el_rsp_addr[0]),
        .el_rsp_current   (el_rsp_current[0]),
        .el_rsp_last      (el_rsp_last[0]),
        .el_rsp_error     (el_rsp_error[0]),
        .el_cmd_valid     (el_cmd_valid[0]),
        .el_cmd_ready     (el_cmd_ready[0]),
        .el_cmd_tag       (el_cmd_tag[0]),
        .el_cmd_port      (el_cmd_port[0]),
        .el_cmd_abort     (el_cmd_abort[0]),
        .el_ack_valid     (el_ack_valid[0]),
        .el_ack_ready     (el_ack_ready[0]),
        .el_ack_tag       (el_ack_tag[0]),
        .el_ack_port      (el_ack_port[0]),

        .err_valid        (err_valid[0]),
        .err_ready        (err_ready[0]),
        .err_tag          (err_tag[0]),
        .err_cause        (err_cause[0]),
        .err_port         (err_port[0])
    );

    sgdma_slice u_slice1 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),

        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[11:8]),
        .scan_out         (scan_out[11:8]),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done[1]),
        .mbist_fail       (mbist_fail[1]),

        .dp0_rx_valid     (dp2_rx_valid),
        .dp0_rx_ready     (dp2_rx_ready),
        .dp0_rx_data      (dp2_rx_data),
        .dp0_rx_last      (dp2_rx_last),
        .dp0_rx_tag       (dp2_rx_tag),
        .dp0_rx_offset    (dp2_rx_offset),
        .dp0_rx_length    (dp2_rx_length),

        .dp0_tx_valid     (dp2_tx_valid),
        .dp0_tx_ready     (dp2_tx_ready),
        .dp0_tx_data      (dp2_tx_data),
        .dp0_tx_last      (dp2_tx_last),
        .dp0_tx_tag       (dp2_tx_tag),
        .dp0_tx_offset    (dp2_tx_offset),
        .dp0_tx_length    (dp2_tx_length),
        .dp0_tx_error     (dp2_tx_error),

        .dp0_xfer_valid   (dp2_xfer_valid),
        .dp0_xfer_ready   (dp2_xfer_ready),
        .dp0_xfer_tag     (dp2_xfer_tag),
        .dp0_xfer_offset  (dp2_xfer_offset),
        .dp0_xfer_length  (dp2_xfer_length),
        .dp0_xdone_valid  (dp2_xdone_valid),
        .dp0_xdone_tag    (dp2_xdone_tag),
        .dp0_xdone_error  (dp2_xdone_error),

        .dp1_rx_valid     (dp3_rx_valid),
        .dp1_rx_ready     (dp3_rx_ready),
        .dp1_rx_data      (dp3_rx_data),
        .dp1_rx_last      (dp3_rx_last),
        .dp1_rx_tag       (dp3_rx_tag),
        .dp1_rx_offset    (dp3_rx_offset),
        .dp1_rx_length    (dp3_rx_length),

        .dp1_tx_valid     (dp3_tx_valid),
        .dp1_tx_ready     (dp3_tx_ready),
        .dp1_tx_data      (dp3_tx_data),
        .dp1_tx_last      (dp3_tx_last),
        .dp1_tx_tag       (dp3_tx_tag),
        .dp1_tx_offset    (dp3_tx_offset),
        .dp1_tx_length    (dp3_tx_length),
        .dp1_tx_error     (dp3_tx_error),

        .dp1_xfer_valid   (dp3_xfer_valid),
        .dp1_xfer_ready   (dp3_xfer_ready),
        .dp1_xfer_tag     (dp3_xfer_tag),
        .dp1_xfer_offset  (dp3_xfer_offset),
        .dp1_xfer_length  (dp3_xfer_length),
        .dp1_xdone_valid  (dp3_xdone_valid),
        .dp1_xdone_tag    (dp3_xdone_tag),
        .dp1_xdone_error  (dp3_xdone_error),

        .hw_req_valid     (hw_req_valid[1]),
        .hw_req_ready     (hw_req_ready[1]),
        .hw_req_addr      (hw_req_addr[1]),
        .hw_req_bytes     (hw_req_bytes[1]),
        .hw_req_port      (hw_req_port[1]),
        .hw_req_tag       (hw_req_tag[1]),
        .hw_dat_valid     (hw_dat_valid[1]),
        .hw_dat_ready     (hw_dat_ready[1]),
        .hw_dat_data      (hw_dat_data[1]),
        .hw_dat_strb      (hw_dat_strb[1]),
        .hw_dat_last      (hw_dat_last[1]),
        .hw_rsp_valid     (hw_rsp_valid[1]),
        .hw_rsp_port      (hw_rsp_port[1]),
        .hw_rsp_tag       (hw_rsp_tag[1]),
        .hw_rsp_error     (hw_rsp_error[1]),

        .hr_req_valid     (hr_req_valid[1]),
        .hr_req_ready     (hr_req_ready[1]),
        .hr_req_addr      (hr_req_addr[1]),
        .hr_req_bytes     (hr_req_bytes[1]),
        .hr_req_port      (hr_req_port[1]),
        .hr_req_tag       (hr_req_tag[1]),
        .hr_dat_valid     (hr_dat_valid[1]),
        .hr_dat_data      (hr_dat_data[1]),
        .hr_dat_last      (hr_dat_last[1]),
        .hr_dat_error     (hr_dat_error[1]),
        .hr_dat_port      (hr_dat_port[1]),

        .el_req_valid     (el_req_valid[1]),
        .el_req_ready     (el_req_ready[1]),
        .el_req_op        (el_req_op[1]),
        .el_req_tag       (el_req_tag[1]),
        .el_req_gen       (el_req_gen[1]),
        .el_req_gen_known (el_req_gen_known[1]),
        .el_req_port      (el_req_port[1]),
        .el_req_dir       (el_req_dir[1]),
        .el_req_offset    (el_req_offset[1]),
        .el_req_held      (el_req_held[1]),
        .el_rsp_valid     (el_rsp_valid[1]),
        .el_rsp_ready     (el_rsp_ready[1]),
        .el_rsp_tag       (el_rsp_tag[1]),
        .el_rsp_gen       (el_rsp_gen[1]),
        .el_rsp_port      (el_rsp_port[1]),
        .el_rsp_start     (el_rsp_start[1]),
        .el_rsp_end       (el_rsp_end[1]),
        .el_rsp_addr      (el_rsp_addr[1]),
        .el_rsp_current   (el_rsp_current[1]),
        .el_rsp_last      (el_rsp_last[1]),
        .el_rsp_error     (el_rsp_error[1]),
        .el_cmd_valid     (el_cmd_valid[1]),
        .el_cmd_ready     (el_cmd_ready[1]),
        .el_cmd_tag       (el_cmd_tag[1]),
        .el_cmd_port      (el_cmd_port[1]),
        .el_cmd_abort     (el_cmd_abort[1]),
        .el_ack_valid     (el_ack_valid[1]),
        .el_ack_ready     (el_ack_ready[1]),
        .el_ack_tag       (el_ack_tag[1]),
        .el_ack_port      (el_ack_port[1]),

        .err_valid        (err_valid[1]),
        .err_ready        (err_ready[1]),
        .err_tag          (err_tag[1]),
        .err_cause        (err_cause[1]),
        .err_port         (err_port[1])
    );

    sgdma_slice u_slice2 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),

        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[15:12]),
        .scan_out         (scan_out[15:12]),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done[2]),
        .mbist_fail       (mbist_fail[2]),

        .dp0_rx_valid     (dp4_rx_valid),
        .dp0_rx_ready     (dp4_rx_ready),
        .dp0_rx_data      (dp4_rx_data),
        .dp0_rx_last      (dp4_rx_last),
        .dp0_rx_tag       (dp4_rx_tag),
        .dp0_rx_offset    (dp4_rx_offset),
        .dp0_rx_length    (dp4_rx_length),

        .dp0_tx_valid     (dp4_tx_valid),
        .dp0_tx_ready     (dp4_tx_ready),
        .dp0_tx_data      (dp4_tx_data),
        .dp0_tx_last      (dp4_tx_last),
        .dp0_tx_tag       (dp4_tx_tag),
        .dp0_tx_offset    (dp4_tx_offset),
        .dp0_tx_length    (dp4_tx_length),
        .dp0_tx_error     (dp4_tx_error),

        .dp0_xfer_valid   (dp4_xfer_valid),
        .dp0_xfer_ready   (dp4_xfer_ready),
        .dp0_xfer_tag     (dp4_xfer_tag),
        .dp0_xfer_offset  (dp4_xfer_offset),
        .dp0_xfer_length  (dp4_xfer_length),
        .dp0_xdone_valid  (dp4_xdone_valid),
        .dp0_xdone_tag    (dp4_xdone_tag),
        .dp0_xdone_error  (dp4_xdone_error),

        .dp1_rx_valid     (dp5_rx_valid),
        .dp1_rx_ready     (dp5_rx_ready),
        .dp1_rx_data      (dp5_rx_data),
        .dp1_rx_last      (dp5_rx_last),
        .dp1_rx_tag       (dp5_rx_tag),
        .dp1_rx_offset    (dp5_rx_offset),
        .dp1_rx_length    (dp5_rx_length),

        .dp1_tx_valid     (dp5_tx_valid),
        .dp1_tx_ready     (dp5_tx_ready),
        .dp1_tx_data      (dp5_tx_data),
        .dp1_tx_last      (dp5_tx_last),
        .dp1_tx_tag       (dp5_tx_tag),
        .dp1_tx_offset    (dp5_tx_offset),
        .dp1_tx_length    (dp5_tx_length),
        .dp1_tx_error     (dp5_tx_error),

        .dp1_xfer_valid   (dp5_xfer_valid),
        .dp1_xfer_ready   (dp5_xfer_ready),
        .dp1_xfer_tag     (dp5_xfer_tag),
        .dp1_xfer_offset  (dp5_xfer_offset),
        .dp1_xfer_length  (dp5_xfer_length),
        .dp1_xdone_valid  (dp5_xdone_valid),
        .dp1_xdone_tag    (dp5_xdone_tag),
        .dp1_xdone_error  (dp5_xdone_error),

        .hw_req_valid     (hw_req_valid[2]),
        .hw_req_ready     (hw_req_ready[2]),
        .hw_req_addr      (hw_req_addr[2]),
        .hw_req_bytes     (hw_req_bytes[2]),
        .hw_req_port      (hw_req_port[2]),
        .hw_req_tag       (hw_req_tag[2]),
        .hw_dat_valid     (hw_dat_valid[2]),
        .hw_dat_ready     (hw_dat_ready[2]),
        .hw_dat_data      (hw_dat_data[2]),
        .hw_dat_strb      (hw_dat_strb[2]),
        .hw_dat_last      (hw_dat_last[2]),
        .hw_rsp_valid     (hw_rsp_valid[2]),
        .hw_rsp_port      (hw_rsp_port[2]),
        .hw_rsp_tag       (hw_rsp_tag[2]),
        .hw_rsp_error     (hw_rsp_error[2]),

        .hr_req_valid     (hr_req_valid[2]),
        .hr_req_ready     (hr_req_ready[2]),
        .hr_req_addr      (hr_req_addr[2]),
        .hr_req_bytes     (hr_req_bytes[2]),
        .hr_req_port      (hr_req_port[2]),
        .hr_req_tag       (hr_req_tag[2]),
        .hr_dat_valid     (hr_dat_valid[2]),
        .hr_dat_data      (hr_dat_data[2]),
        .hr_dat_last      (hr_dat_last[2]),
        .hr_dat_error     (hr_dat_error[2]),
        .hr_dat_port      (hr_dat_port[2]),

        .el_req_valid     (el_req_valid[2]),
        .el_req_ready     (el_req_ready[2]),
        .el_req_op        (el_req_op[2]),
        .el_req_tag       (el_req_tag[2]),
        .el_req_gen       (el_req_gen[2]),
        .el_req_gen_known (el_req_gen_known[2]),
        .el_req_port      (el_req_port[2]),
        .el_req_dir       (el_req_dir[2]),
        .el_req_offset    (el_req_offset[2]),
        .el_req_held      (el_req_held[2]),
        .el_rsp_valid     (el_rsp_valid[2]),
        .el_rsp_ready     (el_rsp_ready[2]),
        .el_rsp_tag       (el_rsp_tag[2]),
        .el_rsp_gen       (el_rsp_gen[2]),
        .el_rsp_port      (el_rsp_port[2]),
        .el_rsp_start     (el_rsp_start[2]),
        .el_rsp_end       (el_rsp_end[2]),
        .el_rsp_addr      (el_rsp_addr[2]),
        .el_rsp_current   (el_rsp_current[2]),
        .el_rsp_last      (el_rsp_last[2]),
        .el_rsp_error     (el_rsp_error[2]),
        .el_cmd_valid     (el_cmd_valid[2]),
        .el_cmd_ready     (el_cmd_ready[2]),
        .el_cmd_tag       (el_cmd_tag[2]),
        .el_cmd_port      (el_cmd_port[2]),
        .el_cmd_abort     (el_cmd_abort[2]),
        .el_ack_valid     (el_ack_valid[2]),
        .el_ack_ready     (el_ack_ready[2]),
        .el_ack_tag       (el_ack_tag[2]),
        .el_ack_port      (el_ack_port[2]),

        .err_valid        (err_valid[2]),
        .err_ready        (err_ready[2]),
        .err_tag          (err_tag[2]),
        .err_cause        (err_cause[2]),
        .err_port         (err_port[2])
    );

    sgdma_slice u_slice3 (
        .clk              (core_clk),
        .rst_n            (core_rst_n),

        .test_mode        (test_mode),
        .scan_en          (scan_en),
        .scan_in          (scan_in[19:16]),
        .scan_out         (scan_out[19:16]),
        .mbist_start      (mbist_start),
        .mbist_done       (mbist_done[3]),
        .mbist_fail       (mbist_fail[3]),

        .dp0_rx_valid     (dp6_rx_valid),
        .dp0_rx_ready     (dp6_rx_ready),
        .dp0_rx_data      (dp6_rx_data),
        .dp0_rx_last      (dp6_rx_last),
        .dp0_rx_tag       (dp6_rx_tag),
        .dp0_rx_offset    (dp6_rx_offset),
        .dp0_rx_length    (dp6_rx_length),

        .dp0_tx_valid     (dp6_tx_valid),
        .dp0_tx_ready     (dp6_tx_ready),
        .dp0_tx_data      (dp6_tx_data),
        .dp0_tx_last      (dp6_tx_last),
        .dp0_tx_tag       (dp6_tx_tag),
        .dp0_tx_offset    (dp6_tx_offset),
        .dp0_tx_length    (dp6_tx_length),
        .dp0_tx_error     (dp6_tx_error),

        .dp0_xfer_valid   (dp6_xfer_valid),
        .dp0_xfer_ready   (dp6_xfer_ready),
        .dp0_xfer_tag     (dp6_xfer_tag),
        .dp0_xfer_offset  (dp6_xfer_offset),
        .dp0_xfer_length  (dp6_xfer_length),
        .dp0_xdone_valid  (dp6_xdone_valid),
        .dp0_xdone_tag    (dp6_xdone_tag),
        .dp0_xdone_error  (dp6_xdone_error),

        .dp1_rx_valid     (dp7_rx_valid),
        .dp1_rx_ready     (dp7_rx_ready),
        .dp1_rx_data      (dp7_rx_data),
        .dp1_rx_last      (dp7_rx_last),
        .dp1_rx_tag       (dp7_rx_tag),
        .dp1_rx_offset    (dp7_rx_offset),
        .dp1_rx_length    (dp7_rx_length),

        .dp1_tx_valid     (dp7_tx_valid),
        .dp1_tx_ready     (dp7_tx_ready),
        .dp1_tx_data      (dp7_tx_data),
        .dp1_tx_last      (dp7_tx_last),
        .dp1_tx_tag       (dp7_tx_tag),
        .dp1_tx_offset    (dp7_tx_offset),
        .dp1_tx_length    (dp7_tx_length),
        .dp1_tx_error     (dp7_tx_error),

        .dp1_xfer_valid   (dp7_xfer_valid),
        .dp1_xfer_ready   (dp7_xfer_ready),
        .dp1_xfer_tag     (dp7_xfer_tag),
        .dp1_xfer_offset  (dp7_xfer_offset),
        .dp1_xfer_length  (dp7_xfer_length),
        .dp1_xdone_valid  (dp7_xdone_valid),
        .dp1_xdone_tag    (dp7_xdone_tag),
        .dp1_xdone_error  (dp7_xdone_error),

        .hw_req_valid     (hw_req_valid[3]),
        .hw_req_ready     (hw_req_ready[3]),
        .hw_req_addr      (hw_req_addr[3]),
        .hw_req_bytes     (hw_req_bytes[3]),
        .hw_req_port      (hw_req_port[3]),
        .hw_req_tag       (hw_req_tag[3]),
        .hw_dat_valid     (hw_dat_valid[3]),
        .hw_dat_ready     (hw_dat_ready[3]),
        .hw_dat_data      (hw_dat_data[3]),
        .hw_dat_strb      (hw_dat_strb[3]),
        .hw_dat_last      (hw_dat_last[3]),
        .hw_rsp_valid     (hw_rsp_valid[3]),
        .hw_rsp_port      (hw_rsp_port[3]),
        .hw_rsp_tag       (hw_rsp_tag[3]),
        .hw_rsp_error     (hw_rsp_error[3]),

        .hr_req_valid     (hr_req_valid[3]),
        .hr_req_ready     (hr_req_ready[3]),
        .hr_req_addr      (hr_req_addr[3]),
        .hr_req_bytes     (hr_req_bytes[3]),
        .hr_req_port      (hr_req_port[3]),
        .hr_req_tag       (hr_req_tag[3]),
        .hr_dat_valid     (hr_dat_valid[3]),
        .hr_dat_data      (hr_dat_data[3]),
        .hr_dat_last      (hr_dat_last[3]),
        .hr_dat_error     (hr_dat_error[3]),
        .hr_dat_port      (hr_dat_port[3]),

        .el_req_valid     (el_req_valid[3]),
        .el_req_ready     (el_req_ready[3]),
        .el_req_op        (el_req_op[3]),
        .el_req_tag       (el_req_tag[3]),
        .el_req_gen       (el_req_gen[3]),
        .el_req_gen_known (el_req_gen_known[3]),
        .el_req_port      (el_req_port[3]),
        .el_req_dir       (el_req_dir[3]),
        .el_req_offset    (el_req_offset[3]),
        .el_req_held      (el_req_held[3]),
        .el_rsp_valid     (el_rsp_valid[3]),
        .el_rsp_ready     (el_rsp_ready[3]),
        .el_rsp_tag       (el_rsp_tag[3]),
        .el_rsp_gen       (el_rsp_gen[3]),
        .el_rsp_port      (el_rsp_port[3]),
        .el_rsp_start     (el_rsp_start[3]),
        .el_rsp_end       (el_rsp_end[3]),
        .el_rsp_addr      (el_rsp_addr[3]),
        .el_rsp_current   (el_rsp_current[3]),
        .el_rsp_last      (el_rsp_last[3]),
        .el_rsp_error     (el_rsp_error[3]),
        .el_cmd_valid     (el_cmd_valid[3]),
        .el_cmd_ready     (el_cmd_ready[3]),
        .el_cmd_tag       (el_cmd_tag[3]),
        .el_cmd_port      (el_cmd_port[3]),
        .el_cmd_abort     (el_cmd_abort[3]),
        .el_ack_valid     (el_ack_valid[3]),
        .el_ack_ready     (el_ack_ready[3]),
        .el_ack_tag       (el_ack_tag[3]),
        .el_ack_port      (el_ack_port[3]),

        .err_valid        (err_valid[3]),
        .err_ready        (err_ready[3]),
        .err_tag          (err_tag[3]),
        .err_cause        (err_cause[3]),
        .err_port         (err_port[3])
    );

endmodule
