// ============================================================================
// spp_corner_turn.sv : write queues, in-place transpose, gate-slot reader
// ============================================================================

module spp_corner_turn #(
    parameter int FFT_POINTS = 64
) (
    input  logic                                  clk,
    input  logic                                  core_rst_n,
    input  logic                                  scan_en,

    input  logic                                  pair_issued,
    input  logic                                  tile_done,
    output logic                                  queue_room,

    input  logic                                  rotated_valid,
    input  logic [31:0]                           rotated_h,
    input  logic [31:0]                           rotated_v,

    input  logic                                  result_room,
    input  logic [4:0]                            cfg_blocks,
    input  logic [4:0]                            cfg_scale,

    output logic                                  advance,
    output logic                                  ct_valid,
    output logic [31:0]                           ct_sample,
    output logic                                  ct_pol,
    output logic [$clog2(FFT_POINTS)-1:0]         ct_pulse,
    output logic [$clog2(1024/FFT_POINTS)-1:0]    ct_gate,
    output logic                                  ct_first,
    output logic                                  ct_last,
    output logic [4:0]                            ct_blocks,
    output logic [4:0]                            ct_scale,

    output logic                                  ct_h_enable,
    output logic                                  ct_h_write,
    output logic                                  ct_h_read,
    output logic [8:0]                            ct_h_address,
    output logic [63:0]                           ct_h_write_data,
    output logic [63:0]                           ct_h_write_mask,
    input  logic [63:0]                           ct_h_read_data,

    output logic                                  ct_v_enable,
    output logic                                  ct_v_write,
    output logic                                  ct_v_read,
    output logic [8:0]                            ct_v_address,
    output logic [63:0]                           ct_v_write_data,
    output logic [63:0]                           ct_v_write_mask,
    input  logic [63:0]                           ct_v_read_data
);

    localparam int GATES      = 1024 / FFT_POINTS;
    localparam int PULSE_BITS = $clog2(FFT_POINTS);
    localparam int GATE_BITS  = $clog2(GATES);
    localparam int PAIR_BITS  = PULSE_BITS - 1;

    // A write of the next tile waits for the read of its word. In steady
    // state that is up to 2 LAG cycles for H and N + 2 LAG cycles for V, one
    // sample per two cycles. The depths add the pairs inside the recoherence
    // pipeline and the reserve below.
    localparam int LAG     = (GATES > FFT_POINTS / 2) ? GATES - FFT_POINTS / 2 : 0;
    localparam int H_DEPTH = 14 + LAG;
    localparam int V_DEPTH = 10 + FFT_POINTS / 2 + LAG;

    // Pairs that can still be issued after queue_room is sampled low: the
    // room flag, s_tile_tready, the input register and pair_issued each add
    // one cycle.
    localparam int RESERVE = 5;

    localparam logic [63:0] LOWER_MASK = {32'h0000_0000, 32'hFFFF_FFFF};
    localparam logic [63:0] UPPER_MASK = {32'hFFFF_FFFF, 32'h0000_0000};

    function automatic logic [8:0] add_mod511(input logic [8:0] a, input logic [8:0] b);
        logic [9:0] sum;
        logic [9:0] sum_plus_one;

        sum          = {1'b0, a} + {1'b0, b};
        sum_plus_one = sum + 10'd1;
        add_mod511   = sum_plus_one[9] ? sum_plus_one[8:0] : sum[8:0];
    endfunction

    // Multiplying by G modulo 511 rotates left by log2 G, since 2^9 = 1
    function automatic logic [8:0] next_stride(input logic [8:0] stride);
        next_stride = {stride[8-GATE_BITS:0], stride[8:9-GATE_BITS]};
    endfunction

    // ------------------------------------------------------------------------
    // Signals shared by the two banks
    // ------------------------------------------------------------------------

    logic                  slot_valid;
    logic                  step_pol;
    logic [PULSE_BITS-1:0] step_pulse;
    logic [GATE_BITS-1:0]  step_gate;

    logic                  advance_next;
    logic                  read_next;
    logic                  pol_next;

    logic [1:0]  read_request;
    logic [1:0]  write_request;
    logic [1:0]  read_now;
    logic [1:0]  word_ready;
    logic [1:0]  bank_room;
    logic [63:0] hold [2];

    logic [1:0]  bank_enable;
    logic [1:0]  bank_write;
    logic [8:0]  bank_address [2];
    logic [63:0] bank_write_data [2];
    logic [63:0] bank_write_mask [2];
    logic [63:0] bank_read_data [2];

    assign bank_read_data[0] = ct_h_read_data;
    assign bank_read_data[1] = ct_v_read_data;

    // ========================================================================
    // Banks
    // ========================================================================

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        localparam int DEPTH        = (bank == 0) ? H_DEPTH : V_DEPTH;
        localparam int POINTER_BITS = $clog2(DEPTH);

        // --------------------------------------------------------------------
        // Credit count
        // --------------------------------------------------------------------

        logic [6:0] outstanding;
        logic       outstanding_clk;

        spp_clock_gate u_outstanding_gate (
            .clk         (clk),
            .enable      (pair_issued | write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (outstanding_clk)
        );

        always_ff @(posedge outstanding_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                outstanding <= '0;
            end else begin
                outstanding <= outstanding + 7'(pair_issued) - 7'(write_request[bank]);
            end
        end

        assign bank_room[bank] = (outstanding + 7'(RESERVE) <= 7'(DEPTH));

        // --------------------------------------------------------------------
        // Write queue
        // --------------------------------------------------------------------

        // The read pointer is one-hot so that it selects the head without a
        // decoder in front of the wide multiplexer.
        logic [31:0]             entry [DEPTH];
        logic [POINTER_BITS-1:0] queue_write;
        logic [DEPTH-1:0]        queue_read;
        logic [POINTER_BITS:0]   queue_fill;
        logic [31:0]             head;
        logic                    head_valid;
        logic                    queue_clk;

        for (genvar index = 0; index < DEPTH; index++) begin : g_entry
            logic        entry_clk;
            logic [31:0] entry_sample;

            spp_clock_gate u_entry_gate (
                .clk         (clk),
                .enable      (rotated_valid & (queue_write == POINTER_BITS'(index))),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always_ff @(posedge entry_clk) begin
                entry_sample <= (bank == 0) ? rotated_h : rotated_v;
            end

            assign entry[index] = entry_sample;
        end

        spp_clock_gate u_queue_gate (
            .clk         (clk),
            .enable      (rotated_valid | write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (queue_clk)
        );

        always_ff @(posedge queue_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                queue_write <= '0;
                queue_read  <= DEPTH'(1);
                queue_fill  <= '0;
            end else begin
                if (rotated_valid) begin
                    queue_write <= (queue_write == POINTER_BITS'(DEPTH - 1)) ? '0 : queue_write + 1'b1;
                end

                if (write_request[bank]) begin
                    queue_read <= {queue_read[DEPTH-2:0], queue_read[DEPTH-1]};
                end

                queue_fill <= queue_fill + (POINTER_BITS + 1)'(rotated_valid)
                                         - (POINTER_BITS + 1)'(write_request[bank]);
            end
        end

        always_comb begin
            head = '0;
            for (int index = 0; index < DEPTH; index++) begin
                head = head | (entry[index] & {32{queue_read[index]}});
            end
        end

        assign head_valid = (queue_fill != '0);

        // --------------------------------------------------------------------
        // Writer
        // --------------------------------------------------------------------

        // The writer walks pulse rows and gates of its tile. Write index
        // i = m G + g is stored at i S mod 511, except that index 511 stays
        // at 511, and the odd row of each pair revisits the even row's words.
        logic [PULSE_BITS-1:0] write_pulse;
        logic [GATE_BITS-1:0]  write_gate;
        logic                  write_tile;
        logic [8:0]            write_address;
        logic [8:0]            row_address;
        logic [8:0]            write_stride;
        logic [8:0]            write_index;
        logic [8:0]            write_step;
        logic                  writer_clk;

        assign write_index = {write_pulse[PULSE_BITS-1:1], write_gate};
        assign write_step  = add_mod511(write_address, write_stride);

        spp_clock_gate u_writer_gate (
            .clk         (clk),
            .enable      (write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (writer_clk)
        );

        always_ff @(posedge writer_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                write_pulse   <= '0;
                write_gate    <= '0;
                write_tile    <= 1'b0;
                write_address <= '0;
                row_address   <= '0;
                write_stride  <= 9'd1;
            end else if (!(&write_gate)) begin
                write_gate    <= write_gate + 1'b1;
                write_address <= write_step;
            end else begin
                write_gate  <= '0;
                write_pulse <= write_pulse + 1'b1;

                if (!write_pulse[0]) begin
                    write_address <= row_address;
                end else if (&write_pulse) begin
                    write_tile    <= ~write_tile;
                    write_address <= '0;
                    row_address   <= '0;
                    write_stride  <= next_stride(write_stride);
                end else begin
                    write_address <= write_step;
                    row_address   <= write_step;
                end
            end
        end

        // --------------------------------------------------------------------
        // Reader address
        // --------------------------------------------------------------------

        // Read position j = g N/2 + m of tile k is fetched from the address
        // that write index j of tile k + 1 will use.
        logic [8:0] read_position;
        logic       read_tile;
        logic [8:0] read_address;
        logic [8:0] read_stride;
        logic       reader_clk;

        spp_clock_gate u_reader_gate (
            .clk         (clk),
            .enable      (read_now[bank]),
            .test_enable (scan_en),
            .gated_clk   (reader_clk)
        );

        always_ff @(posedge reader_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                read_position <= '0;
                read_tile     <= 1'b0;
                read_address  <= '0;
                read_stride   <= 9'(GATES);
            end else begin
                read_position <= read_position + 1'b1;

                if (&read_position) begin
                    read_tile    <= ~read_tile;
                    read_address <= '0;
                    read_stride  <= next_stride(read_stride);
                end else begin
                    read_address <= add_mod511(read_address, read_stride);
                end
            end
        end

        // --------------------------------------------------------------------
        // Overrun and underrun checks
        // --------------------------------------------------------------------

        // The writer is at most one tile ahead of the reader, so one tile bit
        // tells the two cases apart. A write into the next tile waits for the
        // read of the same position. A read waits for the odd-pulse half of
        // its word, half-write number (2m + 1) G + g.
        logic [9:0] read_target;
        logic       write_clear;

        assign read_target = {read_position[PAIR_BITS-1:0], 1'b1, read_position[8:PAIR_BITS]};
        assign write_clear = (write_tile == read_tile) | (read_position > write_index);

        assign word_ready[bank] = (write_tile != read_tile) | ({write_pulse, write_gate} > read_target);

        // --------------------------------------------------------------------
        // Bank port
        // --------------------------------------------------------------------

        // Each access is decided one cycle ahead and presented from registers,
        // which leaves the macro inputs a full cycle for their hold buffers.
        // The reader has priority. A write is counted when it is decided, one
        // cycle before the macro takes it, and a read when the macro takes
        // it, so both checks err on the safe side.
        logic        port_read;
        logic        port_write;
        logic [8:0]  port_address;
        logic [31:0] port_sample;
        logic        port_upper;
        logic        address_clk;
        logic        data_clk;

        assign read_request[bank]  = advance_next & read_next & (pol_next == 1'(bank));
        assign write_request[bank] = head_valid & ~read_request[bank] & write_clear;

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                port_read  <= 1'b0;
                port_write <= 1'b0;
            end else begin
                port_read  <= read_request[bank];
                port_write <= write_request[bank];
            end
        end

        spp_clock_gate u_address_gate (
            .clk         (clk),
            .enable      (read_request[bank] | write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (address_clk)
        );

        always_ff @(posedge address_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                port_address <= '0;
            end else if (read_request[bank]) begin
                port_address <= (&read_position) ? 9'd511 : read_address;
            end else begin
                port_address <= (&write_index) ? 9'd511 : write_address;
            end
        end

        spp_clock_gate u_data_gate (
            .clk         (clk),
            .enable      (write_request[bank]),
            .test_enable (scan_en),
            .gated_clk   (data_clk)
        );

        always_ff @(posedge data_clk) begin
            port_sample <= head;
            port_upper  <= write_pulse[0];
        end

        assign read_now[bank]        = port_read;
        assign bank_enable[bank]     = port_read | port_write;
        assign bank_write[bank]      = port_write;
        assign bank_address[bank]    = port_address;
        assign bank_write_data[bank] = {port_sample, port_sample};
        assign bank_write_mask[bank] = port_upper ? UPPER_MASK : LOWER_MASK;

        // --------------------------------------------------------------------
        // Read holding register
        // --------------------------------------------------------------------

        // Captured in the cycle after the read whatever advance is, so the
        // writer may use the bank during a stall.
        logic        pending;
        logic [63:0] hold_word;
        logic        hold_clk;

        always_ff @(posedge clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                pending <= 1'b0;
            end else begin
                pending <= read_now[bank];
            end
        end

        spp_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (pending),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold_word <= bank_read_data[bank];
        end

        assign hold[bank] = hold_word;
    end

    assign ct_h_enable     = bank_enable[0];
    assign ct_h_write      = bank_write[0];
    assign ct_h_read       = read_now[0];
    assign ct_h_address    = bank_address[0];
    assign ct_h_write_data = bank_write_data[0];
    assign ct_h_write_mask = bank_write_mask[0];

    assign ct_v_enable     = bank_enable[1];
    assign ct_v_write      = bank_write[1];
    assign ct_v_read       = read_now[1];
    assign ct_v_address    = bank_address[1];
    assign ct_v_write_data = bank_write_data[1];
    assign ct_v_write_mask = bank_write_mask[1];

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            queue_room <= 1'b0;
        end else begin
            queue_room <= &bank_room;
        end
    end

    // ========================================================================
    // Slot sequencer
    // ========================================================================

    // A slot is 2N steps, H samples of one gate in pulse order and then V.
    // After the last waiting tile two empty slots flush the back end.
    logic                  active;
    logic [1:0]            empty_slots;
    logic [1:0]            tiles_ready;
    logic                  tile_waiting;
    logic                  slot_end;
    logic                  start_tile;
    logic                  active_next;
    logic                  slot_valid_next;
    logic [PULSE_BITS-1:0] pulse_next;
    logic [GATE_BITS-1:0]  gate_next;
    logic [1:0]            empty_slots_next;

    assign tile_waiting = (tiles_ready != 2'd0) | tile_done;
    assign slot_end     = step_pol & (&step_pulse);

    always_comb begin
        active_next      = active;
        slot_valid_next  = slot_valid;
        pol_next         = step_pol;
        pulse_next       = step_pulse;
        gate_next        = step_gate;
        empty_slots_next = empty_slots;
        start_tile       = 1'b0;

        if (advance) begin
            pulse_next = step_pulse + 1'b1;

            if (&step_pulse) begin
                pol_next = ~step_pol;
            end

            if (slot_end) begin
                if (slot_valid & ~(&step_gate)) begin
                    gate_next = step_gate + 1'b1;
                end else if (tile_waiting) begin
                    start_tile       = 1'b1;
                    slot_valid_next  = 1'b1;
                    gate_next        = '0;
                    empty_slots_next = 2'd0;
                end else if (empty_slots != 2'd2) begin
                    slot_valid_next  = 1'b0;
                    gate_next        = step_gate + 1'b1;
                    empty_slots_next = empty_slots + 1'b1;
                end else begin
                    active_next     = 1'b0;
                    slot_valid_next = 1'b0;
                end
            end
        end else if (!active & tile_waiting) begin
            start_tile       = 1'b1;
            active_next      = 1'b1;
            slot_valid_next  = 1'b1;
            gate_next        = '0;
            empty_slots_next = 2'd0;
        end
    end

    // A step that reads needs its word fully written. Steps with an odd
    // pulse use the upper half of the word already held.
    assign read_next    = slot_valid_next & ~pulse_next[0];
    assign advance_next = active_next & result_room & (~read_next | word_ready[pol_next]);

    logic sequence_clk;

    spp_clock_gate u_sequence_gate (
        .clk         (clk),
        .enable      (advance | start_tile),
        .test_enable (scan_en),
        .gated_clk   (sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            active      <= 1'b0;
            slot_valid  <= 1'b0;
            step_pol    <= 1'b0;
            step_pulse  <= '0;
            step_gate   <= '0;
            empty_slots <= 2'd2;
        end else begin
            active      <= active_next;
            slot_valid  <= slot_valid_next;
            step_pol    <= pol_next;
            step_pulse  <= pulse_next;
            step_gate   <= gate_next;
            empty_slots <= empty_slots_next;
        end
    end

    logic tiles_clk;

    spp_clock_gate u_tiles_gate (
        .clk         (clk),
        .enable      (tile_done | start_tile),
        .test_enable (scan_en),
        .gated_clk   (tiles_clk)
    );

    always_ff @(posedge tiles_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tiles_ready <= 2'd0;
        end else begin
            tiles_ready <= tiles_ready + 2'(tile_done) - 2'(start_tile);
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            advance <= 1'b0;
        end else begin
            advance <= advance_next;
        end
    end

    // ------------------------------------------------------------------------
    // Accumulation bookkeeping
    // ------------------------------------------------------------------------

    logic [4:0] block_count;
    logic [4:0] tile_blocks;
    logic [4:0] tile_scale;
    logic       tile_first;
    logic       tile_last;
    logic       first_block;
    logic [4:0] blocks_used;
    logic       last_block;
    logic       block_clk;

    assign first_block = (block_count == 5'd0);
    assign blocks_used = first_block ? cfg_blocks : tile_blocks;
    assign last_block  = (block_count + 5'd1 >= blocks_used);

    spp_clock_gate u_block_gate (
        .clk         (clk),
        .enable      (start_tile),
        .test_enable (scan_en),
        .gated_clk   (block_clk)
    );

    always_ff @(posedge block_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            block_count <= '0;
            tile_blocks <= 5'd1;
            tile_scale  <= 5'd8;
            tile_first  <= 1'b0;
            tile_last   <= 1'b0;
        end else begin
            block_count <= last_block ? 5'd0 : block_count + 5'd1;
            tile_blocks <= blocks_used;
            tile_scale  <= first_block ? cfg_scale : tile_scale;
            tile_first  <= first_block;
            tile_last   <= last_block;
        end
    end

    // ========================================================================
    // Sample output
    // ========================================================================

    // A step's word is read when the step runs and sits in the holding
    // register one cycle later, so the outputs trail the sequencer by two
    // steps. The reset values continue the pulse count into pulse 0 of the
    // first slot.
    logic                  issued_valid;
    logic                  issued_pol;
    logic [PULSE_BITS-1:0] issued_pulse;
    logic [GATE_BITS-1:0]  issued_gate;
    logic                  issued_first;
    logic                  issued_last;
    logic [4:0]            issued_blocks;
    logic [4:0]            issued_scale;

    logic                  held_valid;
    logic                  held_pol;
    logic [PULSE_BITS-1:0] held_pulse;
    logic [GATE_BITS-1:0]  held_gate;
    logic                  held_first;
    logic                  held_last;
    logic [4:0]            held_blocks;
    logic [4:0]            held_scale;

    logic [31:0]           upper_sample;
    logic                  tag_clk;
    logic                  sample_clk;
    logic                  upper_clk;

    spp_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            issued_valid  <= 1'b0;
            issued_pol    <= 1'b1;
            issued_pulse  <= PULSE_BITS'(FFT_POINTS - 1);
            issued_gate   <= '0;
            issued_first  <= 1'b0;
            issued_last   <= 1'b0;
            issued_blocks <= 5'd1;
            issued_scale  <= 5'd8;

            held_valid    <= 1'b0;
            held_pol      <= 1'b1;
            held_pulse    <= PULSE_BITS'(FFT_POINTS - 2);
            held_gate     <= '0;
            held_first    <= 1'b0;
            held_last     <= 1'b0;
            held_blocks   <= 5'd1;
            held_scale    <= 5'd8;

            ct_valid      <= 1'b0;
            ct_pol        <= 1'b1;
            ct_pulse      <= PULSE_BITS'(FFT_POINTS - 3);
            ct_gate       <= '0;
            ct_first      <= 1'b0;
            ct_last       <= 1'b0;
            ct_blocks     <= 5'd1;
            ct_scale      <= 5'd8;
        end else begin
            issued_valid  <= slot_valid;
            issued_pol    <= step_pol;
            issued_pulse  <= step_pulse;
            issued_gate   <= step_gate;
            issued_first  <= tile_first;
            issued_last   <= tile_last;
            issued_blocks <= tile_blocks;
            issued_scale  <= tile_scale;

            held_valid    <= issued_valid;
            held_pol      <= issued_pol;
            held_pulse    <= issued_pulse;
            held_gate     <= issued_gate;
            held_first    <= issued_first;
            held_last     <= issued_last;
            held_blocks   <= issued_blocks;
            held_scale    <= issued_scale;

            ct_valid      <= held_valid;
            ct_pol        <= held_pol;
            ct_pulse      <= held_pulse;
            ct_gate       <= held_gate;
            ct_first      <= held_first;
            ct_last       <= held_last;
            ct_blocks     <= held_blocks;
            ct_scale      <= held_scale;
        end
    end

    spp_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (advance & held_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    spp_clock_gate u_upper_gate (
        .clk         (clk),
        .enable      (advance & held_valid & ~held_pulse[0]),
        .test_enable (scan_en),
        .gated_clk   (upper_clk)
    );

    always_ff @(posedge sample_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            ct_sample <= '0;
        end else if (held_pulse[0]) begin
            ct_sample <= upper_sample;
        end else begin
            ct_sample <= hold[held_pol][31:0];
        end
    end

    always_ff @(posedge upper_clk) begin
        upper_sample <= hold[held_pol][63:32];
    end

endmodule
