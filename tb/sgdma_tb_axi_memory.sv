// =============================================================================
// sgdma_tb_axi_memory.sv
// AXI4 subordinate host memory with protocol checks
// =============================================================================

`timescale 1ns/1ps

module sgdma_tb_axi_memory (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [2:0]   awid,
    input  logic [39:0]  awaddr,
    input  logic [7:0]   awlen,
    input  logic [2:0]   awsize,
    input  logic [1:0]   awburst,
    input  logic         awvalid,
    output logic         awready,

    input  logic [127:0] wdata,
    input  logic [15:0]  wstrb,
    input  logic         wlast,
    input  logic         wvalid,
    output logic         wready,

    output logic [2:0]   bid,
    output logic [1:0]   bresp,
    output logic         bvalid,
    input  logic         bready,

    input  logic [2:0]   arid,
    input  logic [39:0]  araddr,
    input  logic [7:0]   arlen,
    input  logic [2:0]   arsize,
    input  logic [1:0]   arburst,
    input  logic         arvalid,
    output logic         arready,

    output logic [2:0]   rid,
    output logic [127:0] rdata,
    output logic [1:0]   rresp,
    output logic         rlast,
    output logic         rvalid,
    input  logic         rready
);

    import sgdma_tb_pkg::*;

    typedef struct {
        int        serial;
        bit [2:0]  id;
        bit [39:0] address;
        int        beats;
        int        beat;
        bit        error;
        bit [39:0] next_byte;
        bit        ended;
        longint    ready_cycle;
    } burst_t;

    typedef struct {
        bit [127:0] data;
        bit [15:0]  strobe;
        bit         last;
    } write_beat_t;

    sgdma_random random;

    burst_t      write_bursts[$];
    write_beat_t write_beats[$];
    burst_t      responses[$];
    burst_t      reads[$];
    int          outstanding[bit [39:0]];
    bit [39:0]   burst_bytes[int][$];
    int          serial;

    bit          presenting_b;
    burst_t      presented_b;
    bit          presenting_r;
    int          read_index;

    // Sampled at each rising edge
    logic         sample_reset;
    logic         aw_move;
    logic         w_move;
    logic         ar_move;
    logic         b_move;
    logic         r_move;
    logic [2:0]   sample_awid;
    logic [39:0]  sample_awaddr;
    logic [7:0]   sample_awlen;
    logic [2:0]   sample_awsize;
    logic [1:0]   sample_awburst;
    logic [127:0] sample_wdata;
    logic [15:0]  sample_wstrb;
    logic         sample_wlast;
    logic [2:0]   sample_arid;
    logic [39:0]  sample_araddr;
    logic [7:0]   sample_arlen;
    logic [2:0]   sample_arsize;
    logic [1:0]   sample_arburst;

    // Previous sample, for the stability checks
    logic         held_aw;
    logic         held_w;
    logic         held_ar;
    logic [54:0]  held_aw_payload;
    logic [144:0] held_w_payload;
    logic [55:0]  held_ar_payload;
    int           cycles_out_of_reset;

    // =========================================================================
    // Request checks
    // =========================================================================

    function automatic bit request_legal(string channel, bit [2:0] id, bit [39:0] address,
                                         bit [7:0] length, bit [2:0] size, bit [1:0] burst,
                                         int id_limit);
        bit [39:0] last_byte;
        last_byte = {address[39:4], 4'h0} + 40'(16 * (int'(length) + 1)) - 40'd1;
        if (size != 3'd4 || burst != 2'd1) begin
            fail($sformatf("%s size %0d burst %0d at %h, expected size 4 INCR", channel, size, burst, address));
            return 1'b0;
        end
        if (length > 8'd3) begin
            fail($sformatf("%s length %0d beats at %h exceeds 4", channel, length + 1, address));
            return 1'b0;
        end
        if (last_byte[39:6] != address[39:6]) begin
            fail($sformatf("%s burst at %h of %0d beats crosses a 64-byte block", channel, address, length + 1));
            return 1'b0;
        end
        if (int'(id) > id_limit) begin
            fail($sformatf("%s id %0d out of range", channel, id));
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // =========================================================================
    // Write beats
    // =========================================================================

    // Strobes must mark one run of bytes that starts at the burst address
    function automatic void apply_write_beat(write_beat_t beat);
        burst_t    burst;
        bit [39:0] base;
        bit [35:0] line;
        bit [39:0] byte_address;
        bit        expect_last;

        burst       = write_bursts[0];
        base        = {burst.address[39:4], 4'h0} + 40'(16 * burst.beat);
        line        = base[39:4];
        expect_last = (burst.beat == burst.beats - 1);
        if (beat.last != expect_last) begin
            fail($sformatf("W last %0d on beat %0d of %0d for burst at %h", beat.last, burst.beat,
                           burst.beats, burst.address));
        end
        for (int lane = 0; lane < 16; lane++) begin
            byte_address = base + 40'(lane);
            if (beat.strobe[lane]) begin
                if (burst.ended || byte_address != burst.next_byte) begin
                    fail($sformatf("W strobe on byte %h outside the run from burst address %h",
                                   byte_address, burst.address));
                    break;
                end
                burst.next_byte = burst.next_byte + 40'd1;
                if (outstanding.exists(byte_address)) begin
                    fail($sformatf("write to byte %h overlaps an outstanding write", byte_address));
                end
                outstanding[byte_address] = burst.serial;
                burst_bytes[burst.serial].push_back(byte_address);
            end else if (byte_address >= burst.address && burst.next_byte != burst.address) begin
                burst.ended = 1'b1;
            end
        end
        if (burst.beat == 0 && beat.strobe != 0 && burst.next_byte == burst.address) begin
            fail($sformatf("first W beat of burst at %h strobes no byte at its address", burst.address));
        end
        axi_write_bytes += $countones(beat.strobe);
        model.check_write(line, beat.data, beat.strobe);
        if (!burst.error) begin
            model.memory.write_line(line, beat.data, beat.strobe);
        end
        burst.beat++;
        write_bursts[0] = burst;
    endfunction

    function automatic int delay(int low, int high);
        return random.range(low, high);
    endfunction

    // =========================================================================
    // Reset of the model's own state
    // =========================================================================

    function automatic void clear();
        write_bursts.delete();
        write_beats.delete();
        responses.delete();
        reads.delete();
        outstanding.delete();
        burst_bytes.delete();
        presenting_b = 1'b0;
        presenting_r = 1'b0;
    endfunction

    // =========================================================================
    // Transfers taken at a rising edge
    // =========================================================================

    task automatic accept();
        // Write address
        if (aw_move === 1'b1) begin
            burst_t burst;
            if (request_legal("AW", sample_awid, sample_awaddr, sample_awlen, sample_awsize,
                              sample_awburst, 3)) begin
                serial++;
                burst.serial      = serial;
                burst.id          = sample_awid;
                burst.address     = sample_awaddr;
                burst.beats       = int'(sample_awlen) + 1;
                burst.beat        = 0;
                burst.next_byte   = sample_awaddr;
                burst.ended       = 1'b0;
                burst.error       = model.memory.range_error(
                    sample_awaddr, {sample_awaddr[39:4], 4'hF} + 40'(16 * int'(sample_awlen)), 1'b1);
                burst.ready_cycle = 0;
                write_bursts.push_back(burst);
            end
        end

        // Write data, matched to bursts in AW order
        if (w_move === 1'b1) begin
            write_beat_t beat;
            beat.data   = sample_wdata;
            beat.strobe = sample_wstrb;
            beat.last   = sample_wlast;
            write_beats.push_back(beat);
        end
        while (write_bursts.size() > 0 && write_beats.size() > 0) begin
            write_beat_t beat;
            beat = write_beats.pop_front();
            apply_write_beat(beat);
            if (write_bursts[0].beat == write_bursts[0].beats) begin
                burst_t done;
                done             = write_bursts.pop_front();
                done.ready_cycle = longint'(cycle) + delay(axi_config.b_delay_min, axi_config.b_delay_max);
                responses.push_back(done);
            end
        end
        if (write_beats.size() > 64) begin
            fail("more than 64 W beats ahead of their AW");
            write_beats.delete();
        end

        // Write response
        if (b_move === 1'b1 && presenting_b) begin
            if (presented_b.error && presented_b.id < 3'd4) begin
                model.failed_write_bursts++;
            end
            if (burst_bytes.exists(presented_b.serial)) begin
                bit [39:0] released[$];
                released = burst_bytes[presented_b.serial];
                foreach (released[i]) begin
                    outstanding.delete(released[i]);
                end
                burst_bytes.delete(presented_b.serial);
            end
            presenting_b = 1'b0;
        end
        // Read address
        if (ar_move === 1'b1) begin
            burst_t burst;
            if (request_legal("AR", sample_arid, sample_araddr, sample_arlen, sample_arsize,
                              sample_arburst, 4)) begin
                serial++;
                burst.serial      = serial;
                burst.id          = sample_arid;
                burst.address     = sample_araddr;
                burst.beats       = int'(sample_arlen) + 1;
                burst.beat        = 0;
                burst.error       = 1'b0;
                burst.ready_cycle = longint'(cycle) + delay(axi_config.r_delay_min, axi_config.r_delay_max);
                reads.push_back(burst);
            end
        end

        // Read data
        if (r_move === 1'b1 && presenting_r) begin
            axi_read_bytes += 16;
            reads[read_index].beat++;
            if (rresp != 2'b00) begin
                reads[read_index].error = 1'b1;
            end
            if (reads[read_index].beat == reads[read_index].beats && reads[read_index].error
                && reads[read_index].id < 3'd4) begin
                model.failed_read_bursts++;
            end
            if (reads[read_index].beat == reads[read_index].beats) begin
                reads.delete(read_index);
            end
            presenting_r = 1'b0;
        end
    endtask

    // =========================================================================
    // Outputs for the next rising edge
    // =========================================================================

    task automatic present();
        if (!presenting_b) begin
            int pick;
            pick = -1;
            foreach (responses[i]) begin
                bit earlier_same_id;
                earlier_same_id = 1'b0;
                for (int j = 0; j < i; j++) begin
                    if (responses[j].id == responses[i].id) begin
                        earlier_same_id = 1'b1;
                    end
                end
                if (responses[i].ready_cycle <= longint'(cycle) && !earlier_same_id) begin
                    if (pick < 0 || (axi_config.b_reorder && random.chance(50))) begin
                        pick = i;
                    end
                end
                if (pick >= 0 && !axi_config.b_reorder) begin
                    break;
                end
            end
            if (pick >= 0) begin
                presented_b = responses[pick];
                responses.delete(pick);
                presenting_b = 1'b1;
            end
        end
        bvalid = presenting_b;
        bid    = presented_b.id;
        bresp  = presented_b.error ? 2'b10 : 2'b00;

        if (!presenting_r && !random.chance(axi_config.r_gap_percent)) begin
            int pick;
            pick = -1;
            // A burst already started goes on unless beats may interleave
            foreach (reads[i]) begin
                if (pick < 0 && reads[i].beat > 0 && !axi_config.r_interleave) begin
                    pick = i;
                end
            end
            if (pick < 0) begin
                foreach (reads[i]) begin
                    bit earlier_same_id;
                    earlier_same_id = 1'b0;
                    for (int j = 0; j < i; j++) begin
                        if (reads[j].id == reads[i].id) begin
                            earlier_same_id = 1'b1;
                        end
                    end
                    if (reads[i].ready_cycle <= longint'(cycle) && !earlier_same_id) begin
                        if (pick < 0 || (axi_config.r_interleave && random.chance(40))) begin
                            pick = i;
                        end
                    end
                end
            end
            if (pick >= 0) begin
                bit [39:0]  base;
                bit [127:0] value;
                base  = {reads[pick].address[39:4], 4'h0} + 40'(16 * reads[pick].beat);
                value = model.memory.read_line(base[39:4]);
                // Lanes below the first requested byte carry junk
                if (reads[pick].beat == 0) begin
                    for (int lane = 0; lane < 16; lane++) begin
                        if (lane < int'(reads[pick].address[3:0])) begin
                            value[8*lane +: 8] = 8'(random.next());
                        end
                    end
                end
                read_index   = pick;
                presenting_r = 1'b1;
                rid          = reads[pick].id;
                rdata        = value;
                rresp        = model.memory.range_error(base, base + 40'd15, 1'b0) ? 2'b10 : 2'b00;
                rlast        = (reads[pick].beat == reads[pick].beats - 1);
            end
        end
        rvalid = presenting_r;

        // Ready outputs
        awready = !axi_config.hold_aw && random.chance(axi_config.aw_ready_percent);
        wready  = !axi_config.hold_w && random.chance(axi_config.w_ready_percent);
        arready = !axi_config.hold_ar && random.chance(axi_config.ar_ready_percent);
    endtask

    // =========================================================================
    // Cycle loop
    // =========================================================================

    initial begin
        bit [63:0] seed;
        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        random = new(seed * 64'd7919 + 64'd17);
        awready = 1'b0;
        wready  = 1'b0;
        arready = 1'b0;
        bvalid  = 1'b0;
        bid     = '0;
        bresp   = '0;
        rvalid  = 1'b0;
        rid     = '0;
        rdata   = '0;
        rresp   = '0;
        rlast   = 1'b0;
        serial  = 0;
        held_aw = 1'b0;
        held_w  = 1'b0;
        held_ar = 1'b0;
        cycles_out_of_reset = 0;
        clear();

        forever begin
            @(posedge clk);
            sample_reset   = rst_n;
            aw_move        = awvalid && awready;
            w_move         = wvalid && wready;
            ar_move        = arvalid && arready;
            b_move         = bvalid && bready;
            r_move         = rvalid && rready;
            sample_awid    = awid;
            sample_awaddr  = awaddr;
            sample_awlen   = awlen;
            sample_awsize  = awsize;
            sample_awburst = awburst;
            sample_wdata   = wdata;
            sample_wstrb   = wstrb;
            sample_wlast   = wlast;
            sample_arid    = arid;
            sample_araddr  = araddr;
            sample_arlen   = arlen;
            sample_arsize  = arsize;
            sample_arburst = arburst;

            // Reset and handshake checks
            if (rst_n !== 1'b1) begin
                cycles_out_of_reset = 0;
                if (awvalid !== 1'b0 || wvalid !== 1'b0 || arvalid !== 1'b0) begin
                    fail("AXI valid output high during core reset");
                end
                if (bready !== 1'b0 || rready !== 1'b0) begin
                    fail("m_axi_bready or m_axi_rready high during core reset");
                end
                held_aw = 1'b0;
                held_w  = 1'b0;
                held_ar = 1'b0;
            end else begin
                cycles_out_of_reset++;
                if (cycles_out_of_reset > 8) begin
                    if ($isunknown({awvalid, wvalid, arvalid, bready, rready})) begin
                        fail("AXI control output unknown after reset");
                    end
                    if (bready !== 1'b1) begin
                        fail("m_axi_bready low out of reset");
                    end
                end
                if (held_aw && (awvalid !== 1'b1 || {awid, awaddr, awlen, awsize, awburst} !== held_aw_payload)) begin
                    fail("AW changed or dropped before awready");
                end
                if (held_w && (wvalid !== 1'b1 || {wdata, wstrb, wlast} !== held_w_payload)) begin
                    fail("W changed or dropped before wready");
                end
                if (held_ar && (arvalid !== 1'b1 || {arid, araddr, arlen, arsize, arburst} !== held_ar_payload)) begin
                    fail("AR changed or dropped before arready");
                end
                held_aw = (awvalid === 1'b1) && (awready !== 1'b1);
                held_w  = (wvalid === 1'b1) && (wready !== 1'b1);
                held_ar = (arvalid === 1'b1) && (arready !== 1'b1);
                held_aw_payload = {awid, awaddr, awlen, awsize, awburst};
                held_w_payload  = {wdata, wstrb, wlast};
                held_ar_payload = {arid, araddr, arlen, arsize, arburst};
                if (awvalid === 1'b1 && !aw_first_edge.exists(awaddr)) begin
                    aw_first_edge[awaddr] = longint'(cycle) + 1;
                end
                if (arvalid === 1'b1 && !ar_first_edge.exists(araddr)) begin
                    ar_first_edge[araddr] = longint'(cycle) + 1;
                end
            end

            if (sample_reset === 1'b1) begin
                accept();
            end

            // Outputs for the next edge
            @(negedge clk);
            if (rst_n !== 1'b1) begin
                clear();
                awready = 1'b0;
                wready  = 1'b0;
                arready = 1'b0;
                bvalid  = 1'b0;
                rvalid  = 1'b0;
                rlast   = 1'b0;
                continue;
            end
            present();
        end
    end

endmodule
