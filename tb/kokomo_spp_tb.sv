// ============================================================================
// kokomo_spp_tb.sv : self-checking top-level testbench of kokomo_spp
// ============================================================================

`timescale 1ns / 1ps

module kokomo_spp_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int FFT_POINTS   = 32;
    localparam int GATES        = 1024 / FFT_POINTS;
    localparam int ROW_BEATS    = GATES + 1;
    localparam int TILE_BEATS   = FFT_POINTS * ROW_BEATS;
    localparam int LATENCY_MAX  = 2400;
    localparam int TILE_CYCLES  = 2048;

    localparam int BEAT_DEPTH   = 131072;
    localparam int WORD_DEPTH   = 65536;
    localparam int LAYOUT_DEPTH = 512;
    localparam int QUEUE_DEPTH  = 256;
    localparam int RANGE_DEPTH  = 64;

    localparam logic [31:0] LAYOUT_MAGIC = 32'h5350_5043;
    localparam logic [31:0] ID_VALUE     = 32'h5350_0000 + FFT_POINTS;

    localparam logic [15:0] ADDR_ID     = 16'h0400;
    localparam logic [15:0] ADDR_BLOCKS = 16'h0401;
    localparam logic [15:0] ADDR_SCALE  = 16'h0402;
    localparam logic [15:0] ADDR_STATUS = 16'h0403;

    localparam int DEFAULT_BLOCKS = 1;
    localparam int DEFAULT_SCALE  = 8;

    localparam real RING_PERIOD  = 50.0;
    localparam real RING_PHASE   = 13.7;
    localparam real STROBE_LEAD  = 0.1;
    localparam real RESET_MIN_NS = 200.0;

    // A transfer takes about five ring cycles, so this covers two of them
    localparam int CONFIG_SETTLE = 24;

    // Drain resets of reset_core: words taken, cycles with ready low, phase
    localparam int  RESET_ROUNDS = 8;
    localparam int  CUT_WORDS [RESET_ROUNDS] = '{1, 300, 37, 700, 1000, 100, 530, 1020};
    localparam int  CUT_HOLD  [RESET_ROUNDS] = '{0, 500, 0, 2000, 0, 64, 0, 300};
    localparam real CUT_PHASE [RESET_ROUNDS] = '{0.13, 0.29, 0.41, 0.57, 0.68, 0.79, 0.86, 0.95};

    // Stall pattern of the backpressure burst, in cycles
    localparam int  STALL_LOW  [4] = '{1500, 900, 2600, 300};
    localparam int  STALL_HIGH [4] = '{700, 131, 1100, 57};

    // Idle cycles of the tail run between the last beat of one tile and the next
    localparam int  TAIL_GAPS = 21;
    localparam int  TAIL_GAP [TAIL_GAPS] = '{0, 3, 9, 17, 26, 36, 47, 59, 64, 72, 86, 101, 117,
                                              128, 134, 152, 171, 191, 260, 400, 600};

    // Sweep steps add 7.3 ns to a ring period so that the clk phase moves too
    localparam real SWEEP_STEP = RING_PERIOD + 7.3;

    // Ring resets one clk period apart over the wait of a captured set. Every
    // round starts on the common period of both clocks (500 clk and 87
    // ring_clk periods), so the transfers keep their phase from round to round.
    // The 28 rounds cover a transfer period of 23 clk cycles and a whole wait.
    localparam int  WAIT_CYCLES   = 4;
    localparam int  WAIT_ROUNDS   = 28;
    localparam real WAIT_GRID     = 87.0 * RING_PERIOD;
    localparam int  WAIT_SPAN     = 3;
    localparam real WAIT_RESET_AT = 1000.0;
    localparam int  WAIT_LOOK     = 300;
    localparam int  WAIT_BLOCKS   = 2;

    typedef enum int {PACE_FULL, PACE_PAIR2, PACE_PAIR4, PACE_BUBBLES} pace_t;
    typedef enum int {PT_STREAM, PT_LONG, PT_GAPS} pt_mode_t;
    typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM} ready_mode_t;

    // ========================================================================
    // Design under test
    // ========================================================================

    logic         clk;
    logic         rst_n;
    logic [63:0]  s_tile_tdata;
    logic         s_tile_tvalid;
    logic         s_tile_tready;
    logic         s_tile_tlast;
    logic         s_tile_tuser;
    logic [31:0]  m_result_tdata;
    logic         m_result_tvalid;
    logic         m_result_tready;
    logic         m_result_tlast;
    logic         scan_en;
    logic         scan_mode;
    logic [3:0]   scan_in;
    logic [3:0]   scan_out;
    logic [127:0] pt_in_data;
    logic         pt_in_valid;
    logic         pt_in_sop;
    logic         pt_in_eop;
    logic [127:0] pt_out_data;
    logic         pt_out_valid;
    logic         pt_out_sop;
    logic         pt_out_eop;
    logic         ring_clk;
    logic         ring_rst_n;
    logic         ring_in_valid;
    logic         ring_in_write;
    logic [15:0]  ring_in_addr;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_write;
    logic [15:0]  ring_out_addr;
    logic [31:0]  ring_out_data;

    kokomo_spp dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_tile_tdata    (s_tile_tdata),
        .s_tile_tvalid   (s_tile_tvalid),
        .s_tile_tready   (s_tile_tready),
        .s_tile_tlast    (s_tile_tlast),
        .s_tile_tuser    (s_tile_tuser),
        .m_result_tdata  (m_result_tdata),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tready (m_result_tready),
        .m_result_tlast  (m_result_tlast),
        .scan_en         (scan_en),
        .scan_mode       (scan_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pt_in_data      (pt_in_data),
        .pt_in_valid     (pt_in_valid),
        .pt_in_sop       (pt_in_sop),
        .pt_in_eop       (pt_in_eop),
        .pt_out_data     (pt_out_data),
        .pt_out_valid    (pt_out_valid),
        .pt_out_sop      (pt_out_sop),
        .pt_out_eop      (pt_out_eop),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_write   (ring_in_write),
        .ring_in_addr    (ring_in_addr),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_write  (ring_out_write),
        .ring_out_addr   (ring_out_addr),
        .ring_out_data   (ring_out_data)
    );

    // ========================================================================
    // Run options and bookkeeping
    // ========================================================================

    string       test_name;
    real         period_ns;
    logic [31:0] random_state;
    int          errors;
    int          watchdog_cycles;
    int          cycle;

    function automatic logic [31:0] random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic logic random_bit();
        logic [31:0] value;
        value = random32();
        return value[31];
    endfunction

    function automatic int random_below(input int limit);
        return int'(random32() % limit);
    endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("MISMATCH %t cycle %0d: %s", $realtime, cycle, message);
        end
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================

    // Every check samples at a strobe just before the rising edge and every
    // input changes at the falling edge, so combinational outputs are settled
    // and a zero-delay netlist sees no race.
    event core_strobe;
    event ring_strobe;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns)) begin
            period_ns = 8.7;
        end
        clk = 1'b0;
        forever begin
            #(period_ns / 2.0 - STROBE_LEAD);
            -> core_strobe;
            #(STROBE_LEAD);
            clk = 1'b1;
            #(period_ns / 2.0);
            clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever begin
            #(RING_PERIOD / 2.0 - STROBE_LEAD);
            -> ring_strobe;
            #(STROBE_LEAD);
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
        end
    end

    // ========================================================================
    // Case files
    // ========================================================================

    logic [65:0] beat_mem   [BEAT_DEPTH];
    logic [32:0] word_mem   [WORD_DEPTH];
    logic [31:0] layout_mem [LAYOUT_DEPTH];
    int          beat_accept_cycle [BEAT_DEPTH];

    int segment_count;
    int latency_count;
    int malformed_expected;

    typedef struct packed {
        int beat_first;
        int beat_count;
        int word_first;
        int word_count;
        int blocks;
        int scale;
    } segment_t;

    task automatic load_case(input string name);
        string prefix;
        prefix = {"tests/cases/", name};
        layout_mem[0] = '0;
        $readmemh({prefix, "_beats.hex"}, beat_mem);
        $readmemh({prefix, "_words.hex"}, word_mem);
        $readmemh({prefix, "_layout.hex"}, layout_mem);
        if (layout_mem[0] !== LAYOUT_MAGIC) begin
            fail({"no vectors for ", name, ", run tests/gen_cases.py"});
            finish_bench();
        end
        segment_count      = int'(layout_mem[1]);
        latency_count      = int'(layout_mem[2]);
        malformed_expected = int'(layout_mem[3]);
        $display("case %s: %0d segments", name, segment_count);
    endtask

    function automatic segment_t segment(input int index);
        segment_t value;
        int base;
        base = 4 + 6 * index;
        value.beat_first = int'(layout_mem[base]);
        value.beat_count = int'(layout_mem[base + 1]);
        value.word_first = int'(layout_mem[base + 2]);
        value.word_count = int'(layout_mem[base + 3]);
        value.blocks     = int'(layout_mem[base + 4]);
        value.scale      = int'(layout_mem[base + 5]);
        return value;
    endfunction

    function automatic int latency_reference(input int word_index);
        int base;
        base = 4 + 6 * segment_count;
        for (int k = 0; k < latency_count; k++) begin
            if (int'(layout_mem[base + 2 * k]) == word_index) begin
                return int'(layout_mem[base + 2 * k + 1]);
            end
        end
        return -1;
    endfunction

    // ========================================================================
    // Core domain state
    // ========================================================================

    int core_edges_after_release;
    int core_reset_strobes;
    bit judge_core;

    // Tile source
    int    tile_first;
    int    tile_next;
    int    tile_end;
    int    tile_slot;
    int    tile_start_cycle;
    pace_t tile_pace;
    bit    tile_offer;

    // Pass-through source and its two-stage model
    pt_mode_t     pt_mode;
    int           pt_remaining;
    int           pt_edges;
    int           pt_checked;
    logic         stage1_valid;
    logic         stage1_sop;
    logic         stage1_eop;
    logic [127:0] stage1_data;
    bit           stage1_known;
    logic         stage2_valid;
    logic         stage2_sop;
    logic         stage2_eop;
    logic [127:0] stage2_data;
    bit           stage2_known;

    // Result sink
    ready_mode_t  ready_mode;
    int           ready_run;
    int           range_first [RANGE_DEPTH];
    int           range_count [RANGE_DEPTH];
    int           range_head;
    int           range_tail;
    int           expect_next;
    int           expect_end;
    int           words_received;
    int           words_lost;
    bit           latency_check;
    int           latency_worst;
    bit           isolated_end [WORD_DEPTH];
    int           isolated_latency;
    bit           result_held;
    logic [32:0]  result_held_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_edges_after_release <= 0;
        end else if (core_edges_after_release < 4) begin
            core_edges_after_release <= core_edges_after_release + 1;
        end
    end

    // ========================================================================
    // Core domain drivers
    // ========================================================================

    function automatic int next_slot();
        int relative;
        int row;
        int column;
        int spacing;
        case (tile_pace)
            PACE_PAIR2, PACE_PAIR4: begin
                spacing  = (tile_pace == PACE_PAIR2) ? 2 : 4;
                relative = tile_next - tile_first;
                row      = relative / ROW_BEATS;
                column   = relative % ROW_BEATS;
                return tile_start_cycle + row * spacing * GATES
                       + ((column == 0) ? 0 : spacing * (column - 1) + 1);
            end
            PACE_BUBBLES: begin
                int draw;
                draw = random_below(100);
                if (draw < 55) return cycle + 1;
                if (draw < 85) return cycle + 2 + random_below(3);
                if (draw < 97) return cycle + 5 + random_below(9);
                return cycle + 20 + random_below(40);
            end
            default: return 0;
        endcase
    endfunction

    function automatic bit pt_valid_draw();
        case (pt_mode)
            PT_GAPS: begin
                case ((pt_edges / 96) % 5)
                    0: return pt_edges % 2 == 0;
                    1: return pt_edges % 3 != 2;
                    2: return random_below(2) == 1;
                    3: return (pt_edges % 16) >= 10;
                    default: return random_below(8) != 0;
                endcase
            end
            default: return 1'b1;
        endcase
    endfunction

    always @(negedge clk) begin

        // Tile beats
        if (!tile_offer && tile_next < tile_end && cycle + 1 >= tile_slot) begin
            tile_offer = 1'b1;
        end
        if (tile_offer) begin
            {s_tile_tlast, s_tile_tuser, s_tile_tdata} = beat_mem[tile_next];
            s_tile_tvalid = 1'b1;
        end else begin
            s_tile_tvalid = 1'b0;
            s_tile_tdata  = {random32(), random32()};
            s_tile_tuser  = random_bit();
            s_tile_tlast  = random_bit();
        end

        // Pass-through packets
        if (pt_valid_draw()) begin
            if (pt_remaining == 0) begin
                pt_remaining = (pt_mode == PT_LONG) ? 24 + random_below(40) : 1 + random_below(24);
                pt_in_sop    = 1'b1;
            end else begin
                pt_in_sop = 1'b0;
            end
            pt_in_eop    = (pt_remaining == 1);
            pt_remaining = pt_remaining - 1;
            pt_in_valid  = 1'b1;
        end else begin
            pt_in_valid = 1'b0;
            pt_in_sop   = (pt_mode == PT_GAPS) && random_bit();
            pt_in_eop   = (pt_mode == PT_GAPS) && random_bit();
        end
        pt_in_data = {random32(), random32(), random32(), random32()};

        // Result ready
        if (ready_mode == READY_HIGH) begin
            m_result_tready = 1'b1;
        end else if (ready_mode == READY_LOW) begin
            m_result_tready = 1'b0;
        end else begin
            if (ready_run == 0) begin
                int draw;
                m_result_tready = !m_result_tready;
                draw = random_below(100);
                if (draw < 50) ready_run = 1;
                else if (draw < 85) ready_run = 2 + random_below(m_result_tready ? 3 : 5);
                else ready_run = 5 + random_below(m_result_tready ? 16 : 36);
            end
            ready_run = ready_run - 1;
        end
    end

    // ========================================================================
    // Core domain checks
    // ========================================================================

    task automatic check_tile_port();
        if (s_tile_tvalid && s_tile_tready) begin
            beat_accept_cycle[tile_next] = cycle;
            tile_next  = tile_next + 1;
            tile_offer = 1'b0;
            tile_slot  = next_slot();
        end
    endtask

    task automatic check_passthrough();
        if (pt_edges >= 2) begin
            pt_checked++;
            if (pt_out_valid !== stage2_valid || pt_out_sop !== stage2_sop || pt_out_eop !== stage2_eop) begin
                fail($sformatf("pass-through flags %b%b%b, expected %b%b%b",
                               pt_out_valid, pt_out_sop, pt_out_eop,
                               stage2_valid, stage2_sop, stage2_eop));
            end
            if (stage2_known && pt_out_data !== stage2_data) begin
                fail($sformatf("pass-through data %h, expected %h", pt_out_data, stage2_data));
            end
        end

        // Advance the model over the coming edge
        stage2_valid = stage1_valid;
        stage2_sop   = stage1_sop;
        stage2_eop   = stage1_eop;
        if (stage1_valid && stage1_known) begin
            stage2_data  = stage1_data;
            stage2_known = 1'b1;
        end
        stage1_valid = pt_in_valid;
        stage1_sop   = pt_in_sop;
        stage1_eop   = pt_in_eop;
        if (pt_in_valid) begin
            stage1_data  = pt_in_data;
            stage1_known = 1'b1;
        end
        pt_edges++;
    endtask

    function automatic bit expect_pending();
        return expect_next < expect_end || range_head != range_tail;
    endfunction

    task automatic check_results();
        bit quiet;
        quiet = !rst_n || core_edges_after_release < 2;

        if (judge_core && quiet) begin
            if (s_tile_tready !== 1'b0) fail("s_tile_tready high during core reset");
            if (m_result_tvalid !== 1'b0) fail("m_result_tvalid high during core reset");
        end
        if (judge_core && !rst_n && {m_result_tlast, m_result_tdata} !== 33'd0) begin
            fail($sformatf("result word %b %h during core reset", m_result_tlast, m_result_tdata));
        end

        // A stalled word must hold until it is taken
        if (judge_core && result_held && rst_n) begin
            if (m_result_tvalid !== 1'b1 || {m_result_tlast, m_result_tdata} !== result_held_word) begin
                fail($sformatf("stalled result changed from %h to %b %h",
                               result_held_word, m_result_tvalid, {m_result_tlast, m_result_tdata}));
            end
        end
        result_held      = judge_core && rst_n && m_result_tvalid === 1'b1 && m_result_tready === 1'b0;
        result_held_word = {m_result_tlast, m_result_tdata};

        if (judge_core && m_result_tvalid === 1'b1 && m_result_tready === 1'b1) begin
            words_received++;
            if (expect_next >= expect_end && range_head != range_tail) begin
                expect_next = range_first[range_head % RANGE_DEPTH];
                expect_end  = expect_next + range_count[range_head % RANGE_DEPTH];
                range_head++;
            end
            if (expect_next >= expect_end) begin
                fail($sformatf("unexpected result word %h", {m_result_tlast, m_result_tdata}));
            end else begin
                if ({m_result_tlast, m_result_tdata} !== word_mem[expect_next]) begin
                    fail($sformatf("result word %0d is %b %h, expected %b %h", expect_next,
                                   m_result_tlast, m_result_tdata,
                                   word_mem[expect_next][32], word_mem[expect_next][31:0]));
                end
                if (word_mem[expect_next][32] && latency_check) begin
                    int beat;
                    int latency;
                    beat = latency_reference(expect_next);
                    if (beat >= 0) begin
                        latency = cycle - beat_accept_cycle[beat];
                        if (latency > latency_worst) latency_worst = latency;
                        if (latency > LATENCY_MAX) begin
                            fail($sformatf("last word %0d cycles after the last beat", latency));
                        end
                        if (isolated_end[expect_next] && isolated_latency < 0) begin
                            isolated_latency = latency;
                        end else if (isolated_end[expect_next] && latency != isolated_latency) begin
                            fail($sformatf("isolated tile took %0d cycles, the first took %0d",
                                           latency, isolated_latency));
                        end
                    end
                end
                expect_next++;
            end
        end
    endtask

    always @(core_strobe) begin
        cycle++;
        if (!rst_n && core_reset_strobes < 3) begin
            core_reset_strobes++;
            judge_core = core_reset_strobes >= 3;
        end
        check_tile_port();
        check_passthrough();
        check_results();
        if (cycle >= watchdog_cycles) begin
            fail($sformatf("watchdog after %0d cycles in test %s", cycle, test_name));
            finish_bench();
        end
    end

    // ========================================================================
    // Ring domain
    // ========================================================================

    int          ring_cycle;
    int          ring_reset_strobes;
    bit          judge_ring;
    int          ring_quiet;
    int          ring_open_cycle;
    logic [4:0]  ring_blocks;
    logic [4:0]  ring_scale;

    logic [48:0] request_beat     [QUEUE_DEPTH];
    int          request_earliest [QUEUE_DEPTH];
    logic [31:0] reply_data       [QUEUE_DEPTH];
    bit          reply_dropped    [QUEUE_DEPTH];
    int          request_tail;
    int          request_head;
    int          requests_done;
    int          ring_beats_checked;

    int          present_tag;
    bit          expect_valid;
    logic        expect_write;
    logic [15:0] expect_addr;
    logic [31:0] expect_data;
    bit          expect_data_known;
    int          expect_tag;
    bit          expect_tagged;

    always @(negedge ring_clk) begin
        if (request_head != request_tail
            && ring_cycle + 1 >= request_earliest[request_head % QUEUE_DEPTH]) begin
            {ring_in_write, ring_in_addr, ring_in_data} = request_beat[request_head % QUEUE_DEPTH];
            ring_in_valid = 1'b1;
            present_tag   = request_head;
            request_head++;
        end else begin
            ring_in_valid = 1'b0;
            ring_in_write = random_bit();
            ring_in_addr  = 16'(random32());
            ring_in_data  = random32();
            present_tag   = -1;
        end
    end

    function automatic logic [31:0] register_value(input logic [15:0] addr);
        case (addr)
            ADDR_ID:     return ID_VALUE;
            ADDR_BLOCKS: return {27'd0, ring_blocks};
            ADDR_SCALE:  return {27'd0, ring_scale};
            default:     return 32'd0;
        endcase
    endfunction

    always @(ring_strobe) begin
        ring_cycle++;
        if (!ring_rst_n && ring_reset_strobes < 3) begin
            ring_reset_strobes++;
            judge_ring = ring_reset_strobes >= 3;
        end

        // Answer to the beat taken at the previous edge
        if (judge_ring) begin
            if (!ring_rst_n || !expect_valid) begin
                if (ring_out_valid !== 1'b0) fail("ring_out_valid high without a beat one cycle earlier");
            end else begin
                ring_beats_checked++;
                if (ring_out_valid !== 1'b1) begin
                    fail($sformatf("ring beat to %h not passed on", expect_addr));
                end else if (ring_out_write !== expect_write || ring_out_addr !== expect_addr) begin
                    fail($sformatf("ring beat %b %h came out as %b %h",
                                   expect_write, expect_addr, ring_out_write, ring_out_addr));
                end else if (expect_data_known && ring_out_data !== expect_data) begin
                    fail($sformatf("ring %s of %h returned %h, expected %h", expect_write ? "write" : "read",
                                   expect_addr, ring_out_data, expect_data));
                end
            end
        end
        if (expect_tagged) begin
            reply_data[expect_tag % QUEUE_DEPTH]    = ring_out_data;
            reply_dropped[expect_tag % QUEUE_DEPTH] = !expect_valid || !ring_rst_n;
            requests_done = expect_tag + 1;
        end

        // Beat taken at the coming edge
        expect_valid      = 1'b0;
        expect_tagged     = present_tag >= 0;
        expect_tag        = present_tag;
        expect_data_known = 1'b1;
        if (!ring_rst_n) begin
            ring_blocks = 5'(DEFAULT_BLOCKS);
            ring_scale  = 5'(DEFAULT_SCALE);
            ring_quiet  = 3;
        end else if (ring_quiet > 0) begin
            ring_quiet--;
            if (ring_in_valid) fail("bench sent a ring beat before the node was out of reset");
        end else if (ring_in_valid) begin
            expect_valid = 1'b1;
            expect_write = ring_in_write;
            expect_addr  = ring_in_addr;
            expect_data  = ring_in_data;
            if (ring_in_addr[15:4] == ADDR_ID[15:4]) begin
                if (ring_in_write) begin
                    if (ring_in_addr == ADDR_BLOCKS) ring_blocks = ring_in_data[4:0];
                    if (ring_in_addr == ADDR_SCALE) ring_scale = ring_in_data[4:0];
                end else begin
                    expect_data       = register_value(ring_in_addr);
                    expect_data_known = ring_in_addr != ADDR_STATUS;
                end
            end
        end
    end

    // ========================================================================
    // Ring access tasks
    // ========================================================================

    // A beat waits for the given ring edge and for the end of the node's reset
    task automatic ring_issue(input logic write, input logic [15:0] addr, input logic [31:0] data,
                              input int earliest, output int tag);
        while (request_tail - requests_done >= QUEUE_DEPTH - 1) @(posedge ring_clk);
        if (earliest < ring_open_cycle) earliest = ring_open_cycle;
        tag = request_tail;
        request_beat[tag % QUEUE_DEPTH]     = {write, addr, data};
        request_earliest[tag % QUEUE_DEPTH] = earliest;
        request_tail++;
    endtask

    task automatic ring_wait(input int tag, output logic [31:0] data);
        while (requests_done <= tag) @(posedge ring_clk);
        data = reply_data[tag % QUEUE_DEPTH];
        if (reply_dropped[tag % QUEUE_DEPTH]) data = 32'hxxxx_xxxx;
    endtask

    task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
        int tag;
        logic [31:0] reply;
        ring_issue(1'b1, addr, data, 0, tag);
        ring_wait(tag, reply);
    endtask

    task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
        int tag;
        ring_issue(1'b0, addr, 32'h0, 0, tag);
        ring_wait(tag, data);
    endtask

    task automatic ring_expect(input logic [15:0] addr, input logic [31:0] value, input string what);
        logic [31:0] data;
        ring_read(addr, data);
        if (data !== value) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
    endtask

    task automatic ring_idle(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    // Reads BLOCKS, SCALE and ID back to back, at the earliest edge after a ring reset
    task automatic read_back(input int blocks, input int scale, input string what);
        int tags [3];
        logic [31:0] data;
        ring_issue(1'b0, ADDR_BLOCKS, 32'h0, 0, tags[0]);
        ring_issue(1'b0, ADDR_SCALE, 32'h0, 0, tags[1]);
        ring_issue(1'b0, ADDR_ID, 32'h0, 0, tags[2]);
        ring_wait(tags[0], data);
        if (data !== 32'(blocks & 31)) fail($sformatf("%s: BLOCKS reads %h, expected %0d", what, data, blocks));
        ring_wait(tags[1], data);
        if (data !== 32'(scale & 31)) fail($sformatf("%s: SCALE reads %h, expected %0d", what, data, scale));
        ring_wait(tags[2], data);
        if (data !== ID_VALUE) fail($sformatf("%s: ID reads %h", what, data));
    endtask

    task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input int cycles,
                               input string what);
        logic [31:0] data;
        int count;
        count = 0;
        forever begin
            ring_read(ADDR_STATUS, data);
            if ((data & mask) === (value & mask)) break;
            count++;
            if (count >= cycles) begin
                fail($sformatf("%s: STATUS reads %h, expected %h under mask %h", what, data, value, mask));
                break;
            end
        end
    endtask

    task automatic apply_config(input int blocks, input int scale);
        bit changed;
        changed = 1'b0;
        if (ring_blocks !== 5'(blocks)) begin
            ring_write(ADDR_BLOCKS, 32'(blocks));
            changed = 1'b1;
        end
        if (ring_scale !== 5'(scale)) begin
            ring_write(ADDR_SCALE, 32'(scale));
            changed = 1'b1;
        end
        if (changed) ring_idle(CONFIG_SETTLE);
    endtask

    // ========================================================================
    // Core domain tasks
    // ========================================================================

    task automatic start_tiles(input int first, input int count, input pace_t pace);
        tile_first       = first;
        tile_next        = first;
        tile_end         = first + count;
        tile_pace        = pace;
        tile_offer       = 1'b0;
        tile_start_cycle = cycle + 1;
        tile_slot        = next_slot();
    endtask

    task automatic stop_tiles();
        tile_end   = tile_next;
        tile_offer = 1'b0;
    endtask

    task automatic expect_words(input segment_t span);
        if (span.word_count > 0) begin
            range_first[range_tail % RANGE_DEPTH] = span.word_first;
            range_count[range_tail % RANGE_DEPTH] = span.word_count;
            range_tail++;
        end
    endtask

    task automatic forget_words();
        words_lost += expect_end - expect_next;
        while (range_head != range_tail) begin
            words_lost += range_count[range_head % RANGE_DEPTH];
            range_head++;
        end
        expect_next = expect_end;
    endtask

    task automatic wait_words(input int cycles, input string what);
        int limit;
        limit = cycle + cycles;
        while (expect_pending() && cycle < limit) @(posedge clk);
        if (expect_pending()) begin
            fail($sformatf("%s: %0d words still missing after %0d cycles", what,
                           expect_end - expect_next, cycles));
            forget_words();
        end
    endtask

    task automatic wait_beats(input int beat, input string what);
        int limit;
        limit = cycle + 8 * TILE_BEATS;
        while (tile_next < beat && cycle < limit) @(posedge clk);
        if (tile_next < beat) fail($sformatf("%s: the tile input stopped at beat %0d", what, tile_next));
    endtask

    task automatic run_tiles(input segment_t span, input string what);
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_FULL);
        wait_words(span.beat_count * 3 + LATENCY_MAX + 1000, what);
    endtask

    // Distance of an instant from the nearest rising edge of clk or ring_clk
    function automatic real edge_distance(input real when);
        real core_phase;
        real ring_phase;
        real distance;
        core_phase = when - period_ns * $floor(when / period_ns) - period_ns / 2.0;
        ring_phase = when - RING_PHASE - RING_PERIOD * $floor((when - RING_PHASE) / RING_PERIOD)
                     - RING_PERIOD / 2.0;
        distance = (core_phase < 0.0) ? -core_phase : core_phase;
        if (ring_phase < 0.0) ring_phase = -ring_phase;
        return (ring_phase < distance) ? ring_phase : distance;
    endfunction

    // Moves a reset of the given length until neither of its ends meets an edge
    function automatic real reset_start(input real when, input real length_ns);
        while (edge_distance(when) < 0.4 || edge_distance(when + length_ns) < 0.4) when += 0.37;
        return when;
    endfunction

    // Asserts the chosen resets, and the outputs they clear must fall at once
    task automatic assert_resets(input bit core, input bit ring);
        if (core) begin
            rst_n = 1'b0;
            stop_tiles();
            forget_words();
            result_held = 1'b0;
        end
        if (ring) ring_rst_n = 1'b0;
        #0.05;
        if (core && judge_core && (s_tile_tready !== 1'b0 || m_result_tvalid !== 1'b0)) begin
            fail("s_tile_tready or m_result_tvalid stays high as the core reset is asserted");
        end
        if (ring && judge_ring && ring_out_valid !== 1'b0) begin
            fail("ring_out_valid stays high as the ring reset is asserted");
        end
    endtask

    // The ring master may use the fourth ring_clk edge after the release
    task automatic release_ring_reset();
        ring_rst_n      = 1'b1;
        ring_open_cycle = ring_cycle + 4;
    endtask

    // Holds the chosen resets for exactly length_ns
    task automatic pulse_resets(input bit core, input bit ring, input real length_ns);
        real start;
        start = reset_start($realtime, length_ns);
        // No #0 before a reset pin changes: Verilator then leaves the logic
        // between the pin and the clears stale until its next evaluation.
        if (start > $realtime) #(start - $realtime);
        assert_resets(core, ring);
        #(start + length_ns - $realtime);
        if (core) rst_n = 1'b1;
        if (ring) release_ring_reset();
    endtask

    task automatic pt_wait_mid_packet();
        do @(posedge clk); while (!(pt_in_valid && !pt_in_sop && !pt_in_eop && pt_remaining > 4));
    endtask

    // ========================================================================
    // Scenarios
    // ========================================================================

    task automatic initial_reset(input real length_ns);
        real start;
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        start      = reset_start(1.0, length_ns);
        #(start);
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #(length_ns);
        rst_n = 1'b1;
        release_ring_reset();
    endtask

    task automatic test_sustained();
        segment_t span;
        int first_end;
        int last_end;
        int tile_cycles;
        load_case("sustained");
        span = segment(0);
        apply_config(span.blocks, span.scale);
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_PAIR2);
        wait_words(span.beat_count * 3 + LATENCY_MAX, "sustained");

        // Tiles 2 to 5 are in steady state
        first_end   = beat_accept_cycle[span.beat_first + 2 * TILE_BEATS - 1];
        last_end    = beat_accept_cycle[span.beat_first + 6 * TILE_BEATS - 1];
        tile_cycles = (last_end - first_end + 3) / 4;
        $display("FIGURE tile_cycles %0d", tile_cycles);
        if (tile_cycles > TILE_CYCLES) fail($sformatf("%0d cycles per tile", tile_cycles));
    endtask

    task automatic test_half();
        segment_t span;
        load_case("half");
        span = segment(0);
        apply_config(span.blocks, span.scale);
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_PAIR4);
        wait_words(span.beat_count * 5 + LATENCY_MAX, "half");
    endtask

    task automatic test_idle();
        repeat (4000) @(posedge clk);
        if (words_received != 0) fail($sformatf("%0d result words without tiles", words_received));
    endtask

    task automatic test_accum16();
        segment_t first;
        segment_t second;
        load_case("accum16");
        first = segment(0);
        second = segment(1);
        apply_config(first.blocks, first.scale);
        expect_words(first);
        expect_words(second);
        start_tiles(first.beat_first, first.beat_count + second.beat_count, PACE_FULL);

        // The first dwell has started, and the second starts long after the transfer
        wait_beats(first.beat_first + 3 * TILE_BEATS, "accum16");
        apply_config(second.blocks, second.scale);
        wait_words((first.beat_count + second.beat_count) * 3 + LATENCY_MAX, "accum16");
    endtask

    task automatic test_backpressure();
        segment_t span;
        load_case("backpressure");
        span = segment(0);
        latency_check = 1'b0;
        ready_mode    = READY_RANDOM;
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_BUBBLES);
        wait_words(span.beat_count * 12, "backpressure");

        // Long stalls fill both write queues while the DMA offers every cycle
        span = segment(1);
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_FULL);
        for (int k = 0; expect_pending() && k < 40; k++) begin
            ready_mode = READY_LOW;
            repeat (STALL_LOW[k % 4]) @(posedge clk);
            ready_mode = READY_HIGH;
            repeat (STALL_HIGH[k % 4]) @(posedge clk);
        end
        wait_words(span.beat_count * 3, "backpressure burst");
    endtask

    task automatic test_malformed();
        segment_t span;
        load_case("malformed");
        span = segment(0);
        wait_status(32'h0, 32'h0000_FFFF, 40, "before the tiles");
        apply_config(span.blocks, span.scale);
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_FULL);
        wait_words(span.beat_count * 3 + LATENCY_MAX, "malformed");
        wait_status(32'(malformed_expected) << 8, 32'h0000_FFFF, 40, "malformed count");
    endtask

    // A reset cuts the drain after the given number of words, with ready held
    // low for hold cycles first so that the back end stops with a full FIFO.
    task automatic reset_during_drain(input segment_t span, input int words, input int hold,
                                      input real phase);
        int limit;
        real asserted;
        expect_words(span);
        start_tiles(span.beat_first, span.beat_count, PACE_FULL);
        limit = cycle + span.beat_count * 3 + LATENCY_MAX;
        while (expect_next < span.word_first + words && cycle < limit) @(posedge clk);
        if (expect_next < span.word_first + words) fail("no words before the drain reset");

        if (hold > 0) begin
            ready_mode = READY_LOW;
            repeat (hold) @(posedge clk);
        end
        #(reset_start($realtime + phase * period_ns, 0.0) - $realtime);
        $display("core reset at word %0d of the dwell, ready low for %0d cycles",
                 expect_next - span.word_first, hold);
        asserted = $realtime;
        assert_resets(1'b1, 1'b0);

        while ($realtime - asserted < RESET_MIN_NS) @(posedge clk);
        @(negedge clk);
        ready_mode = READY_HIGH;
        rst_n      = 1'b1;
        repeat (4) @(posedge clk);
    endtask

    task automatic test_reset_core();
        segment_t dwell;
        segment_t cut;
        segment_t next;
        int release_cycle;
        int lost;
        logic [31:0] status;
        bit seen;
        real asserted;
        load_case("reset_core");
        dwell = segment(0);
        cut   = segment(1);
        next  = segment(2);
        apply_config(dwell.blocks, dwell.scale);
        pt_mode = PT_LONG;
        expect_words(dwell);
        start_tiles(dwell.beat_first, dwell.beat_count + cut.beat_count, PACE_PAIR2);

        // Reset while the first dwell drains and the next tile is half in
        while (expect_next < dwell.word_first + 300) @(posedge clk);
        pt_wait_mid_packet();
        if (tile_next <= cut.beat_first || tile_next >= cut.beat_first + cut.beat_count) begin
            fail($sformatf("core reset at beat %0d is not inside the third tile", tile_next));
        end
        #(0.37 * period_ns);
        lost     = words_lost;
        asserted = $realtime;
        assert_resets(1'b1, 1'b0);
        $display("core reset at cycle %0d, tile beat %0d, %0d words lost",
                 cycle, tile_next - cut.beat_first, words_lost - lost);

        // The ring reports the core reset while it lasts
        seen = 1'b0;
        for (int k = 0; k < 8 && !seen; k++) begin
            ring_read(ADDR_STATUS, status);
            seen = status[0] === 1'b1;
        end
        if (!seen) fail("STATUS[0] never read 1 during the core reset");
        while ($realtime - asserted < 2.5 * RESET_MIN_NS) @(posedge clk);

        // The DMA offers the next dwell before the reset ends
        @(posedge clk);
        expect_words(next);
        start_tiles(next.beat_first, next.beat_count, PACE_PAIR2);
        @(negedge clk);
        rst_n = 1'b1;
        release_cycle = cycle;
        wait_beats(next.beat_first + 1, "after the core reset");
        $display("first beat after the core reset taken %0d cycles after release",
                 beat_accept_cycle[next.beat_first] - release_cycle);
        if (beat_accept_cycle[next.beat_first] - release_cycle > 64) begin
            fail("s_tile_tready late after the core reset");
        end

        read_back(next.blocks, next.scale, "after the core reset");
        wait_status(32'h0, 32'h0000_FFFF, 40, "after the core reset");
        wait_words(next.beat_count * 3 + LATENCY_MAX, "reset_core");

        // Resets while a dwell's words leave, some with the result FIFO full
        for (int k = 0; k < RESET_ROUNDS; k++) begin
            reset_during_drain(segment(3 + k), CUT_WORDS[k], CUT_HOLD[k], CUT_PHASE[k]);
        end

        // The dwell after the last reset must come out whole
        run_tiles(segment(3 + RESET_ROUNDS), "after the drain resets");
        if (segment_count != 4 + RESET_ROUNDS) fail("reset_core case has a different segment count");
    endtask

    task automatic ring_reset_during_traffic(input string what);
        int first;
        int tag;

        // The reset lands while an answer is presented and more beats follow
        ring_issue(1'b0, ADDR_ID, 32'h0, 0, first);
        for (int k = 0; k < 6; k++) begin
            ring_issue(k % 2 == 1, (k < 4) ? ADDR_BLOCKS : 16'h1234, 32'h7, 0, tag);
        end
        while (requests_done <= first) @(posedge ring_clk);
        #(0.2 * RING_PERIOD);
        assert_resets(1'b0, 1'b1);
        repeat (6) @(negedge ring_clk);
        #(reset_start($realtime, 0.0) - $realtime);
        release_ring_reset();
        read_back(DEFAULT_BLOCKS, DEFAULT_SCALE, what);
        wait_status(32'h0, 32'h0000_FFFF, 40, what);
    endtask

    task automatic test_reset_ring();
        segment_t first;
        segment_t second;
        segment_t third;
        segment_t fourth;
        load_case("reset_ring");
        first  = segment(0);
        second = segment(1);
        third  = segment(2);
        fourth = segment(3);

        // One write since the start
        apply_config(first.blocks, first.scale);
        expect_words(first);
        expect_words(second);
        start_tiles(first.beat_first, first.beat_count + second.beat_count, PACE_FULL);
        wait_beats(first.beat_first + TILE_BEATS + 400, "reset_ring");
        ring_reset_during_traffic("after an odd number of writes");

        // The new set may go out only once the single-tile dwell has started
        wait_beats(second.beat_first + second.beat_count, "reset_ring");
        while (expect_next <= second.word_first && expect_pending()) @(posedge clk);

        // Two writes since the ring reset
        apply_config(third.blocks, third.scale);
        expect_words(third);
        expect_words(fourth);
        start_tiles(third.beat_first, third.beat_count + fourth.beat_count, PACE_FULL);
        wait_beats(third.beat_first + TILE_BEATS + 400, "reset_ring");
        ring_reset_during_traffic("after an even number of writes");
        wait_words(5 * TILE_BEATS * 3, "reset_ring");

        ring_reset_wait_sweep();
        read_back(DEFAULT_BLOCKS, DEFAULT_SCALE, "after the ring reset sweep");
        wait_status(32'h0, 32'h0000_FFFF, 40, "after the ring reset sweep");
    endtask

    // A well-formed tile of zero samples gives 1,024 words of empty sums
    task automatic load_zero_tile(output segment_t span);
        span.beat_first = BEAT_DEPTH - TILE_BEATS;
        span.beat_count = TILE_BEATS;
        span.word_first = WORD_DEPTH - 1024;
        span.word_count = 1024;
        span.blocks     = DEFAULT_BLOCKS;
        span.scale      = DEFAULT_SCALE;
        for (int b = 0; b < TILE_BEATS; b++) begin
            beat_mem[span.beat_first + b] = {b == TILE_BEATS - 1, b % ROW_BEATS == 0, 64'd0};
        end
        for (int w = 0; w < 1024; w++) begin
            word_mem[span.word_first + w] = {w == 1023, 32'h8000_0000};
        end
    endtask

    // Each round writes BLOCKS = 2 after the release and asserts the ring
    // reset one clk period later than the round before. A reset that falls in
    // the wait of a captured set makes the core load the defaults, and the
    // tile then leaves as an accumulation of one. Elsewhere the core keeps
    // B = 2 and no word leaves.
    task automatic ring_reset_wait_sweep();
        segment_t zero;
        real round_start;
        real offset;
        real grid_error;
        string pattern;
        int received;
        int complete;
        int run;
        bit wrong;
        bit clear;

        load_zero_tile(zero);
        grid_error = WAIT_GRID / period_ns - $floor(WAIT_GRID / period_ns + 0.5);
        if (grid_error > 1.0e-6 || grid_error < -1.0e-6) begin
            fail($sformatf("clk period %0.3f ns does not divide %0.1f ns", period_ns, WAIT_GRID));
            return;
        end

        // Round start and reset instants clear of every clock edge
        round_start = WAIT_GRID * $ceil(($realtime + 3.0 * RESET_MIN_NS) / WAIT_GRID);
        round_start = reset_start(round_start, 0.0);
        offset = WAIT_RESET_AT;
        do begin
            clear = 1'b1;
            for (int k = 0; k < WAIT_ROUNDS; k++) begin
                if (edge_distance(round_start + offset + k * period_ns) < 0.4) clear = 1'b0;
            end
            if (!clear) offset += 0.37;
        end while (!clear);

        #(round_start - 2.0 * RESET_MIN_NS - $realtime);
        assert_resets(1'b1, 1'b1);
        pattern = "";
        for (int k = 0; k < WAIT_ROUNDS; k++) begin
            int tag;
            #(round_start - $realtime);
            rst_n = 1'b1;
            release_ring_reset();
            ring_issue(1'b1, ADDR_BLOCKS, 32'(WAIT_BLOCKS), 0, tag);
            start_tiles(zero.beat_first, TILE_BEATS - 1, PACE_FULL);

            #(round_start + offset + k * period_ns - $realtime);
            assert_resets(1'b0, 1'b1);

            // Last beat held until the ring reset has acted
            wait_beats(zero.beat_first + TILE_BEATS - 1, "ring reset sweep");
            received = words_received;
            expect_words(zero);
            start_tiles(zero.beat_first + TILE_BEATS - 1, 1, PACE_FULL);
            repeat (WAIT_LOOK) @(posedge clk);
            pattern = {pattern, (words_received > received) ? "d" : "s"};

            round_start += WAIT_SPAN * WAIT_GRID;
            #(round_start - 2.0 * RESET_MIN_NS - $realtime);
            assert_resets(1'b1, 1'b0);
        end
        #(round_start - $realtime);
        rst_n = 1'b1;
        release_ring_reset();
        $display("ring reset sweep over the pending wait: %s", pattern);

        // Lengths of the runs of defaults
        complete = 0;
        wrong    = 1'b0;
        run      = 0;
        for (int k = 0; k <= WAIT_ROUNDS; k++) begin
            if (k < WAIT_ROUNDS && pattern[k] == "d") begin
                run++;
            end else if (run > 0) begin
                if (k - run > 0 && k < WAIT_ROUNDS) begin
                    complete++;
                    if (run != WAIT_CYCLES) wrong = 1'b1;
                end
                if (run > WAIT_CYCLES) wrong = 1'b1;
                run = 0;
            end
        end
        if (complete == 0 || wrong) begin
            fail($sformatf("ring resets one clk period apart gave the defaults as %s, expected runs of %0d",
                           pattern, WAIT_CYCLES));
        end
    endtask

    task automatic check_after_reset(input int index, input string what);
        segment_t span;
        span = segment(index);
        read_back(span.blocks, span.scale, what);
        wait_status(32'h0, 32'h0000_FFFF, 40, what);
        ring_idle(CONFIG_SETTLE);
        run_tiles(span, what);
    endtask

    task automatic test_reset_min();
        int index;
        segment_t span;
        load_case("reset_min");
        index = 0;

        // Both from the random start state
        check_after_reset(index, "both resets from the start");
        index++;

        // Core alone, ring alone, both together
        span = segment(index);
        apply_config(span.blocks, span.scale);
        #(period_ns * (random_below(100) / 100.0));
        pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
        check_after_reset(index, "core reset alone");
        index++;

        pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
        check_after_reset(index, "ring reset alone");
        index++;

        // A set written before both resets is lost with the ring copy
        ring_write(ADDR_SCALE, 32'd9);
        ring_idle(CONFIG_SETTLE);
        pulse_resets(1'b1, 1'b1, RESET_MIN_NS);
        check_after_reset(index, "both resets together");
        index++;

        // Ring reset swept over a transfer that carries a new set
        for (int k = 0; k < 6; k++) begin
            int tag;
            logic [31:0] reply;
            ring_issue(1'b1, ADDR_BLOCKS, 32'd2, 0, tag);
            ring_issue(1'b1, ADDR_SCALE, 32'd3, 0, tag);
            ring_wait(tag, reply);
            #(k * SWEEP_STEP);
            pulse_resets(1'b0, 1'b1, RESET_MIN_NS);
            check_after_reset(index, $sformatf("ring reset %0d of the sweep", k));
            index++;
        end

        // Core reset swept over a transfer that carries a new scale
        for (int k = 0; k < 6; k++) begin
            int tag;
            logic [31:0] reply;
            span = segment(index);
            ring_issue(1'b1, ADDR_SCALE, 32'(span.scale), 0, tag);
            ring_wait(tag, reply);
            #(k * SWEEP_STEP);
            pulse_resets(1'b1, 1'b0, RESET_MIN_NS);
            check_after_reset(index, $sformatf("core reset %0d of the sweep", k));
            index++;
        end
        if (index != segment_count) fail("reset_min case has a different segment count");
    endtask

    task automatic test_ring();
        logic [15:0] others [10];
        int tag;
        int next_at;
        logic [31:0] data;
        read_back(DEFAULT_BLOCKS, DEFAULT_SCALE, "after reset");
        wait_status(32'h0, 32'hFFFF_FFFF, 40, "idle core");

        // Read after write in the next cycle
        ring_issue(1'b1, ADDR_BLOCKS, 32'd5, 0, tag);
        ring_issue(1'b0, ADDR_BLOCKS, 32'd0, 0, tag);
        ring_issue(1'b1, ADDR_SCALE, 32'h1F, 0, tag);
        ring_issue(1'b0, ADDR_SCALE, 32'd0, 0, tag);
        ring_issue(1'b1, ADDR_SCALE, 32'hFFFF_FFE3, 0, tag);
        ring_issue(1'b0, ADDR_SCALE, 32'd0, 0, tag);
        ring_wait(tag, data);

        // Read-only and unlisted registers
        ring_write(ADDR_ID, 32'h0);
        ring_expect(ADDR_ID, ID_VALUE, "ID after a write");
        ring_write(ADDR_STATUS, 32'hFFFF_FFFF);
        ring_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
        for (int addr = 'h0404; addr <= 'h040F; addr++) begin
            ring_issue(1'b1, 16'(addr), 32'hA5A5_5A5A, 0, tag);
            ring_issue(1'b0, 16'(addr), 32'hFFFF_0000, 0, tag);
        end
        ring_wait(tag, data);

        // Addresses of other nodes
        others = '{16'h03FF, 16'h0410, 16'h0000, 16'hFFFF, 16'h0C01, 16'h1401,
                   16'h8402, 16'h0501, 16'h0481, 16'h0441};
        foreach (others[k]) begin
            ring_issue(1'b0, others[k], random32(), 0, tag);
            ring_issue(1'b1, others[k], random32(), 0, tag);
        end
        ring_wait(tag, data);

        // Random traffic with gaps, every beat checked by the node model
        next_at = ring_cycle;
        for (int k = 0; k < 400; k++) begin
            logic [15:0] addr;
            int draw;
            draw = random_below(10);
            if (draw < 6) addr = 16'h0400 | 16'(random_below(16));
            else if (draw < 8) addr = others[random_below(10)];
            else addr = 16'(random32());
            if (next_at < ring_cycle) next_at = ring_cycle;
            next_at += (random_below(4) == 0) ? 2 + random_below(3) : 1;
            ring_issue(random_bit(), addr, random32(), next_at, tag);
            if (k % 50 == 49) ring_wait(tag, data);
        end
        ring_wait(tag, data);
        wait_status(32'h0, 32'hFFFF_FFFF, 40, "idle core after ring traffic");
    endtask

    task automatic test_passthrough();
        pt_mode = PT_GAPS;
        repeat (4000) @(posedge clk);
    endtask

    task automatic test_tail();
        segment_t span;
        int single;
        load_case("tail");
        single = segment_count - TAIL_GAPS;

        // Every tile that finds the back end stopped must take as long as the
        // first one did, because nothing of the previous tile may remain.
        for (int k = 0; k < single; k++) begin
            span = segment(k);
            isolated_end[span.word_first + span.word_count - 1] = span.beat_count == TILE_BEATS;
            apply_config(span.blocks, span.scale);
            run_tiles(span, $sformatf("tail segment %0d", k));
            repeat (300) @(posedge clk);
        end

        // The second tile of a pair ends in or after the empty slots of the first
        for (int k = 0; k < TAIL_GAPS; k++) begin
            span = segment(single + k);
            isolated_end[span.word_first + span.word_count / 2 - 1] = 1'b1;
            apply_config(span.blocks, span.scale);
            expect_words(span);
            start_tiles(span.beat_first, TILE_BEATS, PACE_PAIR2);
            wait_beats(span.beat_first + TILE_BEATS, "gap sweep");
            repeat (TAIL_GAP[k]) @(posedge clk);
            start_tiles(span.beat_first + TILE_BEATS, TILE_BEATS, PACE_PAIR2);
            wait_words(2 * TILE_CYCLES + LATENCY_MAX, $sformatf("gap of %0d cycles", TAIL_GAP[k]));
            repeat (300) @(posedge clk);
        end
        $display("FIGURE result_latency %0d", latency_worst);
    endtask

    // ========================================================================
    // Main
    // ========================================================================

    task automatic finish_bench();
        $display("checked %0d result words (%0d lost to resets), %0d pass-through cycles, %0d ring beats",
                 words_received, words_lost, pt_checked, ring_beats_checked);
        $display("worst result latency %0d cycles after the last beat", latency_worst);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL mismatches=%0d", errors);
        end
        $finish(0);
    endtask

    initial begin
        int seed;

        if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        $timeformat(-9, 1, " ns", 0);
        random_state = 32'h9E37_79B9 ^ 32'(seed);

        // Bench state
        errors             = 0;
        cycle              = 0;
        ring_cycle         = 0;
        judge_core         = 1'b0;
        judge_ring         = 1'b0;
        core_reset_strobes = 0;
        ring_reset_strobes = 0;
        tile_first         = 0;
        tile_next          = 0;
        tile_end           = 0;
        tile_slot          = 0;
        tile_start_cycle   = 0;
        tile_pace          = PACE_FULL;
        tile_offer         = 1'b0;
        pt_mode            = PT_STREAM;
        pt_remaining       = 0;
        pt_edges           = 0;
        pt_checked         = 0;
        stage1_known       = 1'b0;
        stage2_known       = 1'b0;
        stage1_valid       = 1'b0;
        stage2_valid       = 1'b0;
        ready_mode         = READY_HIGH;
        ready_run          = 0;
        range_head         = 0;
        range_tail         = 0;
        expect_next        = 0;
        expect_end         = 0;
        words_received     = 0;
        words_lost         = 0;
        latency_check      = 1'b1;
        latency_worst      = 0;
        isolated_latency   = -1;
        foreach (isolated_end[k]) isolated_end[k] = 1'b0;
        result_held        = 1'b0;
        ring_quiet         = 3;
        ring_open_cycle    = 0;
        ring_blocks        = 5'(DEFAULT_BLOCKS);
        ring_scale         = 5'(DEFAULT_SCALE);
        request_head       = 0;
        request_tail       = 0;
        requests_done      = 0;
        ring_beats_checked = 0;
        present_tag        = -1;
        expect_valid       = 1'b0;
        expect_tagged      = 1'b0;
        segment_count      = 0;
        latency_count      = 0;

        // Inputs
        scan_en         = 1'b0;
        scan_mode       = 1'b0;
        scan_in         = 4'h0;
        s_tile_tvalid   = 1'b0;
        s_tile_tdata    = '0;
        s_tile_tuser    = 1'b0;
        s_tile_tlast    = 1'b0;
        m_result_tready = 1'b1;
        pt_in_valid     = 1'b0;
        pt_in_sop       = 1'b0;
        pt_in_eop       = 1'b0;
        pt_in_data      = '0;
        ring_in_valid   = 1'b0;
        ring_in_write   = 1'b0;
        ring_in_addr    = '0;
        ring_in_data    = '0;

        if (test_name == "sustained") watchdog_cycles = 30000;
        else if (test_name == "half") watchdog_cycles = 30000;
        else if (test_name == "idle") watchdog_cycles = 8000;
        else if (test_name == "accum16") watchdog_cycles = 60000;
        else if (test_name == "backpressure") watchdog_cycles = 120000;
        else if (test_name == "malformed") watchdog_cycles = 40000;
        else if (test_name == "reset_core") watchdog_cycles = 90000;
        else if (test_name == "reset_ring") watchdog_cycles = 90000;
        else if (test_name == "reset_min") watchdog_cycles = 90000;
        else if (test_name == "ring") watchdog_cycles = 20000;
        else if (test_name == "passthrough") watchdog_cycles = 8000;
        else if (test_name == "tail") watchdog_cycles = 300000;
        else begin
            watchdog_cycles = 0;
            fail({"unknown test ", test_name});
            finish_bench();
        end
        $display("test %s, clk period %0.3f ns, seed %0d", test_name, period_ns, seed);

        initial_reset(test_name == "reset_min" ? RESET_MIN_NS : 2.0 * RESET_MIN_NS);

        if (test_name == "sustained") test_sustained();
        else if (test_name == "half") test_half();
        else if (test_name == "idle") test_idle();
        else if (test_name == "accum16") test_accum16();
        else if (test_name == "backpressure") test_backpressure();
        else if (test_name == "malformed") test_malformed();
        else if (test_name == "reset_core") test_reset_core();
        else if (test_name == "reset_ring") test_reset_ring();
        else if (test_name == "reset_min") test_reset_min();
        else if (test_name == "ring") test_ring();
        else if (test_name == "passthrough") test_passthrough();
        else if (test_name == "tail") test_tail();

        // Nothing more may arrive
        repeat (400) @(posedge clk);
        if (expect_pending()) fail("expected result words never arrived");
        finish_bench();
    end

endmodule
