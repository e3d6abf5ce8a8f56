// =============================================================================
// sgdma_tb.sv
// Self-checking top-level testbench of sgdma_top
// =============================================================================

`timescale 1ns/1ps

module sgdma_tb;

    import sgdma_tb_pkg::*;

    // =========================================================================
    // Clocks, resets and test pins
    // =========================================================================

    real          period_ns = 7.407;
    logic         clk;
    logic         reg_clk;
    logic         tck;
    logic         rst_n;
    logic         reg_rst_n;
    logic         trst_n;
    logic         tms;
    logic         tdi;
    wire          tdo;
    logic         test_mode;
    logic         scan_en;
    logic [19:0]  scan_in;
    wire  [19:0]  scan_out;

    // =========================================================================
    // Host port
    // =========================================================================

    wire  [2:0]   m_axi_awid;
    wire  [39:0]  m_axi_awaddr;
    wire  [7:0]   m_axi_awlen;
    wire  [2:0]   m_axi_awsize;
    wire  [1:0]   m_axi_awburst;
    wire          m_axi_awvalid;
    wire          m_axi_awready;
    wire  [127:0] m_axi_wdata;
    wire  [15:0]  m_axi_wstrb;
    wire          m_axi_wlast;
    wire          m_axi_wvalid;
    wire          m_axi_wready;
    wire  [2:0]   m_axi_bid;
    wire  [1:0]   m_axi_bresp;
    wire          m_axi_bvalid;
    wire          m_axi_bready;
    wire  [2:0]   m_axi_arid;
    wire  [39:0]  m_axi_araddr;
    wire  [7:0]   m_axi_arlen;
    wire  [2:0]   m_axi_arsize;
    wire  [1:0]   m_axi_arburst;
    wire          m_axi_arvalid;
    wire          m_axi_arready;
    wire  [2:0]   m_axi_rid;
    wire  [127:0] m_axi_rdata;
    wire  [1:0]   m_axi_rresp;
    wire          m_axi_rlast;
    wire          m_axi_rvalid;
    wire          m_axi_rready;

    // =========================================================================
    // Drive ports
    // =========================================================================

    wire          rx_valid    [PORTS];
    wire          rx_ready    [PORTS];
    wire  [63:0]  rx_data     [PORTS];
    wire          rx_last     [PORTS];
    wire  [7:0]   rx_tag      [PORTS];
    wire  [31:0]  rx_offset   [PORTS];
    wire  [10:0]  rx_length   [PORTS];
    wire          tx_valid    [PORTS];
    wire          tx_ready    [PORTS];
    wire  [63:0]  tx_data     [PORTS];
    wire          tx_last     [PORTS];
    wire  [7:0]   tx_tag      [PORTS];
    wire  [31:0]  tx_offset   [PORTS];
    wire  [10:0]  tx_length   [PORTS];
    wire          tx_error    [PORTS];
    wire          xfer_valid  [PORTS];
    wire          xfer_ready  [PORTS];
    wire  [7:0]   xfer_tag    [PORTS];
    wire  [31:0]  xfer_offset [PORTS];
    wire  [31:0]  xfer_length [PORTS];
    wire          xdone_valid [PORTS];
    wire  [7:0]   xdone_tag   [PORTS];
    wire          xdone_error [PORTS];

    // =========================================================================
    // Register port
    // =========================================================================

    wire          rp_req;
    wire          rp_ack;
    wire          rp_write;
    wire  [11:0]  rp_addr;
    wire  [31:0]  rp_wdata;
    wire  [31:0]  rp_rdata;
    wire          rp_irq;

    // =========================================================================
    // Design
    // =========================================================================

    sgdma_top dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .reg_clk         (reg_clk),
        .reg_rst_n       (reg_rst_n),
        .tck             (tck),
        .tms             (tms),
        .tdi             (tdi),
        .tdo             (tdo),
        .trst_n          (trst_n),
        .test_mode       (test_mode),
        .scan_en         (scan_en),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .m_axi_awid       (m_axi_awid),
        .m_axi_awaddr     (m_axi_awaddr),
        .m_axi_awlen      (m_axi_awlen),
        .m_axi_awsize     (m_axi_awsize),
        .m_axi_awburst    (m_axi_awburst),
        .m_axi_awvalid    (m_axi_awvalid),
        .m_axi_awready    (m_axi_awready),
        .m_axi_wdata      (m_axi_wdata),
        .m_axi_wstrb      (m_axi_wstrb),
        .m_axi_wlast      (m_axi_wlast),
        .m_axi_wvalid     (m_axi_wvalid),
        .m_axi_wready     (m_axi_wready),
        .m_axi_bid        (m_axi_bid),
        .m_axi_bresp      (m_axi_bresp),
        .m_axi_bvalid     (m_axi_bvalid),
        .m_axi_bready     (m_axi_bready),
        .m_axi_arid       (m_axi_arid),
        .m_axi_araddr     (m_axi_araddr),
        .m_axi_arlen      (m_axi_arlen),
        .m_axi_arsize     (m_axi_arsize),
        .m_axi_arburst    (m_axi_arburst),
        .m_axi_arvalid    (m_axi_arvalid),
        .m_axi_arready    (m_axi_arready),
        .m_axi_rid        (m_axi_rid),
        .m_axi_rdata      (m_axi_rdata),
        .m_axi_rresp      (m_axi_rresp),
        .m_axi_rlast      (m_axi_rlast),
        .m_axi_rvalid     (m_axi_rvalid),
        .m_axi_rready     (m_axi_rready),
        .dp0_rx_valid     (rx_valid[0]),
        .dp0_rx_ready     (rx_ready[0]),
        .dp0_rx_data      (rx_data[0]),
        .dp0_rx_last      (rx_last[0]),
        .dp0_rx_tag       (rx_tag[0]),
        .dp0_rx_offset    (rx_offset[0]),
        .dp0_rx_length    (rx_length[0]),
        .dp0_tx_valid     (tx_valid[0]),
        .dp0_tx_ready     (tx_ready[0]),
        .dp0_tx_data      (tx_data[0]),
        .dp0_tx_last      (tx_last[0]),
        .dp0_tx_tag       (tx_tag[0]),
        .dp0_tx_offset    (tx_offset[0]),
        .dp0_tx_length    (tx_length[0]),
        .dp0_tx_error     (tx_error[0]),
        .dp0_xfer_valid   (xfer_valid[0]),
        .dp0_xfer_ready   (xfer_ready[0]),
        .dp0_xfer_tag     (xfer_tag[0]),
        .dp0_xfer_offset  (xfer_offset[0]),
        .dp0_xfer_length  (xfer_length[0]),
        .dp0_xdone_valid  (xdone_valid[0]),
        .dp0_xdone_tag    (xdone_tag[0]),
        .dp0_xdone_error  (xdone_error[0]),
        .dp1_rx_valid     (rx_valid[1]),
        .dp1_rx_ready     (rx_ready[1]),
        .dp1_rx_data      (rx_data[1]),
        .dp1_rx_last      (rx_last[1]),
        .dp1_rx_tag       (rx_tag[1]),
        .dp1_rx_offset    (rx_offset[1]),
        .dp1_rx_length    (rx_length[1]),
        .dp1_tx_valid     (tx_valid[1]),
        .dp1_tx_ready     (tx_ready[1]),
        .dp1_tx_data      (tx_data[1]),
        .dp1_tx_last      (tx_last[1]),
        .dp1_tx_tag       (tx_tag[1]),
        .dp1_tx_offset    (tx_offset[1]),
        .dp1_tx_length    (tx_length[1]),
        .dp1_tx_error     (tx_error[1]),
        .dp1_xfer_valid   (xfer_valid[1]),
        .dp1_xfer_ready   (xfer_ready[1]),
        .dp1_xfer_tag     (xfer_tag[1]),
        .dp1_xfer_offset  (xfer_offset[1]),
        .dp1_xfer_length  (xfer_length[1]),
        .dp1_xdone_valid  (xdone_valid[1]),
        .dp1_xdone_tag    (xdone_tag[1]),
        .dp1_xdone_error  (xdone_error[1]),
        .dp2_rx_valid     (rx_valid[2]),
        .dp2_rx_ready     (rx_ready[2]),
        .dp2_rx_data      (rx_data[2]),
        .dp2_rx_last      (rx_last[2]),
        .dp2_rx_tag       (rx_tag[2]),
        .dp2_rx_offset    (rx_offset[2]),
        .dp2_rx_length    (rx_length[2]),
        .dp2_tx_valid     (tx_valid[2]),
        .dp2_tx_ready     (tx_ready[2]),
        .dp2_tx_data      (tx_data[2]),
        .dp2_tx_last      (tx_last[2]),
        .dp2_tx_tag       (tx_tag[2]),
        .dp2_tx_offset    (tx_offset[2]),
        .dp2_tx_length    (tx_length[2]),
        .dp2_tx_error     (tx_error[2]),
        .dp2_xfer_valid   (xfer_valid[2]),
        .dp2_xfer_ready   (xfer_ready[2]),
        .dp2_xfer_tag     (xfer_tag[2]),
        .dp2_xfer_offset  (xfer_offset[2]),
        .dp2_xfer_length  (xfer_length[2]),
        .dp2_xdone_valid  (xdone_valid[2]),
        .dp2_xdone_tag    (xdone_tag[2]),
        .dp2_xdone_error  (xdone_error[2]),
        .dp3_rx_valid     (rx_valid[3]),
        .dp3_rx_ready     (rx_ready[3]),
        .dp3_rx_data      (rx_data[3]),
        .dp3_rx_last      (rx_last[3]),
        .dp3_rx_tag       (rx_tag[3]),
        .dp3_rx_offset    (rx_offset[3]),
        .dp3_rx_length    (rx_length[3]),
        .dp3_tx_valid     (tx_valid[3]),
        .dp3_tx_ready     (tx_ready[3]),
        .dp3_tx_data      (tx_data[3]),
        .dp3_tx_last      (tx_last[3]),
        .dp3_tx_tag       (tx_tag[3]),
        .dp3_tx_offset    (tx_offset[3]),
        .dp3_tx_length    (tx_length[3]),
        .dp3_tx_error     (tx_error[3]),
        .dp3_xfer_valid   (xfer_valid[3]),
        .dp3_xfer_ready   (xfer_ready[3]),
        .dp3_xfer_tag     (xfer_tag[3]),
        .dp3_xfer_offset  (xfer_offset[3]),
        .dp3_xfer_length  (xfer_length[3]),
        .dp3_xdone_valid  (xdone_valid[3]),
        .dp3_xdone_tag    (xdone_tag[3]),
        .dp3_xdone_error  (xdone_error[3]),
        .dp4_rx_valid     (rx_valid[4]),
        .dp4_rx_ready     (rx_ready[4]),
        .dp4_rx_data      (rx_data[4]),
        .dp4_rx_last      (rx_last[4]),
        .dp4_rx_tag       (rx_tag[4]),
        .dp4_rx_offset    (rx_offset[4]),
        .dp4_rx_length    (rx_length[4]),
        .dp4_tx_valid     (tx_valid[4]),
        .dp4_tx_ready     (tx_ready[4]),
        .dp4_tx_data      (tx_data[4]),
        .dp4_tx_last      (tx_last[4]),
        .dp4_tx_tag       (tx_tag[4]),
        .dp4_tx_offset    (tx_offset[4]),
        .dp4_tx_length    (tx_length[4]),
        .dp4_tx_error     (tx_error[4]),
        .dp4_xfer_valid   (xfer_valid[4]),
        .dp4_xfer_ready   (xfer_ready[4]),
        .dp4_xfer_tag     (xfer_tag[4]),
        .dp4_xfer_offset  (xfer_offset[4]),
        .dp4_xfer_length  (xfer_length[4]),
        .dp4_xdone_valid  (xdone_valid[4]),
        .dp4_xdone_tag    (xdone_tag[4]),
        .dp4_xdone_error  (xdone_error[4]),
        .dp5_rx_valid     (rx_valid[5]),
        .dp5_rx_ready     (rx_ready[5]),
        .dp5_rx_data      (rx_data[5]),
        .dp5_rx_last      (rx_last[5]),
        .dp5_rx_tag       (rx_tag[5]),
        .dp5_rx_offset    (rx_offset[5]),
        .dp5_rx_length    (rx_length[5]),
        .dp5_tx_valid     (tx_valid[5]),
        .dp5_tx_ready     (tx_ready[5]),
        .dp5_tx_data      (tx_data[5]),
        .dp5_tx_last      (tx_last[5]),
        .dp5_tx_tag       (tx_tag[5]),
        .dp5_tx_offset    (tx_offset[5]),
        .dp5_tx_length    (tx_length[5]),
        .dp5_tx_error     (tx_error[5]),
        .dp5_xfer_valid   (xfer_valid[5]),
        .dp5_xfer_ready   (xfer_ready[5]),
        .dp5_xfer_tag     (xfer_tag[5]),
        .dp5_xfer_offset  (xfer_offset[5]),
        .dp5_xfer_length  (xfer_length[5]),
        .dp5_xdone_valid  (xdone_valid[5]),
        .dp5_xdone_tag    (xdone_tag[5]),
        .dp5_xdone_error  (xdone_error[5]),
        .dp6_rx_valid     (rx_valid[6]),
        .dp6_rx_ready     (rx_ready[6]),
        .dp6_rx_data      (rx_data[6]),
        .dp6_rx_last      (rx_last[6]),
        .dp6_rx_tag       (rx_tag[6]),
        .dp6_rx_offset    (rx_offset[6]),
        .dp6_rx_length    (rx_length[6]),
        .dp6_tx_valid     (tx_valid[6]),
        .dp6_tx_ready     (tx_ready[6]),
        .dp6_tx_data      (tx_data[6]),
        .dp6_tx_last      (tx_last[6]),
        .dp6_tx_tag       (tx_tag[6]),
        .dp6_tx_offset    (tx_offset[6]),
        .dp6_tx_length    (tx_length[6]),
        .dp6_tx_error     (tx_error[6]),
        .dp6_xfer_valid   (xfer_valid[6]),
        .dp6_xfer_ready   (xfer_ready[6]),
        .dp6_xfer_tag     (xfer_tag[6]),
        .dp6_xfer_offset  (xfer_offset[6]),
        .dp6_xfer_length  (xfer_length[6]),
        .dp6_xdone_valid  (xdone_valid[6]),
        .dp6_xdone_tag    (xdone_tag[6]),
        .dp6_xdone_error  (xdone_error[6]),
        .dp7_rx_valid     (rx_valid[7]),
        .dp7_rx_ready     (rx_ready[7]),
        .dp7_rx_data      (rx_data[7]),
        .dp7_rx_last      (rx_last[7]),
        .dp7_rx_tag       (rx_tag[7]),
        .dp7_rx_offset    (rx_offset[7]),
        .dp7_rx_length    (rx_length[7]),
        .dp7_tx_valid     (tx_valid[7]),
        .dp7_tx_ready     (tx_ready[7]),
        .dp7_tx_data      (tx_data[7]),
        .dp7_tx_last      (tx_last[7]),
        .dp7_tx_tag       (tx_tag[7]),
        .dp7_tx_offset    (tx_offset[7]),
        .dp7_tx_length    (tx_length[7]),
        .dp7_tx_error     (tx_error[7]),
        .dp7_xfer_valid   (xfer_valid[7]),
        .dp7_xfer_ready   (xfer_ready[7]),
        .dp7_xfer_tag     (xfer_tag[7]),
        .dp7_xfer_offset  (xfer_offset[7]),
        .dp7_xfer_length  (xfer_length[7]),
        .dp7_xdone_valid  (xdone_valid[7]),
        .dp7_xdone_tag    (xdone_tag[7]),
        .dp7_xdone_error  (xdone_error[7]),
        .rp_req           (rp_req),
        .rp_ack           (rp_ack),
        .rp_write         (rp_write),
        .rp_addr          (rp_addr),
        .rp_wdata         (rp_wdata),
        .rp_rdata         (rp_rdata),
        .rp_irq           (rp_irq)
    );

    // =========================================================================
    // Testbench components
    // =========================================================================

    sgdma_tb_axi_memory u_memory (
        .clk     (clk),
        .rst_n   (rst_n),
        .awid    (m_axi_awid),
        .awaddr  (m_axi_awaddr),
        .awlen   (m_axi_awlen),
        .awsize  (m_axi_awsize),
        .awburst (m_axi_awburst),
        .awvalid (m_axi_awvalid),
        .awready (m_axi_awready),
        .wdata   (m_axi_wdata),
        .wstrb   (m_axi_wstrb),
        .wlast   (m_axi_wlast),
        .wvalid  (m_axi_wvalid),
        .wready  (m_axi_wready),
        .bid     (m_axi_bid),
        .bresp   (m_axi_bresp),
        .bvalid  (m_axi_bvalid),
        .bready  (m_axi_bready),
        .arid    (m_axi_arid),
        .araddr  (m_axi_araddr),
        .arlen   (m_axi_arlen),
        .arsize  (m_axi_arsize),
        .arburst (m_axi_arburst),
        .arvalid (m_axi_arvalid),
        .arready (m_axi_arready),
        .rid     (m_axi_rid),
        .rdata   (m_axi_rdata),
        .rresp   (m_axi_rresp),
        .rlast   (m_axi_rlast),
        .rvalid  (m_axi_rvalid),
        .rready  (m_axi_rready)
    );

    for (genvar port = 0; port < PORTS; port++) begin : g_port
        sgdma_tb_link_port u_link (
            .clk         (clk),
            .rst_n       (rst_n),
            .port        (3'(port)),
            .rx_valid    (rx_valid[port]),
            .rx_ready    (rx_ready[port]),
            .rx_data     (rx_data[port]),
            .rx_last     (rx_last[port]),
            .rx_tag      (rx_tag[port]),
            .rx_offset   (rx_offset[port]),
            .rx_length   (rx_length[port]),
            .tx_valid    (tx_valid[port]),
            .tx_ready    (tx_ready[port]),
            .tx_data     (tx_data[port]),
            .tx_last     (tx_last[port]),
            .tx_tag      (tx_tag[port]),
            .tx_offset   (tx_offset[port]),
            .tx_length   (tx_length[port]),
            .tx_error    (tx_error[port]),
            .xfer_valid  (xfer_valid[port]),
            .xfer_ready  (xfer_ready[port]),
            .xfer_tag    (xfer_tag[port]),
            .xfer_offset (xfer_offset[port]),
            .xfer_length (xfer_length[port]),
            .xdone_valid (xdone_valid[port]),
            .xdone_tag   (xdone_tag[port]),
            .xdone_error (xdone_error[port])
        );
    end

    sgdma_tb_register_host u_register_host (
        .reg_clk   (reg_clk),
        .reg_rst_n (reg_rst_n),
        .rp_req    (rp_req),
        .rp_ack    (rp_ack),
        .rp_write  (rp_write),
        .rp_addr   (rp_addr),
        .rp_wdata  (rp_wdata),
        .rp_rdata  (rp_rdata),
        .rp_irq    (rp_irq)
    );

    sgdma_tb_tap_driver u_tap (
        .tck    (tck),
        .trst_n (trst_n),
        .tms    (tms),
        .tdi    (tdi),
        .tdo    (tdo)
    );

    // =========================================================================
    // Clocks
    // =========================================================================

    // Phases are chosen so that the three clocks never share an edge pattern
    initial begin
        clk = 1'b0;
        if ($value$plusargs("period_ns=%f", period_ns)) begin
        end
        #1.3;
        forever begin
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
            #(period_ns / 2.0);
        end
    end

    initial begin
        reg_clk = 1'b0;
        #3.1;
        forever begin
            reg_clk = 1'b1;
            #10.0;
            reg_clk = 1'b0;
            #10.0;
        end
    end

    initial begin
        tck = 1'b0;
        #11.7;
        forever begin
            tck = 1'b1;
            #20.0;
            tck = 1'b0;
            #20.0;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // =========================================================================
    // Watchdog
    // =========================================================================

    longint watchdog_cycles = 30000;

    always @(posedge clk) begin
        if (longint'(cycle) > watchdog_cycles) begin
            fail($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
            $display("BENCH FAIL");
            $error("watchdog");
            $finish;
        end
        if (error_count >= error_limit) begin
            $display("%t stopping after %0d errors", $realtime, error_count);
            $display("BENCH FAIL");
            $error("%0d errors", error_count);
            $finish;
        end
    end

    // =========================================================================
    // Basic steps
    // =========================================================================

    task automatic wait_cycles(int count);
        repeat (count) begin
            @(posedge clk);
        end
    endtask

    // The testbench drives inputs on the falling edge
    task automatic at_drive_point();
        @(negedge clk);
    endtask

    task automatic register_access(bit write, bit [11:0] address, bit [31:0] data,
                                   output bit [31:0] read_data);
        bit completed;
        u_register_host.access(write, address, data, read_data, completed);
        if (!completed) begin
            fail($sformatf("register %s of %h did not complete", write ? "write" : "read", address));
        end
    endtask

    task automatic register_write(bit [11:0] address, bit [31:0] data);
        bit [31:0] unused;
        register_access(1'b1, address, data, unused);
    endtask

    task automatic register_read(bit [11:0] address, output bit [31:0] data);
        register_access(1'b0, address, 32'h0, data);
    endtask

    task automatic register_expect(bit [11:0] address, bit [31:0] expected, string what);
        bit [31:0] value;
        register_read(address, value);
        if (value !== expected) begin
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, value, expected));
        end
    endtask

    // =========================================================================
    // Resets
    // =========================================================================

    bit [31:0] staging_value[5];
    bit        staging_known[5];

    task automatic power_on_reset();
        rst_n     = 1'b1;
        reg_rst_n = 1'b1;
        trst_n    = 1'b1;
        test_mode = 1'b1;
        scan_en   = 1'b0;
        scan_in   = '0;
        #0.5;

        // The pins reach every reset net through the scan bypass here, so the
        // flops see a falling reset edge even when a two-state random start
        // leaves a synchronizer's output low from time zero. No clock edge
        // comes before the bypass is closed again.
        rst_n     = 1'b0;
        reg_rst_n = 1'b0;
        trst_n    = 1'b0;
        #0.2;
        test_mode = 1'b0;
        wait_cycles(24);
        #2.9;
        trst_n = 1'b1;
        #5.3;
        reg_rst_n = 1'b1;
        at_drive_point();
        rst_n = 1'b1;
        wait_cycles(12);
    endtask

    task automatic assert_core_reset();
        at_drive_point();
        rst_n = 1'b0;
        model.core_reset();
        staging_known = '{default: 1'b0};
    endtask

    task automatic core_reset(int length);
        assert_core_reset();
        wait_cycles(length);
        at_drive_point();
        rst_n = 1'b1;
    endtask

    // =========================================================================
    // Tag commands
    // =========================================================================

    task automatic write_staging(int index, bit [11:0] address, bit [31:0] value);
        if (!staging_known[index] || staging_value[index] != value) begin
            register_write(address, value);
            staging_value[index] = value;
            staging_known[index] = 1'b1;
        end
    endtask

    function automatic bit [31:0] command_word(int tag, int port, bit outbound, bit first_last,
                                               int command);
        bit [31:0] word;
        word        = '0;
        word[7:0]   = 8'(tag);
        word[10:8]  = 3'(port);
        word[12]    = outbound;
        word[13]    = first_last;
        word[17:16] = 2'(command);
        return word;
    endfunction

    task automatic start_tag(sgdma_scatter_list list);
        write_staging(0, REG_ELEM_ADDR_L, list.element_address[0][31:0]);
        write_staging(1, REG_ELEM_ADDR_H, {24'h0, list.element_address[0][39:32]});
        write_staging(2, REG_ELEM_LEN, list.element_length[0]);
        if (!list.first_last) begin
            write_staging(3, REG_NEXT_L, list.next_pointer[31:0]);
            write_staging(4, REG_NEXT_H, {24'h0, list.next_pointer[39:32]});
        end
        register_write(REG_COMMAND, command_word(list.tag, list.port, list.outbound,
                                                 list.first_last, COMMAND_START));
        model.tag_started(list);
    endtask

    function automatic int bound_port(int tag);
        return (model.tag_list[tag] != null) ? model.tag_list[tag].port : 0;
    endfunction

    task automatic end_tag(int tag);
        register_write(REG_COMMAND, command_word(tag, bound_port(tag), 1'b0, 1'b0, COMMAND_END));
        model.tag_ended(tag);
    endtask

    // The model takes the abort from the cycle that the register host starts
    // the write, because traffic that ends while the write crosses to the
    // core may see the abort or not. Requests accepted meanwhile are marked
    // again once the write has completed.
    task automatic abort_tag(int tag);
        while (u_register_host.busy) begin
            @(posedge reg_clk);
        end
        model.tag_aborted(tag);
        register_write(REG_COMMAND, command_word(tag, bound_port(tag), 1'b0, 1'b0, COMMAND_ABORT));
        model.abort_requests(tag);
    endtask

    // =========================================================================
    // Lists
    // =========================================================================

    typedef int unsigned length_queue_t[$];

    function automatic length_queue_t random_lengths(int count, int low, int high);
        length_queue_t lengths;
        for (int i = 0; i < count; i++) begin
            lengths.push_back(model.random.range(low, high));
        end
        return lengths;
    endfunction

    function automatic length_queue_t equal_lengths(int count, int length);
        length_queue_t lengths;
        for (int i = 0; i < count; i++) begin
            lengths.push_back(length);
        end
        return lengths;
    endfunction

    // Mixes tiny elements, so that consecutive beats cross element ends
    function automatic length_queue_t mixed_lengths(int count);
        length_queue_t lengths;
        for (int i = 0; i < count; i++) begin
            case (model.random.range(0, 5))
                0:       lengths.push_back(model.random.range(1, 8));
                1:       lengths.push_back(model.random.range(9, 24));
                2:       lengths.push_back(model.random.range(25, 200));
                3:       lengths.push_back(model.random.range(200, 1500));
                4:       lengths.push_back(model.random.range(1500, 4000));
                default: lengths.push_back(model.random.range(1, 64));
            endcase
        end
        return lengths;
    endfunction

    function automatic sgdma_scatter_list make_list(int tag, int port, bit outbound,
                                                     length_queue_t lengths, int chain_percent = 25,
                                                     int misalign_percent = 70);
        return model.build_list(tag, port, outbound, lengths, chain_percent, misalign_percent);
    endfunction

    // One element at a chosen alignment, for the rate and latency runs
    function automatic sgdma_scatter_list single_element_list(int tag, int port, bit outbound,
                                                               int length, int misalign);
        sgdma_scatter_list list;
        list               = new();
        list.tag           = tag;
        list.port          = port;
        list.outbound      = outbound;
        list.element_address.push_back(64'(model.allocate_data(length, misalign)));
        list.element_length.push_back(length);
        list.element_start.push_back(0);
        list.descriptor_address.push_back('0);
        list.first_last    = 1'b1;
        list.total_length  = length;
        list.placeable_end = length;
        list.end_cause     = CAUSE_OFFSET;
        return list;
    endfunction

    // =========================================================================
    // Traffic
    // =========================================================================

    sgdma_frame    staged_frames[TAGS][$];
    sgdma_transfer staged_requests[TAGS][$];

    function automatic sgdma_frame send_frame(int port, int tag, longint offset, int length,
                                              int gap_percent = -1);
        sgdma_frame frame;
        frame             = model.make_frame(port, tag, offset, length);
        frame.gap_percent = (gap_percent < 0) ? rx_gap_percent[port] : gap_percent;
        model.inbound_frame(frame);
        rx_queue[port].push_back(frame);
        rx_busy[port] = 1'b1;
        return frame;
    endfunction

    function automatic sgdma_transfer send_request(int port, int tag, longint offset, longint length);
        sgdma_transfer transfer;
        transfer        = new();
        transfer.port   = port;
        transfer.tag    = tag;
        transfer.offset = 32'(offset);
        transfer.length = 32'(length);
        xfer_queue[port].push_back(transfer);
        xfer_busy[port] = 1'b1;
        return transfer;
    endfunction

    // Frames of 1 KB at full_percent, of 1 to 16 bytes at tiny_percent, else of any length
    function automatic void stage_frames(int port, int tag, longint start, longint finish,
                                         int full_percent, int tiny_percent);
        sgdma_frame frame;
        int         length;
        while (start < finish) begin
            if (model.random.chance(full_percent)) begin
                length = FRAME_MAX;
            end else if (model.random.chance(tiny_percent)) begin
                length = model.random.range(1, 16);
            end else begin
                length = model.random.range(1, FRAME_MAX);
            end
            if (longint'(length) > finish - start) begin
                length = int'(finish - start);
            end
            frame             = new();
            frame.port        = port;
            frame.tag         = tag;
            frame.offset      = 32'(start);
            frame.length      = length;
            staged_frames[tag].push_back(frame);
            start += length;
        end
    endfunction

    // Interleaves the staged frames of several tags on one port, in order per tag
    function automatic void send_staged_frames(int port, int tags[$]);
        int         ready[$];
        int         tag;
        sgdma_frame staged;
        forever begin
            ready.delete();
            foreach (tags[i]) begin
                if (staged_frames[tags[i]].size() > 0) begin
                    ready.push_back(tags[i]);
                end
            end
            if (ready.size() == 0) begin
                break;
            end
            tag    = ready[model.random.range(0, ready.size() - 1)];
            staged = staged_frames[tag].pop_front();
            void'(send_frame(port, tag, staged.offset, staged.length));
        end
    endfunction

    function automatic void stage_requests(int port, int tag, longint start, longint finish,
                                           int low, int high);
        sgdma_transfer transfer;
        longint        length;
        while (start < finish) begin
            length = model.random.range(low, high);
            if (length > finish - start) begin
                length = finish - start;
            end
            transfer        = new();
            transfer.port   = port;
            transfer.tag    = tag;
            transfer.offset = 32'(start);
            transfer.length = 32'(length);
            staged_requests[tag].push_back(transfer);
            start += length;
        end
    endfunction

    function automatic void send_staged_requests(int port, int tags[$]);
        int            ready[$];
        int            tag;
        sgdma_transfer staged;
        forever begin
            ready.delete();
            foreach (tags[i]) begin
                if (staged_requests[tags[i]].size() > 0) begin
                    ready.push_back(tags[i]);
                end
            end
            if (ready.size() == 0) begin
                break;
            end
            tag    = ready[model.random.range(0, ready.size() - 1)];
            staged = staged_requests[tag].pop_front();
            void'(send_request(port, tag, staged.offset, staged.length));
        end
    endfunction

    function automatic bit ports_busy();
        for (int port = 0; port < PORTS; port++) begin
            if (rx_busy[port] || xfer_busy[port]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    task automatic wait_traffic(int limit, string what);
        longint start;
        start = longint'(cycle);
        while (ports_busy()) begin
            wait_cycles(16);
            if (longint'(cycle) - start > limit) begin
                for (int port = 0; port < PORTS; port++) begin
                    if (rx_busy[port] || xfer_busy[port]) begin
                        fail($sformatf("%s: drive port %0d still busy after %0d cycles (%0d frames queued, inbound %0d, requests %0d)",
                                       what, port, limit, rx_queue[port].size(), rx_busy[port],
                                       xfer_busy[port]));
                    end
                end
                break;
            end
        end
    endtask

    task automatic wait_written(int limit, string what);
        longint start;
        start = longint'(cycle);
        while (model.missing_bytes() != 0) begin
            wait_cycles(32);
            if (longint'(cycle) - start > limit) begin
                fail($sformatf("%s: %0d frame bytes never reached host memory", what,
                               model.missing_bytes()));
                break;
            end
        end
    endtask

    // =========================================================================
    // Logs
    // =========================================================================

    bit poller_on;
    bit poller_active;
    int poller_interval = 1500;

    // An overflow may lose entries that the model expects, so it fails the
    // run unless the phase expects no entry for certain
    bit log_overflow_allowed = 1'b0;

    // Tags whose abort drops a walk in flight. The walk's TAG_STATE entry is
    // written before the tag's done entry, because the port acknowledges
    // only after the walk's last response.
    bit dropped_walk[TAGS] = '{default: 1'b0};

    function automatic int tag_state_entries(int tag);
        int count;
        count = 0;
        foreach (model.error_kinds[i]) begin
            if (model.error_kinds[i].cause == CAUSE_TAG_STATE && model.error_kinds[i].tag == tag) begin
                count += model.error_kinds[i].seen;
            end
        end
        return count;
    endfunction

    task automatic check_dropped_walk(int tag);
        bit [31:0] value;
        for (int i = 0; i < 17; i++) begin
            register_read(REG_ERR_LOG, value);
            if (!value[31]) begin
                break;
            end
            model.error_entry(value);
        end
        if (tag_state_entries(tag) == 0) begin
            fail($sformatf("done entry of tag %0d came before the TAG_STATE entry of the walk its abort dropped",
                           tag));
        end
        dropped_walk[tag] = 1'b0;
    endtask

    // STATUS tells which logs hold entries, so an idle poll costs one read
    task automatic poll_logs();
        bit [31:0] status;
        bit [31:0] value;
        register_read(REG_STATUS, status);
        if (status[2] && !log_overflow_allowed) begin
            fail("error log overflowed, so expected entries may be lost");
        end else if (status[2]) begin
            $display("%t error log overflowed", $realtime);
        end
        for (int i = 0; i < 17 && status[0]; i++) begin
            register_read(REG_ERR_LOG, value);
            if (!value[31]) begin
                break;
            end
            model.error_entry(value);

            // Reading the log empty clears the overflow bit, so look again
            // before the read that would empty a log found full
            if (i == 15) begin
                register_read(REG_STATUS, status);
                if (status[2] && !log_overflow_allowed) begin
                    fail("error log overflowed while it was read, so expected entries may be lost");
                end
            end
        end
        for (int i = 0; i < 17 && status[1]; i++) begin
            register_read(REG_DONE_LOG, value);
            if (!value[31]) begin
                break;
            end
            model.done_entry(value);
            if (value[8] && dropped_walk[value[7:0]]) begin
                check_dropped_walk(value[7:0]);
            end
        end
    endtask

    initial begin
        poller_on = 1'b0;
        forever begin
            wait_cycles(poller_interval);
            if (poller_on) begin
                poller_active = 1'b1;
                poll_logs();
                poller_active = 1'b0;
            end
        end
    end

    task automatic wait_dones(int limit, string what);
        longint start;
        start = longint'(cycle);
        forever begin
            poll_logs();
            if (model.dones_pending() == 0) begin
                break;
            end
            if (longint'(cycle) - start > limit) begin
                foreach (model.done_expected[key]) begin
                    fail($sformatf("%s: tag %0d %s never completed", what, key % 256,
                                   key >= 256 ? "abort" : "end"));
                end
                model.done_expected.delete();
                break;
            end
            wait_cycles(64);
        end
    endtask

    // Ends every tag, waits for their completion and checks the error log
    task automatic close_phase(int tags[$], int limit, string what);
        wait_traffic(limit, what);
        foreach (tags[i]) begin
            end_tag(tags[i]);
            if (i % 8 == 7) begin
                poll_logs();
            end
        end
        wait_dones(limit, what);
        poll_logs();
        model.check_errors_seen(what);
        $display("%t %s done: %0d frames, %0d outbound frames checked, %0d requests, %0d errors so far",
                 $realtime, what, model.frames_expected, model.tx_frames_checked,
                 model.requests_done, error_count);
    endtask

    task automatic finish_run();
        poller_on = 1'b0;
        poll_logs();
        model.check_errors_seen("end of run");
        if (model.dones_pending() != 0) begin
            fail($sformatf("%0d tag completions outstanding at the end", model.dones_pending()));
        end
        for (int port = 0; port < PORTS; port++) begin
            for (int i = 0; i < model.open_requests[port].size(); i++) begin
                fail($sformatf("drive port %0d request tag %0d never completed", port,
                               model.open_requests[port][i].tag));
            end
            if (tx_frame_open[port]) begin
                fail($sformatf("drive port %0d outbound frame left without its last beat", port));
            end
        end
        $display("%t run over: %0d cycles, %0d inbound frames, %0d outbound frames of %0d bytes, %0d requests, %0d error and %0d done log entries",
                 $realtime, cycle, model.frames_expected, model.tx_frames_checked,
                 model.tx_bytes_checked, model.requests_done, model.errors_logged, model.dones_logged);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
            $error("%0d errors", error_count);
        end
        $finish;
    endtask

    task automatic wait_header(sgdma_frame frame);
        while (frame.header_edge == 0) begin
            wait_cycles(1);
        end
    endtask

    task automatic wait_last(sgdma_frame frame);
        while (frame.last_edge == 0) begin
            wait_cycles(1);
        end
    endtask

    task automatic wait_accepted(sgdma_transfer transfer);
        while (transfer.accept_edge == 0) begin
            wait_cycles(1);
        end
    endtask

    // =========================================================================
    // Settings
    // =========================================================================

    task automatic axi_random(int ready_percent, int delay_max);
        axi_config.aw_ready_percent = ready_percent;
        axi_config.w_ready_percent  = ready_percent;
        axi_config.ar_ready_percent = ready_percent;
        axi_config.b_delay_min      = 0;
        axi_config.b_delay_max      = delay_max;
        axi_config.r_delay_min      = 1;
        axi_config.r_delay_max      = delay_max;
        axi_config.r_gap_percent    = 100 - ready_percent;
        axi_config.r_interleave     = 1'b1;
        axi_config.b_reorder        = 1'b1;
    endtask

    task automatic axi_full_rate();
        axi_config.aw_ready_percent = 100;
        axi_config.w_ready_percent  = 100;
        axi_config.ar_ready_percent = 100;
        axi_config.b_delay_min      = 2;
        axi_config.b_delay_max      = 2;
        axi_config.r_delay_min      = 2;
        axi_config.r_delay_max      = 2;
        axi_config.r_gap_percent    = 0;
        axi_config.r_interleave     = 1'b0;
        axi_config.b_reorder        = 1'b0;
    endtask

    task automatic links(int gap_percent, int idle_max, int ready_percent);
        for (int port = 0; port < PORTS; port++) begin
            rx_gap_percent[port]   = gap_percent;
            rx_idle_max[port]      = idle_max;
            tx_ready_percent[port] = ready_percent;
        end
    endtask

    // =========================================================================
    // Inbound placement run
    // =========================================================================

    task automatic run_inbound();
        sgdma_scatter_list list;
        length_queue_t     lengths;
        int                port_tags[$];
        int                tags[$];
        int                tag;

        axi_random(70, 16);
        links(0, 0, 100);
        for (int port = 1; port < PORTS; port += 2) begin
            rx_gap_percent[port] = 30;
            rx_idle_max[port]    = 4;
        end
        poller_on = 1'b1;

        // Three tags a port with mixed, tiny and large elements, frames interleaved
        for (int port = 0; port < PORTS; port++) begin
            port_tags.delete();
            for (int kind = 0; kind < 3; kind++) begin
                tag = 32 * kind + port;
                case (kind)
                    0:       lengths = mixed_lengths(5);
                    1:       lengths = random_lengths(14, 1, 24);
                    default: lengths = random_lengths(2, 400, 2000);
                endcase
                list = make_list(tag, port, 1'b0, lengths, 30, 80);
                start_tag(list);
                stage_frames(port, tag, 0, list.total_length, 25, 15);
                port_tags.push_back(tag);
                tags.push_back(tag);
            end
            send_staged_frames(port, port_tags);
        end
        close_phase(tags, 60000, "inbound");

        run_walk_turns();
    endtask

    // =========================================================================
    // Outbound splitting run
    // =========================================================================

    task automatic run_outbound();
        sgdma_scatter_list list;
        length_queue_t     lengths;
        int                port_tags[$];
        int                tags[$];
        int                tag;

        axi_random(70, 16);
        links(0, 0, 100);
        for (int port = 1; port < PORTS; port += 2) begin
            tx_ready_percent[port] = 60;
        end
        poller_on = 1'b1;

        // Three tags a port, requests of 1 to 4000 bytes interleaved
        for (int port = 0; port < PORTS; port++) begin
            port_tags.delete();
            for (int kind = 0; kind < 3; kind++) begin
                tag = 32 * kind + port;
                case (kind)
                    0:       lengths = mixed_lengths(5);
                    1:       lengths = random_lengths(14, 1, 24);
                    default: lengths = random_lengths(2, 400, 2500);
                endcase
                list = make_list(tag, port, 1'b1, lengths, 30, 80);
                start_tag(list);
                stage_requests(port, tag, 0, list.total_length, 1, 4000);
                port_tags.push_back(tag);
                tags.push_back(tag);
            end
            send_staged_requests(port, port_tags);

            // Inbound frames on the same port, so that headers and requests
            // meet at the two buffer slots with one or both slots taken
            tag  = 96 + port;
            list = make_list(tag, port, 1'b0, random_lengths(3, 300, 1500), 30, 80);
            start_tag(list);
            stage_frames(port, tag, 0, list.total_length, 40, 10);
            send_staged_frames(port, '{tag});
            tags.push_back(tag);
        end
        close_phase(tags, 60000, "outbound");
    endtask

    // =========================================================================
    // Walk turns between the two ports of one slice
    // =========================================================================

    // Both ports of slice 0 take a one-beat frame of a new tag in the same
    // cycle, with the slice idle, so that both walks are asked for at once.
    // The winner's frame reaches AW first, and the winners must alternate.
    task automatic run_walk_turns();
        sgdma_scatter_list list;
        sgdma_frame        frames[2];
        int                tags[$];
        longint            first_write[2];
        int                winner;
        int                last_winner;
        int                contests;
        int                repeats;
        bit [39:0]         address;

        axi_full_rate();
        links(0, 0, 100);
        last_winner = -1;
        contests    = 0;
        repeats     = 0;
        for (int round = 0; round < 6; round++) begin
            for (int port = 0; port < 2; port++) begin
                list = single_element_list(224 + 2 * round + port, port, 1'b0, 64, 0);
                start_tag(list);
                tags.push_back(list.tag);
            end
            wait_cycles(8);
            for (int port = 0; port < 2; port++) begin
                frames[port] = send_frame(port, 224 + 2 * round + port, 0, 8, 0);
            end
            wait_traffic(2000, "walk turns");
            wait_written(2000, "walk turns");
            for (int port = 0; port < 2; port++) begin
                address           = model.tag_list[224 + 2 * round + port].element_address[0][39:0];
                first_write[port] = aw_first_edge.exists(address) ? aw_first_edge[address] : 0;
            end
            if (frames[0].header_edge != frames[1].header_edge || first_write[0] == first_write[1]) begin
                $display("%t walk turns round %0d: headers at %0d and %0d, first writes at %0d and %0d, no contest",
                         $realtime, round, frames[0].header_edge, frames[1].header_edge, first_write[0], first_write[1]);
                continue;
            end
            winner = (first_write[1] < first_write[0]) ? 1 : 0;
            contests++;
            if (winner == last_winner) begin
                repeats++;
            end
            last_winner = winner;
            $display("%t walk turns round %0d: port %0d first, writes at %0d and %0d",
                     $realtime, round, winner, first_write[0], first_write[1]);
        end
        if (contests < 4 || repeats != 0) begin
            fail($sformatf("walk turns: %0d of 6 rounds had both headers in one cycle, and %0d of them went to the winner of the round before",
                           contests, repeats));
        end
        close_phase(tags, 10000, "walk turns");
    endtask

    // =========================================================================
    // Out-of-order frames and more tags than tracker entries
    // =========================================================================

    // A frame is finished once every byte of it is in host memory
    function automatic bit frame_in_memory(sgdma_scatter_list list, longint offset, int length);
        bit [39:0] address;
        bit [15:0] written;
        for (longint position = offset; position < offset + length; position++) begin
            address = list.address_of(position);
            written = model.memory.written(address[39:4]);
            if (!written[address[3:0]]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Frames of one tag in random order. The elements of every frame sent,
    // counted from the lowest element of the frames not yet in host memory
    // and of the first frame not yet sent, stay within the limit.
    task automatic send_reordered(sgdma_scatter_list list, int frame_low, int frame_high,
                                  int limit);
        longint offsets[$];
        int     lengths[$];
        int     first_element[$];
        int     last_element[$];
        bit     sent[$];
        int     pending[$];
        int     kept[$];
        int     candidates[$];
        int     base;
        int     oldest;
        int     pick;
        int     length;
        int     remaining;
        int     widest;
        int     out_of_order;
        longint start;
        longint waiting;

        widest       = 0;
        out_of_order = 0;
        start        = 0;

        // A frame spans at most half the limit, so the window can always move on
        while (start < list.total_length) begin
            length = model.random.range(frame_low, frame_high);
            if (longint'(length) > list.total_length - start) begin
                length = int'(list.total_length - start);
            end
            while (list.find(start + length - 1) - list.find(start) + 1 > limit / 2) begin
                length = int'(list.element_start[list.find(start + length - 1)] - start);
            end
            offsets.push_back(start);
            lengths.push_back(length);
            first_element.push_back(list.find(start));
            last_element.push_back(list.find(start + length - 1));
            sent.push_back(1'b0);
            start += length;
        end

        remaining = offsets.size();
        oldest    = 0;
        waiting   = longint'(cycle);
        while (remaining > 0) begin
            kept.delete();
            foreach (pending[i]) begin
                if (!frame_in_memory(list, offsets[pending[i]], lengths[pending[i]])) begin
                    kept.push_back(pending[i]);
                end
            end
            pending = kept;
            while (sent[oldest]) begin
                oldest++;
            end
            base = first_element[oldest];
            foreach (pending[i]) begin
                if (first_element[pending[i]] < base) begin
                    base = first_element[pending[i]];
                end
            end
            candidates.delete();
            for (int i = oldest; i < offsets.size(); i++) begin
                if (!sent[i] && last_element[i] - base + 1 <= limit) begin
                    candidates.push_back(i);
                end
            end
            if (candidates.size() == 0) begin
                if (longint'(cycle) - waiting > 20000) begin
                    fail($sformatf("reorder: tag %0d frames at offset %0d and later never reached host memory",
                                   list.tag, offsets[pending[0]]));
                    break;
                end
                wait_cycles(8);
                continue;
            end

            // About half the picks reach for the far end of the window
            pick = candidates[model.random.range(0, candidates.size() - 1)];
            if (model.random.chance(50)) begin
                foreach (candidates[i]) begin
                    if (last_element[candidates[i]] > last_element[pick]) begin
                        pick = candidates[i];
                    end
                end
            end
            if (last_element[pick] - base + 1 > widest) begin
                widest = last_element[pick] - base + 1;
            end
            if (pick != oldest) begin
                out_of_order++;
            end
            void'(send_frame(list.port, list.tag, offsets[pick], lengths[pick]));
            sent[pick] = 1'b1;
            remaining--;
            pending.push_back(pick);
            waiting = longint'(cycle);

            // Keep the link queue short, so the order above is the arrival order
            while (rx_queue[list.port].size() > 1) begin
                wait_cycles(8);
            end
        end
        $display("%t tag %0d: %0d frames, %0d out of order, widest span %0d elements",
                 $realtime, list.tag, offsets.size(), out_of_order, widest);
        if (widest < limit) begin
            fail($sformatf("reorder: tag %0d spanned at most %0d elements, short of the limit of %0d",
                           list.tag, widest, limit));
        end
    endtask

    task automatic run_reorder();
        sgdma_scatter_list lists[$];
        sgdma_scatter_list list;
        int                tags[$];

        axi_random(80, 10);
        links(10, 2, 100);
        poller_on = 1'b1;

        // Seventeen tags of 2 KB elements, offset 0 of each as it starts,
        // then 1 KB and 2 KB of each
        for (int tag = 128; tag < 145; tag++) begin
            list = make_list(tag, 0, 1'b0, equal_lengths(2, 2048), 0, 50);
            start_tag(list);
            void'(send_frame(0, tag, 0, 1024));
            tags.push_back(tag);
        end
        foreach (tags[i]) begin
            void'(send_frame(0, tags[i], 1024, 1024));
            void'(send_frame(0, tags[i], 2048, 1024));
        end
        close_phase(tags, 60000, "seventeen tags of 2 KB elements");

        // Out of order to the limit of TRACKER_DEPTH elements, one tag on
        // each of ports 0 to 3. The limit counts the elements of every tag of
        // a port, so ports 4 to 7 carry two tags of half the limit each.
        tags.delete();
        for (int port = 0; port < 4; port++) begin
            list = make_list(port, port, 1'b0, random_lengths(24, 64, 600), 20, 80);
            start_tag(list);
            lists.push_back(list);
            tags.push_back(port);
        end
        for (int port = 4; port < PORTS; port++) begin
            for (int k = 0; k < 2; k++) begin
                list = make_list(port + 8 * k, port, 1'b0, random_lengths(12, 64, 600), 20, 80);
                start_tag(list);
                lists.push_back(list);
                tags.push_back(port + 8 * k);
            end
        end
        fork
            send_reordered(lists[0], 100, 1024, REORDER_LIMIT);
            send_reordered(lists[1], 100, 1024, REORDER_LIMIT);
            send_reordered(lists[2], 8, 300, REORDER_LIMIT);
            send_reordered(lists[3], 600, 1024, REORDER_LIMIT);
            send_reordered(lists[4], 100, 1024, REORDER_LIMIT / 2);
            send_reordered(lists[5], 100, 1024, REORDER_LIMIT / 2);
            send_reordered(lists[6], 8, 300, REORDER_LIMIT / 2);
            send_reordered(lists[7], 100, 600, REORDER_LIMIT / 2);
            send_reordered(lists[8], 300, 1024, REORDER_LIMIT / 2);
            send_reordered(lists[9], 300, 1024, REORDER_LIMIT / 2);
            send_reordered(lists[10], 64, 500, REORDER_LIMIT / 2);
            send_reordered(lists[11], 64, 500, REORDER_LIMIT / 2);
        join
        close_phase(tags, 60000, "reorder limit");
    endtask

    task automatic run_tracker();
        sgdma_scatter_list list;
        sgdma_frame        thrash_frames[9];
        sgdma_transfer     transfer;
        length_queue_t     lengths;
        int                tags[$];
        int                port_tags[$];
        longint            start;

        axi_random(85, 8);
        links(5, 2, 90);
        poller_on = 1'b1;

        // Request that skips seventeen of twenty 4 KB elements. Each entry
        // replaced with bytes left is logged, which can overflow the log.
        log_overflow_allowed = 1'b1;
        list = make_list(160, 1, 1'b1, equal_lengths(20, 4096), 20, 0);
        start_tag(list);
        model.tag_may_error[160] = 1'b1;
        model.expect_error(ANY_CAUSE, 1, 160, 1'b0);
        transfer = send_request(1, 160, 17 * 4096, 4096);
        start = longint'(cycle);
        while (xdone_count[1] == 0 && longint'(cycle) - start < 20000) begin
            wait_cycles(32);
        end
        if (xdone_count[1] == 0) begin
            fail("request skipping seventeen elements never completed");
        end else begin
            $display("%t skip of seventeen elements: %0d frames sent", $realtime, tx_frames[1]);
        end

        // The same on an inbound tag, then frames behind it
        list = make_list(161, 2, 1'b0, equal_lengths(20, 4096), 20, 0);
        start_tag(list);
        model.tag_may_error[161] = 1'b1;
        model.expect_error(ANY_CAUSE, 2, 161, 1'b0);
        void'(send_frame(2, 161, 17 * 4096 + 100, 1024));
        void'(send_frame(2, 161, 0, 1024));
        void'(send_frame(2, 161, 5000, 1024));
        tags = '{160, 161};
        close_phase(tags, 40000, "skip of seventeen elements");
        log_overflow_allowed = 1'b0;

        // The first element's entry is replaced after part of it was written.
        // The next element's frame then comes ahead of the rest of the first.
        tags.delete();
        list = make_list(170, 5, 1'b0, equal_lengths(2, 4096), 0, 50);
        start_tag(list);
        tags.push_back(170);
        for (int k = 0; k < 3; k++) begin
            void'(send_frame(5, 170, 1024 * k, 1024));
        end
        wait_traffic(5000, "first element in part");
        wait_written(5000, "first element in part");
        for (int tag = 171; tag < 171 + REORDER_LIMIT; tag++) begin
            list = single_element_list(tag, 5, 1'b0, 2048, model.random.range(0, 63));
            start_tag(list);
            void'(send_frame(5, tag, 0, 1024));
            tags.push_back(tag);
        end
        wait_traffic(10000, "tracker filled by other tags");
        wait_written(5000, "tracker filled by other tags");
        void'(send_frame(5, 170, 4096, 1024));
        void'(send_frame(5, 170, 3072, 1024));
        close_phase(tags, 20000, "first element replaced in part");

        // Seventeen outbound tags interleaved on one port, seventeen inbound
        // on another. The outbound requests run while the inbound tags start.
        tags.delete();
        port_tags.delete();
        for (int tag = 0; tag < 17; tag++) begin
            lengths = random_lengths(1, 64, 1500);
            lengths.push_front(1000);
            list = make_list(tag, 3, 1'b1, lengths, 25, 60);
            start_tag(list);
            stage_requests(3, tag, 0, list.total_length, 300, 2000);
            port_tags.push_back(tag);
            tags.push_back(tag);
        end
        send_staged_requests(3, port_tags);
        port_tags.delete();
        for (int tag = 32; tag < 49; tag++) begin
            list = single_element_list(tag, 6, 1'b0, 1800, model.random.range(0, 63));
            start_tag(list);
            stage_frames(6, tag, 0, list.total_length, 30, 20);
            port_tags.push_back(tag);
            tags.push_back(tag);
        end
        send_staged_frames(6, port_tags);
        close_phase(tags, 60000, "interleaved tags");

        // A forward walk from a held current element past more elements than
        // the port has entries. The locked entry of the current element must
        // be put behind the walk position by the walk's first response, so
        // that the last resort can give it up.
        tags.delete();
        list = make_list(162, 4, 1'b0, equal_lengths(20, 1024), 20, 0);
        start_tag(list);
        tags.push_back(162);
        void'(send_frame(4, 162, 0, 512));
        wait_traffic(5000, "held current element");
        wait_written(5000, "held current element");
        model.expect_error(ANY_CAUSE, 4, 162, 1'b0);
        void'(send_frame(4, 162, 17 * 1024 + 100, 600));
        wait_traffic(10000, "walk past the entries from a held element");
        wait_written(5000, "walk past the entries from a held element");
        model.tag_may_error[162] = 1'b1;
        void'(send_frame(4, 162, 512, 512));
        close_phase(tags, 20000, "walk past the entries from a held element");

        // Entries 0 to 2 of drive port 0 hold elements behind the walk
        // position of one tag, entry 3 its current element, moved in order,
        // and entries 4 to 7 elements behind the walk position of another tag.
        // That tag's current element then needs room, which the entry moved
        // in order must give up with a retire, and no error is logged.
        tags = '{176, 177};
        list = make_list(176, 0, 1'b0, equal_lengths(10, 256), 0, 0);
        start_tag(list);
        list = make_list(177, 0, 1'b0, equal_lengths(10, 256), 0, 0);
        start_tag(list);
        void'(send_frame(0, 176, 3 * 256, 8));
        wait_traffic(5000, "current element moved in order");
        wait_written(5000, "current element moved in order");
        void'(send_frame(0, 177, 4 * 256, 64));
        wait_traffic(5000, "current element moved in order");
        wait_written(5000, "current element moved in order");
        close_phase(tags, 10000, "current element moved in order");

        // Nine tags in turn on a port of eight entries, so that every frame
        // retires the entry of the tag that comes next and that tag's own
        // frame then refills it. Inbound on one port, outbound on another.
        // Each tag is ended as its last frame arrives and started again at
        // once, while retires of the port are still on their way.
        for (int round = 0; round < 2; round++) begin
            tags.delete();
            for (int k = 0; k < 9; k++) begin
                list = single_element_list(64 + k, 4, 1'b0, 4096, model.random.range(0, 63));
                start_tag(list);
                list = single_element_list(80 + k, 7, 1'b1, 4096, model.random.range(0, 63));
                start_tag(list);
                tags.push_back(64 + k);
                tags.push_back(80 + k);
            end
            for (int step = 0; step < 8; step++) begin
                for (int k = 0; k < 9; k++) begin
                    thrash_frames[k] = send_frame(4, 64 + k, (16 + 4 * k) * step, 16 + 4 * k);
                    void'(send_request(7, 80 + k, 40 * step, 40));
                end
            end
            if (round == 0) begin
                for (int k = 0; k < 9; k++) begin
                    wait_header(thrash_frames[k]);
                    end_tag(64 + k);
                end
                wait_dones(20000, "retire and refill in turn");
                tags.delete();
                for (int k = 0; k < 9; k++) begin
                    tags.push_back(80 + k);
                end
                close_phase(tags, 20000, "retire and refill in turn");
            end else begin
                close_phase(tags, 20000, "retire and refill after restarts");
            end
        end

        run_retire_races();
    endtask

    // =========================================================================
    // Walk from a finished current element on a full port
    // =========================================================================

    // Slice 0 must be built with the tracker depth that +tracker_depth gives
    // (2 by default), which no sign-off run has, so make model builds such a
    // copy. Every entry of drive port 0 is taken, by tag 180's used-up
    // current element and by one element with a gap of each other tag, which
    // only the last resort could replace. Tag 180's walk of one response must
    // free the used-up entry before it asks for room, so no error is logged.
    task automatic run_held_walk();
        sgdma_scatter_list list;
        int                tags[$];
        int                depth;
        longint            start;

        depth = 2;
        if ($value$plusargs("tracker_depth=%d", depth)) begin
        end
        axi_full_rate();
        links(0, 0, 100);
        poller_on = 1'b1;

        list = make_list(180, 0, 1'b0, equal_lengths(2, 1024), 0, 0);
        start_tag(list);
        tags.push_back(180);
        for (int k = 1; k < depth; k++) begin
            list = single_element_list(180 + k, 0, 1'b0, 1024, 0);
            start_tag(list);
            tags.push_back(180 + k);
        end

        // Finished current element
        void'(send_frame(0, 180, 0, 1024));
        wait_traffic(5000, "finished current element");
        wait_written(5000, "finished current element");

        // Entries with a gap
        for (int k = 1; k < depth; k++) begin
            void'(send_frame(0, 180 + k, 512, 512));
        end
        wait_traffic(5000, "entries with a gap");
        wait_written(5000, "entries with a gap");

        // Walk from the finished element with every entry taken
        void'(send_frame(0, 180, 1024, 1024));
        start = longint'(cycle);
        wait_traffic(5000, "walk from a finished current element");
        wait_written(5000, "walk from a finished current element");
        poll_logs();
        model.check_errors_seen("walk from a finished current element");
        $display("%t walk from a finished current element: frame placed %0d cycles after it was queued",
                 $realtime, longint'(cycle) - start);

        // Lower halves
        for (int k = 1; k < depth; k++) begin
            void'(send_frame(0, 180 + k, 0, 512));
        end
        close_phase(tags, 10000, "walk from a finished current element");
    endtask

    // =========================================================================
    // Frame behind a discarded lookup
    // =========================================================================

    // Not a sign-off run. The frame at offset 64 spans the first two elements
    // and carries last on its second beat, so it is discarded in the cycle
    // that its mapper presents the lookup of the second element. The next
    // frame of the tag, in the third element, follows at once and must be
    // placed as if the discarded frame had never come. With other_tag set the
    // next frame is the first of tag 171 instead.
    task automatic run_discarded_lookup(bit other_tag);
        sgdma_scatter_list list;
        sgdma_frame        frame;
        sgdma_frame        next;
        int                tags[$];

        axi_full_rate();
        links(0, 0, 100);
        poller_on = 1'b1;

        list = make_list(170, 0, 1'b0, '{100, 1024, 1024}, 0, 0);
        start_tag(list);
        tags.push_back(170);
        if (other_tag) begin
            list = single_element_list(171, 0, 1'b0, 1024, 0);
            start_tag(list);
            tags.push_back(171);
        end

        // First element in the tracker, with bytes left
        void'(send_frame(0, 170, 0, 64, 0));
        wait_traffic(2000, "frame behind a discarded lookup");
        wait_written(2000, "frame behind a discarded lookup");

        // Discarded frame, then the next one
        frame             = model.make_frame(0, 170, 64, 64);
        frame.beats       = 2;
        frame.gap_percent = 0;
        model.inbound_frame(frame);
        rx_queue[0].push_back(frame);
        rx_busy[0] = 1'b1;
        wait_last(frame);
        if (other_tag) begin
            next = send_frame(0, 171, 0, 64, 0);
        end else begin
            next = send_frame(0, 170, 1124, 64, 0);
        end
        wait_traffic(2000, "frame behind a discarded lookup");
        wait_written(1000, "frame behind a discarded lookup");
        $display("%t frame behind a discarded lookup: last beat of the discarded frame at %0d, next header at %0d",
                 $realtime, frame.last_edge, next.header_edge);
        close_phase(tags, 1000, "frame behind a discarded lookup");
    endtask

    // =========================================================================
    // Retires against an acknowledge and against a walk of their tag
    // =========================================================================

    // Header distance, from the retiring frame to the other slice's frame,
    // that brings the walk to the top's issue stage in the cycle that the
    // retire is in its access stage. The retire leaves after the eviction
    // that the frame's miss starts, so the distance is measured on the RTL
    // rather than taken from the latency table.
    localparam longint RETIRE_RACE_LOW  = 4;
    localparam longint RETIRE_RACE_HIGH = 4;

    task automatic run_retire_races();
        sgdma_scatter_list list;
        sgdma_frame        walkers[3];
        sgdma_frame        frame;
        sgdma_frame        retiring;
        sgdma_frame        walker;
        int                walker_ports[3];
        int                tags[$];
        int                tag;
        int                shift;
        longint            distance;
        bit                covered[longint];
        int                races;
        string             text;

        axi_full_rate();
        links(0, 0, 100);

        // Eight tags fill drive port 4 in order, so that tag 90 is the
        // oldest entry and the first to be retired
        for (int k = 0; k < REORDER_LIMIT; k++) begin
            list = single_element_list(90 + k, 4, 1'b0, 4096, 0);
            start_tag(list);
            void'(send_frame(4, 90 + k, 0, 64));
            wait_traffic(2000, "entries for the held retire");
            if (k > 0) begin
                tags.push_back(90 + k);
            end
        end
        wait_written(2000, "entries for the held retire");
        list = single_element_list(98, 4, 1'b0, 4096, 0);
        start_tag(list);
        tags.push_back(98);

        // Forward walks of three other slices, one after another, fill the
        // top's walk queue while element reads are held. The next walk of
        // slice 2 then waits in the top's request register, and the retire
        // of tag 90 that its miss starts waits in the slice, where it meets
        // the end of tag 90. The second walker is aborted, so that its walk
        // is dropped when its turn comes and the third walk takes the cycle
        // after the retire leaves the slice. An acknowledge that left beside
        // the retire would then reach the top ahead of it.
        walker_ports = '{0, 2, 6};
        for (int i = 0; i < 3; i++) begin
            list = make_list(99 + i, walker_ports[i], 1'b0, equal_lengths(2, 64), 0, 0);
            start_tag(list);
            if (i != 1) begin
                tags.push_back(99 + i);
            end
        end
        axi_config.hold_ar = 1'b1;
        for (int i = 0; i < 3; i++) begin
            walkers[i] = send_frame(walker_ports[i], 99 + i, 72, 8);
            wait_header(walkers[i]);
            wait_cycles(20);
        end
        wait_cycles(20);
        frame = send_frame(4, 98, 0, 64);
        wait_header(frame);
        wait_cycles(20);
        end_tag(90);
        abort_tag(100);
        wait_cycles(40);
        axi_config.hold_ar = 1'b0;
        wait_dones(5000, "end against a held retire");
        close_phase(tags, 10000, "end against a held retire");

        // Nine tags in turn on drive port 2, so that each frame from the
        // ninth on retires the entry of the tag that comes next. A frame of
        // that tag on drive port 6 sends a walk of it from another slice,
        // from four cycles ahead to eleven behind, so that one round has the
        // walk reach the top just behind the retire.
        tags.delete();
        for (int k = 0; k < 9; k++) begin
            list = single_element_list(102 + k, 2, 1'b0, 4096, 0);
            start_tag(list);
            tags.push_back(102 + k);
        end
        stop_poller();
        races = 0;
        text  = "";
        for (int step = 0; step < 8 + 16; step++) begin
            tag   = 102 + step % 9;
            shift = step - 12;
            if (step >= 8 && shift < 0) begin
                walker = send_frame(6, 102 + (step + 1) % 9, 0, 8);
                wait_cycles(-shift);
            end
            retiring = send_frame(2, tag, 16 * (step / 9), 16);
            if (step >= 8 && shift >= 0) begin
                wait_cycles(shift);
                walker = send_frame(6, 102 + (step + 1) % 9, 0, 8);
            end
            wait_traffic(2000, "retire against a walk from another slice");
            wait_written(2000, "retire against a walk from another slice");

            // The retire and the other slice's walk follow their headers by
            // fixed numbers of cycles, so the header distance tells which
            // round met the race
            if (step >= 8) begin
                distance = walker.header_edge - retiring.header_edge;
                covered[distance] = 1'b1;
                if (distance >= RETIRE_RACE_LOW && distance <= RETIRE_RACE_HIGH) begin
                    races++;
                end
                $display("%t retire against a walk, round %0d: header distance %0d", $realtime, step - 8,
                         distance);
            end
            if (step % 8 == 7) begin
                poll_logs();
            end

            // Each round starts on a clock edge, so that the shifts are exact
            wait_cycles(8);
        end
        poller_on = 1'b1;
        close_phase(tags, 10000, "retire against a walk from another slice");
        foreach (covered[value]) begin
            text = {text, $sformatf(" %0d", value)};
        end
        $display("%t retire against a walk from another slice: header distances%s, %0d rounds met the race",
                 $realtime, text, races);
        if (races == 0) begin
            fail($sformatf("retire against a walk from another slice: no round had the other slice's header %0d to %0d cycles behind the retiring frame's, so none met the race",
                           RETIRE_RACE_LOW, RETIRE_RACE_HIGH));
        end
    endtask

    // =========================================================================
    // Walk from a used-up current element on a full port
    // =========================================================================

    task automatic wait_request_done(int port, int unsigned count, string what);
        longint start;
        start = longint'(cycle);
        while (xdone_count[port] < count && longint'(cycle) - start < 5000) begin
            wait_cycles(1);
        end
        if (xdone_count[port] < count) begin
            fail($sformatf("%s: request on drive port %0d never completed", what, port));
        end
    endtask

    // Frames of at most one element each over [start, finish)
    function automatic void send_element_frames(int port, int tag, longint start, longint finish,
                                                int element);
        int length;
        while (start < finish) begin
            length = element - int'(start % element);
            if (longint'(length) > finish - start) begin
                length = int'(finish - start);
            end
            void'(send_frame(port, tag, start, length));
            start += length;
        end
    endfunction

    // The outbound tag's current element is used up and the inbound tag fills
    // the other seven entries with elements that still have bytes. The next
    // request's only response frees the used-up entry, so it must take that
    // entry and replace nothing. Later rounds add a frame of the inbound tag
    // at a few shifts around that request.
    task automatic run_release();
        sgdma_scatter_list list;
        sgdma_transfer     transfer;
        int                shifts[$];
        int                tags[$];
        int                outbound_tag;
        int                inbound_tag;
        int unsigned       dones;
        string             what;

        axi_full_rate();
        links(0, 0, 100);
        poller_on = 1'b1;
        // Round 0 adds no inbound frame beside the request
        shifts    = '{0, -4, 0, 3, 7};

        foreach (shifts[round]) begin
            outbound_tag = 200 + 2 * round;
            inbound_tag  = outbound_tag + 1;
            what         = $sformatf("release round %0d", round);
            tags         = '{outbound_tag, inbound_tag};
            list = make_list(outbound_tag, 1, 1'b1, equal_lengths(4, 256), 0, 0);
            start_tag(list);
            list = make_list(inbound_tag, 1, 1'b0, equal_lengths(8, 256), 0, 0);
            start_tag(list);

            // Used-up current element
            dones = xdone_count[1];
            void'(send_request(1, outbound_tag, 0, 256));
            wait_request_done(1, dones + 1, what);

            // Seven entries with bytes left
            void'(send_frame(1, inbound_tag, 6 * 256 + 64, 64));
            wait_traffic(5000, what);
            wait_written(5000, what);
            wait_cycles(50);

            // Walk of one response on the full port
            dones = xdone_count[1];
            if (round == 0) begin
                void'(send_request(1, outbound_tag, 256, 256));
            end else if (shifts[round] < 0) begin
                void'(send_frame(1, inbound_tag, 2 * 256 + 200, 100));
                wait_cycles(-shifts[round]);
                void'(send_request(1, outbound_tag, 256, 256));
            end else begin
                transfer = send_request(1, outbound_tag, 256, 256);
                wait_accepted(transfer);
                wait_cycles(shifts[round]);
                void'(send_frame(1, inbound_tag, 2 * 256 + 200, 100));
            end
            wait_request_done(1, dones + 1, what);
            wait_traffic(5000, what);

            // Rest of both tags
            if (round == 0) begin
                send_element_frames(1, inbound_tag, 0, 6 * 256 + 64, 256);
            end else begin
                send_element_frames(1, inbound_tag, 0, 2 * 256 + 200, 256);
                send_element_frames(1, inbound_tag, 2 * 256 + 300, 6 * 256 + 64, 256);
            end
            send_element_frames(1, inbound_tag, 6 * 256 + 128, 8 * 256, 256);
            wait_traffic(5000, what);
            wait_written(5000, what);
            void'(send_request(1, outbound_tag, 512, 512));
            close_phase(tags, 10000, what);
        end
    endtask

    // =========================================================================
    // Tag end with frames in flight, abort and tag reuse
    // =========================================================================

    task automatic run_end_abort();
        sgdma_scatter_list list;
        sgdma_frame        last_frame[PORTS];
        sgdma_transfer     transfer;
        sgdma_transfer     second;
        sgdma_transfer     third;
        int                tags[$];
        int unsigned       received;
        int unsigned       sent;
        int unsigned       completed;
        longint            start;
        bit                dropped;
        bit                dropped_before;
        int                drops;
        int                races;

        // End while the last frame streams in, and while its writes wait.
        // The done log is polled often, so that a write landing after its
        // tag's completion is caught.
        axi_random(50, 40);
        axi_config.b_delay_min = 20;
        axi_config.b_delay_max = 60;
        links(30, 3, 100);
        poller_on       = 1'b1;
        poller_interval = 40;
        for (int port = 0; port < 4; port++) begin
            list = make_list(port, port, 1'b0, random_lengths(3, 300, 2000), 20, 70);
            start_tag(list);
            start = 0;
            while (start < list.total_length) begin
                last_frame[port] = send_frame(port, port, start,
                                              int'((list.total_length - start > 1024) ? 1024 : list.total_length - start));
                start += last_frame[port].length;
            end
        end
        fork
            begin
                wait_header(last_frame[0]);
                end_tag(0);
            end
            begin
                wait_header(last_frame[1]);
                end_tag(1);
            end
            begin
                wait_last(last_frame[2]);
                end_tag(2);
            end
            begin
                wait_last(last_frame[3]);
                end_tag(3);
            end
        join
        wait_dones(40000, "end with frames in flight");
        model.check_errors_seen("end with frames in flight");

        // End while an outbound request is in progress, on three slices
        links(0, 0, 30);
        list = make_list(8, 4, 1'b1, random_lengths(2, 1000, 2000), 20, 70);
        start_tag(list);
        transfer = send_request(4, 8, 0, list.total_length);
        list = make_list(12, 6, 1'b1, random_lengths(3, 1000, 2000), 20, 70);
        start_tag(list);
        second = send_request(6, 12, 0, list.total_length);
        list = make_list(16, 1, 1'b1, random_lengths(2, 1000, 2000), 20, 70);
        start_tag(list);
        third = send_request(1, 16, 0, list.total_length);
        wait_accepted(transfer);
        wait_accepted(second);
        wait_accepted(third);
        end_tag(8);
        end_tag(12);
        end_tag(16);
        wait_dones(40000, "end during a request");
        if (xdone_count[4] != 1 || xdone_count[6] != 1 || xdone_count[1] != 1) begin
            fail("tag end completed before its transfer request");
        end

        // A port holds two requests, so a second one on drive port 1 is
        // ended as well, to cover both of its request places
        list = make_list(17, 1, 1'b1, random_lengths(2, 1000, 2000), 20, 70);
        start_tag(list);
        third = send_request(1, 17, 0, list.total_length);
        wait_accepted(third);
        end_tag(17);
        wait_dones(40000, "end during the next request");
        if (xdone_count[1] != 2) begin
            fail("tag end completed before its transfer request");
        end

        // Abort while the walk waits to fetch a bad element. The walk is
        // dropped with TAG_STATE and never reports the element.
        axi_config.hold_ar = 1'b1;
        list = make_list(14, 3, 1'b0, random_lengths(4, 100, 400), 0, 50);
        model.break_element(list, 1, 0);
        start_tag(list);
        last_frame[3] = send_frame(3, 14, list.total_length - 60, 50);
        model.forget_errors(14);
        model.expect_error(CAUSE_TAG_STATE, 3, 14, 1'b1);
        dropped_walk[14] = 1'b1;
        wait_header(last_frame[3]);
        wait_cycles(60);
        abort_tag(14);
        wait_cycles(200);
        axi_config.hold_ar = 1'b0;
        wait_dones(20000, "abort while a walk waits to fetch");
        poll_logs();
        model.check_errors_seen("abort while a walk waits to fetch");

        // Abort while a long walk is in flight, then reuse the tag
        axi_config.r_delay_min = 20;
        axi_config.r_delay_max = 50;
        poller_interval        = 200;
        list = make_list(9, 5, 1'b0, random_lengths(40, 64, 200), 50, 70);
        start_tag(list);
        last_frame[5] = send_frame(5, 9, list.total_length - 700, 600);
        wait_header(last_frame[5]);
        wait_cycles(4);
        model.expect_error(CAUSE_TAG_STATE, 5, 9, 1'b1);
        dropped_walk[9] = 1'b1;
        abort_tag(9);
        wait_dones(40000, "abort during a walk");
        poll_logs();

        // The dropped walk answers its frame with one TAG_STATE, and the port
        // acknowledges only after that last response, so the entry is in the
        // log by the time the done entry is
        if (model.errors_seen(CAUSE_TAG_STATE, 5, 9) != 1) begin
            fail($sformatf("abort during a walk: %0d TAG_STATE entries for the dropped walk by its done entry, expected one",
                           model.errors_seen(CAUSE_TAG_STATE, 5, 9)));
        end
        model.check_errors_seen("abort during a walk");

        // The tag starts again at once on another slice, while a walk that
        // ran on after the acknowledge would still be in flight
        for (int round = 0; round < 2; round++) begin
            list = make_list(9, 6 + round % 2, round == 1, random_lengths(3, 100, 1500), 30, 70);
            start_tag(list);
            if (list.outbound) begin
                void'(send_request(list.port, 9, 0, list.total_length));
            end else begin
                stage_frames(list.port, 9, 0, list.total_length, 30, 10);
                send_staged_frames(list.port, '{9});
            end
            tags = '{9};
            close_phase(tags, 40000, $sformatf("reuse %0d of an aborted tag", round));
        end

        // Abort an outbound request in progress, then reuse the tag inbound
        axi_random(70, 10);
        links(0, 0, 15);
        list = make_list(10, 7, 1'b1, random_lengths(4, 3000, 4000), 20, 70);
        start_tag(list);
        transfer = send_request(7, 10, 0, list.total_length);
        list = make_list(13, 6, 1'b0, random_lengths(3, 1000, 2000), 20, 70);
        start_tag(list);
        stage_frames(6, 13, 0, list.total_length, 50, 0);
        received = rx_frames[6];
        sent     = tx_frames[7];
        send_staged_frames(6, '{13});
        start = longint'(cycle);
        while ((tx_frames[7] == sent || rx_frames[6] == received) && longint'(cycle) - start < 20000) begin
            wait_cycles(8);
        end
        abort_tag(10);
        abort_tag(13);
        wait_dones(40000, "abort during a request");
        model.check_errors_seen("abort during a request");
        links(10, 2, 100);
        list = make_list(10, 7, 1'b0, random_lengths(3, 100, 1500), 30, 70);
        start_tag(list);
        stage_frames(7, 10, 0, list.total_length, 30, 10);
        send_staged_frames(7, '{10});
        tags = '{10};
        close_phase(tags, 40000, "reuse after an aborted request");

        // Start, one frame, end, twice over
        for (int round = 0; round < 2; round++) begin
            list = make_list(11, 2, 1'b0, random_lengths(2, 10, 700), 0, 70);
            start_tag(list);
            void'(send_frame(2, 11, 0, int'(list.total_length > 1024 ? 1024 : list.total_length)));
            wait_traffic(20000, "quick reuse");
            end_tag(11);
            wait_dones(20000, "quick reuse");
        end
        model.check_errors_seen("quick reuse");

        // Abort an outbound request while its walk waits to fetch, on slice 0.
        // The request ends with error once the port has given the walk up.
        axi_random(70, 10);
        links(0, 0, 100);
        poller_interval    = 100;
        axi_config.hold_ar = 1'b1;
        list = make_list(18, 1, 1'b1, random_lengths(4, 100, 400), 0, 50);
        start_tag(list);
        completed = xdone_count[1];
        transfer  = send_request(1, 18, list.total_length - 60, 50);
        wait_accepted(transfer);
        wait_cycles(60);
        model.expect_error(CAUSE_TAG_STATE, 1, 18, 1'b1);
        dropped_walk[18] = 1'b1;
        abort_tag(18);
        wait_cycles(200);
        axi_config.hold_ar = 1'b0;
        wait_dones(20000, "abort while an outbound walk waits to fetch");
        if (xdone_count[1] != completed + 1) begin
            fail("abort while an outbound walk waits to fetch: the request did not complete once");
        end
        poll_logs();
        model.check_errors_seen("abort while an outbound walk waits to fetch");

        // Both ports of the slice walk again, the aborted tag among them
        list = make_list(18, 1, 1'b1, random_lengths(3, 100, 1500), 30, 70);
        start_tag(list);
        void'(send_request(1, 18, 0, list.total_length));
        list = make_list(19, 0, 1'b0, random_lengths(3, 100, 1500), 30, 70);
        start_tag(list);
        stage_frames(0, 19, 0, list.total_length, 30, 10);
        send_staged_frames(0, '{19});
        tags = '{18, 19};
        close_phase(tags, 20000, "walks after an outbound walk was given up");

        // Abort as a forward walk takes its last element. The element read
        // is held while the abort is written, and let go one cycle later in
        // each round, so that a round near the middle has the abort accepted
        // between the walk's last element and its write-back.
        axi_full_rate();
        links(0, 0, 100);
        stop_poller();
        dropped_before = 1'b1;
        drops          = 0;
        races          = 0;
        for (int round = 3; round < 15; round++) begin
            list = make_list(20, 3, 1'b0, equal_lengths(2, 64), 0, 0);
            start_tag(list);
            axi_config.hold_ar = 1'b1;
            last_frame[3] = send_frame(3, 20, 72, 8);
            wait_header(last_frame[3]);
            wait_cycles(30);
            @(posedge reg_clk);
            fork
                begin
                    repeat (2) begin
                        @(posedge reg_clk);
                    end
                    abort_tag(20);
                end
                begin
                    wait_cycles(round);
                    axi_config.hold_ar = 1'b0;
                end
            join
            wait_dones(5000, "abort against a walk's last element");

            // A dropped walk answers its frame with TAG_STATE. The write-back
            // comes more than a cycle after the last element, so the first
            // round whose walk is dropped, one cycle after a round whose walk
            // completed, had the abort between the two.
            poll_logs();
            dropped = (tag_state_entries(20) != 0);
            $display("%t abort against a walk's last element, round %0d: walk %s", $realtime, round,
                     dropped ? "dropped" : "completed");
            if (dropped && !dropped_before) begin
                races++;
            end
            if (dropped) begin
                drops++;
            end
            dropped_before = dropped;
        end
        poll_logs();
        model.check_errors_seen("abort against a walk's last element");
        $display("%t abort against a walk's last element: %0d of 12 walks dropped, %0d rounds met the race",
                 $realtime, drops, races);
        if (races == 0) begin
            fail("abort against a walk's last element: no round had its walk complete and the next one's dropped, so none met the race");
        end
        poller_on = 1'b1;
    endtask

    // =========================================================================
    // Error outcomes run
    // =========================================================================

    task automatic run_errors();
        sgdma_scatter_list list;
        sgdma_frame        frame;
        int                tags[$];
        bit [39:0]         block;

        axi_random(80, 8);
        links(10, 2, 90);
        poller_on       = 1'b1;
        poller_interval = 60;

        // Write error response
        list = make_list(1, 0, 1'b0, equal_lengths(3, 2048), 0, 100);
        block = (list.address_of(3000) & ~40'h3F);
        model.memory.add_error(block, block | 40'h3F, 1'b1, 1'b0);
        start_tag(list);
        stage_frames(0, 1, 0, list.total_length, 60, 0);
        send_staged_frames(0, '{1});
        tags.push_back(1);

        // The same on the slice's other port, so that each error names its own tag
        list = make_list(38, 1, 1'b0, equal_lengths(2, 2048), 0, 100);
        block = (list.address_of(1500) & ~40'h3F);
        model.memory.add_error(block, block | 40'h3F, 1'b1, 1'b0);
        start_tag(list);
        stage_frames(1, 38, 0, list.total_length, 60, 0);
        send_staged_frames(1, '{38});
        tags.push_back(38);

        // Read error response, then a request past it
        list = make_list(2, 1, 1'b1, equal_lengths(3, 2048), 0, 100);
        block = (list.address_of(2500) & ~40'h3F);
        model.memory.add_error(block, block | 40'h3F, 1'b0, 1'b1);
        start_tag(list);
        void'(send_request(1, 2, 0, list.total_length));
        void'(send_request(1, 2, 4096, 2048));
        tags.push_back(2);

        // Element read error, inbound and outbound
        list = make_list(3, 2, 1'b0, random_lengths(8, 100, 600), 0, 50);
        model.fail_fetch(list, 5);
        start_tag(list);
        stage_frames(2, 3, 0, list.placeable_end - 40, 0, 0);
        send_staged_frames(2, '{3});
        void'(send_frame(2, 3, list.placeable_end - 40, 100));
        tags.push_back(3);
        list = make_list(4, 3, 1'b1, random_lengths(8, 100, 600), 0, 50);
        model.fail_fetch(list, 4);
        start_tag(list);
        void'(send_request(3, 4, 0, list.total_length));
        tags.push_back(4);
        close_phase(tags, 40000, "host error responses");

        // Element address plus length past 2^40, and one that ends exactly there
        tags.delete();
        list = make_list(5, 4, 1'b0, random_lengths(6, 100, 600), 0, 50);
        model.break_element(list, 3, 2);
        start_tag(list);
        stage_frames(4, 5, 0, list.placeable_end, 0, 0);
        send_staged_frames(4, '{5});
        void'(send_frame(4, 5, list.placeable_end + 10, 50));
        tags.push_back(5);
        list = single_element_list(6, 5, 1'b1, 700, 0);
        list.element_address[0] = 64'h100_0000_0000 - 64'd700;
        start_tag(list);
        void'(send_request(5, 6, 0, 700));
        tags.push_back(6);

        // Address bits above 39, zero length, chain loop, five chain elements
        list = make_list(8, 5, 1'b1, random_lengths(5, 100, 600), 0, 50);
        model.break_element(list, 2, 1);
        start_tag(list);
        void'(send_request(5, 8, 0, list.total_length));
        tags.push_back(8);
        list = make_list(9, 6, 1'b0, random_lengths(6, 100, 600), 0, 50);
        model.break_element(list, 4, 0);
        start_tag(list);
        void'(send_frame(6, 9, list.element_start[4] + 1, 30));
        void'(send_frame(6, 9, 0, 40));
        tags.push_back(9);
        list = make_list(10, 7, 1'b0, random_lengths(6, 100, 600), 0, 50);
        model.chain_before(list, 3, 0);
        start_tag(list);
        void'(send_frame(7, 10, list.element_start[3] + 5, 64));
        tags.push_back(10);
        list = make_list(11, 1, 1'b1, random_lengths(6, 100, 600), 0, 50);
        model.chain_before(list, 2, 5);
        start_tag(list);
        void'(send_request(1, 11, 0, list.total_length));
        tags.push_back(11);
        list = make_list(12, 0, 1'b0, random_lengths(6, 100, 600), 0, 50);
        model.chain_before(list, 2, 4);
        start_tag(list);
        stage_frames(0, 12, 0, list.total_length, 0, 0);
        send_staged_frames(0, '{12});
        tags.push_back(12);

        // Zero-length element followed by a chain element back to it
        list = make_list(22, 2, 1'b0, random_lengths(6, 100, 600), 0, 50);
        model.zero_length_loop(list, 3);
        start_tag(list);
        void'(send_frame(2, 22, 0, 64));
        void'(send_frame(2, 22, list.element_start[4] + 10, 64));
        tags.push_back(22);
        list = make_list(23, 3, 1'b1, random_lengths(6, 100, 600), 0, 50);
        model.zero_length_loop(list, 2);
        start_tag(list);
        void'(send_request(3, 23, 0, list.total_length));
        tags.push_back(23);
        close_phase(tags, 40000, "bad elements");

        // On every idle drive port, a frame that runs from a good element into
        // a bad one, then frames of 0 and 1,100 bytes
        tags.delete();
        for (int port = 0; port < PORTS; port++) begin
            list = make_list(30 + port, port, 1'b0, random_lengths(4, 100, 400), 0, 50);
            model.break_element(list, 2, 0);
            start_tag(list);
            void'(send_frame(port, 30 + port, list.placeable_end - 20, 60));
            tags.push_back(30 + port);
        end
        wait_traffic(10000, "frames into bad elements on every port");
        poll_logs();
        for (int port = 0; port < PORTS; port++) begin
            void'(send_frame(port, 30 + port, 0, 0));
            if (port % 2 == 1) begin
                void'(send_frame(port, 30 + port, 0, 1100));
            end
        end
        close_phase(tags, 40000, "frames into bad elements and bad lengths on every port");

        // Read errors in the second, third and fourth frames of three requests,
        // so that the frame behind the failed one is in either slot. Slow reads
        // let the frame ahead leave before the failing read returns.
        tags.delete();
        axi_config.r_delay_min = 30;
        axi_config.r_delay_max = 50;
        tx_ready_percent[5]    = 100;
        for (int k = 0; k < 3; k++) begin
            list = make_list(27 + k, 5, 1'b1, equal_lengths(1, 5 * 1024), 0, 0);
            block = (list.address_of(1024 * (k + 2) - 64) & ~40'h3F);
            model.memory.add_error(block, block | 40'h3F, 1'b0, 1'b1);
            start_tag(list);
            void'(send_request(5, 27 + k, 0, list.total_length));
            tags.push_back(27 + k);
        end

        // A short first element leaves the first slot before the element
        // walk of the second lets its frame start, so the frame with the
        // failing read is the oldest, in the second slot, with the next
        // frame of its request in the first
        list  = make_list(45, 5, 1'b1, '{64, 3072}, 0, 0);
        block = (list.address_of(1024) & ~40'h3F);
        model.memory.add_error(block, block | 40'h3F, 1'b0, 1'b1);
        start_tag(list);
        void'(send_request(5, 45, 0, list.total_length));
        tags.push_back(45);
        close_phase(tags, 40000, "read errors behind the frame in progress");
        axi_random(80, 8);
        tx_ready_percent[5] = 90;

        // Walks beyond the last element, and an inbound element that ends at 2^40
        tags.delete();
        list = single_element_list(7, 6, 1'b0, 900, 0);
        list.element_address[0] = 64'h100_0000_0000 - 64'd900;
        start_tag(list);
        void'(send_frame(6, 7, 0, 900));
        tags.push_back(7);
        list = make_list(13, 2, 1'b0, random_lengths(3, 200, 900), 10, 50);
        start_tag(list);
        void'(send_frame(2, 13, list.total_length + 100, 64));
        void'(send_frame(2, 13, list.total_length - 20, 60));
        void'(send_frame(2, 13, 0, 100));
        tags.push_back(13);
        list = make_list(14, 3, 1'b1, random_lengths(3, 200, 900), 10, 50);
        start_tag(list);
        void'(send_request(3, 14, 10, list.total_length + 500));
        void'(send_request(3, 14, list.total_length + 8, 100));
        tags.push_back(14);

        // One 4 KB element given as the last, and traffic just past it
        list = single_element_list(24, 0, 1'b0, 4096, 40);
        start_tag(list);
        void'(send_frame(0, 24, 4096, 1024));
        void'(send_frame(0, 24, 3072, 1024));
        tags.push_back(24);
        list = single_element_list(25, 5, 1'b1, 4096, 40);
        start_tag(list);
        void'(send_request(5, 25, 4096, 512));
        void'(send_request(5, 25, 3072, 1024));
        tags.push_back(25);
        close_phase(tags, 40000, "walks beyond the last element");

        // Frame and request lengths. The phases are kept short, because a
        // burst of more than sixteen errors would overflow the error log.
        tags.delete();
        list = make_list(15, 4, 1'b0, random_lengths(3, 1000, 2000), 0, 50);
        start_tag(list);
        void'(send_frame(4, 15, 0, 0));
        void'(send_frame(4, 15, 0, 1025));
        void'(send_frame(4, 15, 0, 2047));
        frame = model.make_frame(4, 15, 64, 64);
        frame.beats       = 4;
        frame.gap_percent = 0;
        model.inbound_frame(frame);
        rx_queue[4].push_back(frame);
        rx_busy[4] = 1'b1;
        frame = model.make_frame(4, 15, 200, 20);
        frame.beats       = 6;
        frame.gap_percent = 0;
        model.inbound_frame(frame);
        rx_queue[4].push_back(frame);
        rx_busy[4] = 1'b1;
        void'(send_frame(4, 15, 300, 1024));
        tags.push_back(15);

        // The same on the second port of slice 1, where the frame is given up
        // while its walk is in flight. The walk's response is dropped, so a
        // request of the tag later finds no entry and gets TAG_STATE.
        list = make_list(44, 3, 1'b0, random_lengths(2, 1000, 2000), 0, 50);
        start_tag(list);
        frame = model.make_frame(3, 44, 64, 64);
        frame.beats       = 4;
        frame.gap_percent = 0;
        model.inbound_frame(frame);
        rx_queue[3].push_back(frame);
        rx_busy[3] = 1'b1;
        wait_traffic(2000, "frame given up during its walk");
        void'(send_request(3, 44, 0, 64));
        tags.push_back(44);
        list = make_list(16, 5, 1'b1, random_lengths(2, 100, 500), 0, 50);
        start_tag(list);
        void'(send_request(5, 16, 0, 0));
        void'(send_request(5, 16, 0, list.total_length));
        tags.push_back(16);

        // Traffic that the tag state refuses
        list = make_list(17, 6, 1'b0, random_lengths(2, 100, 500), 0, 50);
        start_tag(list);
        void'(send_frame(6, 200, 0, 64));
        void'(send_frame(7, 17, 0, 64));
        void'(send_request(6, 17, 0, 64));
        void'(send_request(7, 201, 0, 64));
        void'(send_frame(6, 17, 0, 64));
        tags.push_back(17);
        close_phase(tags, 40000, "lengths and tag state");

        // Element end offsets at and past 2^32, and one just below
        tags.delete();
        list = make_list(20, 2, 1'b0, '{32'hFFFF_F000, 32'h1001}, 0, 0);
        start_tag(list);
        void'(send_frame(2, 20, 32'hFFFF_EF00, 64));
        void'(send_frame(2, 20, 32'hFFFF_F100, 64));
        tags.push_back(20);
        list = make_list(21, 3, 1'b1, '{32'hFFFF_F000, 32'h1000}, 0, 0);
        start_tag(list);
        void'(send_request(3, 21, 32'hFFFF_F800, 32'h800));
        tags.push_back(21);
        list = make_list(26, 7, 1'b1, '{32'hFFFF_F000, 32'hFFF}, 0, 0);
        start_tag(list);
        void'(send_request(7, 26, 32'hFFFF_F400, 32'hBFF));
        tags.push_back(26);

        // Bad first elements given through the registers
        list = single_element_list(18, 0, 1'b0, 100, 0);
        list.element_length[0] = 0;
        list.placeable_end     = 0;
        list.end_cause         = CAUSE_BAD_ELEMENT;
        start_tag(list);
        void'(send_frame(0, 18, 0, 50));
        tags.push_back(18);
        list = single_element_list(19, 1, 1'b1, 100, 0);
        list.element_address[0] = 64'h0FF_FFFF_FF00;
        list.element_length[0]  = 512;
        list.placeable_end      = 0;
        list.end_cause          = CAUSE_BAD_ELEMENT;
        start_tag(list);
        void'(send_request(1, 19, 0, 100));
        tags.push_back(19);
        close_phase(tags, 40000, "end offsets and bad first elements");
    endtask

    // =========================================================================
    // Background traffic for the reset and test runs
    // =========================================================================

    // Inbound on even drive ports and outbound on odd ones, one tag each.
    // Each port's traffic starts as soon as its tag has started.
    task automatic start_traffic(int base_tag, int elements, ref int tags[$]);
        sgdma_scatter_list list;
        for (int port = 0; port < PORTS; port++) begin
            list = make_list(base_tag + port, port, port % 2 == 1,
                             random_lengths(elements, 64, 3000), 25, 70);
            start_tag(list);
            tags.push_back(list.tag);
            if (list.outbound) begin
                stage_requests(port, list.tag, 0, list.total_length, 100, 3000);
                send_staged_requests(port, '{list.tag});
            end else begin
                stage_frames(port, list.tag, 0, list.total_length, 30, 10);
                send_staged_frames(port, '{list.tag});
            end
        end
    endtask

    task automatic stop_poller();
        poller_on = 1'b0;
        while (poller_active || u_register_host.busy) begin
            wait_cycles(1);
        end
    endtask

    // =========================================================================
    // Core reset run
    // =========================================================================

    task automatic run_reset_core();
        int        tags[$];
        bit [31:0] value;
        bit        completed;
        realtime   release_time;
        realtime   answer_time;

        axi_random(75, 12);
        links(10, 2, 80);
        poller_on = 1'b1;
        register_write(REG_CTRL, 32'h3);
        start_traffic(0, 4, tags);
        wait_cycles(600);

        // Reset in mid-traffic with a register read in flight
        stop_poller();
        fork
            begin
                u_register_host.access(1'b0, REG_ID, 32'h0, value, completed);
                answer_time = $realtime;
            end
            begin
                @(posedge rp_req);
                repeat (3) @(posedge reg_clk);
                assert_core_reset();
                wait_cycles(40);
                at_drive_point();
                rst_n        = 1'b1;
                release_time = $realtime;
                void'(send_frame(0, 0, 0, 64, 0));
                void'(send_request(1, 1, 0, 64));
            end
        join
        if (!completed || answer_time < release_time) begin
            fail("register read in flight across the core reset answered during the reset");
        end
        if (value !== 32'h0) begin
            fail($sformatf("register read in flight across the core reset returned %h, expected 0", value));
        end
        register_expect(REG_CTRL, 32'h0, "CTRL after core reset");
        for (int port = 0; port < PORTS; port++) begin
            register_expect(REG_TAG_BASE + 12'(4 * port), 32'h0, "TAG_STATE after core reset");
        end
        wait_traffic(5000, "first access after core reset");
        wait_cycles(200);
        poll_logs();
        model.check_errors_seen("first access after core reset");

        // Second reset with a register write in flight
        poller_on = 1'b1;
        tags.delete();
        start_traffic(32, 4, tags);
        wait_cycles(600);
        stop_poller();
        fork
            begin
                u_register_host.access(1'b1, REG_CTRL, 32'h3, value, completed);
                answer_time = $realtime;
            end
            begin
                @(posedge rp_req);
                repeat (3) @(posedge reg_clk);
                assert_core_reset();
                wait_cycles(30);
                at_drive_point();
                rst_n        = 1'b1;
                release_time = $realtime;
                void'(send_request(3, 35, 0, 64));
            end
        join
        if (!completed || answer_time < release_time) begin
            fail("register write in flight across the core reset answered during the reset");
        end
        register_expect(REG_CTRL, 32'h0, "CTRL written during core reset");
        register_expect(REG_ID, ID_VALUE, "ID after core reset");

        // Accesses raised while the core is in reset wait and are served
        assert_core_reset();
        fork
            begin
                u_register_host.access(1'b1, REG_CTRL, 32'h2, value, completed);
                u_register_host.access(1'b0, REG_ID, 32'h0, value, completed);
                answer_time = $realtime;
            end
            begin
                wait_cycles(60);
                at_drive_point();
                rst_n        = 1'b1;
                release_time = $realtime;
            end
        join
        if (!completed || answer_time < release_time || value !== ID_VALUE) begin
            fail($sformatf("register read raised during core reset returned %h", value));
        end
        register_expect(REG_CTRL, 32'h2, "CTRL written while raised during core reset");
        wait_traffic(5000, "first access after core reset");
        wait_cycles(200);
        poll_logs();
        model.check_errors_seen("second core reset");

        // Normal traffic afterwards on tags started before the resets, which
        // begin again from generation 0
        poller_on = 1'b1;
        tags.delete();
        start_traffic(32, 3, tags);
        for (int port = 0; port < PORTS; port++) begin
            register_expect(REG_TAG_BASE + 12'(4 * (32 + port)),
                            tag_state_word(1, 0, 0, 1, port, port % 2 == 1),
                            "TAG_STATE of the first start after core reset");
        end
        close_phase(tags, 60000, "traffic after core resets");
    endtask

    // =========================================================================
    // Register port and TAP reset run
    // =========================================================================

    task automatic run_reset_port();
        int          tags[$];
        bit [31:0]   value;
        bit [31:0]   irq_status;
        bit          completed;
        logic [3:0]  instruction;
        logic [63:0] captured;

        axi_random(75, 12);
        links(10, 2, 80);
        poller_on = 1'b1;
        start_traffic(0, 8, tags);
        wait_cycles(800);

        // Reset after the core has performed a write, before the host saw rp_ack
        stop_poller();
        fork
            u_register_host.access(1'b1, REG_CTRL, 32'h1, value, completed);
            begin
                @(posedge rp_ack);
                #3;
                reg_rst_n = 1'b0;
            end
        join
        repeat (8) @(posedge reg_clk);
        #7.3;
        reg_rst_n = 1'b1;
        u_register_host.access(1'b0, REG_ID, 32'h0, value, completed);
        if (!completed || value !== ID_VALUE) begin
            fail($sformatf("first register read after reg_rst_n returned %h", value));
        end
        register_expect(REG_CTRL, 32'h1, "CTRL written before reg_rst_n");

        // Reset with the write still in flight
        fork
            u_register_host.access(1'b1, REG_CTRL, 32'h2, value, completed);
            begin
                @(posedge rp_req);
                @(posedge reg_clk);
                #4;
                reg_rst_n = 1'b0;
            end
        join
        repeat (6) @(posedge reg_clk);
        #11.1;
        reg_rst_n = 1'b1;
        register_read(REG_CTRL, value);
        if (value !== 32'h1 && value !== 32'h2) begin
            fail($sformatf("CTRL reads %h after a write cut by reg_rst_n", value));
        end

        // rp_irq shows the core's status again after the reset
        register_write(REG_CTRL, 32'h3);
        register_write(REG_COMMAND, command_word(250, 0, 1'b0, 1'b0, COMMAND_END));
        model.expect_error(CAUSE_TAG_STATE, ANY_PORT, 250, 1'b1);
        repeat (10) @(posedge reg_clk);
        if (rp_irq !== 1'b1) begin
            fail("rp_irq low with an enabled error status");
        end
        @(posedge reg_clk);
        #4;
        reg_rst_n = 1'b0;
        repeat (5) @(posedge reg_clk);
        #6.2;
        reg_rst_n = 1'b1;
        repeat (12) @(posedge reg_clk);
        register_read(REG_IRQ_STATUS, irq_status);
        if (rp_irq !== (irq_status[1] || irq_status[0])) begin
            fail($sformatf("rp_irq %b after reg_rst_n with IRQ_STATUS %h and CTRL 3", rp_irq, irq_status));
        end
        register_write(REG_IRQ_STATUS, 32'h3);
        poller_on = 1'b1;

        // TAP reset in the middle of a scan
        fork
            u_tap.shift_dr(64'h0, 32, captured);
            begin
                repeat (12) @(posedge tck);
                #7;
                trst_n = 1'b0;
            end
        join
        #13.3;
        trst_n = 1'b1;
        repeat (2) @(posedge tck);
        u_tap.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("scan from the third tck edge after trst_n reads %h, expected IDCODE",
                           captured[31:0]));
        end
        u_tap.shift_ir(4'b0001, instruction);
        if (instruction !== 4'b0001) begin
            fail($sformatf("instruction register captured %b", instruction));
        end

        // Traffic went on through both resets
        close_phase(tags, 60000, "traffic through register port and TAP resets");

        // Register accesses with every clock root on tck. Both resets are
        // held while test_mode changes, because the clock roots switch with it.
        stop_poller();
        assert_core_reset();
        reg_rst_n = 1'b0;
        wait_cycles(4);
        test_mode = 1'b1;
        repeat (3) @(posedge tck);
        #9.1;
        reg_rst_n = 1'b1;
        rst_n     = 1'b1;
        repeat (3) @(posedge tck);
        u_register_host.access(1'b0, REG_ID, 32'h0, value, completed);
        if (!completed || value !== ID_VALUE) begin
            fail($sformatf("register read with test_mode set returned %h", value));
        end
        register_write(REG_CTRL, 32'h2);
        register_expect(REG_CTRL, 32'h2, "CTRL written with test_mode set");
        assert_core_reset();
        reg_rst_n = 1'b0;
        repeat (3) @(posedge tck);
        test_mode = 1'b0;
        wait_cycles(4);
        at_drive_point();
        reg_rst_n = 1'b1;
        rst_n     = 1'b1;
        wait_cycles(12);
        register_expect(REG_CTRL, 32'h0, "CTRL after test_mode and core reset");
    endtask

    // =========================================================================
    // Register run
    // =========================================================================

    function automatic bit [31:0] tag_state_word(bit valid, bit ending, bit aborting, int generation,
                                                 int port, bit outbound);
        bit [31:0] word;
        word        = '0;
        word[0]     = valid;
        word[1]     = ending;
        word[2]     = aborting;
        word[9:8]   = 2'(generation);
        word[14:12] = 3'(port);
        word[15]    = outbound;
        return word;
    endfunction

    task automatic register_expect_masked(bit [11:0] address, bit [31:0] expected, bit [31:0] mask,
                                          string what);
        bit [31:0] value;
        register_read(address, value);
        if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, value,
                           expected, mask));
        end
    endtask

    task automatic expect_error_entry(int cause, int port, int tag, string what);
        bit [31:0] value;
        register_read(REG_ERR_LOG, value);
        if (value !== {1'b1, 11'h0, 4'(cause), 1'b0, 3'(port), 4'h0, 8'(tag)}) begin
            fail($sformatf("%s: ERR_LOG reads %h, expected %s port %0d tag %0d", what, value,
                           cause_name(cause), port, tag));
        end
    endtask

    // A refused command is answered at once, within a few access times
    localparam int REFUSAL_CYCLES = 40;

    task automatic refused_command(bit [31:0] word, string what);
        bit [31:0] unused;
        bit        completed;
        u_register_host.access(1'b1, REG_COMMAND, word, unused, completed, REFUSAL_CYCLES);
        if (!completed) begin
            fail($sformatf("%s: COMMAND write not answered within %0d reg_clk cycles", what,
                           REFUSAL_CYCLES));
        end
    endtask

    task automatic run_registers();
        sgdma_scatter_list list;
        sgdma_scatter_list held_lists[$];
        bit [31:0]         value;
        bit [31:0]         state;
        int                generation;
        bit                completed;
        bit                command_done;
        int                tags[$];
        int                aborted[$];
        bit [11:0]         unlisted[$];

        axi_random(90, 4);
        links(0, 0, 100);

        // Reset values and read-only registers
        register_expect(REG_ID, ID_VALUE, "ID");
        register_expect(12'h003, ID_VALUE, "ID with address bits 1:0 set");
        register_expect(REG_CTRL, 32'h0, "CTRL reset");
        register_expect(REG_STATUS, 32'h0, "STATUS reset");
        register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS reset");
        register_expect(REG_ERR_LOG, 32'h0, "ERR_LOG empty");
        register_expect(REG_DONE_LOG, 32'h0, "DONE_LOG empty");
        register_write(REG_ID, 32'hFFFF_FFFF);
        register_write(REG_STATUS, 32'hFFFF_FFFF);
        register_write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
        register_write(REG_ERR_LOG, 32'hFFFF_FFFF);
        register_write(REG_DONE_LOG, 32'hFFFF_FFFF);
        register_expect(REG_ID, ID_VALUE, "ID after a write");
        register_expect(REG_STATUS, 32'h0, "STATUS after a write");
        register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");
        register_expect(REG_ERR_LOG, 32'h0, "ERR_LOG after a write");
        register_expect(REG_DONE_LOG, 32'h0, "DONE_LOG after a write");

        // Read-write registers and their widths
        register_write(REG_CTRL, 32'hFFFF_FFFF);
        register_expect(REG_CTRL, 32'h3, "CTRL reserved bits");
        register_write(REG_CTRL, 32'h2);
        register_expect(REG_CTRL, 32'h2, "CTRL");
        register_write(REG_CTRL, 32'h0);
        register_write(REG_ELEM_ADDR_L, 32'hA5C3_5A3C);
        register_write(REG_ELEM_ADDR_H, 32'hFFFF_FFFF);
        register_write(REG_ELEM_LEN, 32'h8765_4321);
        register_write(REG_NEXT_L, 32'h1234_5678);
        register_write(REG_NEXT_H, 32'h5A5A_5AC3);
        register_expect(REG_ELEM_ADDR_L, 32'hA5C3_5A3C, "ELEM_ADDR_L");
        register_expect(REG_ELEM_ADDR_H, 32'h0000_00FF, "ELEM_ADDR_H");
        register_expect(REG_ELEM_LEN, 32'h8765_4321, "ELEM_LEN");
        register_expect(REG_NEXT_L, 32'h1234_5678, "NEXT_L");
        register_expect(REG_NEXT_H, 32'h0000_00C3, "NEXT_H");
        register_expect(REG_COMMAND, 32'h0, "COMMAND reads 0");
        staging_known = '{default: 1'b0};

        // Unlisted addresses
        unlisted = '{12'h018, 12'h038, 12'h3FC, 12'h800};
        foreach (unlisted[i]) begin
            register_write(unlisted[i], 32'hFFFF_FFFF);
            register_expect(unlisted[i], 32'h0, "unlisted address");
        end
        register_expect(REG_CTRL, 32'h0, "CTRL after unlisted writes");
        register_expect(REG_ELEM_LEN, 32'h8765_4321, "ELEM_LEN after unlisted writes");
        for (int tag = 0; tag < TAGS; tag += 85) begin
            register_write(REG_TAG_BASE + 12'(4 * tag), 32'hFFFF_FFFF);
            register_expect(REG_TAG_BASE + 12'(4 * tag), 32'h0, "TAG_STATE reset");
        end

        // Start, refusal, end, start again, abort. Generation is 0 from
        // rst_n and the first start makes it 1.
        register_expect(REG_TAG_BASE + 12'(4 * 5), 32'h0, "TAG_STATE before the first start");
        list = make_list(5, 3, 1'b1, random_lengths(2, 100, 300), 0, 0);
        start_tag(list);
        generation = 1;
        register_expect(REG_TAG_BASE + 12'(4 * 5), tag_state_word(1, 0, 0, generation, 3, 1), "TAG_STATE after start");
        register_write(REG_COMMAND, command_word(5, 6, 1'b0, 1'b0, COMMAND_START));
        register_expect(REG_TAG_BASE + 12'(4 * 5), tag_state_word(1, 0, 0, generation, 3, 1), "TAG_STATE after a refused start");
        register_expect(REG_STATUS, 32'h1, "STATUS with an error logged");
        register_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS with an error logged");
        if (rp_irq !== 1'b0) begin
            fail("rp_irq high with CTRL 0");
        end
        register_write(REG_CTRL, 32'h2);
        repeat (6) @(posedge reg_clk);
        if (rp_irq !== 1'b1) begin
            fail("rp_irq low with the error interrupt enabled");
        end
        register_write(REG_CTRL, 32'h1);
        repeat (6) @(posedge reg_clk);
        if (rp_irq !== 1'b0) begin
            fail("rp_irq high with only the completion interrupt enabled");
        end
        register_write(REG_IRQ_STATUS, 32'h1);
        register_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after clearing the other bit");
        register_write(REG_IRQ_STATUS, 32'h2);
        register_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing");
        expect_error_entry(CAUSE_TAG_STATE, 6, 5, "refused start");
        register_expect(REG_ERR_LOG, 32'h0, "ERR_LOG after its entry was read");
        register_expect(REG_STATUS, 32'h0, "STATUS after the error log was read");

        register_write(REG_COMMAND, command_word(9, 0, 1'b0, 1'b0, COMMAND_END));
        register_write(REG_COMMAND, command_word(9, 0, 1'b0, 1'b0, COMMAND_ABORT));
        expect_error_entry(CAUSE_TAG_STATE, 0, 9, "end of a tag that is not valid");
        expect_error_entry(CAUSE_TAG_STATE, 0, 9, "abort of a tag that is not valid");
        register_write(REG_IRQ_STATUS, 32'h2);

        end_tag(5);
        register_read(REG_TAG_BASE + 12'(4 * 5), state);
        if (state !== tag_state_word(1, 1, 0, generation, 3, 1) && state !== 32'h0
            && state !== tag_state_word(0, 0, 0, generation, 0, 0)) begin
            fail($sformatf("TAG_STATE after end reads %h", state));
        end
        wait_dones(5000, "end of an idle tag");
        register_read(REG_TAG_BASE + 12'(4 * 5), state);
        if (state[2:0] != 3'b000) begin
            fail($sformatf("TAG_STATE after completion reads %h", state));
        end
        register_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after a completion");
        if (rp_irq !== 1'b1) begin
            fail("rp_irq low with a completion and its interrupt enabled");
        end
        register_write(REG_IRQ_STATUS, 32'h1);
        repeat (6) @(posedge reg_clk);
        if (rp_irq !== 1'b0) begin
            fail("rp_irq high after the completion was cleared");
        end

        list = make_list(5, 2, 1'b0, random_lengths(2, 100, 300), 0, 0);
        start_tag(list);
        generation = 2;
        register_expect(REG_TAG_BASE + 12'(4 * 5), tag_state_word(1, 0, 0, generation, 2, 0), "TAG_STATE after restart");
        abort_tag(5);
        wait_dones(5000, "abort of an idle tag");
        register_write(REG_IRQ_STATUS, 32'h3);

        // End, then abort, with a frame held in the port
        axi_config.hold_aw = 1'b1;
        list = make_list(6, 2, 1'b0, random_lengths(1, 200, 200), 0, 0);
        start_tag(list);
        generation = 1;
        void'(send_frame(2, 6, 0, 200));
        wait_traffic(5000, "frame before end");
        register_write(REG_COMMAND, command_word(6, 2, 1'b0, 1'b0, COMMAND_END));
        register_expect(REG_TAG_BASE + 12'(4 * 6), tag_state_word(1, 1, 0, generation, 2, 0), "TAG_STATE while ending");
        register_write(REG_COMMAND, command_word(6, 2, 1'b0, 1'b0, COMMAND_END));
        register_write(REG_COMMAND, command_word(6, 2, 1'b0, 1'b0, COMMAND_START));
        expect_error_entry(CAUSE_TAG_STATE, 2, 6, "second end");
        expect_error_entry(CAUSE_TAG_STATE, 2, 6, "start of an ending tag");
        register_write(REG_COMMAND, command_word(6, 2, 1'b0, 1'b0, COMMAND_ABORT));
        register_expect(REG_TAG_BASE + 12'(4 * 6), tag_state_word(1, 1, 1, generation, 2, 0), "TAG_STATE while ending and aborting");
        register_write(REG_COMMAND, command_word(6, 2, 1'b0, 1'b0, COMMAND_ABORT));
        expect_error_entry(CAUSE_TAG_STATE, 2, 6, "second abort");
        register_expect_masked(REG_STATUS, 32'h0, 32'h7, "STATUS with one end pending");
        model.tag_aborted(6);
        model.done_expected.delete();
        axi_config.hold_aw = 1'b0;

        // The abort after the end gives one done entry, marked aborted. The
        // tag stays valid, ending and aborting until that entry is written,
        // and is cleared with it.
        begin
            longint start;
            int     entries;
            int     entries_before;
            start   = longint'(cycle);
            entries = 0;
            while (longint'(cycle) - start < 1500) begin
                entries_before = entries;
                register_read(REG_TAG_BASE + 12'(4 * 6), state);
                register_read(REG_DONE_LOG, value);
                if (value[31]) begin
                    entries++;
                    if (value !== 32'h8000_0106) begin
                        fail($sformatf("DONE_LOG reads %h after end then abort, expected 80000106 (tag 6 aborted)",
                                       value));
                    end
                end
                if (state[2:0] == 3'b111 && entries_before != 0) begin
                    fail($sformatf("TAG_STATE of tag 6 reads %h after its done entry", state));
                end else if (state[2:0] == 3'b000 && entries == 0) begin
                    fail("tag 6 cleared before its done entry was written");
                end else if (state[2:0] != 3'b111 && state[2:0] != 3'b000) begin
                    fail($sformatf("TAG_STATE of tag 6 reads %h between the end and the abort's completion, expected valid, ending and aborting",
                                   state));
                end
                if (entries == 0) begin
                    wait_cycles(8);
                end else begin
                    wait_cycles(100);
                end
            end
            if (entries != 1) begin
                fail($sformatf("end then abort of tag 6 gave %0d done log entries, expected one", entries));
            end
        end
        register_expect_masked(REG_TAG_BASE + 12'(4 * 6), 32'h0, 32'h7, "TAG_STATE after end and abort");
        register_write(REG_IRQ_STATUS, 32'h3);

        // With sixteen ends outstanding, counting unread done log entries, a
        // further end is refused and logged while a start is taken
        axi_config.hold_aw = 1'b1;
        tags.delete();
        for (int port = 0; port < PORTS; port++) begin
            for (int slot = 0; slot < 2; slot++) begin
                list = make_list(32 + 2 * port + slot, port, 1'b0, random_lengths(1, 64, 64), 0, 0);
                start_tag(list);
                void'(send_frame(port, list.tag, 0, 64));
                tags.push_back(list.tag);
            end
        end
        list = make_list(99, 3, 1'b0, random_lengths(1, 64, 64), 0, 0);
        start_tag(list);
        wait_cycles(300);

        // Each port has taken both frames, though none can be written yet
        for (int port = 0; port < PORTS; port++) begin
            if (rx_busy[port]) begin
                fail($sformatf("drive port %0d holds fewer than two frames while the host writes wait", port));
            end
        end
        for (int slot = 0; slot < 2; slot++) begin
            for (int port = 0; port < PORTS; port++) begin
                end_tag(tags[2 * port + slot]);
            end
        end
        register_expect_masked(REG_STATUS, 32'h8, 32'h8, "STATUS with sixteen ends outstanding");
        refused_command(command_word(99, 3, 1'b0, 1'b0, COMMAND_END), "seventeenth end");
        expect_error_entry(CAUSE_TAG_STATE, 3, 99, "seventeenth end");
        register_expect_masked(REG_TAG_BASE + 12'(4 * 99), 32'h1, 32'h7, "TAG_STATE after a refused end");
        list = make_list(100, 0, 1'b0, random_lengths(1, 64, 64), 0, 0);
        start_tag(list);
        register_expect_masked(REG_TAG_BASE + 12'(4 * 100), 32'h1, 32'h7, "TAG_STATE of a start with sixteen ends outstanding");
        axi_config.hold_aw = 1'b0;

        // The completed ends still count while their entries are unread
        foreach (tags[i]) begin
            state = 32'h1;
            for (int poll = 0; poll < 100 && state[0]; poll++) begin
                register_read(REG_TAG_BASE + 12'(4 * tags[i]), state);
            end
        end
        register_expect_masked(REG_STATUS, 32'hA, 32'hA, "STATUS with sixteen unread done entries");
        refused_command(command_word(99, 3, 1'b0, 1'b0, COMMAND_ABORT), "abort with sixteen unread done entries");
        expect_error_entry(CAUSE_TAG_STATE, 3, 99, "abort with sixteen unread done entries");
        register_read(REG_DONE_LOG, value);
        model.done_entry(value);
        register_expect_masked(REG_STATUS, 32'h2, 32'hA, "STATUS with fifteen unread done entries");
        wait_dones(5000, "sixteen ends");
        register_write(REG_IRQ_STATUS, 32'h3);
        tags = '{99, 100};
        close_phase(tags, 5000, "commands after sixteen ends");

        // Error log overflow
        for (int tag = 200; tag < 217; tag++) begin
            register_write(REG_COMMAND, command_word(tag, 0, 1'b0, 1'b0, COMMAND_END));
        end
        register_read(REG_STATUS, value);
        if (value[2:0] != 3'b101) begin
            fail($sformatf("STATUS %h after seventeen errors, expected log full and overflowed", value));
        end
        for (int tag = 200; tag < 216; tag++) begin
            expect_error_entry(CAUSE_TAG_STATE, 0, tag, "error log in order");
        end
        register_expect(REG_ERR_LOG, 32'h0, "ERR_LOG after sixteen reads");
        register_expect(REG_STATUS, 32'h0, "STATUS after the error log was read empty");
        register_write(REG_IRQ_STATUS, 32'h3);

        // Four ends outstanding on the two ports of one slice
        axi_config.hold_aw = 1'b1;
        tags.delete();
        for (int tag = 120; tag < 124; tag++) begin
            list = make_list(tag, (tag - 120) / 2, 1'b0, random_lengths(1, 64, 64), 0, 0);
            start_tag(list);
            void'(send_frame(list.port, tag, 0, 64));
            tags.push_back(tag);
        end
        wait_cycles(300);
        command_done = 1'b0;
        fork
            begin
                foreach (tags[i]) begin
                    end_tag(tags[i]);
                end
                command_done = 1'b1;
            end
            begin
                for (int count = 0; count < 2000 && !command_done; count += 16) begin
                    wait_cycles(16);
                end
                if (!command_done) begin
                    fail("four ends on the ports of one slice: a COMMAND write waits with four ends outstanding");
                end
                axi_config.hold_aw = 1'b0;
            end
        join
        wait_dones(20000, "four ends on one slice");
        register_write(REG_IRQ_STATUS, 32'h3);

        // Sixteen tags from 128 on drive port 0, whose link is stalled. The
        // end of tag 128 waits for its request in progress, so later commands
        // wait in the top, accepted in order: ends of tags 129 to 142, aborts
        // of four of the fifteen ending tags, tag 128's last, and the end of
        // tag 143. An abort is taken with fifteen tags outstanding and
        // refused with sixteen.
        tx_ready_percent[0] = 0;
        tags.delete();
        list = make_list(128, 0, 1'b1, random_lengths(2, 600, 900), 0, 50);
        start_tag(list);
        tags.push_back(128);
        for (int tag = 129; tag < 144; tag++) begin
            list = single_element_list(tag, 0, tag[0], 64, 0);
            start_tag(list);
            tags.push_back(tag);
        end
        aborted = '{131, 141, 142, 128};
        begin
            sgdma_transfer transfer;
            int unsigned   requests;
            longint        start;

            requests = xdone_count[0];
            transfer = send_request(0, 128, 0, model.tag_list[128].total_length);
            wait_accepted(transfer);
            start = longint'(cycle);
            while (tx_valid[0] !== 1'b1 && longint'(cycle) - start < 2000) begin
                wait_cycles(1);
            end
            if (tx_valid[0] !== 1'b1) begin
                fail("tag 128: no frame waits at drive port 0");
            end
            wait_cycles(100);

            // Commands accepted at once while the port is stalled
            for (int i = 0; i < 15; i++) begin
                command_in_time(tags[i], COMMAND_END,
                                $sformatf("end of tag %0d behind a stalled link", tags[i]));
            end
            foreach (aborted[i]) begin
                command_in_time(aborted[i], COMMAND_ABORT,
                                $sformatf("abort of tag %0d after its end", aborted[i]));
            end
            command_in_time(143, COMMAND_END, "end of tag 143 behind a stalled link");
            register_expect_masked(REG_STATUS, 32'h8, 32'hA,
                                   "STATUS with sixteen tags waiting on one port");
            refused_command(command_word(143, 0, 1'b0, 1'b0, COMMAND_ABORT),
                            "abort after an end with sixteen tags outstanding");
            expect_error_entry(CAUSE_TAG_STATE, 0, 143,
                               "abort after an end with sixteen tags outstanding");
            foreach (tags[i]) begin
                bit aborting;
                aborting = 1'b0;
                foreach (aborted[k]) begin
                    aborting |= (aborted[k] == tags[i]);
                end
                register_expect_masked(REG_TAG_BASE + 12'(4 * tags[i]),
                                       tag_state_word(1, 1, aborting, 0, 0, 0), 32'h7,
                                       $sformatf("TAG_STATE of tag %0d waiting on drive port 0", tags[i]));
            end

            // Link freed: one done entry per tag, marked aborted where an
            // abort followed, and every tag cleared
            tx_ready_percent[0] = 100;
            wait_request_done(0, requests + 1, "tag 128 after the stall");
        end
        wait_dones(5000, "sixteen tags on one stalled port");
        foreach (tags[i]) begin
            register_expect_masked(REG_TAG_BASE + 12'(4 * tags[i]), 32'h0, 32'h7,
                                   $sformatf("TAG_STATE of tag %0d after its done entry", tags[i]));
        end
        register_expect(REG_DONE_LOG, 32'h0, "DONE_LOG after one entry per tag of the stalled port");
        register_expect_masked(REG_STATUS, 32'h0, 32'hA, "STATUS after the sixteen tags completed");
        register_write(REG_IRQ_STATUS, 32'h3);
    endtask

    // =========================================================================
    // TAP and MBIST run
    // =========================================================================

    localparam logic [3:0] IR_IDCODE = 4'b0001;
    localparam logic [3:0] IR_MBIST  = 4'b1000;
    localparam logic [3:0] IR_BYPASS = 4'b1111;

    task automatic mbist_start();
        logic [3:0]  instruction;
        logic [63:0] captured;
        u_tap.shift_ir(IR_MBIST, instruction);
        u_tap.shift_dr(64'h1, 12, captured);
    endtask

    task automatic mbist_wait_hold(string what);
        logic [63:0] captured;
        longint      start;
        start = longint'(cycle);
        forever begin
            u_tap.shift_dr(64'h1, 12, captured);
            if (captured[11] === 1'b1) begin
                break;
            end
            if (longint'(cycle) - start > 20000) begin
                fail($sformatf("%s: MBIST hold never reported", what));
                break;
            end
        end
        hold_expected = 1'b1;
    endtask

    task automatic mbist_wait_done(string what);
        logic [63:0] captured;
        longint      start;
        start = longint'(cycle);
        forever begin
            u_tap.shift_dr(64'h1, 12, captured);
            if (captured[5:1] === 5'b11111) begin
                break;
            end
            if (longint'(cycle) - start > 100000) begin
                fail($sformatf("%s: MBIST done bits %b after %0d cycles", what, captured[5:1],
                               longint'(cycle) - start));
                break;
            end
        end
        if (captured[10:6] !== 5'b00000 || captured[11] !== 1'b1) begin
            fail($sformatf("%s: MBIST register %b: failures or hold dropped", what, captured[11:0]));
        end
        $display("%t %s: MBIST done after %0d cycles, register %b", $realtime, what,
                 longint'(cycle) - start, captured[11:0]);
    endtask

    task automatic mbist_check_released(string what);
        logic [63:0] captured;
        longint      start;
        bit [31:0]   value;
        start = longint'(cycle);
        forever begin
            u_tap.shift_dr(64'h0, 12, captured);
            if (captured[11:1] === 11'h0) begin
                break;
            end
            if (longint'(cycle) - start > 3000) begin
                fail($sformatf("%s: MBIST register %b after start was cleared", what, captured[11:0]));
                break;
            end
        end
        register_read(REG_STATUS, value);
        if (value[4] !== 1'b0) begin
            fail($sformatf("%s: STATUS %h shows the MBIST hold after release", what, value));
        end
    endtask

    task automatic run_mbist();
        logic [3:0]  instruction;
        logic [63:0] captured;
        bit [31:0]   value;
        bit          command_done;
        longint      command_cycle;
        longint      release_cycle;
        int          tags[$];
        longint      start;

        axi_random(80, 8);
        links(5, 2, 90);

        // TAP instructions
        u_tap.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after trst_n reads %h", captured[31:0]));
        end
        u_tap.shift_ir(IR_BYPASS, instruction);
        if (instruction !== 4'b0001) begin
            fail($sformatf("instruction register captured %b, expected 0001", instruction));
        end
        u_tap.shift_dr(64'hC35A_96E1, 33, captured);
        if (captured[0] !== 1'b0 || captured[32:1] !== 32'hC35A_96E1) begin
            fail($sformatf("BYPASS shifted %h", captured[32:0]));
        end
        u_tap.shift_ir(4'b0110, instruction);
        u_tap.shift_dr(64'h0000_0005, 9, captured);
        if (captured[8:0] !== 9'b0_0000_1010) begin
            fail($sformatf("unused instruction shifted %b, expected BYPASS", captured[8:0]));
        end
        u_tap.shift_ir(IR_IDCODE, instruction, 1);
        u_tap.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE instruction reads %h", captured[31:0]));
        end

        // A scan with no shift, then one paused in Pause-DR
        u_tap.capture_update_dr();
        u_tap.shift_dr(64'h0, 32, captured, 12);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after a scan with no shift and a paused scan reads %h",
                           captured[31:0]));
        end
        u_tap.shift_ir(IR_BYPASS, instruction, 2);
        if (instruction !== 4'b0001) begin
            fail($sformatf("paused instruction scan captured %b, expected 0001", instruction));
        end
        u_tap.shift_dr(64'h0000_00A5, 9, captured, 4);
        if (captured[8:0] !== 9'h14A) begin
            fail($sformatf("BYPASS with a paused scan shifted %b", captured[8:0]));
        end
        u_tap.shift_ir(IR_MBIST, instruction);
        u_tap.shift_dr(64'h0, 12, captured);
        if (captured[11:0] !== 12'h0) begin
            fail($sformatf("MBIST register %b before any test", captured[11:0]));
        end
        u_tap.test_logic_reset();
        u_tap.shift_dr(64'h0, 32, captured);
        if (captured[31:0] !== IDCODE_VALUE) begin
            fail($sformatf("IDCODE after Test-Logic-Reset reads %h", captured[31:0]));
        end

        // MBIST started in mid-traffic. The core is reset before start is
        // cleared, so that no held frame resumes on the invalid contexts.
        poller_on = 1'b1;
        start_traffic(16, 10, tags);
        wait_cycles(300);
        stop_poller();
        mbist_start();
        mbist_wait_hold("traffic");
        register_read(REG_STATUS, value);
        if (value[4] !== 1'b1) begin
            fail($sformatf("STATUS %h does not show the MBIST hold", value));
        end
        mbist_wait_done("traffic");
        assert_core_reset();
        hold_expected = 1'b0;
        u_tap.shift_dr(64'h0, 12, captured);
        at_drive_point();
        rst_n = 1'b1;
        wait_cycles(20);
        mbist_check_released("traffic");

        poller_on = 1'b1;
        tags.delete();
        start_traffic(32, 2, tags);
        close_phase(tags, 60000, "traffic after MBIST");

        // Clearing start while the engines still wait for idle ends the hold
        // at once. Write responses held back for 2,000 cycles keep the core
        // from going idle.
        axi_config.b_delay_min = 2000;
        axi_config.b_delay_max = 2000;
        tags.delete();
        start_traffic(24, 4, tags);
        start = longint'(cycle);
        while (u_memory.responses.size() == 0 && longint'(cycle) - start < 5000) begin
            wait_cycles(1);
        end
        stop_poller();
        mbist_start();
        mbist_wait_hold("start cleared before idle");
        u_tap.shift_dr(64'h0, 12, captured);
        if (u_memory.responses.size() == 0) begin
            fail("start cleared before idle: no write response outstanding when start was cleared");
        end
        if (captured[11] !== 1'b1 || captured[5:1] !== 5'b00000) begin
            fail($sformatf("start cleared before idle: MBIST register %b when start was cleared",
                           captured[11:0]));
        end
        hold_expected = 1'b0;
        u_tap.shift_dr(64'h0, 12, captured);
        if (captured[11:0] !== 12'h0) begin
            fail($sformatf("start cleared before idle: MBIST register %b at the next capture",
                           captured[11:0]));
        end
        register_read(REG_STATUS, value);
        if (value[4] !== 1'b0) begin
            fail($sformatf("start cleared before idle: STATUS %h after start was cleared", value));
        end
        axi_random(80, 8);
        poller_on = 1'b1;
        close_phase(tags, 60000, "traffic after start cleared before idle");

        // Clearing start after the engines have begun keeps the hold, and a
        // COMMAND write waits in it until rst_n. The core has been idle since
        // the last phase, so the engines leave their wait for idle at once.
        stop_poller();
        mbist_start();
        mbist_wait_hold("cleared start");
        wait_cycles(200);
        u_tap.shift_dr(64'h0, 12, captured);
        if (captured[11] !== 1'b1 || captured[5:1] !== 5'b00000) begin
            fail($sformatf("cleared start: MBIST register %b when start was cleared, expected hold and no done",
                           captured[11:0]));
        end
        start = longint'(cycle);
        while (longint'(cycle) - start < 400) begin
            u_tap.shift_dr(64'h0, 12, captured);
            if (captured[11] !== 1'b1 || captured[0] !== 1'b0) begin
                fail($sformatf("cleared start: MBIST register %b %0d cycles after start was cleared",
                               captured[11:0], longint'(cycle) - start));
                break;
            end
            register_read(REG_STATUS, value);
            if (value[4] !== 1'b1) begin
                fail($sformatf("cleared start: STATUS %h %0d cycles after start was cleared",
                               value, longint'(cycle) - start));
                break;
            end
        end

        // A register access accepted before rst_n is answered after it, with
        // no write performed
        command_done  = 1'b0;
        command_cycle = 0;
        release_cycle = 0;
        fork
            begin
                register_write(REG_COMMAND, command_word(77, 2, 1'b0, 1'b1, COMMAND_START));
                command_done  = 1'b1;
                command_cycle = longint'(cycle);
            end
            begin
                start = longint'(cycle);
                while (longint'(cycle) - start < 300) begin
                    u_tap.shift_dr(64'h0, 12, captured);
                    if (captured[11] !== 1'b1) begin
                        fail($sformatf("cleared start: MBIST register %b with a COMMAND write waiting",
                                       captured[11:0]));
                        break;
                    end
                end
                if (command_done) begin
                    fail("cleared start: COMMAND write acknowledged during the MBIST hold");
                end
                assert_core_reset();
                hold_expected = 1'b0;
                wait_cycles(10);
                at_drive_point();
                rst_n         = 1'b1;
                release_cycle = longint'(cycle);
            end
        join
        if (command_cycle <= release_cycle) begin
            fail($sformatf("cleared start: COMMAND write answered at cycle %0d, rst_n released at %0d",
                           command_cycle, release_cycle));
        end
        register_expect(REG_TAG_BASE + 12'(4 * 77), 32'h0, "COMMAND write answered after rst_n");
        register_expect(REG_ERR_LOG, 32'h0, "COMMAND write answered after rst_n");
        mbist_check_released("cleared start");

        poller_on = 1'b1;
        tags.delete();
        start_traffic(40, 2, tags);
        close_phase(tags, 60000, "traffic after a cleared start and rst_n");

        // trst_n after the engines have begun keeps the hold until rst_n
        stop_poller();
        mbist_start();
        mbist_wait_hold("trst_n");
        wait_cycles(200);
        @(posedge tck);
        #9;
        trst_n = 1'b0;
        repeat (3) @(posedge tck);
        #5;
        trst_n = 1'b1;
        start = longint'(cycle);
        while (longint'(cycle) - start < 3000) begin
            register_read(REG_STATUS, value);
            if (value[4] !== 1'b1) begin
                fail($sformatf("trst_n: STATUS %h %0d cycles after trst_n", value, longint'(cycle) - start));
                break;
            end
        end
        u_tap.shift_ir(IR_MBIST, instruction);
        u_tap.shift_dr(64'h0, 12, captured);
        if (captured[11] !== 1'b1 || captured[0] !== 1'b0) begin
            fail($sformatf("trst_n: MBIST register %b after trst_n, expected hold without start",
                           captured[11:0]));
        end
        assert_core_reset();
        hold_expected = 1'b0;
        wait_cycles(10);
        at_drive_point();
        rst_n = 1'b1;
        mbist_check_released("trst_n");

        poller_on = 1'b1;
        tags.delete();
        start_traffic(48, 2, tags);
        close_phase(tags, 60000, "traffic after rst_n ended the hold kept over trst_n");
    endtask

    // =========================================================================
    // Rate and latency of one slice
    // =========================================================================

    task automatic run_throughput();
        sgdma_scatter_list list;
        sgdma_frame        frames[$];
        sgdma_frame        frame;
        sgdma_transfer     transfer;
        longint            latency;
        longint            worst;
        longint            first_edge;
        longint            last_edge;
        bit [39:0]         address;
        real               inbound_rate;
        real               outbound_rate;
        int                skip;
        int                count;

        axi_full_rate();
        links(0, 0, 100);
        skip  = 4;
        count = 16;

        // A new tag for every frame. Inbound elements start 8 bytes before a
        // 64-byte block, so that the first burst moves as soon as one beat is in.
        for (int k = 0; k < 4 + skip + count + 1; k++) begin
            list = single_element_list(k, 0, 1'b0, 1024, 56);
            start_tag(list);
            list = single_element_list(128 + k, 1, 1'b1, 1024, 0);
            start_tag(list);
        end

        // Header latency, one frame or request at a time
        worst = 0;
        for (int k = 0; k < 4; k++) begin
            frame = send_frame(0, k, 0, 1024, 0);
            wait_traffic(3000, "inbound latency");
            wait_cycles(20);
            address = model.tag_list[k].element_address[0][39:0];
            latency = aw_first_edge.exists(address) ? aw_first_edge[address] - frame.header_edge : 9999;
            $display("%t inbound header latency %0d cycles", $realtime, latency);
            worst = (latency > worst) ? latency : worst;
            transfer = send_request(1, 128 + k, 0, 1024);
            wait_traffic(3000, "outbound latency");
            wait_cycles(20);
            address = model.tag_list[128 + k].element_address[0][39:0];
            latency = ar_first_edge.exists(address) ? ar_first_edge[address] - transfer.accept_edge : 9999;
            $display("%t outbound header latency %0d cycles", $realtime, latency);
            worst = (latency > worst) ? latency : worst;
        end

        // Both directions at once, rate over the frames after the first few
        for (int k = 4; k < 4 + skip + count + 1; k++) begin
            frames.push_back(send_frame(0, k, 0, 1024, 0));
            void'(send_request(1, 128 + k, 0, 1024));
        end
        wait_traffic(20000, "rate");
        first_edge   = frames[skip].header_edge;
        last_edge    = frames[skip + count].header_edge;
        inbound_rate = 100.0 * real'(count * 1024) / (8.0 * real'(last_edge - first_edge));
        if (tx_frame_edges[1].size() >= 4 + skip + count + 1) begin
            first_edge    = tx_frame_edges[1][4 + skip];
            last_edge     = tx_frame_edges[1][4 + skip + count];
            outbound_rate = 100.0 * real'(count * 1024) / (8.0 * real'(last_edge - first_edge));
        end else begin
            fail($sformatf("%0d outbound frames of %0d", tx_frame_edges[1].size(), 4 + skip + count + 1));
            outbound_rate = 0.0;
        end
        wait_written(5000, "rate");
        poll_logs();
        model.check_errors_seen("rate");

        $display("FIGURE inbound_rate_pct %0.1f", inbound_rate);
        $display("FIGURE outbound_rate_pct %0.1f", outbound_rate);
        $display("FIGURE header_latency_cycles %0d", worst);
        if (inbound_rate < 91.0 || outbound_rate < 91.0 || worst > 12) begin
            $display("%t note: figures outside the specification (rates of 91%% or more, latency of 12 cycles or less)",
                     $realtime);
        end
    endtask

    // =========================================================================
    // Peak workload run
    // =========================================================================

    task automatic run_workload();
        sgdma_scatter_list list;
        int                tag;
        longint            start_cycle;
        longint            end_cycle;
        longint unsigned   start_bytes;
        longint unsigned   end_bytes;
        int                frames_total;
        real               rate;

        axi_full_rate();
        links(0, 0, 100);

        // Inbound on port 0 and outbound on port 1 of every slice, four tags each
        for (int k = 0; k < 4; k++) begin
            for (int slice = 0; slice < 4; slice++) begin
                tag  = 16 * slice + k;
                list = single_element_list(tag, 2 * slice, 1'b0, 4096, 0);
                start_tag(list);
                tag  = 16 * slice + 8 + k;
                list = single_element_list(tag, 2 * slice + 1, 1'b1, 4096, 0);
                start_tag(list);
            end
        end
        for (int round = 0; round < 4; round++) begin
            for (int k = 0; k < 4; k++) begin
                for (int slice = 0; slice < 4; slice++) begin
                    void'(send_frame(2 * slice, 16 * slice + k, 1024 * round, 1024, 0));
                    void'(send_request(2 * slice + 1, 16 * slice + 8 + k, 1024 * round, 1024));
                end
            end
        end

        // Aggregate rate between the first and last eighth of the frames
        frames_total = 0;
        while (frames_total < 16) begin
            wait_cycles(4);
            frames_total = 0;
            for (int port = 0; port < PORTS; port++) begin
                frames_total += rx_frames[port] + tx_frames[port];
            end
        end
        start_cycle = longint'(cycle);
        start_bytes = axi_write_bytes + axi_read_bytes;
        $display("FIGURE workload_start_ns %0.0f", $realtime);
        while (frames_total < 112) begin
            wait_cycles(4);
            frames_total = 0;
            for (int port = 0; port < PORTS; port++) begin
                frames_total += rx_frames[port] + tx_frames[port];
            end
            if (longint'(cycle) - start_cycle > 30000) begin
                fail("workload stalled");
                break;
            end
        end
        end_cycle = longint'(cycle);
        end_bytes = axi_write_bytes + axi_read_bytes;
        $display("FIGURE workload_end_ns %0.0f", $realtime);
        rate = real'(end_bytes - start_bytes) * 8.0 / (real'(end_cycle - start_cycle) * period_ns);
        wait_traffic(20000, "workload");
        wait_written(5000, "workload");
        poll_logs();
        model.check_errors_seen("workload");
        $display("FIGURE workload_axi_rate_gbps %0.2f", rate);
    endtask

    // =========================================================================
    // MBIST start released without rst_n
    // =========================================================================

    // Not sign-off runs. MBIST starts in mid-traffic on all eight ports, and
    // once the test is under way its start level is released alone, by
    // trst_n or by a DR update, with rst_n high. No held beat, host request
    // or host write may then move until rst_n. The test is then ended as the
    // integration notes give, and traffic runs again.
    localparam int RELEASED_HOLD_CYCLES = 3000;

    task automatic expect_no_resume(int count, string what);
        for (int i = 0; i < count; i++) begin
            @(posedge clk);
            for (int port = 0; port < PORTS; port++) begin
                if (tx_valid[port] === 1'b1 && tx_ready[port] === 1'b1) begin
                    fail($sformatf("%s: drive port %0d sent a beat of tag %0d offset %0d, %0d cycles after the release began",
                                   what, port, tx_tag[port], tx_offset[port], i));
                    return;
                end
            end
            if (m_axi_awvalid === 1'b1 && m_axi_awready === 1'b1) begin
                fail($sformatf("%s: host write request to %h, %0d cycles after the release began", what,
                               m_axi_awaddr, i));
                return;
            end
            if (m_axi_wvalid === 1'b1 && m_axi_wready === 1'b1) begin
                fail($sformatf("%s: host write beat, %0d cycles after the release began", what, i));
                return;
            end
            if (m_axi_arvalid === 1'b1 && m_axi_arready === 1'b1) begin
                fail($sformatf("%s: host read request to %h, %0d cycles after the release began", what,
                               m_axi_araddr, i));
                return;
            end
        end
    endtask

    task automatic run_mbist_released(bit by_tap_reset);
        sgdma_scatter_list list;
        logic [3:0]        instruction;
        logic [63:0]       captured;
        int                tags[$];
        string             what;

        what = by_tap_reset ? "trst_n during the test" : "start cleared during the test";
        axi_random(80, 8);
        links(5, 2, 90);
        poller_on = 1'b1;

        // Tags 100 to 107, inbound on even ports in 1 KB frames, outbound on
        // odd ports with one request for the whole list
        for (int port = 0; port < PORTS; port++) begin
            list = make_list(100 + port, port, port % 2 == 1, random_lengths(3, 1000, 2000), 25, 70);
            start_tag(list);
            if (list.outbound) begin
                void'(send_request(port, list.tag, 0, list.total_length));
            end else begin
                stage_frames(port, list.tag, 0, list.total_length, 100, 0);
                send_staged_frames(port, '{list.tag});
            end
        end
        wait_cycles(200);

        // Test under way, then start released alone
        stop_poller();
        mbist_start();
        mbist_wait_hold(what);
        for (int i = 0; i < 8; i++) begin
            u_tap.shift_dr(64'h1, 12, captured);
        end
        if (captured[11] !== 1'b1 || captured[0] !== 1'b1) begin
            fail($sformatf("%s: MBIST register %b before the release", what, captured[11:0]));
        end
        hold_expected = 1'b0;
        at_drive_point();
        fork
            expect_no_resume(RELEASED_HOLD_CYCLES, what);
            if (by_tap_reset) begin
                trst_n = 1'b0;
                wait_cycles(40);
                at_drive_point();
                trst_n = 1'b1;
            end else begin
                u_tap.shift_dr(64'h0, 12, captured);
            end
        join

        // rst_n asserted, start cleared, rst_n released
        assert_core_reset();
        u_tap.shift_ir(IR_MBIST, instruction);
        u_tap.shift_dr(64'h0, 12, captured);
        at_drive_point();
        rst_n = 1'b1;
        wait_cycles(20);
        mbist_check_released(what);

        poller_on = 1'b1;
        start_traffic(112, 2, tags);
        close_phase(tags, 20000, $sformatf("traffic after %s", what));
    endtask

    // =========================================================================
    // Abort against the first beat of an outbound frame
    // =========================================================================

    // Not a sign-off run. Drive port 1 holds the last beat of a request's
    // first frame, with the second frame's data in the buffer. Its link takes
    // that beat a chosen number of cycles after the abort's register write
    // starts, which moves the second frame's first beat into the output
    // register around the cycle in which the abort reaches the port. The
    // second frame must then be dropped whole, or sent whole with error, and
    // the request's completion must follow its last beat. The first shift at
    // which the frame is dropped is found first, and the passes then sweep
    // the shifts around it, so that a change of the abort's latency moves
    // the sweep with it.
    localparam int ABORT_SHIFT_LIMIT  = 80;
    localparam int ABORT_SHIFT_BEFORE = 6;
    localparam int ABORT_SHIFT_AFTER  = 4;
    localparam int ABORT_SHIFT_PASSES = 4;

    // One beat moves on a link whose ready is otherwise held low
    task automatic step_tx_beat(int port);
        tx_ready_percent[port] = 100;
        wait_cycles(1);
        tx_ready_percent[port] = 0;
    endtask

    task automatic hold_at_last_beat(int port, string what);
        longint start;
        start = longint'(cycle);
        forever begin
            wait_cycles(1);
            if (tx_valid[port] === 1'b1 && tx_last[port] === 1'b1) begin
                break;
            end
            if (longint'(cycle) - start > 2000) begin
                fail($sformatf("%s: no last beat on drive port %0d", what, port));
                break;
            end
            step_tx_beat(port);
        end
    endtask

    // One round, which tells whether the second frame was sent
    task automatic abort_at_shift(int shift, output bit sent);
        sgdma_scatter_list list;
        sgdma_transfer     transfer;
        string             what;
        int unsigned       started;
        int unsigned       completed;

        what = $sformatf("abort against a first beat, shift %0d", shift);
        list = single_element_list(66, 1, 1'b1, 4096, 0);
        start_tag(list);
        completed = xdone_count[1];
        transfer  = send_request(1, 66, 0, 4096);
        wait_accepted(transfer);

        // First frame held at its last beat, second frame buffered
        hold_at_last_beat(1, what);
        wait_cycles(40);

        // Abort, and the last beat taken at the shift
        started = tx_frame_edges[1].size();
        fork
            abort_tag(66);
            begin
                @(posedge rp_req);
                wait_cycles(shift);
                step_tx_beat(1);
            end
        join

        // Drain, then the abort's done entry and the request's completion
        wait_cycles(20);
        tx_ready_percent[1] = 100;
        wait_dones(5000, what);
        wait_request_done(1, completed + 1, what);
        tx_ready_percent[1] = 0;
        wait_cycles(20);

        sent = (tx_frame_edges[1].size() > started);
        $display("%t %s: second frame %s", $realtime, what, sent ? "sent" : "dropped");
    endtask

    task automatic run_abort_open_frame();
        int shift;
        int boundary;
        int sends;
        int races;
        bit sent;
        bit sent_before;
        bit crossed;

        axi_full_rate();
        links(0, 0, 100);
        tx_ready_percent[1] = 0;

        // First shift with the second frame dropped
        boundary = -1;
        for (shift = 0; shift <= ABORT_SHIFT_LIMIT && boundary < 0; shift++) begin
            abort_at_shift(shift, sent);
            if (!sent) begin
                boundary = shift;
            end
        end
        if (boundary <= 0) begin
            fail($sformatf("abort against a first beat: no shift from 0 to %0d went from a sent second frame to a dropped one",
                           ABORT_SHIFT_LIMIT));
            boundary = ABORT_SHIFT_BEFORE;
        end

        // Passes around it
        sends = 0;
        races = 0;
        for (int pass = 0; pass < ABORT_SHIFT_PASSES; pass++) begin
            sent_before = 1'b0;
            crossed     = 1'b0;
            for (shift = boundary - ABORT_SHIFT_BEFORE; shift <= boundary + ABORT_SHIFT_AFTER; shift++) begin
                abort_at_shift(shift, sent);
                if (sent) begin
                    sends++;
                end
                if (sent_before && !sent) begin
                    crossed = 1'b1;
                end
                sent_before = sent;
            end
            if (crossed) begin
                races++;
            end
        end
        tx_ready_percent[1] = 100;
        poll_logs();
        model.check_errors_seen("abort against a first beat");
        $display("%t abort against a first beat: second frame first dropped at shift %0d, %0d passes over shifts %0d to %0d sent %0d second frames, %0d passes met the race",
                 $realtime, boundary, ABORT_SHIFT_PASSES, boundary - ABORT_SHIFT_BEFORE,
                 boundary + ABORT_SHIFT_AFTER, sends, races);
        if (races < ABORT_SHIFT_PASSES) begin
            fail($sformatf("abort against a first beat: %0d of %0d passes went from a sent second frame to a dropped one",
                           races, ABORT_SHIFT_PASSES));
        end
    endtask

    // =========================================================================
    // Tag commands while another port's link is stalled
    // =========================================================================

    // Not a sign-off run. Tag 40 is outbound on drive port 0, whose link takes
    // no beat for LINK_STALL_CYCLES, so its first frame waits at the port and
    // its end and abort wait for it. Ends of tags on other ports must
    // complete meanwhile, and every COMMAND write must be acknowledged in
    // time. Tags 48 to 59 are idle on drive ports 2 to 7, and each is ended
    // and then aborted, so that its abort meets its end in progress or is
    // refused after its completion.
    localparam int LINK_STALL_CYCLES  = 30000;
    localparam int COMMAND_ACK_CYCLES = 200;
    localparam int OTHER_END_CYCLES   = 4000;

    bit stalled_link_freed;

    // A late write fails the run, and the stalled link is then freed so that
    // the write can complete and the run go on
    task automatic command_in_time(int tag, int command, string what);
        bit [31:0] word;
        bit [31:0] unused;
        bit        completed;
        bit        answered;
        while (u_register_host.busy) begin
            @(posedge reg_clk);
        end
        if (command == COMMAND_ABORT) begin
            model.tag_aborted(tag);
        end
        word     = command_word(tag, bound_port(tag), 1'b0, 1'b0, command);
        answered = 1'b0;
        fork
            begin
                u_register_host.access(1'b1, REG_COMMAND, word, unused, completed, 40000);
                answered = 1'b1;
            end
            begin
                repeat (COMMAND_ACK_CYCLES) begin
                    @(posedge reg_clk);
                    if (answered) begin
                        break;
                    end
                end
                if (!answered) begin
                    fail($sformatf("%s: COMMAND write %s tag %0d not acknowledged within %0d reg_clk cycles",
                                   what, (command == COMMAND_ABORT) ? "abort" : "end", tag,
                                   COMMAND_ACK_CYCLES));
                    tx_ready_percent[0] = 100;
                    stalled_link_freed  = 1'b1;
                end
            end
        join
        if (command == COMMAND_END) begin
            model.tag_ended(tag);
        end else begin
            model.abort_requests(tag);
        end
    endtask

    // Done entries of the idle tags, which the model does not predict, are
    // counted here. An abort refused after its tag's completion is logged.
    int idle_done_entries[int];

    task automatic read_idle_dones(int limit);
        bit [31:0] value;
        bit [31:0] status;
        longint    start;
        bit        complete;
        start = longint'(cycle);
        forever begin
            register_read(REG_STATUS, status);
            while (status[1]) begin
                register_read(REG_DONE_LOG, value);
                if (!value[31]) begin
                    break;
                end
                if (idle_done_entries.exists(value[7:0])) begin
                    idle_done_entries[value[7:0]]++;
                end else begin
                    model.done_entry(value);
                end
                register_read(REG_STATUS, status);
            end
            complete = 1'b1;
            foreach (idle_done_entries[key]) begin
                complete &= (idle_done_entries[key] != 0);
            end
            if (complete || longint'(cycle) - start > limit) begin
                break;
            end
            wait_cycles(64);
        end
    endtask

    task automatic run_command_other_port();
        sgdma_scatter_list list;
        sgdma_transfer     transfer;
        int                others[$];
        int                tag;
        longint            ended;
        longint            start;
        longint            stall_start;
        int unsigned       completed;

        axi_full_rate();
        links(0, 0, 100);
        tx_ready_percent[0] = 0;
        stalled_link_freed  = 1'b0;

        // Tag 40 outbound on drive port 0, 41 and 42 idle on drive port 1,
        // 43 idle on drive port 2
        list = make_list(40, 0, 1'b1, random_lengths(2, 2000, 3000), 0, 50);
        start_tag(list);
        for (int k = 0; k < 3; k++) begin
            list = single_element_list(41 + k, (k < 2) ? 1 : 2, k < 2, 64, 0);
            start_tag(list);
        end
        others = '{41, 42, 43};
        completed = xdone_count[0];
        transfer  = send_request(0, 40, 0, model.tag_list[40].total_length);
        wait_accepted(transfer);
        stall_start = longint'(cycle);
        start       = longint'(cycle);
        while (tx_valid[0] !== 1'b1 && longint'(cycle) - start < 2000) begin
            wait_cycles(1);
        end
        if (tx_valid[0] !== 1'b1) begin
            fail("tag 40: no frame waits at drive port 0");
        end
        wait_cycles(200);

        // End and abort of tag 40, then ends on the other ports
        command_in_time(40, COMMAND_END, "end of tag 40");
        command_in_time(40, COMMAND_ABORT, "abort of tag 40 after its end");
        foreach (others[i]) begin
            command_in_time(others[i], COMMAND_END, $sformatf("end of tag %0d", others[i]));
        end
        ended = longint'(cycle);
        forever begin
            poll_logs();
            if (!model.done_expected.exists(41) && !model.done_expected.exists(42)
                && !model.done_expected.exists(43)) begin
                break;
            end
            if (longint'(cycle) - ended > OTHER_END_CYCLES) begin
                foreach (others[i]) begin
                    if (model.done_expected.exists(others[i])) begin
                        fail($sformatf("end of tag %0d on drive port %0d not in the done log within %0d cycles, with drive port 0's link stalled",
                                       others[i], bound_port(others[i]), OTHER_END_CYCLES));
                    end
                end
                break;
            end
            wait_cycles(64);
        end
        $display("%t ends on other ports: done log read %0d cycles after the ends were written",
                 $realtime, longint'(cycle) - ended);

        // Twelve idle tags ended and aborted in turn, done log left unread
        for (int port = 2; port < PORTS; port++) begin
            for (int k = 0; k < 2; k++) begin
                tag  = 48 + 2 * (port - 2) + k;
                list = single_element_list(tag, port, k == 1, 64, 0);
                start_tag(list);
                idle_done_entries[tag] = 0;
                model.expect_error(CAUSE_TAG_STATE, port, tag, 1'b0);
            end
        end
        foreach (idle_done_entries[key]) begin
            tag = key;
            command_in_time(tag, COMMAND_END, $sformatf("end of idle tag %0d", tag));
            model.done_expected.delete(tag);
            command_in_time(tag, COMMAND_ABORT, $sformatf("abort of idle tag %0d after its end", tag));
            model.done_expected.delete(256 + tag);
        end
        read_idle_dones(OTHER_END_CYCLES);
        foreach (idle_done_entries[key]) begin
            if (idle_done_entries[key] != 1) begin
                fail($sformatf("idle tag %0d on drive port %0d: %0d done log entries within %0d cycles, expected one",
                               key, bound_port(key), idle_done_entries[key], OTHER_END_CYCLES));
            end
        end

        // Link of drive port 0 freed after the stall
        while (longint'(cycle) - stall_start < LINK_STALL_CYCLES && !stalled_link_freed) begin
            wait_cycles(64);
        end
        tx_ready_percent[0] = 100;
        wait_request_done(0, completed + 1, "tag 40 after the stall");
        wait_dones(5000, "tag 40 after the stall");
        poll_logs();
        model.check_errors_seen("tag commands while another port's link is stalled");
    endtask

    // =========================================================================
    // MBIST status with a failing SRAM
    // =========================================================================

    // Not a sign-off run, and only meaningful in the fault case build, whose
    // probe sticks one cell of slice 2's frame buffer at 1 and checks the
    // order of done and fail at every engine. The DR is captured as the
    // integration notes give, and every capture that shows an engine's done
    // must show that engine's final fail.
    localparam int          STUCK_ENGINE = 2;
    localparam logic [4:0]  STUCK_FAILS  = 5'b00100;

    task automatic run_mbist_status_order();
        logic [63:0] captured;
        int          tags[$];
        int          captures;
        longint      start;
        string       what;

        what = "failing SRAM";
        axi_random(80, 8);
        links(5, 2, 90);
        wait_cycles(2);
        if (!mbist_probe_bound) begin
            fail("failing SRAM: the probe file is not in this build, so no SRAM fails and no order is checked");
        end

        // Test with one cell stuck
        mbist_stuck_cell = 1'b1;
        mbist_start();
        mbist_wait_hold(what);
        captures = 0;
        start    = longint'(cycle);
        forever begin
            u_tap.shift_dr(64'h1, 12, captured);
            captures++;
            for (int engine = 0; engine < 5; engine++) begin
                if (captured[1 + engine] === 1'b1 && captured[6 + engine] !== STUCK_FAILS[engine]) begin
                    fail($sformatf("%s: capture %0d shows engine %0d done with fail %b, expected %b (register %b)",
                                   what, captures, engine, captured[6 + engine], STUCK_FAILS[engine],
                                   captured[11:0]));
                end
            end
            if (captured[5:1] === 5'b11111) begin
                break;
            end
            if (longint'(cycle) - start > 20000) begin
                fail($sformatf("%s: MBIST done bits %b after %0d cycles", what, captured[5:1],
                               longint'(cycle) - start));
                break;
            end
        end
        if (captured[10:6] !== STUCK_FAILS || captured[11] !== 1'b1) begin
            fail($sformatf("%s: MBIST register %b, expected fail bits %b with the hold", what,
                           captured[11:0], STUCK_FAILS));
        end
        if (mbist_done_rises != 5) begin
            fail($sformatf("%s: the probe saw %0d of 5 engines raise done", what, mbist_done_rises));
        end
        $display("%t %s: MBIST done after %0d cycles and %0d captures, register %b", $realtime, what,
                 longint'(cycle) - start, captures, captured[11:0]);
        mbist_stuck_cell = 1'b0;

        // rst_n asserted, start cleared, rst_n released
        assert_core_reset();
        hold_expected = 1'b0;
        u_tap.shift_dr(64'h0, 12, captured);
        at_drive_point();
        rst_n = 1'b1;
        wait_cycles(20);
        mbist_check_released(what);

        poller_on = 1'b1;
        start_traffic(112, 2, tags);
        close_phase(tags, 20000, "traffic after MBIST with a failing SRAM");
    endtask

    // =========================================================================
    // Run selection
    // =========================================================================

    initial begin
        string     test;
        bit [63:0] seed;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if (!$value$plusargs("test=%s", test)) begin
            test = "inbound";
        end
        model         = new(seed);
        poller_active = 1'b0;
        staging_known = '{default: 1'b0};
        $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
        power_on_reset();

        // Watchdog at about twice a passing run's length
        case (test)
            "inbound":     watchdog_cycles = 25000;
            "outbound":    watchdog_cycles = 25000;
            "reorder":     watchdog_cycles = 32000;
            "tracker":     watchdog_cycles = 50000;
            "held_walk":   watchdog_cycles = 5000;
            "discarded_lookup": watchdog_cycles = 5000;
            "discarded_lookup_other_tag": watchdog_cycles = 5000;
            "mbist_tap_reset": watchdog_cycles = 16000;
            "mbist_start_cleared": watchdog_cycles = 16000;
            "abort_open_frame": watchdog_cycles = 120000;
            "command_other_port": watchdog_cycles = 60000;
            "mbist_status_order": watchdog_cycles = 16000;
            "release":     watchdog_cycles = 20000;
            "end_abort":   watchdog_cycles = 40000;
            "errors":      watchdog_cycles = 20000;
            "reset_core":  watchdog_cycles = 20000;
            "reset_port":  watchdog_cycles = 20000;
            "registers":   watchdog_cycles = 30000;
            "mbist":       watchdog_cycles = 40000;
            "throughput":  watchdog_cycles = 20000;
            "workload":    watchdog_cycles = 20000;
            default:       watchdog_cycles = 1000;
        endcase

        case (test)
            "inbound":     run_inbound();
            "outbound":    run_outbound();
            "reorder":     run_reorder();
            "tracker":     begin
                run_tracker();
                run_release();
            end
            "release":     run_release();
            "held_walk":   run_held_walk();
            "discarded_lookup": run_discarded_lookup(1'b0);
            "discarded_lookup_other_tag": run_discarded_lookup(1'b1);
            "mbist_tap_reset": run_mbist_released(1'b1);
            "mbist_start_cleared": run_mbist_released(1'b0);
            "abort_open_frame": run_abort_open_frame();
            "command_other_port": run_command_other_port();
            "mbist_status_order": run_mbist_status_order();
            "end_abort":   run_end_abort();
            "errors":      run_errors();
            "reset_core":  run_reset_core();
            "reset_port":  run_reset_port();
            "registers":   run_registers();
            "mbist":       run_mbist();
            "throughput":  run_throughput();
            "workload":    run_workload();
            default:       fail($sformatf("no run named %s", test));
        endcase
        finish_run();
    end

endmodule
