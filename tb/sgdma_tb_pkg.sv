// =============================================================================
// sgdma_tb_pkg.sv
// Reference model, host memory and shared testbench state
// =============================================================================

`timescale 1ns/1ps

package sgdma_tb_pkg;

    // =========================================================================
    // Register map and codes
    // =========================================================================

    localparam logic [11:0] REG_ID          = 12'h000;
    localparam logic [11:0] REG_CTRL        = 12'h004;
    localparam logic [11:0] REG_STATUS      = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS  = 12'h00C;
    localparam logic [11:0] REG_ERR_LOG     = 12'h010;
    localparam logic [11:0] REG_DONE_LOG    = 12'h014;
    localparam logic [11:0] REG_ELEM_ADDR_L = 12'h020;
    localparam logic [11:0] REG_ELEM_ADDR_H = 12'h024;
    localparam logic [11:0] REG_ELEM_LEN    = 12'h028;
    localparam logic [11:0] REG_NEXT_L      = 12'h02C;
    localparam logic [11:0] REG_NEXT_H      = 12'h030;
    localparam logic [11:0] REG_COMMAND     = 12'h034;
    localparam logic [11:0] REG_TAG_BASE    = 12'h400;

    localparam logic [31:0] ID_VALUE     = 32'h5D6A_0100;
    localparam logic [31:0] IDCODE_VALUE = 32'h15D0_A0A1;

    localparam int COMMAND_START = 1;
    localparam int COMMAND_END   = 2;
    localparam int COMMAND_ABORT = 3;

    // Error log causes. The interface specification names the causes but
    // gives no codes, so these follow the design's shared package.
    localparam int CAUSE_BAD_ELEMENT = 1;
    localparam int CAUSE_CHAIN_LIMIT = 2;
    localparam int CAUSE_FETCH_RESP  = 3;
    localparam int CAUSE_WRITE_RESP  = 4;
    localparam int CAUSE_READ_RESP   = 5;
    localparam int CAUSE_OFFSET      = 6;
    localparam int CAUSE_FRAME_LEN   = 7;
    localparam int CAUSE_TAG_STATE   = 8;
    localparam int CAUSE_REPLACED    = 9;

    localparam int ANY_PORT  = 8;
    localparam int ANY_CAUSE = 16;

    localparam int FRAME_MAX     = 1024;
    localparam int REORDER_LIMIT = 8;
    localparam int PORTS         = 8;
    localparam int TAGS          = 256;

    // =========================================================================
    // Reporting
    // =========================================================================

    int unsigned error_count = 0;
    int unsigned error_limit = 20;

    function automatic string cause_name(int cause);
        case (cause)
            CAUSE_BAD_ELEMENT: return "BAD_ELEMENT";
            CAUSE_CHAIN_LIMIT: return "CHAIN_LIMIT";
            CAUSE_FETCH_RESP:  return "FETCH_RESP";
            CAUSE_WRITE_RESP:  return "WRITE_RESP";
            CAUSE_READ_RESP:   return "READ_RESP";
            CAUSE_OFFSET:      return "OFFSET";
            CAUSE_FRAME_LEN:   return "FRAME_LEN";
            CAUSE_TAG_STATE:   return "TAG_STATE";
            CAUSE_REPLACED:    return "REPLACED";
            default:           return $sformatf("cause %0d", cause);
        endcase
    endfunction

    function automatic void fail(string message);
        error_count++;
        $display("%t ERROR %s", $realtime, message);
    endfunction

    // =========================================================================
    // Shared state
    // =========================================================================

    // Every variable starts from a stated value, because netlist simulation
    // fills the others at random
    longint unsigned cycle = 0;

    typedef struct {
        int  aw_ready_percent;
        int  w_ready_percent;
        int  ar_ready_percent;
        int  b_delay_min;
        int  b_delay_max;
        int  r_delay_min;
        int  r_delay_max;
        int  r_gap_percent;
        bit  r_interleave;
        bit  b_reorder;
        bit  hold_aw;
        bit  hold_w;
        bit  hold_ar;
    } axi_config_t;

    axi_config_t axi_config = '{
        aw_ready_percent: 100, w_ready_percent: 100, ar_ready_percent: 100,
        b_delay_min: 2, b_delay_max: 2, r_delay_min: 2, r_delay_max: 2,
        r_gap_percent: 0, r_interleave: 1'b0, b_reorder: 1'b0,
        hold_aw: 1'b0, hold_w: 1'b0, hold_ar: 1'b0
    };

    // Link layer settings per drive port
    int rx_gap_percent[PORTS]   = '{default: 0};
    int rx_idle_max[PORTS]      = '{default: 0};
    int tx_ready_percent[PORTS] = '{default: 100};

    // Link layer progress per drive port
    int unsigned rx_frames[PORTS]   = '{default: 0};
    int unsigned xdone_count[PORTS] = '{default: 0};
    int unsigned tx_frames[PORTS]   = '{default: 0};
    bit          rx_busy[PORTS]     = '{default: 1'b0};
    bit          xfer_busy[PORTS]   = '{default: 1'b0};

    // Every drive port ready must stay low while set
    bit          hold_expected = 1'b0;

    // Cycle of the first beat of every outbound frame
    longint      tx_frame_edges[PORTS][$];

    // Outbound frame whose first beat has moved and whose last has not
    bit          tx_frame_open[PORTS] = '{default: 1'b0};

    // Memory test probes, present only in the fault case build
    bit          mbist_probe_bound  = 1'b0;
    bit          mbist_stuck_cell   = 1'b0;
    int unsigned mbist_done_rises   = 0;

    // First cycle in which each request address was seen valid at the host port
    longint aw_first_edge[bit [39:0]];
    longint ar_first_edge[bit [39:0]];

    // Host port payload counters
    longint unsigned axi_write_bytes = 0;
    longint unsigned axi_read_bytes  = 0;

    // =========================================================================
    // Random source
    // =========================================================================

    // Own generator, so a seed gives the same stimulus in every simulator
    class sgdma_random;
        bit [63:0] state;

        function new(bit [63:0] seed);
            state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
            if (state == 0) begin
                state = 1;
            end
        endfunction

        function bit [63:0] next();
            state = state ^ (state << 13);
            state = state ^ (state >> 7);
            state = state ^ (state << 17);
            return state;
        endfunction

        function int unsigned range(int unsigned low, int unsigned high);
            bit [63:0] value;
            if (high <= low) begin
                return low;
            end
            value = next();
            return low + int'(value % (64'(high) - 64'(low) + 1));
        endfunction

        function bit chance(int percent);
            bit [63:0] value;
            if (percent <= 0) begin
                return 1'b0;
            end
            if (percent >= 100) begin
                return 1'b1;
            end
            value = next();
            return (value % 100) < 64'(percent);
        endfunction
    endclass

    // =========================================================================
    // Frames and transfer requests
    // =========================================================================

    class sgdma_frame;
        int           port;
        int           tag;
        bit [31:0]    offset;
        int           length;
        int           beats;
        byte unsigned data[];
        int           gap_percent;
        longint       header_edge;
        longint       last_edge;
    endclass

    class sgdma_transfer;
        int        port;
        int        tag;
        bit [31:0] offset;
        bit [31:0] length;
        longint    accept_edge;
    endclass

    sgdma_frame    rx_queue[PORTS][$];
    sgdma_transfer xfer_queue[PORTS][$];

    // =========================================================================
    // Host memory
    // =========================================================================

    typedef struct {
        bit [39:0] first;
        bit [39:0] last;
        bit        on_write;
        bit        on_read;
    } error_range_t;

    class sgdma_host_memory;
        bit [127:0]   line_data[bit [35:0]];
        bit [15:0]    line_stored[bit [35:0]];
        bit [15:0]    line_written[bit [35:0]];
        error_range_t error_ranges[$];

        // Bytes never stored read as a pattern of their address
        static function byte unsigned background(bit [39:0] address);
            bit [7:0] value;
            value = address[7:0] ^ (address[15:8] * 8'd29) ^ (address[23:16] * 8'd53)
                  ^ (address[31:24] * 8'd71) ^ (address[39:32] * 8'd97) ^ 8'h3C;
            return value;
        endfunction

        function byte unsigned read_byte(bit [39:0] address);
            bit [35:0] line;
            int        lane;
            line = address[39:4];
            lane = address[3:0];
            if (line_stored.exists(line) && line_stored[line][lane]) begin
                return line_data[line][8*lane +: 8];
            end
            return background(address);
        endfunction

        function bit [127:0] read_line(bit [35:0] line);
            bit [127:0] value;
            for (int lane = 0; lane < 16; lane++) begin
                value[8*lane +: 8] = read_byte({line, 4'(lane)});
            end
            return value;
        endfunction

        function void preload_byte(bit [39:0] address, byte unsigned value);
            bit [35:0] line;
            int        lane;
            line = address[39:4];
            lane = address[3:0];
            if (!line_stored.exists(line)) begin
                line_data[line]   = '0;
                line_stored[line] = '0;
            end
            line_data[line][8*lane +: 8] = value;
            line_stored[line][lane]      = 1'b1;
        endfunction

        function void write_line(bit [35:0] line, bit [127:0] data, bit [15:0] strobe);
            if (!line_stored.exists(line)) begin
                line_data[line]   = '0;
                line_stored[line] = '0;
            end
            if (!line_written.exists(line)) begin
                line_written[line] = '0;
            end
            for (int lane = 0; lane < 16; lane++) begin
                if (strobe[lane]) begin
                    line_data[line][8*lane +: 8] = data[8*lane +: 8];
                end
            end
            line_stored[line]  = line_stored[line] | strobe;
            line_written[line] = line_written[line] | strobe;
        endfunction

        function bit [15:0] written(bit [35:0] line);
            if (line_written.exists(line)) begin
                return line_written[line];
            end
            return '0;
        endfunction

        function void add_error(bit [39:0] first, bit [39:0] last, bit on_write, bit on_read);
            error_range_t range;
            range.first    = first;
            range.last     = last;
            range.on_write = on_write;
            range.on_read  = on_read;
            error_ranges.push_back(range);
        endfunction

        function bit range_error(bit [39:0] first, bit [39:0] last, bit write);
            foreach (error_ranges[i]) begin
                if ((write ? error_ranges[i].on_write : error_ranges[i].on_read)
                    && first <= error_ranges[i].last && last >= error_ranges[i].first) begin
                    return 1'b1;
                end
            end
            return 1'b0;
        endfunction
    endclass

    // =========================================================================
    // Scatter-gather list of one tag
    // =========================================================================

    class sgdma_scatter_list;
        int          tag;
        int          port;
        bit          outbound;
        bit [63:0]   element_address[$];
        int unsigned element_length[$];
        longint      element_start[$];
        bit [39:0]   descriptor_address[$];
        bit [39:0]   next_pointer;
        bit          first_last;
        longint      total_length;
        longint      placeable_end;
        int          end_cause;

        // Element holding an offset below placeable_end
        function int find(longint offset);
            int low;
            int high;
            int middle;
            if (offset < 0 || offset >= total_length) begin
                return -1;
            end
            low  = 0;
            high = element_start.size() - 1;
            while (low < high) begin
                middle = (low + high + 1) / 2;
                if (element_start[middle] <= offset) begin
                    low = middle;
                end else begin
                    high = middle - 1;
                end
            end
            return low;
        endfunction

        function bit [39:0] address_of(longint offset);
            int index;
            index = find(offset);
            return element_address[index][39:0] + 40'(offset - element_start[index]);
        endfunction

        function longint element_end(longint offset);
            int index;
            index = find(offset);
            return element_start[index] + element_length[index];
        endfunction
    endclass

    // =========================================================================
    // Reference model
    // =========================================================================

    // An error kind is one cause, drive port and tag. For FRAME_LEN, which is
    // logged once for each frame or request that fails the length check,
    // expected counts those frames and requests.
    typedef struct {
        int cause;
        int port;
        int tag;
        bit required;
        int seen;
        int expected;
    } error_kind_t;

    class sgdma_request;
        int     port;
        int     tag;
        longint offset;
        longint finish;
        longint next;
        longint stop;
        longint read_error_offset;
        bit     expect_error;
        bit     may_error;
        bit     aborted;
        bit     error_frame_seen;
        int     cause;
    endclass

    class sgdma_model;
        sgdma_random       random;
        sgdma_host_memory  memory;

        bit [39:0] data_cursor       = 40'h00_A500_0000;
        bit [39:0] descriptor_cursor = 40'h00_3C00_0000;

        bit                tag_valid[TAGS];
        bit                tag_ending[TAGS];
        bit                tag_aborting[TAGS];
        bit                tag_may_error[TAGS];
        sgdma_scatter_list tag_list[TAGS];
        bit [35:0]         tag_lines[TAGS][$];

        bit [127:0] expect_data[bit [35:0]];
        bit [15:0]  expect_required[bit [35:0]];
        bit [15:0]  expect_optional[bit [35:0]];
        bit         expect_closed[bit [35:0]];

        error_kind_t  error_kinds[$];
        int           done_expected[int];
        sgdma_request open_requests[PORTS][$];

        int unsigned failed_write_bursts;
        int unsigned failed_read_bursts;
        int unsigned write_resp_logged;
        int unsigned read_resp_logged;

        int unsigned frames_expected;
        int unsigned tx_frames_checked;
        int unsigned tx_bytes_checked;
        int unsigned requests_done;
        int unsigned errors_logged;
        int unsigned dones_logged;

        function new(bit [63:0] seed);
            random = new(seed);
            memory = new();
        endfunction

        // ---------------------------------------------------------------------
        // Host address allocation
        // ---------------------------------------------------------------------

        // Every buffer starts a fresh 64-byte block after one spare block, so
        // buffers of different tags never share a host line.
        function bit [39:0] allocate_data(longint length, int misalign);
            bit [39:0] address;
            address     = ((data_cursor + 40'd63) & ~40'd63) + 40'd64 + 40'(misalign);
            data_cursor = address + 40'(length);
            return address;
        endfunction

        function bit [39:0] allocate_descriptors(int count);
            bit [39:0] address;
            address           = ((descriptor_cursor + 40'd63) & ~40'd63) + 40'd64;
            descriptor_cursor = address + 40'(16 * count);
            return address;
        endfunction

        function void write_descriptor(bit [39:0] address, bit [63:0] pointer, bit [31:0] length,
                                       bit [31:0] flags);
            for (int i = 0; i < 8; i++) begin
                memory.preload_byte(address + 40'(i), pointer[8*i +: 8]);
            end
            for (int i = 0; i < 4; i++) begin
                memory.preload_byte(address + 40'(8 + i), length[8*i +: 8]);
                memory.preload_byte(address + 40'(12 + i), flags[8*i +: 8]);
            end
        endfunction

        function bit [31:0] data_flags(bit last);
            bit [31:0] flags;
            flags      = 32'(random.next()) & 32'hFFFF_FFFC;
            flags[1]   = last;
            return flags;
        endfunction

        function bit [31:0] chain_flags();
            bit [31:0] flags;
            flags    = 32'(random.next());
            flags[0] = 1'b1;
            return flags;
        endfunction

        // ---------------------------------------------------------------------
        // List building
        // ---------------------------------------------------------------------

        // Elements 1 onward are laid out from NEXT. A run of one to four chain
        // elements is placed before an element with chain_percent chance.
        function sgdma_scatter_list build_list(int tag, int port, bit outbound,
                                               int unsigned lengths[$], int chain_percent,
                                               int misalign_percent);
            sgdma_scatter_list list;
            bit [39:0]         cursor;
            bit [39:0]         target;
            int                count;
            int                links;
            int                misalign;
            longint            start;

            list          = new();
            list.tag      = tag;
            list.port     = port;
            list.outbound = outbound;
            count         = lengths.size();
            start         = 0;
            for (int i = 0; i < count; i++) begin
                misalign = random.chance(misalign_percent) ? int'(random.range(1, 63)) : 0;
                list.element_address.push_back(64'(allocate_data(lengths[i], misalign)));
                list.element_length.push_back(lengths[i]);
                list.element_start.push_back(start);
                start += lengths[i];
            end
            list.total_length  = start;
            list.placeable_end = start;
            list.end_cause     = CAUSE_OFFSET;
            list.first_last    = (count == 1);
            for (int i = 0; i < count; i++) begin
                if (list.element_start[i] + lengths[i] >= 64'h1_0000_0000) begin
                    list.placeable_end = list.element_start[i];
                    list.end_cause     = CAUSE_BAD_ELEMENT;
                    break;
                end
            end

            cursor            = allocate_descriptors(count + 8);
            list.next_pointer = cursor;
            list.descriptor_address.push_back('0);
            for (int i = 1; i < count; i++) begin
                if (random.chance(chain_percent)) begin
                    links = random.range(1, 4);
                    for (int link = 0; link < links; link++) begin
                        target = allocate_descriptors(count - i + 8);
                        write_descriptor(cursor, 64'(target), 32'(random.next()), chain_flags());
                        cursor = target;
                    end
                end
                write_descriptor(cursor, list.element_address[i], list.element_length[i],
                                 data_flags(i == count - 1));
                list.descriptor_address.push_back(cursor);
                cursor += 40'd16;
            end
            return list;
        endfunction

        // Rewrites element index so that the walk fails on reaching it
        function void break_element(sgdma_scatter_list list, int index, int kind);
            bit [63:0] pointer;
            bit [31:0] length;
            pointer = list.element_address[index];
            length  = list.element_length[index];
            case (kind)
                0: length = 0;
                1: pointer[40 + random.range(0, 23)] = 1'b1;
                default: begin
                    pointer = 64'h100_0000_0000 - 64'(random.range(1, 200));
                    length  = 32'(64'h100_0000_0000 - pointer) + random.range(1, 300);
                end
            endcase
            list.element_address[index] = pointer;
            list.element_length[index]  = length;
            if (index > 0) begin
                write_descriptor(list.descriptor_address[index], pointer, length,
                                 data_flags(index == list.element_length.size() - 1));
            end
            list.placeable_end = list.element_start[index];
            list.end_cause     = CAUSE_BAD_ELEMENT;
        endfunction

        // Places a chain element pointing at itself before element index when
        // links is 0, else a run of that many, which fails above four
        function void chain_before(sgdma_scatter_list list, int index, int links);
            bit [39:0] cursor;
            bit [39:0] target;
            cursor = list.descriptor_address[index];
            if (links == 0) begin
                write_descriptor(cursor, 64'(cursor), 32'(random.next()), chain_flags());
                list.placeable_end = list.element_start[index];
                list.end_cause     = CAUSE_CHAIN_LIMIT;
                return;
            end
            for (int link = 0; link < links; link++) begin
                target = allocate_descriptors(list.element_length.size() - index + 8);
                write_descriptor(cursor, 64'(target), 32'(random.next()), chain_flags());
                cursor = target;
            end
            for (int i = index; i < list.element_length.size(); i++) begin
                write_descriptor(cursor, list.element_address[i], list.element_length[i],
                                 data_flags(i == list.element_length.size() - 1));
                list.descriptor_address[i] = cursor;
                cursor += 40'd16;
            end
            if (links > 4) begin
                list.placeable_end = list.element_start[index];
                list.end_cause     = CAUSE_CHAIN_LIMIT;
            end
        endfunction

        // Element index gets length 0 and the slot after it a chain element
        // back to it, so a walk that skipped the bad element would never end
        function void zero_length_loop(sgdma_scatter_list list, int index);
            bit [39:0] element;
            break_element(list, index, 0);
            element = list.descriptor_address[index];
            write_descriptor(element + 40'd16, 64'(element), 32'(random.next()), chain_flags());
        endfunction

        // Element reads from element index onward fail. The element is moved
        // behind a chain element to a block of its own first.
        function void fail_fetch(sgdma_scatter_list list, int index);
            chain_before(list, index, 1);
            memory.add_error(list.descriptor_address[index],
                             list.descriptor_address[index] | 40'h3F, 1'b0, 1'b1);
            list.placeable_end = list.element_start[index];
            list.end_cause     = CAUSE_FETCH_RESP;
        endfunction

        // ---------------------------------------------------------------------
        // Tag state
        // ---------------------------------------------------------------------

        function void tag_started(sgdma_scatter_list list);
            tag_valid[list.tag]     = 1'b1;
            tag_ending[list.tag]    = 1'b0;
            tag_aborting[list.tag]  = 1'b0;
            tag_may_error[list.tag] = 1'b0;
            tag_list[list.tag]      = list;
            tag_lines[list.tag].delete();
            forget_errors(list.tag);
        endfunction

        function void tag_ended(int tag);
            tag_ending[tag] = 1'b1;
            done_expected[tag] = done_expected.exists(tag) ? done_expected[tag] + 1 : 1;
        endfunction

        // An abort may cut frames anywhere, so every byte of the tag becomes
        // optional and its traffic may end in error. An abort after an end
        // takes the place of the end's done entry.
        function void tag_aborted(int tag);
            int key;
            key = 256 + tag;
            if (tag_ending[tag] && done_expected.exists(tag) && done_expected[tag] > 0) begin
                done_expected[tag]--;
                if (done_expected[tag] == 0) begin
                    done_expected.delete(tag);
                end
            end
            tag_aborting[tag]  = 1'b1;
            tag_may_error[tag] = 1'b1;
            done_expected[key] = done_expected.exists(key) ? done_expected[key] + 1 : 1;
            for (int i = 0; i < tag_lines[tag].size(); i++) begin
                expect_optional[tag_lines[tag][i]] = expect_optional[tag_lines[tag][i]]
                                                   | expect_required[tag_lines[tag][i]];
                expect_required[tag_lines[tag][i]] = '0;
            end
            abort_requests(tag);
            expect_error(CAUSE_TAG_STATE, ANY_PORT, tag, 1'b0);
            expect_error(CAUSE_OFFSET, ANY_PORT, tag, 1'b0);
        endfunction

        // Open requests of an aborted tag may end early, with error
        function void abort_requests(int tag);
            for (int port = 0; port < PORTS; port++) begin
                for (int i = 0; i < open_requests[port].size(); i++) begin
                    if (open_requests[port][i].tag == tag) begin
                        open_requests[port][i].may_error = 1'b1;
                        open_requests[port][i].aborted   = 1'b1;
                    end
                end
            end
        endfunction

        // Core reset ends every tag, and nothing in flight completes
        function void core_reset();
            foreach (expect_required[line]) begin
                expect_optional[line] = expect_optional[line] | expect_required[line];
                expect_required[line] = '0;
                expect_closed[line]   = 1'b1;
            end
            for (int tag = 0; tag < TAGS; tag++) begin
                tag_valid[tag]    = 1'b0;
                tag_ending[tag]   = 1'b0;
                tag_aborting[tag] = 1'b0;
                tag_lines[tag].delete();
            end
            for (int port = 0; port < PORTS; port++) begin
                open_requests[port].delete();
            end
            error_kinds.delete();
            done_expected.delete();
            write_resp_logged   = 0;
            read_resp_logged    = 0;
            failed_write_bursts = 0;
            failed_read_bursts  = 0;
        endfunction

        // ---------------------------------------------------------------------
        // Error and done logs
        // ---------------------------------------------------------------------

        function void expect_error(int cause, int port, int tag, bit required);
            error_kind_t kind;
            foreach (error_kinds[i]) begin
                if (error_kinds[i].cause == cause && error_kinds[i].port == port
                    && error_kinds[i].tag == tag) begin
                    error_kinds[i].required = error_kinds[i].required | required;
                    if (cause == CAUSE_FRAME_LEN) begin
                        error_kinds[i].expected++;
                    end
                    return;
                end
            end
            kind.cause    = cause;
            kind.port     = port;
            kind.tag      = tag;
            kind.required = required;
            kind.seen     = 0;
            kind.expected = (cause == CAUSE_FRAME_LEN) ? 1 : 0;
            error_kinds.push_back(kind);
        endfunction

        function void error_entry(bit [31:0] value);
            int cause;
            int port;
            int tag;
            cause = value[19:16];
            port  = value[14:12];
            tag   = value[7:0];
            errors_logged++;
            if (cause == CAUSE_WRITE_RESP) begin
                write_resp_logged++;
            end
            if (cause == CAUSE_READ_RESP) begin
                read_resp_logged++;
            end
            $display("%t error log: %s port %0d tag %0d", $realtime, cause_name(cause), port, tag);
            if ((value & 32'h7FF0_8F00) != 0) begin
                fail($sformatf("error log entry %h has reserved bits set", value));
            end
            foreach (error_kinds[i]) begin
                if ((error_kinds[i].cause == cause || error_kinds[i].cause == ANY_CAUSE)
                    && error_kinds[i].tag == tag
                    && (error_kinds[i].port == port || error_kinds[i].port == ANY_PORT)) begin
                    error_kinds[i].seen++;
                    if (error_kinds[i].cause == CAUSE_FRAME_LEN
                        && error_kinds[i].seen > error_kinds[i].expected) begin
                        fail($sformatf("FRAME_LEN port %0d tag %0d logged %0d times for %0d frames or requests of a bad length, each logged once",
                                       port, tag, error_kinds[i].seen, error_kinds[i].expected));
                    end
                    return;
                end
            end
            fail($sformatf("unexpected error log entry %s port %0d tag %0d (%h)",
                           cause_name(cause), port, tag, value));
        endfunction

        function void done_entry(bit [31:0] value);
            int tag;
            int key;
            tag = value[7:0];
            key = value[8] ? 256 + tag : tag;
            dones_logged++;
            if ((value & 32'h7FFF_FE00) != 0) begin
                fail($sformatf("done log entry %h has reserved bits set", value));
            end
            if (!done_expected.exists(key) || done_expected[key] == 0) begin
                fail($sformatf("unexpected done log entry tag %0d aborted %0d", tag, value[8]));
                return;
            end
            done_expected[key]--;
            if (done_expected[key] == 0) begin
                done_expected.delete(key);
            end
            for (int port = 0; port < PORTS; port++) begin
                for (int i = 0; i < open_requests[port].size(); i++) begin
                    if (!value[8] && open_requests[port][i].tag == tag) begin
                        fail($sformatf("tag %0d done while its request on drive port %0d is open",
                                       tag, port));
                    end
                end
            end
            if (!value[8]) begin
                check_tag_written(tag);
            end
            for (int i = 0; i < tag_lines[tag].size(); i++) begin
                expect_closed[tag_lines[tag][i]] = 1'b1;
            end
            tag_lines[tag].delete();
            tag_valid[tag]    = 1'b0;
            tag_ending[tag]   = 1'b0;
            tag_aborting[tag] = 1'b0;
        endfunction

        function int dones_pending();
            int count;
            count = 0;
            foreach (done_expected[key]) begin
                count += done_expected[key];
            end
            return count;
        endfunction

        // Required kinds must have been seen, FRAME_LEN ones once for each
        // frame or request expected, and are then forgotten. Allowed ones stay
        // until their tag starts again, because an aborted frame can be
        // logged after the abort completes.
        function void check_errors_seen(string phase);
            error_kind_t kept[$];
            if (write_resp_logged != failed_write_bursts || read_resp_logged != failed_read_bursts) begin
                fail($sformatf("%s: %0d WRITE_RESP and %0d READ_RESP entries for %0d and %0d failed bursts",
                               phase, write_resp_logged, read_resp_logged, failed_write_bursts,
                               failed_read_bursts));
            end
            write_resp_logged   = 0;
            read_resp_logged    = 0;
            failed_write_bursts = 0;
            failed_read_bursts  = 0;
            foreach (error_kinds[i]) begin
                if (error_kinds[i].required && error_kinds[i].seen == 0) begin
                    fail($sformatf("%s: expected error log entry %s port %0d tag %0d never came",
                                   phase, cause_name(error_kinds[i].cause), error_kinds[i].port,
                                   error_kinds[i].tag));
                end else if (error_kinds[i].required && error_kinds[i].seen < error_kinds[i].expected) begin
                    fail($sformatf("%s: FRAME_LEN port %0d tag %0d logged %0d times for %0d frames or requests of a bad length",
                                   phase, error_kinds[i].port, error_kinds[i].tag, error_kinds[i].seen,
                                   error_kinds[i].expected));
                end
                if (!error_kinds[i].required) begin
                    kept.push_back(error_kinds[i]);
                end
            end
            error_kinds = kept;
        endfunction

        // Entries seen so far of one cause, port and tag
        function int errors_seen(int cause, int port, int tag);
            foreach (error_kinds[i]) begin
                if (error_kinds[i].cause == cause && error_kinds[i].port == port
                    && error_kinds[i].tag == tag) begin
                    return error_kinds[i].seen;
                end
            end
            return 0;
        endfunction

        function void forget_errors(int tag);
            error_kind_t kept[$];
            foreach (error_kinds[i]) begin
                if (error_kinds[i].tag != tag) begin
                    kept.push_back(error_kinds[i]);
                end
            end
            error_kinds = kept;
        endfunction

        // ---------------------------------------------------------------------
        // Host memory expectation
        // ---------------------------------------------------------------------

        function void expect_byte(int tag, bit [39:0] address, byte unsigned value, bit required);
            bit [35:0] line;
            int        lane;
            line = address[39:4];
            lane = address[3:0];
            if (!expect_data.exists(line)) begin
                expect_data[line]     = '0;
                expect_required[line] = '0;
                expect_optional[line] = '0;
                expect_closed[line]   = 1'b0;
                tag_lines[tag].push_back(line);
            end
            if (expect_required[line][lane] || expect_optional[line][lane]) begin
                fail($sformatf("testbench sends byte %h twice", address));
            end
            expect_data[line][8*lane +: 8] = value;
            if (required) begin
                expect_required[line][lane] = 1'b1;
            end else begin
                expect_optional[line][lane] = 1'b1;
            end
        endfunction

        // Called for every W beat before the memory stores it
        function void check_write(bit [35:0] line, bit [127:0] data, bit [15:0] strobe);
            bit [15:0] already;
            already = memory.written(line);
            for (int lane = 0; lane < 16; lane++) begin
                if (strobe[lane]) begin
                    if (!expect_data.exists(line)
                        || !(expect_required[line][lane] || expect_optional[line][lane])) begin
                        fail($sformatf("write to host byte %h that no frame places",
                                       {line, 4'(lane)}));
                        return;
                    end
                    if (expect_closed[line]) begin
                        fail($sformatf("write to host byte %h after its tag completed",
                                       {line, 4'(lane)}));
                        return;
                    end
                    if (already[lane]) begin
                        fail($sformatf("host byte %h written twice", {line, 4'(lane)}));
                        return;
                    end
                    if (data[8*lane +: 8] != expect_data[line][8*lane +: 8]) begin
                        fail($sformatf("host byte %h written %h, expected %h", {line, 4'(lane)},
                                       data[8*lane +: 8], expect_data[line][8*lane +: 8]));
                        return;
                    end
                end
            end
        endfunction

        function void check_tag_written(int tag);
            bit [15:0] missing;
            int        reported;
            reported = 0;
            for (int i = 0; i < tag_lines[tag].size(); i++) begin
                missing = expect_required[tag_lines[tag][i]] & ~memory.written(tag_lines[tag][i]);
                if (missing != 0 && reported < 4) begin
                    fail($sformatf("tag %0d complete but host line %h misses bytes %b",
                                   tag, {tag_lines[tag][i], 4'h0}, missing));
                    reported++;
                end
            end
        endfunction

        function int missing_bytes();
            bit [15:0] missing;
            int        count;
            count = 0;
            foreach (expect_required[line]) begin
                missing = expect_required[line] & ~memory.written(line);
                count += $countones(missing);
            end
            return count;
        endfunction

        // ---------------------------------------------------------------------
        // Inbound frames
        // ---------------------------------------------------------------------

        function sgdma_frame make_frame(int port, int tag, longint offset, int length);
            sgdma_frame frame;
            frame        = new();
            frame.port   = port;
            frame.tag    = tag;
            frame.offset = 32'(offset);
            frame.length = length;
            frame.beats  = (length == 0) ? 1 : (length + 7) / 8;
            frame.data   = new[length];
            for (int i = 0; i < length; i++) begin
                frame.data[i] = 8'(random.next());
            end
            return frame;
        endfunction

        // Placement of a frame, fixed when the frame is queued. Bytes that
        // the design may or may not write are expected as optional.
        function void inbound_frame(sgdma_frame frame);
            sgdma_scatter_list list;
            int                proper_beats;
            int                index;
            bit [39:0]         address;
            bit                write_error;
            bit                required;
            longint            offset;
            longint            placed;

            frames_expected++;
            proper_beats = (frame.length == 0) ? 1 : (frame.length + 7) / 8;
            list         = tag_list[frame.tag];
            offset       = frame.offset;
            if (frame.length == 0 || frame.length > FRAME_MAX) begin
                expect_error(CAUSE_FRAME_LEN, frame.port, frame.tag, 1'b1);
                return;
            end
            if (!tag_valid[frame.tag] || list == null || list.port != frame.port || list.outbound) begin
                expect_error(CAUSE_TAG_STATE, frame.port, frame.tag, 1'b1);
                return;
            end

            placed   = frame.length;
            required = !tag_may_error[frame.tag];
            if (frame.beats != proper_beats) begin
                expect_error(CAUSE_FRAME_LEN, frame.port, frame.tag, 1'b1);
                if (placed > 8 * frame.beats) begin
                    placed = 8 * frame.beats;
                end
                required = 1'b0;
            end
            if (offset + placed > list.placeable_end) begin
                expect_error(list.end_cause, frame.port, frame.tag, !tag_may_error[frame.tag]);
                placed   = (offset < list.placeable_end) ? list.placeable_end - offset : 0;
                required = 1'b0;
            end
            if (placed == 0) begin
                return;
            end

            write_error = 1'b0;
            index       = list.find(offset);
            for (longint position = offset; position < offset + placed; position++) begin
                while (position >= list.element_start[index] + list.element_length[index]) begin
                    index++;
                end
                address = list.element_address[index][39:0]
                        + 40'(position - list.element_start[index]);
                if (memory.range_error(address, address, 1'b1)) begin
                    write_error = 1'b1;
                end
            end
            if (write_error) begin
                expect_error(CAUSE_WRITE_RESP, frame.port, frame.tag, 1'b1);
                required = 1'b0;
            end

            index = list.find(offset);
            for (longint position = offset; position < offset + placed; position++) begin
                while (position >= list.element_start[index] + list.element_length[index]) begin
                    index++;
                end
                address = list.element_address[index][39:0]
                        + 40'(position - list.element_start[index]);
                expect_byte(frame.tag, address, frame.data[position - offset], required);
            end
        endfunction

        // ---------------------------------------------------------------------
        // Outbound transfer requests
        // ---------------------------------------------------------------------

        function longint first_read_error(sgdma_scatter_list list, longint offset, longint finish);
            int        index;
            longint    element_first;
            longint    element_last;
            bit [39:0] base;
            bit [39:0] first;
            bit [39:0] last;
            longint    found;
            if (offset >= finish) begin
                return -1;
            end
            index = list.find(offset);
            found = -1;
            while (index < list.element_start.size() && list.element_start[index] < finish) begin
                element_first = (offset > list.element_start[index]) ? offset : list.element_start[index];
                element_last  = list.element_start[index] + list.element_length[index];
                if (element_last > finish) begin
                    element_last = finish;
                end
                base  = list.element_address[index][39:0];
                first = base + 40'(element_first - list.element_start[index]);
                last  = base + 40'(element_last - 1 - list.element_start[index]);
                foreach (memory.error_ranges[i]) begin
                    if (memory.error_ranges[i].on_read && first <= memory.error_ranges[i].last
                        && last >= memory.error_ranges[i].first) begin
                        if (memory.error_ranges[i].first > first) begin
                            found = element_first + longint'(memory.error_ranges[i].first - first);
                        end else begin
                            found = element_first;
                        end
                        return found;
                    end
                end
                index++;
            end
            return found;
        endfunction

        function void transfer_accepted(sgdma_transfer transfer);
            sgdma_request      request;
            sgdma_scatter_list list;
            int                port;
            port = transfer.port;
            if (open_requests[port].size() >= 2) begin
                fail($sformatf("drive port %0d accepted a third request", port));
            end
            request                   = new();
            request.port              = port;
            request.tag               = transfer.tag;
            request.offset            = transfer.offset;
            request.finish            = longint'(transfer.offset) + longint'(transfer.length);
            request.next              = request.offset;
            request.stop              = request.finish;
            request.read_error_offset = -1;
            request.expect_error      = 1'b0;
            request.cause             = 0;
            request.may_error         = tag_may_error[transfer.tag];
            list                      = tag_list[transfer.tag];
            if (transfer.length == 0) begin
                request.expect_error = 1'b1;
                request.stop         = request.offset;
                request.cause        = CAUSE_FRAME_LEN;
                expect_error(CAUSE_FRAME_LEN, port, transfer.tag, 1'b1);
            end else if (!tag_valid[transfer.tag] || list == null || list.port != port
                         || !list.outbound) begin
                request.expect_error = 1'b1;
                request.stop         = request.offset;
                request.cause        = CAUSE_TAG_STATE;
                expect_error(CAUSE_TAG_STATE, port, transfer.tag, 1'b1);
            end else begin
                if (request.finish > list.placeable_end) begin
                    request.expect_error = 1'b1;
                    request.stop         = (request.offset > list.placeable_end) ? request.offset
                                                                                  : list.placeable_end;
                    request.cause        = list.end_cause;
                    expect_error(list.end_cause, port, transfer.tag, !request.may_error);
                end
                request.read_error_offset = first_read_error(list, request.offset, request.stop);
                if (request.read_error_offset >= 0) begin
                    request.expect_error = 1'b1;
                    request.cause        = CAUSE_READ_RESP;
                    expect_error(CAUSE_READ_RESP, port, transfer.tag, 1'b1);
                end
            end
            open_requests[port].push_back(request);
        endfunction

        // A request has sent all its frames once it reached its stop or
        // ended with an error frame
        function bit sending_done(sgdma_request request);
            return request.error_frame_seen || request.next >= request.stop;
        endfunction

        function void tx_frame(int port, int tag, bit [31:0] offset, int length,
                               byte unsigned data[], bit error);
            sgdma_request      request;
            sgdma_scatter_list list;
            longint            limit;
            longint            element_finish;
            longint            frame_finish;
            bit [39:0]         address;
            int                index;
            request = null;
            for (int i = 0; i < open_requests[port].size(); i++) begin
                if (request == null && !sending_done(open_requests[port][i])) begin
                    request = open_requests[port][i];
                    if ((tag != request.tag || longint'(offset) != request.next) && request.may_error
                        && i + 1 < open_requests[port].size()) begin
                        request.error_frame_seen = 1'b1;
                        request = null;
                    end
                end
            end
            if (request == null && open_requests[port].size() > 0) begin
                request = open_requests[port][0];
                fail($sformatf("drive port %0d sent frame tag %0d offset %0d, but request tag %0d offset %0d was to end with %s before any frame",
                               port, tag, offset, request.tag, request.offset, cause_name(request.cause)));
                return;
            end
            if (request == null) begin
                fail($sformatf("drive port %0d sent frame tag %0d offset %0d with no request open",
                               port, tag, offset));
                return;
            end
            if (tag != request.tag || longint'(offset) != request.next) begin
                fail($sformatf("drive port %0d frame tag %0d offset %0d, expected tag %0d offset %0d",
                               port, tag, offset, request.tag, request.next));
                return;
            end
            if (request.error_frame_seen) begin
                fail($sformatf("drive port %0d sent frame offset %0d after an error frame", port, offset));
                return;
            end
            list         = tag_list[tag];
            frame_finish = longint'(offset) + length;
            if (frame_finish > request.stop) begin
                if (!request.may_error) begin
                    fail($sformatf("drive port %0d frame tag %0d offset %0d length %0d, expected %s from offset %0d",
                                   port, tag, offset, length, cause_name(request.cause), request.stop));
                end
                request.next = frame_finish;
                return;
            end
            element_finish = list.element_end(offset);
            limit          = request.next + FRAME_MAX;
            if (element_finish < limit) begin
                limit = element_finish;
            end
            if (request.finish < limit) begin
                limit = request.finish;
            end
            if (frame_finish > limit) begin
                fail($sformatf("drive port %0d frame tag %0d offset %0d length %0d crosses an element end or 1 KB (limit %0d)",
                               port, tag, offset, length, limit));
            end else if (frame_finish < limit && !error) begin
                fail($sformatf("drive port %0d frame tag %0d offset %0d length %0d ends before the element end, 1 KB or the request end (%0d)",
                               port, tag, offset, length, limit));
            end
            if (request.read_error_offset >= 0 && request.read_error_offset < frame_finish) begin
                if (!error) begin
                    fail($sformatf("drive port %0d frame tag %0d offset %0d read a failing host block without tx_error",
                                   port, tag, offset));
                end
                request.error_frame_seen = 1'b1;
            end else if (error) begin
                if (!request.may_error) begin
                    fail($sformatf("drive port %0d frame tag %0d offset %0d has tx_error with no failing read",
                                   port, tag, offset));
                end
                request.error_frame_seen = 1'b1;
            end else begin
                index = list.find(offset);
                for (int i = 0; i < length; i++) begin
                    address = list.element_address[index][39:0]
                            + 40'(longint'(offset) + i - list.element_start[index]);
                    if (data[i] != memory.read_byte(address)) begin
                        fail($sformatf("drive port %0d frame tag %0d offset %0d byte %0d is %h, host %h holds %h",
                                       port, tag, offset, i, data[i], address, memory.read_byte(address)));
                        break;
                    end
                end
                tx_bytes_checked += length;
            end
            tx_frames_checked++;
            request.next = frame_finish;
        endfunction

        // Requests of a port complete in the order they were accepted
        function void transfer_done(int port, int tag, bit error);
            sgdma_request request;
            requests_done++;
            if (open_requests[port].size() == 0) begin
                fail($sformatf("drive port %0d completion for tag %0d with no request open", port, tag));
                return;
            end
            request = open_requests[port].pop_front();
            if (tag != request.tag) begin
                fail($sformatf("drive port %0d completion tag %0d, open request has tag %0d",
                               port, tag, request.tag));
                return;
            end
            if (request.may_error) begin
                if (request.aborted && !error && request.next != request.finish) begin
                    fail($sformatf("drive port %0d aborted request tag %0d ended without error at offset %0d",
                                   port, tag, request.next));
                end
                return;
            end
            if (request.expect_error) begin
                if (!error) begin
                    fail($sformatf("drive port %0d request tag %0d offset %0d length %0d completed without error",
                                   port, tag, request.offset, request.finish - request.offset));
                end
                if (request.read_error_offset >= 0 && !request.error_frame_seen) begin
                    fail($sformatf("drive port %0d request tag %0d ended without the tx_error frame",
                                   port, tag));
                end
                if (request.read_error_offset < 0 && request.next != request.stop) begin
                    fail($sformatf("drive port %0d request tag %0d stopped at offset %0d, placeable up to %0d",
                                   port, tag, request.next, request.stop));
                end
            end else begin
                if (error) begin
                    fail($sformatf("drive port %0d request tag %0d offset %0d ended with error at offset %0d",
                                   port, tag, request.offset, request.next));
                end else if (request.next != request.finish) begin
                    fail($sformatf("drive port %0d request tag %0d completed at offset %0d of %0d",
                                   port, tag, request.next, request.finish));
                end
            end
        endfunction
    endclass

    sgdma_model model = null;

endpackage
