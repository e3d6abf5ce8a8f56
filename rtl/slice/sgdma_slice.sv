// =============================================================================
// sgdma_slice.sv
// Hardened slice: two drive ports, frame buffers, tracker
// =============================================================================

module sgdma_slice #(
    parameter int TRACKER_DEPTH = 8
) (
    input  logic        clk,
    input  logic        rst_n,

    // Scan and MBIST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out,
    input  logic        mbist_start,
    output logic        mbist_done,
    output logic        mbist_fail,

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

    // Host write channel
    output logic        hw_req_valid,
    input  logic        hw_req_ready,
    output logic [39:0] hw_req_addr,
    output logic [6:0]  hw_req_bytes,
    output logic        hw_req_port,
    output logic [7:0]  hw_req_tag,
    output logic        hw_dat_valid,
    input  logic        hw_dat_ready,
    output logic [63:0] hw_dat_data,
    output logic [7:0]  hw_dat_strb,
    output logic        hw_dat_last,
    input  logic        hw_rsp_valid,
    input  logic        hw_rsp_port,
    input  logic [7:0]  hw_rsp_tag,
    input  logic        hw_rsp_error,

    // Host read channel
    output logic        hr_req_valid,
    input  logic        hr_req_ready,
    output logic [39:0] hr_req_addr,
    output logic [6:0]  hr_req_bytes,
    output logic        hr_req_port,
    output logic [7:0]  hr_req_tag,
    input  logic        hr_dat_valid,
    input  logic [63:0] hr_dat_data,
    input  logic        hr_dat_last,
    input  logic        hr_dat_error,
    input  logic        hr_dat_port,

    // Element channel: walk and retire requests
    output logic        el_req_valid,
    input  logic        el_req_ready,
    output logic [1:0]  el_req_op,
    output logic [7:0]  el_req_tag,
    output logic [1:0]  el_req_gen,
    output logic        el_req_gen_known,
    output logic        el_req_port,
    output logic        el_req_dir,
    output logic [31:0] el_req_offset,
    output logic        el_req_held,

    // Element channel: element responses
    input  logic        el_rsp_valid,
    output logic        el_rsp_ready,
    input  logic [7:0]  el_rsp_tag,
    input  logic [1:0]  el_rsp_gen,
    input  logic        el_rsp_port,
    input  logic [31:0] el_rsp_start,
    input  logic [31:0] el_rsp_end,
    input  logic [39:0] el_rsp_addr,
    input  logic        el_rsp_current,
    input  logic        el_rsp_last,
    input  logic        el_rsp_error,

    // Element channel: tag end and abort
    input  logic        el_cmd_valid,
    output logic        el_cmd_ready,
    input  logic [7:0]  el_cmd_tag,
    input  logic        el_cmd_port,
    input  logic        el_cmd_abort,
    output logic        el_ack_valid,
    input  logic        el_ack_ready,
    output logic [7:0]  el_ack_tag,
    output logic        el_ack_port,

    // Error reports to the top's log
    output logic        err_valid,
    input  logic        err_ready,
    output logic [7:0]  err_tag,
    output logic [3:0]  err_cause,
    output logic        err_port
);

    localparam int PORTS = 2;

    // =========================================================================
    // Drive ports as arrays
    // =========================================================================

    logic [1:0]       rx_valid;
    logic [1:0]       rx_ready;
    logic [1:0][63:0] rx_data;
    logic [1:0]       rx_last;
    logic [1:0][7:0]  rx_tag;
    logic [1:0][31:0] rx_offset;
    logic [1:0][10:0] rx_length;

    logic [1:0]       tx_valid;
    logic [1:0]       tx_ready;
    logic [1:0][63:0] tx_data;
    logic [1:0]       tx_last;
    logic [1:0][7:0]  tx_tag;
    logic [1:0][31:0] tx_offset;
    logic [1:0][10:0] tx_length;
    logic [1:0]       tx_error;

    logic [1:0]       xfer_valid;
    logic [1:0]       xfer_ready;
    logic [1:0][7:0]  xfer_tag;
    logic [1:0][31:0] xfer_offset;
    logic [1:0][31:0] xfer_length;
    logic [1:0]       xdone_valid;
    logic [1:0][7:0]  xdone_tag;
    logic [1:0]       xdone_error;

    assign rx_valid    = {dp1_rx_valid, dp0_rx_valid};
    assign rx_data     = {dp1_rx_data, dp0_rx_data};
    assign rx_last     = {dp1_rx_last, dp0_rx_last};
    assign rx_tag      = {dp1_rx_tag, dp0_rx_tag};
    assign rx_offset   = {dp1_rx_offset, dp0_rx_offset};
    assign rx_length   = {dp1_rx_length, dp0_rx_length};
    assign tx_ready    = {dp1_tx_ready, dp0_tx_ready};
    assign xfer_valid  = {dp1_xfer_valid, dp0_xfer_valid};
    assign xfer_tag    = {dp1_xfer_tag, dp0_xfer_tag};
    assign xfer_offset = {dp1_xfer_offset, dp0_xfer_offset};
    assign xfer_length = {dp1_xfer_length, dp0_xfer_length};

    assign dp0_rx_ready    = rx_ready[0];
    assign dp0_tx_valid    = tx_valid[0];
    assign dp0_tx_data     = tx_data[0];
    assign dp0_tx_last     = tx_last[0];
    assign dp0_tx_tag      = tx_tag[0];
    assign dp0_tx_offset   = tx_offset[0];
    assign dp0_tx_length   = tx_length[0];
    assign dp0_tx_error    = tx_error[0];
    assign dp0_xfer_ready  = xfer_ready[0];
    assign dp0_xdone_valid = xdone_valid[0];
    assign dp0_xdone_tag   = xdone_tag[0];
    assign dp0_xdone_error = xdone_error[0];

    assign dp1_rx_ready    = rx_ready[1];
    assign dp1_tx_valid    = tx_valid[1];
    assign dp1_tx_data     = tx_data[1];
    assign dp1_tx_last     = tx_last[1];
    assign dp1_tx_tag      = tx_tag[1];
    assign dp1_tx_offset   = tx_offset[1];
    assign dp1_tx_length   = tx_length[1];
    assign dp1_tx_error    = tx_error[1];
    assign dp1_xfer_ready  = xfer_ready[1];
    assign dp1_xdone_valid = xdone_valid[1];
    assign dp1_xdone_tag   = xdone_tag[1];
    assign dp1_xdone_error = xdone_error[1];

    // =========================================================================
    // Memory test
    // =========================================================================

    logic         start_q;
    logic         core_hold;
    logic         core_idle;
    logic         quiet;
    logic         test_done;
    logic         test_fail;
    logic         bist_en;
    logic [3:0]   bist_a_enable;
    logic         bist_a_write;
    logic [7:0]   bist_a_addr;
    logic [31:0]  bist_a_wdata;
    logic [3:0]   bist_b_enable;
    logic [7:0]   bist_b_addr;
    logic [127:0] bist_rdata;

    logic [1:0] inbound_idle;
    logic [1:0] outbound_idle;
    logic       host_idle;
    logic       hold_settled;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q      <= 1'b0;
            mbist_done   <= 1'b0;
            mbist_fail   <= 1'b0;
            hold_settled <= 1'b0;
        end else begin
            start_q      <= mbist_start;
            mbist_done   <= test_done;
            mbist_fail   <= test_fail;
            hold_settled <= core_hold;
        end
    end

    // The drive port readys are flops, so they are low from the second cycle
    // of the hold. The buffers are quiet from then on, once no host transfer
    // is owed.
    assign core_idle = hold_settled && host_idle && (&inbound_idle) && (&outbound_idle);
    assign quiet     = core_hold && core_idle;

    sgdma_mbist #(
        .MEMS     (4),
        .WIDTH    (32),
        .TWO_PORT (1'b1)
    ) u_mbist (
        .clk       (clk),
        .rst_n     (rst_n),
        .start     (start_q),
        .core_idle (core_idle),
        .core_hold (core_hold),
        .done      (test_done),
        .fail      (test_fail),
        .bist_en   (bist_en),
        .a_enable  (bist_a_enable),
        .a_write   (bist_a_write),
        .a_addr    (bist_a_addr),
        .a_wdata   (bist_a_wdata),
        .b_enable  (bist_b_enable),
        .b_addr    (bist_b_addr),
        .rdata     (bist_rdata)
    );

    // Scan chains are stitched after synthesis
    assign scan_out = 4'd0;

    // =========================================================================
    // Per-port units
    // =========================================================================

    // Host interface side
    logic [1:0]          write_burst_valid;
    logic [1:0][39:0]    write_burst_addr;
    logic [1:0][6:0]     write_burst_bytes;
    logic [1:0][7:0]     write_burst_tag;
    logic [1:0]          write_burst_slot;
    logic [1:0][9:0]     write_burst_position;
    logic [1:0]          write_burst_continues;
    logic [1:0]          write_burst_grant;
    logic [1:0]          write_response;
    logic [1:0]          host_buffer_read;
    logic [7:0]          host_buffer_read_addr;
    logic [1:0]          host_buffer_read_grant;
    logic [1:0][63:0]    host_buffer_read_data;
    logic [1:0]          read_burst_valid;
    logic [1:0][39:0]    read_burst_addr;
    logic [1:0][6:0]     read_burst_bytes;
    logic [1:0][7:0]     read_burst_tag;
    logic [1:0]          read_burst_grant;
    logic [1:0]          read_data_valid;
    logic [63:0]         read_data;
    logic                read_data_error;
    logic [1:0]          walk_valid;
    logic [1:0][7:0]     walk_tag;
    logic [1:0][1:0]     walk_gen;
    logic [1:0]          walk_gen_known;
    logic [1:0]          walk_dir;
    logic [1:0][31:0]    walk_offset;
    logic [1:0]          walk_held;
    logic [1:0]          walk_grant;
    logic [1:0][1:0]     walk_busy;
    logic [1:0]          retire_valid;
    logic [1:0][7:0]     retire_tag;
    logic [1:0][1:0]     retire_gen;
    logic [1:0][31:0]    retire_offset;
    logic [1:0]          retire_ready;
    logic [1:0]          rsp_valid;
    logic [7:0]          rsp_tag;
    logic [1:0]          rsp_gen;
    logic [31:0]         rsp_start;
    logic [31:0]         rsp_end;
    logic [39:0]         rsp_addr;
    logic                rsp_current;
    logic                rsp_last;
    logic                rsp_error;
    logic [1:0]          rsp_take;
    logic [1:0]          command_valid;
    logic [7:0]          command_tag;
    logic                command_abort;
    logic [1:0]          command_take;
    logic [1:0]          ack_valid;
    logic [1:0][7:0]     ack_tag;
    logic [1:0]          ack_ready;
    logic [1:0]          tag_closing;
    logic [5:0]          error_valid;
    logic [5:0][7:0]     error_tag;
    logic [5:0][3:0]     error_cause;
    logic [5:0]          error_ready;

    for (genvar p = 0; p < PORTS; p++) begin : g_port

        // Frame buffer
        logic        link_write;
        logic [7:0]  link_write_addr;
        logic [63:0] link_write_data;
        logic        link_read;
        logic [7:0]  link_read_addr;
        logic        link_read_grant;
        logic [63:0] link_read_data;
        logic        fill_write;
        logic [7:0]  fill_write_addr;
        logic [63:0] fill_write_data;

        sgdma_frame_buffer u_buffer (
            .clk           (clk),
            .quiet         (quiet),
            .a_write       (link_write),
            .a_write_addr  (link_write_addr),
            .a_write_data  (link_write_data),
            .a_read        (link_read),
            .a_read_addr   (link_read_addr),
            .a_read_grant  (link_read_grant),
            .a_read_data   (link_read_data),
            .b_write       (fill_write),
            .b_write_addr  (fill_write_addr),
            .b_write_data  (fill_write_data),
            .b_read        (host_buffer_read[p]),
            .b_read_addr   (host_buffer_read_addr),
            .b_read_grant  (host_buffer_read_grant[p]),
            .b_read_data   (host_buffer_read_data[p]),
            .bist_en       (bist_en),
            .bist_a_enable (bist_a_enable[2*p +: 2]),
            .bist_a_write  (bist_a_write),
            .bist_a_addr   (bist_a_addr),
            .bist_a_wdata  (bist_a_wdata),
            .bist_b_enable (bist_b_enable[2*p +: 2]),
            .bist_b_addr   (bist_b_addr),
            .bist_b_rdata  (bist_rdata[64*p +: 64])
        );

        // Tracker clients: 0 inbound, 1 outbound
        logic [1:0]       lookup_valid;
        logic [1:0][7:0]  lookup_tag;
        logic [1:0][31:0] lookup_offset;
        logic [1:0][10:0] lookup_limit;
        logic [1:0]       lookup_grant;
        logic [1:0]       lookup_retry;
        logic [1:0]       lookup_walked;
        logic [1:0]       lookup_busy;
        logic [1:0]       result_valid;
        logic             result_error;
        logic [39:0]      result_host;
        logic [10:0]      result_remaining;
        logic             result_covered;
        logic [1:0]       abandon;
        logic [1:0]       stuck;

        // Tag command in progress
        logic       command_active;
        logic       command_is_abort;
        logic [7:0] command_current;
        logic       invalidate_valid;
        logic       invalidate_done;
        logic [1:0] command_busy;

        // Slot pool
        logic       out_alloc_request;
        logic       out_alloc_early;
        logic       out_alloc_grant;
        logic       out_alloc_slot;
        logic [1:0] out_release;
        logic [1:0] slot_waiting;

        sgdma_reorder_tracker #(
            .DEPTH (TRACKER_DEPTH)
        ) u_tracker (
            .clk              (clk),
            .rst_n            (rst_n),
            .scan_en          (scan_en),
            .lookup_valid     (lookup_valid),
            .lookup_tag       (lookup_tag),
            .lookup_offset    (lookup_offset),
            .lookup_limit     (lookup_limit),
            .lookup_grant     (lookup_grant),
            .lookup_retry     (lookup_retry),
            .lookup_walked    (lookup_walked),
            .lookup_busy      (lookup_busy),
            .result_valid     (result_valid),
            .result_error     (result_error),
            .result_host      (result_host),
            .result_remaining (result_remaining),
            .result_covered   (result_covered),
            .walk_valid       (walk_valid[p]),
            .walk_tag         (walk_tag[p]),
            .walk_gen         (walk_gen[p]),
            .walk_gen_known   (walk_gen_known[p]),
            .walk_dir         (walk_dir[p]),
            .walk_offset      (walk_offset[p]),
            .walk_held        (walk_held[p]),
            .walk_grant       (walk_grant[p]),
            .walk_busy        (walk_busy[p]),
            .retire_valid     (retire_valid[p]),
            .retire_tag       (retire_tag[p]),
            .retire_gen       (retire_gen[p]),
            .retire_offset    (retire_offset[p]),
            .retire_ready     (retire_ready[p]),
            .rsp_valid        (rsp_valid[p]),
            .rsp_tag          (rsp_tag),
            .rsp_gen          (rsp_gen),
            .rsp_start        (rsp_start),
            .rsp_end          (rsp_end),
            .rsp_addr         (rsp_addr),
            .rsp_current      (rsp_current),
            .rsp_last         (rsp_last),
            .rsp_error        (rsp_error),
            .rsp_take         (rsp_take[p]),
            .invalidate_valid (invalidate_valid),
            .invalidate_tag   (command_current),
            .invalidate_done  (invalidate_done),
            .abort_active     (command_active && command_is_abort),
            .abandon          (abandon),
            .client_stuck     (stuck),
            .replaced_valid   (error_valid[3*p+2]),
            .replaced_tag     (error_tag[3*p+2]),
            .replaced_ready   (error_ready[3*p+2])
        );

        assign error_cause[3*p]   = sgdma_pkg::ERR_FRAME_LEN;
        assign error_cause[3*p+1] = sgdma_pkg::ERR_FRAME_LEN;
        assign error_cause[3*p+2] = sgdma_pkg::ERR_REPLACED;

        sgdma_inbound u_inbound (
            .clk               (clk),
            .rst_n             (rst_n),
            .scan_en           (scan_en),
            .hold              (core_hold),
            .rx_valid          (rx_valid[p]),
            .rx_ready          (rx_ready[p]),
            .rx_data           (rx_data[p]),
            .rx_last           (rx_last[p]),
            .rx_tag            (rx_tag[p]),
            .rx_offset         (rx_offset[p]),
            .rx_length         (rx_length[p]),
            .buffer_write      (link_write),
            .buffer_write_addr (link_write_addr),
            .buffer_write_data (link_write_data),
            .out_alloc_request (out_alloc_request),
            .out_alloc_early   (out_alloc_early),
            .out_alloc_grant   (out_alloc_grant),
            .out_alloc_slot    (out_alloc_slot),
            .out_release       (out_release),
            .slot_waiting      (slot_waiting),
            .lookup_valid      (lookup_valid[0]),
            .lookup_tag        (lookup_tag[0]),
            .lookup_offset     (lookup_offset[0]),
            .lookup_limit      (lookup_limit[0]),
            .lookup_grant      (lookup_grant[0]),
            .lookup_retry      (lookup_retry[0]),
            .lookup_walked     (lookup_walked[0]),
            .lookup_busy       (lookup_busy[0]),
            .result_valid      (result_valid[0]),
            .result_error      (result_error),
            .result_host       (result_host),
            .result_remaining  (result_remaining),
            .result_covered    (result_covered),
            .abandon           (abandon[0]),
            .stuck             (stuck[0]),
            .burst_valid       (write_burst_valid[p]),
            .burst_addr        (write_burst_addr[p]),
            .burst_bytes       (write_burst_bytes[p]),
            .burst_tag         (write_burst_tag[p]),
            .burst_slot        (write_burst_slot[p]),
            .burst_position    (write_burst_position[p]),
            .burst_continues   (write_burst_continues[p]),
            .burst_grant       (write_burst_grant[p]),
            .write_response    (write_response[p]),
            .command_active    (command_active),
            .command_abort     (command_is_abort),
            .command_tag       (command_current),
            .command_busy      (command_busy[0]),
            .error_valid       (error_valid[3*p]),
            .error_tag         (error_tag[3*p]),
            .error_ready       (error_ready[3*p]),
            .host_idle         (inbound_idle[p])
        );

        sgdma_frame_splitter u_splitter (
            .clk               (clk),
            .rst_n             (rst_n),
            .scan_en           (scan_en),
            .hold              (core_hold),
            .xfer_valid        (xfer_valid[p]),
            .xfer_ready        (xfer_ready[p]),
            .xfer_tag          (xfer_tag[p]),
            .xfer_offset       (xfer_offset[p]),
            .xfer_length       (xfer_length[p]),
            .xdone_valid       (xdone_valid[p]),
            .xdone_tag         (xdone_tag[p]),
            .xdone_error       (xdone_error[p]),
            .tx_valid          (tx_valid[p]),
            .tx_ready          (tx_ready[p]),
            .tx_data           (tx_data[p]),
            .tx_last           (tx_last[p]),
            .tx_tag            (tx_tag[p]),
            .tx_offset         (tx_offset[p]),
            .tx_length         (tx_length[p]),
            .tx_error          (tx_error[p]),
            .alloc_request     (out_alloc_request),
            .alloc_early       (out_alloc_early),
            .alloc_grant       (out_alloc_grant),
            .alloc_slot        (out_alloc_slot),
            .release_slot      (out_release),
            .slot_waiting      (slot_waiting),
            .lookup_valid      (lookup_valid[1]),
            .lookup_tag        (lookup_tag[1]),
            .lookup_offset     (lookup_offset[1]),
            .lookup_limit      (lookup_limit[1]),
            .lookup_grant      (lookup_grant[1]),
            .lookup_retry      (lookup_retry[1]),
            .lookup_walked     (lookup_walked[1]),
            .lookup_busy       (lookup_busy[1]),
            .result_valid      (result_valid[1]),
            .result_error      (result_error),
            .result_host       (result_host),
            .result_remaining  (result_remaining),
            .result_covered    (result_covered),
            .abandon           (abandon[1]),
            .stuck             (stuck[1]),
            .burst_valid       (read_burst_valid[p]),
            .burst_addr        (read_burst_addr[p]),
            .burst_bytes       (read_burst_bytes[p]),
            .burst_tag         (read_burst_tag[p]),
            .burst_grant       (read_burst_grant[p]),
            .read_valid        (read_data_valid[p]),
            .read_data         (read_data),
            .read_error        (read_data_error),
            .buffer_read       (link_read),
            .buffer_read_addr  (link_read_addr),
            .buffer_read_grant (link_read_grant),
            .buffer_read_data  (link_read_data),
            .buffer_write      (fill_write),
            .buffer_write_addr (fill_write_addr),
            .buffer_write_data (fill_write_data),
            .command_active    (command_active),
            .command_abort     (command_is_abort),
            .command_tag       (command_current),
            .command_busy      (command_busy[1]),
            .error_valid       (error_valid[3*p+1]),
            .error_tag         (error_tag[3*p+1]),
            .error_ready       (error_ready[3*p+1]),
            .host_idle         (outbound_idle[p])
        );

        sgdma_tag_control u_tag_control (
            .clk              (clk),
            .rst_n            (rst_n),
            .command_valid    (command_valid[p]),
            .command_tag      (command_tag),
            .command_abort    (command_abort),
            .command_take     (command_take[p]),
            .active           (command_active),
            .abort            (command_is_abort),
            .tag              (command_current),
            .busy             (|command_busy),
            .closing          (tag_closing[p]),
            .invalidate_valid (invalidate_valid),
            .invalidate_done  (invalidate_done),
            .ack_valid        (ack_valid[p]),
            .ack_ready        (ack_ready[p])
        );

        assign ack_tag[p] = command_current;

    end

    // =========================================================================
    // Host side
    // =========================================================================

    sgdma_slice_host_if u_host_if (
        .clk                   (clk),
        .rst_n                 (rst_n),
        .scan_en               (scan_en),
        .hold                  (core_hold),
        .hw_req_valid          (hw_req_valid),
        .hw_req_ready          (hw_req_ready),
        .hw_req_addr           (hw_req_addr),
        .hw_req_bytes          (hw_req_bytes),
        .hw_req_port           (hw_req_port),
        .hw_req_tag            (hw_req_tag),
        .hw_dat_valid          (hw_dat_valid),
        .hw_dat_ready          (hw_dat_ready),
        .hw_dat_data           (hw_dat_data),
        .hw_dat_strb           (hw_dat_strb),
        .hw_dat_last           (hw_dat_last),
        .hw_rsp_valid          (hw_rsp_valid),
        .hw_rsp_port           (hw_rsp_port),
        .hw_rsp_tag            (hw_rsp_tag),
        .hw_rsp_error          (hw_rsp_error),
        .hr_req_valid          (hr_req_valid),
        .hr_req_ready          (hr_req_ready),
        .hr_req_addr           (hr_req_addr),
        .hr_req_bytes          (hr_req_bytes),
        .hr_req_port           (hr_req_port),
        .hr_req_tag            (hr_req_tag),
        .hr_dat_valid          (hr_dat_valid),
        .hr_dat_data           (hr_dat_data),
        .hr_dat_last           (hr_dat_last),
        .hr_dat_error          (hr_dat_error),
        .hr_dat_port           (hr_dat_port),
        .el_req_valid          (el_req_valid),
        .el_req_ready          (el_req_ready),
        .el_req_op             (el_req_op),
        .el_req_tag            (el_req_tag),
        .el_req_gen            (el_req_gen),
        .el_req_gen_known      (el_req_gen_known),
        .el_req_port           (el_req_port),
        .el_req_dir            (el_req_dir),
        .el_req_offset         (el_req_offset),
        .el_req_held           (el_req_held),
        .el_rsp_valid          (el_rsp_valid),
        .el_rsp_ready          (el_rsp_ready),
        .el_rsp_tag            (el_rsp_tag),
        .el_rsp_gen            (el_rsp_gen),
        .el_rsp_port           (el_rsp_port),
        .el_rsp_start          (el_rsp_start),
        .el_rsp_end            (el_rsp_end),
        .el_rsp_addr           (el_rsp_addr),
        .el_rsp_current        (el_rsp_current),
        .el_rsp_last           (el_rsp_last),
        .el_rsp_error          (el_rsp_error),
        .el_cmd_valid          (el_cmd_valid),
        .el_cmd_ready          (el_cmd_ready),
        .el_cmd_tag            (el_cmd_tag),
        .el_cmd_port           (el_cmd_port),
        .el_cmd_abort          (el_cmd_abort),
        .el_ack_valid          (el_ack_valid),
        .el_ack_ready          (el_ack_ready),
        .el_ack_tag            (el_ack_tag),
        .el_ack_port           (el_ack_port),
        .err_valid             (err_valid),
        .err_ready             (err_ready),
        .err_tag               (err_tag),
        .err_cause             (err_cause),
        .err_port              (err_port),
        .write_burst_valid     (write_burst_valid),
        .write_burst_addr      (write_burst_addr),
        .write_burst_bytes     (write_burst_bytes),
        .write_burst_tag       (write_burst_tag),
        .write_burst_slot      (write_burst_slot),
        .write_burst_position  (write_burst_position),
        .write_burst_continues (write_burst_continues),
        .write_burst_grant     (write_burst_grant),
        .write_response        (write_response),
        .buffer_read           (host_buffer_read),
        .buffer_read_addr      (host_buffer_read_addr),
        .buffer_read_grant     (host_buffer_read_grant),
        .buffer_read_data      (host_buffer_read_data),
        .read_burst_valid      (read_burst_valid),
        .read_burst_addr       (read_burst_addr),
        .read_burst_bytes      (read_burst_bytes),
        .read_burst_tag        (read_burst_tag),
        .read_burst_grant      (read_burst_grant),
        .read_data_valid       (read_data_valid),
        .read_data             (read_data),
        .read_data_error       (read_data_error),
        .walk_valid            (walk_valid),
        .walk_tag              (walk_tag),
        .walk_gen              (walk_gen),
        .walk_gen_known        (walk_gen_known),
        .walk_dir              (walk_dir),
        .walk_offset           (walk_offset),
        .walk_held             (walk_held),
        .walk_grant            (walk_grant),
        .walk_busy             (walk_busy),
        .retire_valid          (retire_valid),
        .retire_tag            (retire_tag),
        .retire_gen            (retire_gen),
        .retire_offset         (retire_offset),
        .retire_ready          (retire_ready),
        .rsp_valid             (rsp_valid),
        .rsp_tag               (rsp_tag),
        .rsp_gen               (rsp_gen),
        .rsp_start             (rsp_start),
        .rsp_end               (rsp_end),
        .rsp_addr              (rsp_addr),
        .rsp_current           (rsp_current),
        .rsp_last              (rsp_last),
        .rsp_error             (rsp_error),
        .rsp_take              (rsp_take),
        .command_valid         (command_valid),
        .command_tag           (command_tag),
        .command_abort         (command_abort),
        .command_take          (command_take),
        .ack_valid             (ack_valid),
        .ack_tag               (ack_tag),
        .ack_ready             (ack_ready),
        .tag_closing           (tag_closing),
        .error_valid           (error_valid),
        .error_tag             (error_tag),
        .error_cause           (error_cause),
        .error_ready           (error_ready),
        .host_idle             (host_idle)
    );

endmodule
