// ============================================================================
// latency_tb.sv : worst-case result latency around the empty slots
// ============================================================================

`timescale 1ns / 1ps

module latency_tb;

    // ========================================================================
    // Constants
    // ========================================================================

    localparam int FFT_POINTS  = 32;
    localparam int GATES       = 1024 / FFT_POINTS;
    localparam int ROW_BEATS   = GATES + 1;
    localparam int TILE_BEATS  = FFT_POINTS * ROW_BEATS;
    localparam int SLOT_STEPS  = 2 * FFT_POINTS;
    localparam int TILE_STEPS  = GATES * SLOT_STEPS;
    localparam int WORDS       = 1024;

    localparam real CLK_PERIOD  = 8.7;
    localparam real RING_PERIOD = 50.0;
    localparam real RING_PHASE  = 13.7;
    localparam real STROBE_LEAD = 0.1;
    localparam real RESET_NS    = 500.0;

    localparam logic [15:0] ADDR_ID     = 16'h0400;
    localparam logic [15:0] ADDR_BLOCKS = 16'h0401;

    // The reader starts the previous tile's empty slots about TILE_STEPS
    // cycles after its last beat, and the window of end offsets extends
    // half a slot to each side of the two slots
    localparam int END_MARGIN  = SLOT_STEPS / 2;
    localparam int COARSE_STEP = 16;
    localparam int GAP_LIMIT   = 2 * TILE_STEPS;

    localparam int SHORT_BEATS = TILE_BEATS - 4 * ROW_BEATS;
    localparam int IDLE_AFTER  = 500;
    localparam int MAX_CASES   = 4096;

    // ========================================================================
    // Design
    // ========================================================================

    logic         clk;
    logic         rst_n;
    logic         ring_clk;
    logic         ring_rst_n;

    logic [63:0]  s_tile_tdata;
    logic         s_tile_tvalid;
    logic         s_tile_tready;
    logic         s_tile_tlast;
    logic         s_tile_tuser;

    logic [31:0]  m_result_tdata;
    logic         m_result_tvalid;
    logic         m_result_tready;
    logic         m_result_tlast;

    logic         ring_in_valid;
    logic         ring_in_write;
    logic [15:0]  ring_in_addr;
    logic [31:0]  ring_in_data;
    logic         ring_out_valid;
    logic         ring_out_write;
    logic [15:0]  ring_out_addr;
    logic [31:0]  ring_out_data;

    logic [3:0]   scan_out;
    logic [127:0] pt_out_data;
    logic         pt_out_valid;
    logic         pt_out_sop;
    logic         pt_out_eop;

    kokomo_spp #(
        .FFT_POINTS (FFT_POINTS)
    ) u_dut (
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
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (4'b0000),
        .scan_out        (scan_out),
        .pt_in_data      (128'd0),
        .pt_in_valid     (1'b0),
        .pt_in_sop       (1'b0),
        .pt_in_eop       (1'b0),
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
    // Clocks
    // ========================================================================

    // Inputs change at the falling edge and every port is sampled at a strobe
    // just before the rising edge, so a sampled output has settled.
    event core_strobe;
    int   cycle;

    initial begin
        clk   = 1'b0;
        cycle = 0;
        forever begin
            #(CLK_PERIOD / 2.0 - STROBE_LEAD);
            cycle++;
            -> core_strobe;
            #(STROBE_LEAD);
            clk = 1'b1;
            #(CLK_PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(RING_PHASE);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // ========================================================================
    // Bookkeeping
    // ========================================================================

    int bound;
    int errors;
    int watchdog_cycles;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) $display("LATENCY ERROR cycle %0d: %s", cycle, message);
    endtask

    // Accumulations in flight
    int reference_queue [$];
    int words_in_accumulation;
    int accumulations_done;
    int last_latency;

    always @(core_strobe) begin
        if (m_result_tvalid === 1'b1 && m_result_tready === 1'b1) begin
            words_in_accumulation++;
            if (m_result_tlast === 1'b1) begin
                if (words_in_accumulation != WORDS) begin
                    fail($sformatf("m_result_tlast on word %0d", words_in_accumulation));
                end
                if (reference_queue.size() == 0) begin
                    fail("m_result_tlast with no accumulation pending");
                    last_latency = -1;
                end else begin
                    last_latency = cycle - reference_queue.pop_front();
                end
                words_in_accumulation = 0;
                accumulations_done++;
            end else if (words_in_accumulation >= WORDS) begin
                fail("no m_result_tlast on word 1024");
            end
        end
        if (cycle >= watchdog_cycles) begin
            $display("LATENCY FAIL watchdog at cycle %0d", cycle);
            $finish;
        end
    end

    // ========================================================================
    // Tile stream
    // ========================================================================

    int tiles_sent;
    int last_accept_cycle;
    int pad_end_cycle;

    function automatic logic [63:0] beat_data(input int tile, input int position);
        int row;
        int column;
        row    = position / ROW_BEATS;
        column = position % ROW_BEATS;
        if (column == 0) begin
            return {16'h0000, 24'(37 * tile + 1021 * row), 24'(4099 * row + 977 * tile)};
        end
        return {16'(row * 211 - column * 37), 16'(column * 401 + tile),
                16'(row * 97 + column * 13 - 3000), 16'(tile * 5 + row * 7 - column * 301)};
    endfunction

    // Sends a tile of length beats at one beat per cycle from cycle start.
    // A length below TILE_BEATS ends early and is padded. With last_at above
    // zero the last beat is held back and offered for cycle last_at.
    task automatic send_tile(input int start, input int length, input int last_at, input bit closes);
        int position;
        while (cycle < start) @(negedge clk);
        position = 0;
        while (position < length) begin
            if (position == length - 1 && cycle < last_at - 1) begin
                s_tile_tvalid = 1'b0;
                while (cycle < last_at - 1) @(negedge clk);
            end
            s_tile_tdata  = beat_data(tiles_sent, position);
            s_tile_tuser  = (position % ROW_BEATS) == 0;
            s_tile_tlast  = position == length - 1;
            s_tile_tvalid = 1'b1;
            @(core_strobe);
            if (s_tile_tready === 1'b1) begin
                last_accept_cycle = cycle;
                position++;
            end
            @(negedge clk);
        end
        s_tile_tvalid = 1'b0;
        s_tile_tlast  = 1'b0;
        tiles_sent++;

        // End of padding, the last cycle before s_tile_tready rises again.
        // The ready may still be high in the cycle after the early tlast.
        pad_end_cycle = last_accept_cycle;
        if (length < TILE_BEATS) begin
            do @(core_strobe); while (s_tile_tready === 1'b1 && cycle < last_accept_cycle + 4);
            while (s_tile_tready !== 1'b1) @(core_strobe);
            pad_end_cycle = cycle - 1;
            @(negedge clk);
        end

        if (closes) reference_queue.push_back(pad_end_cycle);
    endtask

    // ========================================================================
    // Register ring
    // ========================================================================

    task automatic ring_access(input logic write, input logic [15:0] addr,
                               input logic [31:0] data, output logic [31:0] reply);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_write = write;
        ring_in_addr  = addr;
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        repeat (4) begin
            if (ring_out_valid === 1'b1 && ring_out_addr === addr && ring_out_write === write) break;
            @(negedge ring_clk);
        end
        if (ring_out_valid !== 1'b1 || ring_out_addr !== addr) fail($sformatf("ring beat %h lost", addr));
        reply = ring_out_data;
    endtask

    // The core copy follows a write within eight ring_clk cycles
    task automatic set_blocks(input int blocks);
        logic [31:0] reply;
        ring_access(1'b1, ADDR_BLOCKS, 32'(blocks), reply);
        ring_access(1'b0, ADDR_BLOCKS, 32'h0, reply);
        if (reply !== 32'(blocks)) fail($sformatf("BLOCKS reads %h after a write of %0d", reply, blocks));
        repeat (8) @(negedge ring_clk);
    endtask

    // ========================================================================
    // Cases
    // ========================================================================

    int case_count;
    int case_blocks  [MAX_CASES];
    int case_length  [MAX_CASES];
    int case_gap     [MAX_CASES];
    int case_hold    [MAX_CASES];
    int case_end     [MAX_CASES];
    int case_pad     [MAX_CASES];
    int case_latency [MAX_CASES];

    // A full tile is sent to the idle block, and after gap idle cycles the
    // next tile follows, the last of its accumulation. With hold above zero
    // the next tile's last beat, or its early tlast, is held back so that
    // its tile ends hold cycles after the previous one.
    task automatic run_case(input int blocks, input int gap, input int hold, input int length,
                            output int end_offset);
        int previous_end;
        int done_before;
        int expected;
        int limit;
        int index;
        index       = case_count;
        done_before = accumulations_done;
        expected    = (blocks == 1) ? 2 : 1;

        send_tile(cycle, TILE_BEATS, 0, blocks == 1);
        previous_end = last_accept_cycle;
        send_tile(previous_end + gap, length, (hold > 0) ? previous_end + hold : 0, 1'b1);

        limit = pad_end_cycle + 2 * TILE_STEPS + bound + 1000;
        while (accumulations_done < done_before + expected && cycle < limit) @(negedge clk);

        end_offset = pad_end_cycle - previous_end;
        if (case_count < MAX_CASES) begin
            case_blocks[index]  = blocks;
            case_length[index]  = length;
            case_gap[index]     = gap;
            case_hold[index]    = hold;
            case_end[index]     = end_offset;
            case_pad[index]     = pad_end_cycle - last_accept_cycle;
            case_latency[index] = (accumulations_done < done_before + expected) ? -1 : last_latency;
            case_count++;
        end
        repeat (IDLE_AFTER) @(negedge clk);
    endtask

    // Isolated tile
    task automatic run_isolated(output int latency);
        int done_before;
        done_before = accumulations_done;
        send_tile(cycle, TILE_BEATS, 0, 1'b1);
        while (accumulations_done == done_before && cycle < last_accept_cycle + 2 * TILE_STEPS + bound)
            @(negedge clk);
        latency = (accumulations_done == done_before) ? -1 : last_latency;
        repeat (IDLE_AFTER) @(negedge clk);
    endtask

    // Sweep summary
    task automatic summarize(input string sweep, input int first);
        int worst;
        int worst_end;
        int lowest;
        int highest;
        worst   = -1;
        lowest  = 1 << 30;
        highest = 0;
        for (int index = first; index < case_count; index++) begin
            if (case_end[index] < lowest) lowest = case_end[index];
            if (case_end[index] > highest) highest = case_end[index];
            if (case_latency[index] > worst) begin
                worst     = case_latency[index];
                worst_end = case_end[index];
            end
        end
        $display("%s: %0d cases, ends %0d to %0d, worst %0d cycles at end %0d",
                 sweep, case_count - first, lowest, highest, worst, worst_end);
    endtask

    // Gap sweep of full-rate tiles. The reader of the previous tile throttles
    // the input, so a short gap gives about the same end as no gap, and the
    // end is not monotonic in the gap just above that. Gaps are stepped
    // coarsely until the end moves, and then one cycle at a time from two
    // coarse steps back until the end has passed the window.
    task automatic sweep_gaps(input int blocks, input int length);
        int first;
        int gap;
        int floor_offset;
        int end_offset;
        first = case_count;
        gap   = 0;
        run_case(blocks, gap, 0, length, floor_offset);
        end_offset = floor_offset;
        while (end_offset <= floor_offset + 2 && gap < GAP_LIMIT) begin
            gap += COARSE_STEP;
            run_case(blocks, gap, 0, length, end_offset);
        end
        for (int fine = gap - 2 * COARSE_STEP + 1; fine < gap; fine++) begin
            if (fine > 0 && fine != gap - COARSE_STEP) run_case(blocks, fine, 0, length, end_offset);
        end
        while (end_offset <= end_last && gap < GAP_LIMIT) begin
            gap++;
            run_case(blocks, gap, 0, length, end_offset);
        end
        summarize($sformatf("gap sweep, blocks %0d, length %0d", blocks, length), first);
    endtask

    // Held sweep, one end offset per case
    task automatic sweep_holds(input int blocks, input int length);
        int end_offset;
        int pad_cycles;
        int first;
        first = case_count;

        // A padded tile ends one cycle after its padded positions, because
        // s_tile_tready falls only in the cycle after the early tlast
        pad_cycles = TILE_BEATS - length + 1;
        for (int hold = end_first; hold <= end_last; hold++) begin
            run_case(blocks, 0, (length < TILE_BEATS) ? hold - pad_cycles : hold, length, end_offset);
        end
        summarize($sformatf("held sweep, blocks %0d, length %0d", blocks, length), first);
    endtask

    // Every end offset from the earliest reached to the end of the window
    // must have been hit by one of the two sweeps
    task automatic check_coverage(input int blocks, input int length);
        bit hit [int];
        int lowest;
        int holes;
        lowest = end_last;
        holes  = 0;
        for (int index = 0; index < case_count; index++) begin
            if (case_blocks[index] == blocks && case_length[index] == length) begin
                hit[case_end[index]] = 1'b1;
                if (case_end[index] < lowest) lowest = case_end[index];
            end
        end
        for (int offset = lowest; offset <= end_last; offset++) begin
            if (!hit.exists(offset)) holes++;
        end
        if (holes > 0) begin
            fail($sformatf("blocks %0d, length %0d: %0d end offsets from %0d to %0d not reached",
                           blocks, length, holes, lowest, end_last));
        end else begin
            $display("coverage, blocks %0d, length %0d: every end offset from %0d to %0d",
                     blocks, length, lowest, end_last);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int end_first;
    int end_last;
    int max_blocks;

    initial begin
        logic [31:0] id;
        int          isolated_latency;
        int          repeat_latency;
        int          worst;
        int          worst_index;

        if (!$value$plusargs("bound=%d", bound)) bound = 2400;
        if (!$value$plusargs("end_first=%d", end_first)) end_first = TILE_STEPS - END_MARGIN;
        if (!$value$plusargs("end_last=%d", end_last)) end_last = TILE_STEPS + 2 * SLOT_STEPS + END_MARGIN;
        if (!$value$plusargs("max_blocks=%d", max_blocks)) max_blocks = 2;

        // The default sweep takes about 9 million cycles
        if (!$value$plusargs("watchdog=%d", watchdog_cycles)) watchdog_cycles = 20_000_000;
        $display("latency: end offsets %0d to %0d, blocks 1 to %0d, bound %0d cycles",
                 end_first, end_last, max_blocks, bound);

        // Reset
        errors          = 0;
        tiles_sent      = 0;
        s_tile_tvalid   = 1'b0;
        s_tile_tlast    = 1'b0;
        s_tile_tuser    = 1'b0;
        s_tile_tdata    = 64'd0;
        m_result_tready = 1'b1;
        ring_in_valid   = 1'b0;
        ring_in_write   = 1'b0;
        ring_in_addr    = 16'd0;
        ring_in_data    = 32'd0;
        rst_n           = 1'b0;
        ring_rst_n      = 1'b0;
        #(RESET_NS);
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (4) @(negedge ring_clk);

        ring_access(1'b0, ADDR_ID, 32'h0, id);
        if (id !== 32'h5350_0000 + FFT_POINTS) fail($sformatf("ID reads %h", id));
        repeat (16) @(negedge ring_clk);

        run_isolated(isolated_latency);
        $display("isolated tile: %0d cycles", isolated_latency);

        // Sweeps
        for (int blocks = 1; blocks <= max_blocks; blocks++) begin
            if (blocks > 1) set_blocks(blocks);
            sweep_gaps(blocks, TILE_BEATS);
            sweep_holds(blocks, TILE_BEATS);
        end
        if (max_blocks > 1) set_blocks(1);
        sweep_gaps(1, SHORT_BEATS);
        sweep_holds(1, SHORT_BEATS);

        for (int blocks = 1; blocks <= max_blocks; blocks++) check_coverage(blocks, TILE_BEATS);
        check_coverage(1, SHORT_BEATS);

        run_isolated(repeat_latency);
        if (repeat_latency != isolated_latency) begin
            fail($sformatf("isolated tile took %0d cycles after the sweep, %0d before",
                           repeat_latency, isolated_latency));
        end

        // Report
        worst       = isolated_latency;
        worst_index = -1;
        $display("");
        $display("case  blocks  length   gap  hold   end  pad  latency");
        for (int index = 0; index < case_count; index++) begin
            $display("case  %6d  %6d  %4d  %4d  %4d  %3d  %7d", case_blocks[index], case_length[index],
                     case_gap[index], case_hold[index], case_end[index], case_pad[index],
                     case_latency[index]);
            if (case_latency[index] < 0) fail($sformatf("case %0d: no m_result_tlast", index));
            if (case_latency[index] > worst) begin
                worst       = case_latency[index];
                worst_index = index;
            end
        end
        $display("");
        $display("cases: %0d", case_count);
        if (worst_index >= 0) begin
            $display("worst: %0d cycles with blocks %0d, length %0d, gap %0d, hold %0d, end %0d cycles after the previous tile",
                     worst, case_blocks[worst_index], case_length[worst_index], case_gap[worst_index],
                     case_hold[worst_index], case_end[worst_index]);
        end
        if (worst > bound) fail($sformatf("worst latency %0d exceeds %0d", worst, bound));
        if (errors == 0) $display("LATENCY PASS worst=%0d", worst);
        else $display("LATENCY FAIL worst=%0d bound=%0d errors=%0d", worst, bound, errors);
        $finish;
    end

endmodule
