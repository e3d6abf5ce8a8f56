// =============================================================================
// sgdma_tb_link_port.sv
// Link layer of one drive port with stream checks
// =============================================================================

`timescale 1ns/1ps

module sgdma_tb_link_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [2:0]  port,

    output logic        rx_valid,
    input  logic        rx_ready,
    output logic [63:0] rx_data,
    output logic        rx_last,
    output logic [7:0]  rx_tag,
    output logic [31:0] rx_offset,
    output logic [10:0] rx_length,

    input  logic        tx_valid,
    output logic        tx_ready,
    input  logic [63:0] tx_data,
    input  logic        tx_last,
    input  logic [7:0]  tx_tag,
    input  logic [31:0] tx_offset,
    input  logic [10:0] tx_length,
    input  logic        tx_error,

    output logic        xfer_valid,
    input  logic        xfer_ready,
    output logic [7:0]  xfer_tag,
    output logic [31:0] xfer_offset,
    output logic [31:0] xfer_length,
    input  logic        xdone_valid,
    input  logic [7:0]  xdone_tag,
    input  logic        xdone_error
);

    import sgdma_tb_pkg::*;

    sgdma_random   random;
    sgdma_frame    frame;
    sgdma_transfer transfer;
    int            beat;
    int            idle;
    int            requests_open;

    // Outbound frame being collected
    int            tx_count;
    bit [7:0]      tx_frame_tag;
    bit [31:0]     tx_frame_offset;
    bit [10:0]     tx_frame_length;
    byte unsigned  tx_bytes[];

    // Sampled at each rising edge
    logic          sample_reset;
    logic          rx_move;
    logic          xfer_move;
    logic          tx_move;
    logic          xdone_seen;
    logic          sample_tx_valid;
    logic [63:0]   sample_tx_data;
    logic          sample_tx_last;
    logic [7:0]    sample_tx_tag;
    logic [31:0]   sample_tx_offset;
    logic [10:0]   sample_tx_length;
    logic          sample_tx_error;
    logic [7:0]    sample_xdone_tag;
    logic          sample_xdone_error;

    localparam int SECOND_REQUEST_CYCLES = 16;
    longint        second_deadline;

    logic          held_tx;
    logic [116:0]  held_tx_payload;
    logic          previous_xdone;
    int            cycles_out_of_reset;

    // Completion fields keep their values from one completion to the next
    logic          xdone_known;
    logic [8:0]    xdone_fields;

    function automatic void idle_outputs();
        rx_valid  = 1'b0;
        rx_last   = 1'b0;
        rx_data   = {random.next()};
        rx_tag    = 8'(random.next());
        rx_offset = 32'(random.next());
        rx_length = 11'(random.next());
    endfunction

    function automatic void drive_beat();
        bit [63:0] value;
        int        index;
        value = random.next();
        for (int lane = 0; lane < 8; lane++) begin
            index = 8 * beat + lane;
            if (index < frame.length && index < frame.data.size()) begin
                value[8*lane +: 8] = frame.data[index];
            end
        end
        rx_valid  = 1'b1;
        rx_data   = value;
        rx_last   = (beat == frame.beats - 1);
        rx_tag    = 8'(frame.tag);
        rx_offset = frame.offset;
        rx_length = 11'(frame.length);
    endfunction

    // =========================================================================
    // Outbound frame checks
    // =========================================================================

    // Every frame of a request has been mapped once its last frame starts,
    // so a waiting second request must then be taken
    function automatic void watch_second_request(longint edge_index);
        sgdma_request first;
        if (requests_open != 1 || transfer == null || model.open_requests[port].size() != 1) begin
            return;
        end
        first = model.open_requests[port][0];
        if (first.may_error || first.expect_error || sample_tx_tag != 8'(first.tag)) begin
            return;
        end
        if (longint'(sample_tx_offset) + longint'(sample_tx_length) == first.finish) begin
            second_deadline = edge_index + SECOND_REQUEST_CYCLES;
        end
    endfunction

    function automatic void collect_tx_beat(longint edge_index);
        int index;
        if (tx_count == 0) begin
            watch_second_request(edge_index);
            tx_frame_edges[port].push_back(edge_index);
            tx_frame_tag    = sample_tx_tag;
            tx_frame_offset = sample_tx_offset;
            tx_frame_length = sample_tx_length;
            if (sample_tx_length == 0 || sample_tx_length > 11'd1024) begin
                fail($sformatf("drive port %0d frame length %0d", port, sample_tx_length));
            end
        end else if (sample_tx_tag != tx_frame_tag || sample_tx_offset != tx_frame_offset
                     || sample_tx_length != tx_frame_length) begin
            fail($sformatf("drive port %0d frame sideband changed on beat %0d", port, tx_count));
        end
        for (int lane = 0; lane < 8; lane++) begin
            index = 8 * tx_count + lane;
            if (index < 1024) begin
                tx_bytes[index] = sample_tx_data[8*lane +: 8];
            end
        end
        tx_count++;
        if (sample_tx_last) begin
            if (tx_count != (int'(tx_frame_length) + 7) / 8) begin
                fail($sformatf("drive port %0d frame of %0d bytes has %0d beats",
                               port, tx_frame_length, tx_count));
            end else begin
                model.tx_frame(port, tx_frame_tag, tx_frame_offset, tx_frame_length, tx_bytes,
                               sample_tx_error);
            end
            tx_frames[port]++;
            tx_count = 0;
        end else if (tx_count >= 128) begin
            fail($sformatf("drive port %0d frame runs past 128 beats without last", port));
            tx_count = 0;
        end
    endfunction

    // A completion must not come while a frame of its own request is still
    // unfinished: begun on the link, or its first beat presented, with the
    // last beat not yet presented
    function automatic void check_completion();
        sgdma_request request;
        bit [7:0]     frame_tag;
        bit [31:0]    frame_offset;
        bit [10:0]    frame_length;
        if (model.open_requests[port].size() == 0) begin
            return;
        end
        if (tx_count != 0) begin
            frame_tag    = tx_frame_tag;
            frame_offset = tx_frame_offset;
            frame_length = tx_frame_length;
        end else if (sample_tx_valid) begin
            frame_tag    = sample_tx_tag;
            frame_offset = sample_tx_offset;
            frame_length = sample_tx_length;
        end else begin
            return;
        end
        if (sample_tx_valid && sample_tx_last) begin
            return;
        end
        request = model.open_requests[port][0];
        if (frame_tag == 8'(request.tag) && longint'(frame_offset) >= request.offset
            && longint'(frame_offset) < request.finish) begin
            fail($sformatf("drive port %0d request tag %0d completed while its frame at offset %0d had sent %0d of %0d beats",
                           port, request.tag, frame_offset, tx_count, (int'(frame_length) + 7) / 8));
        end
    endfunction

    // =========================================================================
    // Cycle loop
    // =========================================================================

    initial begin
        bit [63:0] seed;
        longint    edge_index;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        #0;
        random = new(seed * 64'd104729 + 64'(port) * 64'd7 + 64'd3);
        tx_bytes = new[1024];
        frame        = null;
        transfer     = null;
        beat         = 0;
        idle         = 0;
        requests_open = 0;
        tx_count     = 0;
        held_tx      = 1'b0;
        previous_xdone = 1'b0;
        second_deadline = 0;
        cycles_out_of_reset = 0;
        xdone_known  = 1'b0;
        xdone_fields = '0;
        idle_outputs();
        tx_ready    = 1'b0;
        xfer_valid  = 1'b0;
        xfer_tag    = '0;
        xfer_offset = '0;
        xfer_length = '0;

        forever begin
            @(posedge clk);
            edge_index         = longint'(cycle) + 1;
            sample_reset       = rst_n;
            rx_move            = rx_valid && (rx_ready === 1'b1);
            xfer_move          = xfer_valid && (xfer_ready === 1'b1);
            tx_move            = (tx_valid === 1'b1) && tx_ready;
            xdone_seen         = (xdone_valid === 1'b1);
            sample_tx_valid    = (tx_valid === 1'b1);
            sample_tx_data     = tx_data;
            sample_tx_last     = tx_last;
            sample_tx_tag      = tx_tag;
            sample_tx_offset   = tx_offset;
            sample_tx_length   = tx_length;
            sample_tx_error    = tx_error;
            sample_xdone_tag   = xdone_tag;
            sample_xdone_error = xdone_error;

            // Stream checks
            if (rst_n !== 1'b1) begin
                cycles_out_of_reset = 0;
                if (rx_ready !== 1'b0 || xfer_ready !== 1'b0) begin
                    fail($sformatf("drive port %0d ready high during core reset", port));
                end
                if (tx_valid !== 1'b0 || xdone_valid !== 1'b0) begin
                    fail($sformatf("drive port %0d tx_valid or xdone_valid high during core reset", port));
                end
                held_tx = 1'b0;
                previous_xdone = 1'b0;
                second_deadline = 0;
                xdone_known = 1'b0;
            end else begin
                cycles_out_of_reset++;
                if (cycles_out_of_reset > 8
                    && $isunknown({rx_ready, xfer_ready, tx_valid, xdone_valid})) begin
                    fail($sformatf("drive port %0d control output unknown after reset", port));
                end
                if (tx_valid === 1'b1 && $isunknown({tx_last, tx_error, tx_length, tx_offset, tx_tag})) begin
                    fail($sformatf("drive port %0d frame sideband unknown while valid", port));
                end
                if (xdone_valid === 1'b1 && $isunknown({xdone_tag, xdone_error})) begin
                    fail($sformatf("drive port %0d completion unknown while valid", port));
                end
                if (held_tx && (tx_valid !== 1'b1
                                || {tx_data, tx_last, tx_tag, tx_offset, tx_length, tx_error} !== held_tx_payload)) begin
                    fail($sformatf("drive port %0d outbound beat changed or dropped before ready", port));
                end
                held_tx = (tx_valid === 1'b1) && !tx_ready;
                held_tx_payload = {tx_data, tx_last, tx_tag, tx_offset, tx_length, tx_error};
                if (xdone_seen && previous_xdone) begin
                    fail($sformatf("drive port %0d completion pulse longer than one cycle", port));
                end
                if (xdone_seen) begin
                    xdone_known  = 1'b1;
                    xdone_fields = {sample_xdone_tag, sample_xdone_error};
                end else if (xdone_known && {sample_xdone_tag, sample_xdone_error} !== xdone_fields) begin
                    fail($sformatf("drive port %0d completion tag or error changed between completions", port));
                    xdone_fields = {sample_xdone_tag, sample_xdone_error};
                end else if (!xdone_known && cycles_out_of_reset > 1 && sample_xdone_error !== 1'b0) begin
                    fail($sformatf("drive port %0d xdone_error not 0 before the first completion after reset", port));
                end
                previous_xdone = xdone_seen;
                if (requests_open >= 2 && xfer_ready === 1'b1) begin
                    fail($sformatf("drive port %0d ready for a third request", port));
                end
                if (second_deadline != 0 && edge_index >= second_deadline) begin
                    if (transfer != null && !xfer_move && requests_open == 1 && !hold_expected) begin
                        fail($sformatf("drive port %0d did not take its second request within %0d cycles of the first request's last frame",
                                       port, SECOND_REQUEST_CYCLES));
                    end
                    second_deadline = 0;
                end
                if (hold_expected && (rx_ready === 1'b1 || xfer_ready === 1'b1)) begin
                    fail($sformatf("drive port %0d ready high during the MBIST hold", port));
                end
            end

            // Transfers of this edge
            if (sample_reset === 1'b1) begin
                if (rx_move && frame != null) begin
                    if (beat == 0) begin
                        frame.header_edge = edge_index;
                    end
                    beat++;
                    if (beat == frame.beats) begin
                        frame.last_edge = edge_index;
                        rx_frames[port]++;
                        frame = null;
                        idle  = random.range(0, rx_idle_max[port]);
                    end
                end
                if (xdone_seen) begin
                    check_completion();
                    xdone_count[port]++;
                    model.transfer_done(port, sample_xdone_tag, sample_xdone_error);
                    requests_open--;
                end
                if (xfer_move && transfer != null) begin
                    transfer.accept_edge = edge_index;
                    model.transfer_accepted(transfer);
                    transfer      = null;
                    requests_open++;
                end
                if (tx_move) begin
                    collect_tx_beat(edge_index);
                end
                tx_frame_open[port] = (tx_count != 0);
            end

            // Next drive, half a period ahead of the edge that takes it
            @(negedge clk);
            if (rst_n !== 1'b1) begin
                frame        = null;
                transfer      = null;
                requests_open = 0;
                tx_count      = 0;
                rx_busy[port]       = 1'b0;
                xfer_busy[port]     = 1'b0;
                tx_frame_open[port] = 1'b0;
                rx_queue[port].delete();
                xfer_queue[port].delete();
                idle_outputs();
                xfer_valid = 1'b0;
                tx_ready   = random.chance(50);
                continue;
            end

            if (frame == null && idle > 0) begin
                idle--;
            end else if (frame == null && rx_queue[port].size() > 0) begin
                frame = rx_queue[port].pop_front();
                beat  = 0;
            end
            rx_busy[port] = (frame != null) || (rx_queue[port].size() > 0);
            if (frame == null) begin
                idle_outputs();
            end else if (beat > 0 && random.chance(frame.gap_percent)) begin
                rx_valid = 1'b0;
            end else begin
                drive_beat();
            end

            if (transfer == null && xfer_queue[port].size() > 0) begin
                transfer = xfer_queue[port].pop_front();
            end
            xfer_busy[port] = (transfer != null) || requests_open > 0 || (xfer_queue[port].size() > 0);
            xfer_valid = (transfer != null);
            if (transfer != null) begin
                xfer_tag    = 8'(transfer.tag);
                xfer_offset = transfer.offset;
                xfer_length = transfer.length;
            end
            tx_ready = random.chance(tx_ready_percent[port]);
        end
    end

endmodule
