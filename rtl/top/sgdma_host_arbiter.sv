// =============================================================================
// sgdma_host_arbiter.sv
// AXI4 manager shared by the slices and fetcher
// =============================================================================

module sgdma_host_arbiter
    import sgdma_pkg::*;
(
    input  logic              clk,
    input  logic              rst_n,
    input  logic              scan_en,
    output logic              idle,

    // Host write channel, one lane per slice
    input  logic [3:0]        hw_req_valid,
    output logic [3:0]        hw_req_ready,
    input  logic [3:0][39:0]  hw_req_addr,
    input  logic [3:0][6:0]   hw_req_bytes,
    input  logic [3:0]        hw_req_port,
    input  logic [3:0][7:0]   hw_req_tag,
    input  logic [3:0]        hw_dat_valid,
    output logic [3:0]        hw_dat_ready,
    input  logic [3:0][63:0]  hw_dat_data,
    input  logic [3:0][7:0]   hw_dat_strb,
    input  logic [3:0]        hw_dat_last,
    output logic [3:0]        hw_rsp_valid,
    output logic [3:0]        hw_rsp_port,
    output logic [3:0][7:0]   hw_rsp_tag,
    output logic [3:0]        hw_rsp_error,

    // Host read channel, one lane per slice
    input  logic [3:0]        hr_req_valid,
    output logic [3:0]        hr_req_ready,
    input  logic [3:0][39:0]  hr_req_addr,
    input  logic [3:0][6:0]   hr_req_bytes,
    input  logic [3:0]        hr_req_port,
    input  logic [3:0][7:0]   hr_req_tag,
    output logic [3:0]        hr_dat_valid,
    output logic [3:0][63:0]  hr_dat_data,
    output logic [3:0]        hr_dat_last,
    output logic [3:0]        hr_dat_error,
    output logic [3:0]        hr_dat_port,

    // Element reads
    input  logic              fetch_valid,
    output logic              fetch_ready,
    input  logic [39:4]       fetch_addr,
    output logic              fetch_data_valid,
    output logic [97:0]       fetch_data,
    output logic              fetch_error,

    // Response errors for the log
    output logic              write_error_valid,
    output logic [7:0]        write_error_tag,
    output logic [2:0]        write_error_port,
    output logic              read_error_valid,
    output logic [7:0]        read_error_tag,
    output logic [2:0]        read_error_port,

    // AXI4 manager
    output logic [2:0]        m_axi_awid,
    output logic [39:0]       m_axi_awaddr,
    output logic [7:0]        m_axi_awlen,
    output logic [2:0]        m_axi_awsize,
    output logic [1:0]        m_axi_awburst,
    output logic              m_axi_awvalid,
    input  logic              m_axi_awready,
    output logic [127:0]      m_axi_wdata,
    output logic [15:0]       m_axi_wstrb,
    output logic              m_axi_wlast,
    output logic              m_axi_wvalid,
    input  logic              m_axi_wready,
    input  logic [2:0]        m_axi_bid,
    input  logic [1:0]        m_axi_bresp,
    input  logic              m_axi_bvalid,
    output logic              m_axi_bready,
    output logic [2:0]        m_axi_arid,
    output logic [39:0]       m_axi_araddr,
    output logic [7:0]        m_axi_arlen,
    output logic [2:0]        m_axi_arsize,
    output logic [1:0]        m_axi_arburst,
    output logic              m_axi_arvalid,
    input  logic              m_axi_arready,
    input  logic [2:0]        m_axi_rid,
    input  logic [127:0]      m_axi_rdata,
    input  logic [1:0]        m_axi_rresp,
    input  logic              m_axi_rlast,
    input  logic              m_axi_rvalid,
    output logic              m_axi_rready
);

    // Bursts are INCR of 16-byte beats
    assign m_axi_awsize  = 3'd4;
    assign m_axi_awburst = 2'd1;
    assign m_axi_arsize  = 3'd4;
    assign m_axi_arburst = 2'd1;

    localparam int WRITES_OUTSTANDING = 4;
    localparam int READS_OUTSTANDING  = 4;

    // =========================================================================
    // Write requests
    // =========================================================================

    logic [3:0]       write_head_valid;
    logic [3:0][39:0] write_head_addr;
    logic [3:0][6:0]  write_head_bytes;
    logic [3:0]       write_head_port;
    logic [3:0][7:0]  write_head_tag;
    logic [3:0]       write_head_pop;

    // First and last 8-byte slot of each burst in its 64-byte block
    logic [3:0][2:0]  write_first_slot;
    logic [3:0][2:0]  write_last_slot;
    logic [3:0][7:0]  write_length;

    // Slice requests are taken under the memory test hold as well, because a
    // slice finishes the bursts it has asked for before it reports idle
    for (genvar s = 0; s < 4; s++) begin : g_write_input
        /* verilator lint_off UNUSEDSIGNAL */
        logic [6:0] last_byte;
        /* verilator lint_on UNUSEDSIGNAL */

        sgdma_channel_input #(
            .WIDTH (56),
            .DEPTH (1)
        ) u_write_request (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .accept    (1'b1),
            .in_valid  (hw_req_valid[s]),
            .in_ready  (hw_req_ready[s]),
            .in_data   ({hw_req_addr[s], hw_req_bytes[s], hw_req_port[s], hw_req_tag[s]}),
            .out_valid (write_head_valid[s]),
            .out_data  ({write_head_addr[s], write_head_bytes[s], write_head_port[s], write_head_tag[s]}),
            .out_pop   (write_head_pop[s])
        );

        assign last_byte           = {1'b0, write_head_addr[s][5:0]} + write_head_bytes[s] - 7'd1;
        assign write_first_slot[s] = write_head_addr[s][5:3];
        assign write_last_slot[s]  = last_byte[5:3];
        assign write_length[s]     = {6'h00, last_byte[5:4] - write_head_addr[s][5:4]};
    end

    // =========================================================================
    // Write address channel
    // =========================================================================

    // At most two bursts per slice wait for W, and four for B
    logic [3:0][1:0] pending_count;
    logic [3:0]      response_full;
    logic [3:0]      aw_request;
    logic [3:0]      aw_grant;
    logic            aw_load;

    for (genvar s = 0; s < 4; s++) begin : g_aw_request
        assign aw_request[s] = write_head_valid[s] && (pending_count[s] != 2'd2) && !response_full[s];
    end

    // An address loads only into an empty register, so awready just clears
    // valid. One burst every two cycles is twice what W can carry.
    assign aw_load = !m_axi_awvalid && (aw_request != 4'b0000);

    sgdma_round_robin #(
        .COUNT (4)
    ) u_aw_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (aw_request),
        .advance (aw_load),
        .grant   (aw_grant)
    );

    assign write_head_pop = aw_load ? aw_grant : 4'b0000;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_awvalid <= 1'b0;
            m_axi_awid    <= '0;
            m_axi_awaddr  <= '0;
            m_axi_awlen   <= '0;
        end else if (aw_load) begin
            m_axi_awvalid <= 1'b1;
            for (int s = 0; s < 4; s++) begin
                if (aw_grant[s]) begin
                    m_axi_awid   <= 3'(s);
                    m_axi_awaddr <= write_head_addr[s];
                    m_axi_awlen  <= write_length[s];
                end
            end
        end else if (m_axi_awready) begin
            m_axi_awvalid <= 1'b0;
        end
    end

    // W bursts leave in AW order
    logic [1:0] order_head;
    logic [3:0] order_count;
    logic       order_empty;
    logic       order_pop;

    sgdma_fifo #(
        .WIDTH (2),
        .DEPTH (8)
    ) u_write_order (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .push      (aw_load),
        .push_data (aw_grant[1] ? 2'd1 : aw_grant[2] ? 2'd2 : aw_grant[3] ? 2'd3 : 2'd0),
        .pop       (order_pop),
        .head      (order_head),
        .count     (order_count)
    );

    assign order_empty = (order_count == 4'd0);

    // =========================================================================
    // Write staging, one 64-byte block per slice
    // =========================================================================

    // Slot j holds host bytes 8j to 8j+7 of the block
    logic [3:0][7:0][63:0] slot_data;
    logic [3:0][7:0][7:0]  slot_strb;
    logic [3:0][7:0]       slot_full;

    // Pending bursts, oldest first, with slot range and data complete
    logic [3:0][1:0][2:0]  pending_first;
    logic [3:0][1:0][2:0]  pending_last;
    logic [3:0][1:0]       pending_done;
    logic [3:0][2:0]       fill_beat;

    // W engine, shared
    logic       w_started;
    logic [1:0] w_index;
    logic [1:0] w_beat;
    logic       w_final;
    logic       w_burst_ready;
    logic       w_load;
    logic       w_low_used;
    logic       w_high_used;
    logic [3:0] early_complete;
    logic [3:0] multi_beat;

    // Data moves on W from the cycle the burst's last beat is staged, so the
    // next burst's first beat finds its slot free without a bubble. One-beat
    // bursts wait a cycle, because their last slot would be read as it is written.
    for (genvar s = 0; s < 4; s++) begin : g_early
        assign multi_beat[s]     = pending_first[s][0][2:1] != pending_last[s][0][2:1];
        assign early_complete[s] = hw_dat_valid[s] && hw_dat_ready[s] && hw_dat_last[s] && !pending_done[s][0];
    end

    assign w_beat        = w_started ? w_index : pending_first[order_head][0][2:1];
    assign w_final       = (w_beat == pending_last[order_head][0][2:1]);
    assign w_burst_ready = !order_empty && (pending_done[order_head][0] || (early_complete[order_head] && multi_beat[order_head]));
    assign w_load        = (!m_axi_wvalid || m_axi_wready) && w_burst_ready;
    assign order_pop     = w_load && w_final;

    // Slots outside the burst keep their strobes off
    assign w_low_used  = !((w_beat == pending_first[order_head][0][2:1]) && pending_first[order_head][0][0]);
    assign w_high_used = !((w_beat == pending_last[order_head][0][2:1]) && !pending_last[order_head][0][0]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_started <= 1'b0;
            w_index   <= '0;
        end else if (w_load) begin
            w_started <= !w_final;
            w_index   <= w_beat + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_wvalid <= 1'b0;
            m_axi_wlast  <= 1'b0;
            m_axi_wstrb  <= '0;
        end else if (w_load) begin
            m_axi_wvalid <= 1'b1;
            m_axi_wlast  <= w_final;
            m_axi_wstrb  <= {w_high_used ? slot_strb[order_head][{w_beat, 1'b1}] : 8'h00,
                             w_low_used ? slot_strb[order_head][{w_beat, 1'b0}] : 8'h00};
        end else if (m_axi_wready) begin
            m_axi_wvalid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (w_load) begin
            m_axi_wdata <= {slot_data[order_head][{w_beat, 1'b1}], slot_data[order_head][{w_beat, 1'b0}]};
        end
    end

    // Per-slice pending bursts, fill pointer and slots
    for (genvar s = 0; s < 4; s++) begin : g_stage
        logic            take;
        logic            take_last;
        logic            fill_index;
        logic [2:0]      fill_slot;
        logic            push;
        logic            pop;
        logic [7:0]      slot_set;
        logic [7:0]      slot_clear;
        logic [7:0]      clear_if_load;
        logic [7:0]      full_next;
        logic [7:0]      full_next_loaded;
        logic [7:0]      full_next_idle;
        logic [1:0]      count_next;
        logic [1:0][2:0] first_next;
        logic [1:0][2:0] last_next;
        logic [1:0]      done_next;
        logic [2:0]      beat_next;
        logic [1:0]      ready_option;

        assign take       = hw_dat_valid[s] && hw_dat_ready[s];
        assign take_last  = take && hw_dat_last[s];
        assign fill_index = pending_done[s][0];
        assign fill_slot  = pending_first[s][fill_index] + fill_beat[s];
        assign push       = aw_load && aw_grant[s];
        assign pop        = order_pop && (order_head == 2'(s));

        for (genvar j = 0; j < 8; j++) begin : g_slot_flags
            logic low_half;

            assign low_half      = (j % 2 == 0);
            assign slot_set[j]      = take && (fill_slot == 3'(j));
            assign clear_if_load[j] = (order_head == 2'(s)) && (w_beat == 2'(j / 2)) && (low_half ? w_low_used : w_high_used);
        end

        assign slot_clear       = w_load ? clear_if_load : 8'h00;
        assign full_next        = (slot_full[s] & ~slot_clear) | slot_set;
        assign full_next_loaded = (slot_full[s] & ~clear_if_load) | slot_set;
        assign full_next_idle   = slot_full[s] | slot_set;

        // Ready for the next cycle is worked out for both outcomes of the W
        // load and then picked by it, which keeps wready a few gates from the
        // flop. A burst appended in this cycle is left out, so its first beat
        // is taken a cycle later.
        for (genvar option = 0; option < 2; option++) begin : g_ready
            logic            loaded;
            logic [1:0][2:0] first_option;
            logic [1:0]      done_option;
            logic [1:0]      count_option;
            logic [7:0]      full_option;
            logic            exists;
            logic            index;
            logic [2:0]      slot;

            assign loaded = (option == 1);

            always_comb begin
                first_option = pending_first[s];
                done_option  = pending_done[s];
                count_option = pending_count[s];

                if (take_last) begin
                    done_option[fill_index] = 1'b1;
                end

                if (loaded && w_final && (order_head == 2'(s))) begin
                    first_option[0] = first_option[1];
                    done_option[0]  = done_option[1];
                    done_option[1]  = 1'b0;
                    count_option    = count_option - 2'd1;
                end
            end

            assign full_option = loaded ? full_next_loaded : full_next_idle;
            assign exists      = ((count_option != 2'd0) && !done_option[0]) || ((count_option == 2'd2) && !done_option[1]);
            assign index       = done_option[0];
            assign slot        = first_option[index] + beat_next;

            assign ready_option[option] = exists && !full_option[slot];
        end

        // Next pending list
        always_comb begin
            first_next = pending_first[s];
            last_next  = pending_last[s];
            done_next  = pending_done[s];
            count_next = pending_count[s];

            if (take_last) begin
                done_next[fill_index] = 1'b1;
            end

            if (pop) begin
                first_next[0] = first_next[1];
                last_next[0]  = last_next[1];
                done_next[0]  = done_next[1];
                done_next[1]  = 1'b0;
                count_next    = count_next - 2'd1;
            end

            if (push) begin
                first_next[count_next[0]] = write_first_slot[s];
                last_next[count_next[0]]  = write_last_slot[s];
                done_next[count_next[0]]  = 1'b0;
                count_next                = count_next + 2'd1;
            end

            beat_next = fill_beat[s];
            if (take_last) begin
                beat_next = '0;
            end else if (take) begin
                beat_next = fill_beat[s] + 3'd1;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                pending_count[s] <= '0;
                pending_done[s]  <= '0;
                fill_beat[s]     <= '0;
                slot_full[s]     <= '0;
                hw_dat_ready[s]  <= 1'b0;
            end else begin
                pending_count[s] <= count_next;
                pending_done[s]  <= done_next;
                fill_beat[s]     <= beat_next;
                slot_full[s]     <= full_next;
                hw_dat_ready[s]  <= w_load ? ready_option[1] : ready_option[0];
            end
        end

        always_ff @(posedge clk) begin
            pending_first[s] <= first_next;
            pending_last[s]  <= last_next;
        end

        // Slice beats go straight into the slot flops, one gated clock per slot
        for (genvar j = 0; j < 8; j++) begin : g_slot
            logic        slot_clk;
            logic [63:0] stored_data;
            logic [7:0]  stored_strb;

            sgdma_clock_gate u_gate (
                .clk       (clk),
                .enable    (slot_set[j]),
                .scan_en   (scan_en),
                .gated_clk (slot_clk)
            );

            always_ff @(posedge slot_clk) begin
                stored_data <= hw_dat_data[s];
                stored_strb <= hw_dat_strb[s];
            end

            assign slot_data[s][j] = stored_data;
            assign slot_strb[s][j] = stored_strb;
        end
    end

    // =========================================================================
    // Write responses
    // =========================================================================

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_bready <= 1'b0;
        end else begin
            m_axi_bready <= 1'b1;
        end
    end

    logic       b_valid;
    logic [2:0] b_id;
    logic       b_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_valid <= 1'b0;
        end else begin
            b_valid <= m_axi_bvalid && m_axi_bready;
        end
    end

    always_ff @(posedge clk) begin
        if (m_axi_bvalid && m_axi_bready) begin
            b_id    <= m_axi_bid;
            b_error <= (m_axi_bresp == 2'b10) || (m_axi_bresp == 2'b11);
        end
    end

    // Port and tag of each burst wait for its response
    logic [3:0][8:0] response_head;
    logic [3:0]      response_empty;

    for (genvar s = 0; s < 4; s++) begin : g_write_response
        logic       response_pop;
        logic [2:0] response_count;

        assign response_pop = b_valid && (b_id == 3'(s));

        sgdma_fifo #(
            .WIDTH (9),
            .DEPTH (WRITES_OUTSTANDING)
        ) u_response_fifo (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (aw_load && aw_grant[s]),
            .push_data ({write_head_port[s], write_head_tag[s]}),
            .pop       (response_pop),
            .head      (response_head[s]),
            .count     (response_count)
        );

        assign response_empty[s] = (response_count == 3'd0);
        assign response_full[s]  = (response_count == 3'(WRITES_OUTSTANDING));

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                hw_rsp_valid[s] <= 1'b0;
            end else begin
                hw_rsp_valid[s] <= response_pop;
            end
        end

        always_ff @(posedge clk) begin
            if (response_pop) begin
                hw_rsp_port[s]  <= response_head[s][8];
                hw_rsp_tag[s]   <= response_head[s][7:0];
                hw_rsp_error[s] <= b_error;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_error_valid <= 1'b0;
        end else begin
            write_error_valid <= b_valid && !b_id[2] && b_error;
        end
    end

    always_ff @(posedge clk) begin
        if (b_valid) begin
            write_error_tag  <= response_head[b_id[1:0]][7:0];
            write_error_port <= {b_id[1:0], response_head[b_id[1:0]][8]};
        end
    end

    // =========================================================================
    // Read requests
    // =========================================================================

    logic [3:0]       read_head_valid;
    logic [3:0][39:0] read_head_addr;
    logic [3:0][6:0]  read_head_bytes;
    logic [3:0]       read_head_port;
    logic [3:0][7:0]  read_head_tag;
    logic [3:0]       read_head_pop;

    // Last 8-byte half of each burst, counted from its first 16-byte beat
    logic [3:0][2:0]  read_last_half;
    logic [3:0][7:0]  read_length;

    for (genvar s = 0; s < 4; s++) begin : g_read_input
        /* verilator lint_off UNUSEDSIGNAL */
        logic [6:0] last_byte;
        /* verilator lint_on UNUSEDSIGNAL */

        sgdma_channel_input #(
            .WIDTH (56),
            .DEPTH (1)
        ) u_read_request (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .accept    (1'b1),
            .in_valid  (hr_req_valid[s]),
            .in_ready  (hr_req_ready[s]),
            .in_data   ({hr_req_addr[s], hr_req_bytes[s], hr_req_port[s], hr_req_tag[s]}),
            .out_valid (read_head_valid[s]),
            .out_data  ({read_head_addr[s], read_head_bytes[s], read_head_port[s], read_head_tag[s]}),
            .out_pop   (read_head_pop[s])
        );

        assign last_byte         = {1'b0, read_head_addr[s][5:0]} + read_head_bytes[s] - 7'd1;
        assign read_last_half[s] = {last_byte[5:4] - read_head_addr[s][5:4], last_byte[3]};
        assign read_length[s]    = {6'h00, last_byte[5:4] - read_head_addr[s][5:4]};
    end

    // =========================================================================
    // Read address channel
    // =========================================================================

    logic [3:0] read_full;
    logic [4:0] ar_request;
    logic [4:0] ar_grant;
    logic       ar_load;
    logic       fetch_outstanding;

    assign ar_request = {fetch_valid, read_head_valid & ~read_full};
    assign ar_load    = !m_axi_arvalid && (ar_request != 5'b00000);

    sgdma_round_robin #(
        .COUNT (5)
    ) u_ar_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (ar_request),
        .advance (ar_load),
        .grant   (ar_grant)
    );

    assign read_head_pop = ar_load ? ar_grant[3:0] : 4'b0000;
    assign fetch_ready   = ar_load && ar_grant[4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
            m_axi_arid    <= '0;
            m_axi_araddr  <= '0;
            m_axi_arlen   <= '0;
        end else if (ar_load) begin
            m_axi_arvalid <= 1'b1;
            if (ar_grant[4]) begin
                m_axi_arid   <= 3'(AXI_ID_FETCH);
                m_axi_araddr <= {fetch_addr, 4'h0};
                m_axi_arlen  <= '0;
            end
            for (int s = 0; s < 4; s++) begin
                if (ar_grant[s]) begin
                    m_axi_arid   <= 3'(s);
                    m_axi_araddr <= read_head_addr[s];
                    m_axi_arlen  <= read_length[s];
                end
            end
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    // =========================================================================
    // Read data
    // =========================================================================

    // R is taken into flops before any routing
    logic         r_valid;
    logic [2:0]   r_id;
    logic [127:0] r_data;
    logic         r_error;
    logic         r_last;
    logic         r_take;
    logic         r_clk;

    assign r_take = m_axi_rvalid && m_axi_rready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid <= 1'b0;
        end else begin
            r_valid <= r_take;
        end
    end

    sgdma_clock_gate u_r_gate (
        .clk       (clk),
        .enable    (r_take),
        .scan_en   (scan_en),
        .gated_clk (r_clk)
    );

    always_ff @(posedge r_clk) begin
        r_id    <= m_axi_rid;
        r_data  <= m_axi_rdata;
        r_error <= (m_axi_rresp == 2'b10) || (m_axi_rresp == 2'b11);
        r_last  <= m_axi_rlast;
    end

    // Element reads go straight to the fetcher
    assign fetch_data_valid = r_valid && (r_id == 3'(AXI_ID_FETCH));
    assign fetch_data       = r_data[97:0];
    assign fetch_error      = r_error;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_outstanding <= 1'b0;
        end else if (fetch_ready) begin
            fetch_outstanding <= 1'b1;
        end else if (fetch_data_valid) begin
            fetch_outstanding <= 1'b0;
        end
    end

    // Burst records, buffers and beats to each slice
    logic [3:0]       read_error_last;
    logic [3:0][8:0]  read_error_record;
    logic [3:0]       record_empty;
    logic [3:0][2:0]  buffer_count_next;
    logic [3:0]       buffer_empty;

    for (genvar s = 0; s < 4; s++) begin : g_read_slice
        logic [12:0] record;
        logic        record_port;
        logic [7:0]  record_tag;
        logic        record_first_half;
        logic [2:0]  record_last_half;
        logic        record_pop;
        logic        write;
        logic [1:0]  beat;
        logic        sticky_error;
        logic        beat_error;
        logic        low_valid;
        logic        high_valid;
        logic [2:0]  record_count;

        sgdma_fifo #(
            .WIDTH (13),
            .DEPTH (READS_OUTSTANDING)
        ) u_read_record (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .push      (ar_load && ar_grant[s]),
            .push_data ({read_head_port[s], read_head_tag[s], read_head_addr[s][3], read_last_half[s]}),
            .pop       (record_pop),
            .head      (record),
            .count     (record_count)
        );

        assign record_empty[s] = (record_count == 3'd0);
        assign read_full[s]    = (record_count == 3'(READS_OUTSTANDING));

        assign {record_port, record_tag, record_first_half, record_last_half} = record;

        assign write      = r_valid && (r_id == 3'(s));
        assign record_pop = write && r_last;
        assign beat_error = sticky_error || r_error;

        // Halves of this 16-byte beat that the burst covers
        assign low_valid  = ((beat != 2'd0) || !record_first_half) && ({beat, 1'b0} <= record_last_half);
        assign high_valid = ({beat, 1'b1} <= record_last_half);

        // An error marks its beat and the rest of the burst. Earlier beats
        // have already gone to the slice.
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                beat         <= '0;
                sticky_error <= 1'b0;
            end else if (write) begin
                beat         <= r_last ? 2'd0 : beat + 2'd1;
                sticky_error <= !r_last && beat_error;
            end
        end

        assign read_error_last[s]   = write && r_last && beat_error;
        assign read_error_record[s] = {record_port, record_tag};

        // Buffer of four 16-byte entries
        logic [1:0]       write_pointer;
        logic [1:0]       read_pointer;
        logic [2:0]       count;
        logic             high_next;
        logic [3:0][127:0] entry_data;
        logic [3:0]       entry_low;
        logic [3:0]       entry_high;
        logic [3:0]       entry_low_last;
        logic [3:0]       entry_high_last;
        logic [3:0]       entry_error;
        logic [3:0]       entry_port;

        for (genvar e = 0; e < 4; e++) begin : g_entry
            logic         entry_clk;
            logic         entry_write;
            logic [127:0] stored_data;
            logic [5:0]   stored_flags;

            assign entry_write = write && (write_pointer == 2'(e));

            sgdma_clock_gate u_gate (
                .clk       (clk),
                .enable    (entry_write),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                stored_data  <= r_data;
                stored_flags <= {record_port, beat_error, ({beat, 1'b1} == record_last_half), ({beat, 1'b0} == record_last_half), high_valid, low_valid};
            end

            assign entry_data[e] = stored_data;
            assign {entry_port[e], entry_error[e], entry_high_last[e], entry_low_last[e], entry_high[e], entry_low[e]} = stored_flags;
        end

        logic send_low;
        logic pop;
        logic available;

        assign available = (count != 3'd0);
        assign send_low  = !high_next && entry_low[read_pointer];
        assign pop       = available && !(send_low && entry_high[read_pointer]);

        always_comb begin
            buffer_count_next[s] = count;
            if (write && !pop) begin
                buffer_count_next[s] = count + 3'd1;
            end else if (pop && !write) begin
                buffer_count_next[s] = count - 3'd1;
            end
        end

        assign buffer_empty[s] = !available;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                write_pointer   <= '0;
                read_pointer    <= '0;
                count           <= '0;
                high_next       <= 1'b0;
                hr_dat_valid[s] <= 1'b0;
            end else begin
                count           <= buffer_count_next[s];
                hr_dat_valid[s] <= available;
                if (write) begin
                    write_pointer <= write_pointer + 2'd1;
                end
                if (pop) begin
                    read_pointer <= read_pointer + 2'd1;
                    high_next    <= 1'b0;
                end else if (available) begin
                    high_next <= 1'b1;
                end
            end
        end

        // One 64-bit beat a cycle to the slice
        logic        data_clk;
        logic [63:0] out_data;
        logic        out_last;
        logic        out_error;
        logic        out_port;

        sgdma_clock_gate u_data_gate (
            .clk       (clk),
            .enable    (available),
            .scan_en   (scan_en),
            .gated_clk (data_clk)
        );

        always_ff @(posedge data_clk) begin
            out_data  <= send_low ? entry_data[read_pointer][63:0] : entry_data[read_pointer][127:64];
            out_last  <= send_low ? entry_low_last[read_pointer] : entry_high_last[read_pointer];
            out_error <= entry_error[read_pointer];
            out_port  <= entry_port[read_pointer];
        end

        assign hr_dat_data[s]  = out_data;
        assign hr_dat_last[s]  = out_last;
        assign hr_dat_error[s] = out_error;
        assign hr_dat_port[s]  = out_port;
    end

    // Read errors, logged once per burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_error_valid <= 1'b0;
        end else begin
            read_error_valid <= (read_error_last != 4'b0000);
        end
    end

    always_ff @(posedge clk) begin
        if (r_valid) begin
            read_error_tag  <= read_error_record[r_id[1:0]][7:0];
            read_error_port <= {r_id[1:0], read_error_record[r_id[1:0]][8]};
        end
    end

    // Rready stays high while every buffer can take the beat in flight and one more
    logic rready_next;

    always_comb begin
        rready_next = 1'b1;
        for (int s = 0; s < 4; s++) begin
            if ((buffer_count_next[s] + 3'(r_take)) > 3'd3) begin
                rready_next = 1'b0;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_rready <= 1'b0;
        end else begin
            m_axi_rready <= rready_next;
        end
    end

    // =========================================================================
    // Idle
    // =========================================================================

    logic write_idle;
    logic read_idle;

    assign write_idle = (write_head_valid == 4'b0000) && (response_empty == 4'b1111) && !m_axi_awvalid && !m_axi_wvalid && !b_valid;
    assign read_idle  = (read_head_valid == 4'b0000) && (record_empty == 4'b1111) && !m_axi_arvalid && !r_valid && !fetch_outstanding && (buffer_empty == 4'b1111) && (hr_dat_valid == 4'b0000);

    assign idle = write_idle && read_idle;

endmodule
