// ============================================================================
// tb_front.sv : unit testbench of tile input, recoherence and corner turn
// ============================================================================

`timescale 1ns / 1ps

module tb_front;

    parameter int FFT_POINTS = 64;

    localparam int GATES      = 1024 / FFT_POINTS;
    localparam int PULSE_BITS = $clog2(FFT_POINTS);
    localparam int GATE_BITS  = $clog2(GATES);
    localparam int TILE_BEATS = FFT_POINTS * (GATES + 1);
    localparam int TILE_STEPS = 2 * 1024;
    localparam int MAX_BEATS  = 65536;
    localparam int MAX_WORDS  = 65536;

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    string       vector_folder;
    int          beat_count;
    int          sample_count;
    int          tile_count;
    int          malformed_expected;
    int          room_low_percent;
    int          blocks;
    int          scale;
    int          seed;
    int          sustained;

    logic [79:0] beat_memory [MAX_BEATS];
    logic [31:0] expected_memory [MAX_WORDS];

    // ------------------------------------------------------------------------
    // Device under test
    // ------------------------------------------------------------------------

    logic        clk;
    logic        core_rst_n;
    logic        scan_en;

    logic [63:0] s_tile_tdata;
    logic        s_tile_tvalid;
    logic        s_tile_tready;
    logic        s_tile_tlast;
    logic        s_tile_tuser;
    logic        tile_malformed;

    logic                  queue_room;
    logic                  pair_issued;
    logic                  tile_done;
    logic                  tile_valid;
    logic                  tile_header;
    logic [PULSE_BITS-1:0] tile_pulse;
    logic [63:0]           tile_data;
    logic                  rotated_valid;
    logic [31:0]           rotated_h;
    logic [31:0]           rotated_v;

    logic                  result_room;
    logic [4:0]            cfg_blocks;
    logic [4:0]            cfg_scale;
    logic                  advance;
    logic                  ct_valid;
    logic [31:0]           ct_sample;
    logic                  ct_pol;
    logic [PULSE_BITS-1:0] ct_pulse;
    logic [GATE_BITS-1:0]  ct_gate;
    logic                  ct_first;
    logic                  ct_last;
    logic [4:0]            ct_blocks;
    logic [4:0]            ct_scale;

    logic        ct_h_enable;
    logic        ct_h_write;
    logic        ct_h_read;
    logic [8:0]  ct_h_address;
    logic [63:0] ct_h_write_data;
    logic [63:0] ct_h_write_mask;
    logic [63:0] ct_h_read_data;
    logic        ct_v_enable;
    logic        ct_v_write;
    logic        ct_v_read;
    logic [8:0]  ct_v_address;
    logic [63:0] ct_v_write_data;
    logic [63:0] ct_v_write_mask;
    logic [63:0] ct_v_read_data;

    spp_tile_in #(.FFT_POINTS(FFT_POINTS)) u_tile_in (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (scan_en),
        .s_tile_tdata   (s_tile_tdata),
        .s_tile_tvalid  (s_tile_tvalid),
        .s_tile_tready  (s_tile_tready),
        .s_tile_tlast   (s_tile_tlast),
        .s_tile_tuser   (s_tile_tuser),
        .tile_malformed (tile_malformed),
        .queue_room     (queue_room),
        .pair_issued    (pair_issued),
        .tile_done      (tile_done),
        .tile_valid     (tile_valid),
        .tile_header    (tile_header),
        .tile_pulse     (tile_pulse),
        .tile_data      (tile_data)
    );

    spp_recohere #(.FFT_POINTS(FFT_POINTS)) u_recohere (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (scan_en),
        .tile_valid    (tile_valid),
        .tile_header   (tile_header),
        .tile_pulse    (tile_pulse),
        .tile_data     (tile_data),
        .rotated_valid (rotated_valid),
        .rotated_h     (rotated_h),
        .rotated_v     (rotated_v)
    );

    spp_corner_turn #(.FFT_POINTS(FFT_POINTS)) u_corner_turn (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .pair_issued     (pair_issued),
        .tile_done       (tile_done),
        .queue_room      (queue_room),
        .rotated_valid   (rotated_valid),
        .rotated_h       (rotated_h),
        .rotated_v       (rotated_v),
        .result_room     (result_room),
        .cfg_blocks      (cfg_blocks),
        .cfg_scale       (cfg_scale),
        .advance         (advance),
        .ct_valid        (ct_valid),
        .ct_sample       (ct_sample),
        .ct_pol          (ct_pol),
        .ct_pulse        (ct_pulse),
        .ct_gate         (ct_gate),
        .ct_first        (ct_first),
        .ct_last         (ct_last),
        .ct_blocks       (ct_blocks),
        .ct_scale        (ct_scale),
        .ct_h_enable     (ct_h_enable),
        .ct_h_write      (ct_h_write),
        .ct_h_read       (ct_h_read),
        .ct_h_address    (ct_h_address),
        .ct_h_write_data (ct_h_write_data),
        .ct_h_write_mask (ct_h_write_mask),
        .ct_h_read_data  (ct_h_read_data),
        .ct_v_enable     (ct_v_enable),
        .ct_v_write      (ct_v_write),
        .ct_v_read       (ct_v_read),
        .ct_v_address    (ct_v_address),
        .ct_v_write_data (ct_v_write_data),
        .ct_v_write_mask (ct_v_write_mask),
        .ct_v_read_data  (ct_v_read_data)
    );

    spp_sram_512x64 u_ct_h (
        .clk        (clk),
        .enable     (ct_h_enable),
        .write      (ct_h_write),
        .read       (ct_h_read),
        .address    (ct_h_address),
        .write_data (ct_h_write_data),
        .write_mask (ct_h_write_mask),
        .read_data  (ct_h_read_data)
    );

    spp_sram_512x64 u_ct_v (
        .clk        (clk),
        .enable     (ct_v_enable),
        .write      (ct_v_write),
        .read       (ct_v_read),
        .address    (ct_v_address),
        .write_data (ct_v_write_data),
        .write_mask (ct_v_write_mask),
        .read_data  (ct_v_read_data)
    );

    // ------------------------------------------------------------------------
    // Clock, reset and settings
    // ------------------------------------------------------------------------

    initial begin
        clk = 1'b0;
        forever #4.35 clk = ~clk;
    end

    initial begin
        if (!$value$plusargs("vectors=%s", vector_folder)) vector_folder = ".";
        if (!$value$plusargs("beats=%d", beat_count)) beat_count = 0;
        if (!$value$plusargs("samples=%d", sample_count)) sample_count = 0;
        if (!$value$plusargs("tiles=%d", tile_count)) tile_count = 0;
        if (!$value$plusargs("malformed=%d", malformed_expected)) malformed_expected = 0;
        if (!$value$plusargs("room=%d", room_low_percent)) room_low_percent = 0;
        if (!$value$plusargs("blocks=%d", blocks)) blocks = 3;
        if (!$value$plusargs("scale=%d", scale)) scale = 11;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("sustained=%d", sustained)) sustained = 0;

        $readmemh({vector_folder, "/beats.hex"}, beat_memory, 0, beat_count - 1);
        $readmemh({vector_folder, "/expected.hex"}, expected_memory, 0, sample_count - 1);
        void'($urandom(seed));
    end

    assign scan_en = 1'b0;

    // Configuration, changed now and then when config_changes is set
    int config_changes;

    initial begin
        if (!$value$plusargs("config_changes=%d", config_changes)) config_changes = 0;
        cfg_blocks = 5'(blocks);
        cfg_scale  = 5'(scale);
    end

    always @(posedge clk) begin
        if (config_changes != 0 && $urandom_range(2999) == 0) begin
            cfg_blocks <= 5'($urandom_range(16, 1));
            cfg_scale  <= 5'($urandom_range(16));
        end
    end

    // Expected block flags of each tile, taken when the reader starts it
    logic [11:0] tile_flags [4096];
    int          tiles_started;
    int          block_index;
    logic [4:0]  accumulation_blocks;
    logic [4:0]  accumulation_scale;

    initial begin
        tiles_started = 0;
        block_index   = 0;
    end

    always @(posedge clk) begin
        if (core_rst_n && u_corner_turn.start_tile) begin
            if (block_index == 0) begin
                accumulation_blocks = cfg_blocks;
                accumulation_scale  = cfg_scale;
            end
            tile_flags[tiles_started] = {block_index == 0, block_index + 1 == int'(accumulation_blocks),
                                         accumulation_blocks, accumulation_scale};
            block_index   = (block_index + 1 == int'(accumulation_blocks)) ? 0 : block_index + 1;
            tiles_started = tiles_started + 1;
        end
    end

    longint cycle;

    // Reset is driven high first so that its fall is an event
    initial begin
        core_rst_n = 1'b1;
        #1 core_rst_n = 1'b0;
        repeat (5) @(posedge clk);
        #1 core_rst_n = 1'b1;
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    initial cycle = 0;

    // ------------------------------------------------------------------------
    // Tile source
    // ------------------------------------------------------------------------

    int     beat_index;
    int     idle_left;
    longint accept_cycle [MAX_BEATS];

    initial begin
        beat_index    = 0;
        idle_left     = 0;
        s_tile_tvalid = 1'b0;
        s_tile_tdata  = '0;
        s_tile_tlast  = 1'b0;
        s_tile_tuser  = 1'b0;
    end

    always @(posedge clk) begin
        if (core_rst_n) begin
            if (s_tile_tvalid && s_tile_tready) begin
                accept_cycle[beat_index] = cycle;
                beat_index = beat_index + 1;
                idle_left  = (beat_index < beat_count) ? int'(beat_memory[beat_index][79:72]) - 1 : 0;
            end else if (!s_tile_tvalid && idle_left > 0) begin
                idle_left = idle_left - 1;
            end

            if (beat_index < beat_count && idle_left == 0) begin
                s_tile_tvalid <= 1'b1;
                s_tile_tdata  <= beat_memory[beat_index][63:0];
                s_tile_tuser  <= beat_memory[beat_index][64];
                s_tile_tlast  <= beat_memory[beat_index][68];
            end else begin
                s_tile_tvalid <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Result room
    // ------------------------------------------------------------------------

    initial result_room = 1'b1;

    always @(posedge clk) begin
        if (room_low_percent > 0) begin
            if (result_room) begin
                result_room <= ($urandom_range(99) >= room_low_percent / 4);
            end else begin
                result_room <= ($urandom_range(99) < 25);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sample checker
    // ------------------------------------------------------------------------

    int     passed;
    int     failed;
    int     sample_index;
    int     malformed_seen;
    int     advance_cycles;
    int     empty_steps;
    int     underrun_cycles;
    int     held_beats;
    logic   previous_advance;
    logic   previous_pol;
    logic [PULSE_BITS-1:0] previous_pulse;
    logic [63:0] previous_outputs;
    logic [63:0] outputs;

    task automatic fail(input string message);
        failed = failed + 1;
        if (failed <= 20) begin
            $display("FAIL cycle %0d: %s", cycle, message);
        end
    endtask

    assign outputs = {ct_valid, ct_sample, ct_pol, 7'(ct_pulse), 5'(ct_gate), ct_first, ct_last,
                      ct_blocks, ct_scale, 6'd0};

    initial begin
        passed           = 0;
        failed           = 0;
        sample_index     = 0;
        malformed_seen   = 0;
        advance_cycles   = 0;
        empty_steps      = 0;
        underrun_cycles  = 0;
        held_beats       = 0;
        previous_advance = 1'b0;
        previous_pol     = 1'b1;
        previous_pulse   = PULSE_BITS'(FFT_POINTS - 4);
    end

    always @(posedge clk) begin
        if (core_rst_n) begin
            int tile;
            int step;
            int gate;
            int pol;
            int pulse;

            if (tile_malformed) begin
                malformed_seen = malformed_seen + 1;
            end

            // Back-end outputs may only move after an advance cycle
            if (cycle > 8 && !previous_advance && outputs !== previous_outputs) begin
                fail("ct outputs changed without advance");
            end

            if (u_tile_in.mode == 2'd1 && u_tile_in.beat_pending) begin
                held_beats = held_beats + 1;
            end

            if (u_tile_in.mode == 2'd1 && s_tile_tready) begin
                fail("s_tile_tready high while padding");
            end

            if (u_corner_turn.active_next && result_room && !u_corner_turn.advance_next) begin
                underrun_cycles = underrun_cycles + 1;
            end

            if (advance) begin
                advance_cycles = advance_cycles + 1;

                if (ct_pulse != previous_pulse + 1'b1
                    || ct_pol != (previous_pol ^ (previous_pulse == PULSE_BITS'(FFT_POINTS - 1)))) begin
                    fail($sformatf("step order: pol %0d pulse %0d after pol %0d pulse %0d",
                                   ct_pol, ct_pulse, previous_pol, previous_pulse));
                end
                previous_pulse = ct_pulse;
                previous_pol   = ct_pol;

                if (ct_valid) begin
                    tile  = sample_index / TILE_STEPS;
                    step  = sample_index % TILE_STEPS;
                    gate  = step / (2 * FFT_POINTS);
                    pol   = (step / FFT_POINTS) % 2;
                    pulse = step % FFT_POINTS;

                    if (sample_index >= sample_count) begin
                        fail("more samples than expected");
                    end else if (ct_sample !== expected_memory[sample_index]
                                 || ct_gate != GATE_BITS'(gate) || ct_pol != 1'(pol)
                                 || ct_pulse != PULSE_BITS'(pulse)
                                 || {ct_first, ct_last, ct_blocks, ct_scale} != tile_flags[tile]
                                 || (config_changes == 0
                                     && (ct_first != (tile % blocks == 0)
                                         || ct_last != (tile % blocks == blocks - 1)
                                         || ct_blocks != 5'(blocks) || ct_scale != 5'(scale)))) begin
                        fail($sformatf("sample %0d (tile %0d gate %0d pol %0d pulse %0d): got %h g%0d p%0d u%0d f%0d l%0d, expected %h",
                                       sample_index, tile, gate, pol, pulse, ct_sample, ct_gate,
                                       ct_pol, ct_pulse, ct_first, ct_last,
                                       expected_memory[sample_index]));
                    end else begin
                        passed = passed + 1;
                    end
                    sample_index = sample_index + 1;
                    empty_steps  = 0;
                end else begin
                    empty_steps = empty_steps + 1;
                end
            end

            previous_advance = advance;
            previous_outputs = outputs;
        end
    end

    // ------------------------------------------------------------------------
    // Queue and slot statistics
    // ------------------------------------------------------------------------

    longint first_write_cycle;

    initial first_write_cycle = -1;

    always @(posedge clk) begin
        if (ct_h_write && first_write_cycle < 0) first_write_cycle = cycle;
    end

    int     high_water [2];
    int     fill_water [2];
    int     slot_starts;
    longint start_cycle;
    longint start_gap_min;
    longint start_gap_max;

    initial begin
        high_water    = '{0, 0};
        fill_water    = '{0, 0};
        slot_starts   = 0;
        start_gap_min = 1 << 30;
        start_gap_max = 0;
    end

    always @(posedge clk) begin
        if (int'(u_corner_turn.g_bank[0].outstanding) > high_water[0]) high_water[0] = int'(u_corner_turn.g_bank[0].outstanding);
        if (int'(u_corner_turn.g_bank[1].outstanding) > high_water[1]) high_water[1] = int'(u_corner_turn.g_bank[1].outstanding);
        if (int'(u_corner_turn.g_bank[0].queue_fill) > fill_water[0]) fill_water[0] = int'(u_corner_turn.g_bank[0].queue_fill);
        if (int'(u_corner_turn.g_bank[1].queue_fill) > fill_water[1]) fill_water[1] = int'(u_corner_turn.g_bank[1].queue_fill);

        if (int'(u_corner_turn.g_bank[0].outstanding) > u_corner_turn.H_DEPTH
            || int'(u_corner_turn.g_bank[1].outstanding) > u_corner_turn.V_DEPTH) begin
            fail("write queue overflow");
        end

        if (u_corner_turn.start_tile) begin
            if (slot_starts >= 2 && slot_starts < tile_count) begin
                if (cycle - start_cycle < start_gap_min) start_gap_min = cycle - start_cycle;
                if (cycle - start_cycle > start_gap_max) start_gap_max = cycle - start_cycle;
            end
            start_cycle = cycle;
            slot_starts = slot_starts + 1;
        end
    end

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    int   idle_cycles;
    int   idle_clocks;
    logic idle_window;

    // Gated clocks that must stay still once the stream has drained
    always @(posedge u_tile_in.beat_clk)                   if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_recohere.phase_clk)                 if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_recohere.rotated_clk)               if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.tag_clk)                if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.sequence_clk)           if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.g_bank[0].writer_clk)   if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.g_bank[1].writer_clk)   if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.g_bank[0].hold_clk)     if (idle_window) idle_clocks = idle_clocks + 1;
    always @(posedge u_corner_turn.g_bank[1].queue_clk)    if (idle_window) idle_clocks = idle_clocks + 1;

    initial begin
        longint tile_cycles_total;
        real    tile_cycles;

        idle_cycles = 0;
        idle_clocks = 0;
        idle_window = 1'b0;

        wait (core_rst_n);

        while (!(beat_index >= beat_count && idle_cycles >= 2000) && cycle < 64'd4000000) begin
            @(posedge clk);
            idle_cycles = (advance || s_tile_tvalid || u_tile_in.tile_valid) ? 0 : idle_cycles + 1;
        end

        idle_window = 1'b1;
        repeat (500) @(posedge clk);
        idle_window = 1'b0;

        if (cycle >= 64'd4000000) fail("timeout");
        if (sample_index != sample_count) fail($sformatf("%0d of %0d samples seen", sample_index, sample_count));
        if (malformed_seen != malformed_expected) fail($sformatf("%0d malformed pulses, expected %0d", malformed_seen, malformed_expected));
        if (idle_clocks != 0) fail($sformatf("%0d gated clock edges while idle", idle_clocks));
        if (empty_steps != 4 * FFT_POINTS - 3) fail($sformatf("%0d empty steps after the last tile", empty_steps));

        $display("front: advance cycles %0d, empty steps after last tile %0d", advance_cycles, empty_steps);
        $display("front: outstanding high water H %0d of %0d, V %0d of %0d",
                 high_water[0], u_corner_turn.H_DEPTH, high_water[1], u_corner_turn.V_DEPTH);
        $display("front: queue fill high water H %0d, V %0d", fill_water[0], fill_water[1]);
        $display("front: first data beat accepted at cycle %0d, its H half written at cycle %0d",
                 accept_cycle[1], first_write_cycle);
        $display("front: underrun stall cycles %0d, cycles with a beat held during padding %0d",
                 underrun_cycles, held_beats);

        if (tile_count >= 6 && malformed_expected == 0) begin
            // Mean over the tiles after the first two
            tile_cycles_total = accept_cycle[tile_count * TILE_BEATS - 1] - accept_cycle[2 * TILE_BEATS - 1];
            tile_cycles       = real'(tile_cycles_total) / real'(tile_count - 2);
            $display("front: tile_cycles %0.1f over %0d tiles, reader start interval %0d to %0d",
                     tile_cycles, tile_count - 2, start_gap_min, start_gap_max);

            if (sustained != 0) begin
                if (tile_cycles > 2048.0) fail("tile_cycles above 2048");
                if (underrun_cycles != 0) fail("underrun stall in sustained run");
                if (start_gap_min != 2048 || start_gap_max != 2048) fail("reader did not take exactly 2048 cycles per tile");
            end
        end

        $display("front: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
