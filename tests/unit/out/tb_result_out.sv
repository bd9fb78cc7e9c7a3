// ============================================================================
// tb_result_out.sv : unit testbench of the result output
// ============================================================================

`timescale 1ns / 1ps

module tb_result_out;

    localparam int DEPTH = 8;

    logic        clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        scan_en = 1'b0;
    logic        advance = 1'b0;
    logic        mom_valid = 1'b0;
    logic [31:0] mom_word = '0;
    logic        mom_end = 1'b0;
    logic        result_room;
    logic [31:0] m_result_tdata;
    logic        m_result_tvalid;
    logic        m_result_tlast;
    logic        m_result_tready = 1'b0;

    always #4.35 clk = ~clk;

    spp_result_out dut (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (scan_en),
        .advance         (advance),
        .mom_valid       (mom_valid),
        .mom_word        (mom_word),
        .mom_end         (mom_end),
        .result_room     (result_room),
        .m_result_tdata  (m_result_tdata),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tlast  (m_result_tlast),
        .m_result_tready (m_result_tready)
    );

    // ------------------------------------------------------------------------
    // Word numbering
    // ------------------------------------------------------------------------

    function automatic logic [31:0] word_of(int unsigned index);
        return (index * 32'h9E37_79B9) ^ (index >> 3) ^ 32'h5A5A_0000;
    endfunction

    function automatic logic end_of(int unsigned index);
        return (index % 64) == 63;
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus modes
    // ------------------------------------------------------------------------

    // ready modes: 0 always, 1 random half, 2 single-cycle pulses,
    // 3 single-cycle gaps, 4 long gaps, 5 sparse
    int ready_mode     = 0;
    // source modes: 0 every step, 1 drain bursts of 64 steps in 128, 2 random
    int source_mode    = 0;
    int stall_percent  = 0;
    bit running        = 1'b0;
    int ready_hold     = 0;

    int unsigned produced   = 0;
    int unsigned pushed     = 0;
    int unsigned received   = 0;
    int unsigned checked    = 0;
    int unsigned errors     = 0;
    int unsigned step       = 0;
    int unsigned max_inside = 0;
    int unsigned max_fifo   = 0;
    int unsigned room_stalls = 0;
    int unsigned cycles     = 0;

    logic [31:0] held_data;
    logic        held_last;
    logic        held_pending = 1'b0;

    function automatic bit source_has_word();
        case (source_mode)
            0:       return 1'b1;
            1:       return (step % 128) < 64;
            default: return ($urandom % 3) != 0;
        endcase
    endfunction

    function automatic logic next_ready();
        case (ready_mode)
            0: return 1'b1;
            1: return $urandom % 2;
            2: begin
                if (m_result_tready) begin
                    ready_hold = 1 + $urandom % 8;
                    return 1'b0;
                end
                if (ready_hold > 0) begin
                    ready_hold--;
                    return 1'b0;
                end
                return 1'b1;
            end
            3: begin
                if (!m_result_tready) begin
                    ready_hold = 1 + $urandom % 8;
                    return 1'b1;
                end
                if (ready_hold > 0) begin
                    ready_hold--;
                    return 1'b1;
                end
                return 1'b0;
            end
            4: begin
                if (ready_hold > 0) begin
                    ready_hold--;
                    return m_result_tready;
                end
                ready_hold = m_result_tready ? 50 + $urandom % 150 : $urandom % 20;
                return ~m_result_tready;
            end
            default: return ($urandom % 10) == 0;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Upstream model and sink
    // ------------------------------------------------------------------------

    // advance is a register of result_room as in the corner turn. The
    // moments register changes only in advance cycles, and the FIFO takes
    // its word in the same edge.
    always @(posedge clk) begin
        cycles++;

        if (core_rst_n && advance && mom_valid) begin
            pushed++;
        end

        if (core_rst_n && m_result_tvalid && m_result_tready) begin
            if (m_result_tdata !== word_of(received) || m_result_tlast !== end_of(received)) begin
                $display("ERROR word %0d: got %h/%b, expected %h/%b", received,
                         m_result_tdata, m_result_tlast, word_of(received), end_of(received));
                errors++;
            end
            received++;
            checked++;
        end

        if (core_rst_n && held_pending && (m_result_tvalid !== 1'b1 || m_result_tdata !== held_data
                             || m_result_tlast !== held_last)) begin
            $display("ERROR output changed while stalled at word %0d", received);
            errors++;
        end
        held_pending = core_rst_n && m_result_tvalid && !m_result_tready;
        held_data    = m_result_tdata;
        held_last    = m_result_tlast;

        if (running && !result_room) begin
            room_stalls++;
        end

        if (advance) begin
            step++;
            if (running && source_has_word()) begin
                mom_valid <= 1'b1;
                mom_word  <= word_of(produced);
                mom_end   <= end_of(produced);
                produced++;
            end else begin
                mom_valid <= 1'b0;
                mom_word  <= $urandom;
                mom_end   <= 1'($urandom);
            end
        end

        advance         <= running & result_room & (($urandom % 100) >= stall_percent);
        m_result_tready <= next_ready();
    end

    always @(negedge clk) begin
        int unsigned in_flight;
        int unsigned fifo;

        in_flight = pushed - received;
        fifo   = int'(4'(dut.write_pointer - dut.read_pointer));
        if (in_flight > max_inside) begin
            max_inside = in_flight;
        end
        if (fifo > max_fifo) begin
            max_fifo = fifo;
        end
        if (fifo > DEPTH) begin
            $display("ERROR FIFO occupancy %0d", fifo);
            errors++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    task automatic run_case(input int ready_case, input int source_case, input int stall_case,
                            input int length);
        int unsigned start_pushed;
        int unsigned start_cycles;
        int unsigned start_stalls;

        ready_mode    = ready_case;
        source_mode   = source_case;
        stall_percent = stall_case;
        start_pushed  = pushed;
        start_cycles  = cycles;
        start_stalls  = room_stalls;
        running       = 1'b1;
        repeat (length) @(posedge clk);

        running = 1'b0;
        ready_mode = 0;
        repeat (40) @(posedge clk);

        if (received != pushed || pushed != produced - (mom_valid ? 1 : 0)) begin
            $display("ERROR case ready %0d source %0d: produced %0d pushed %0d received %0d",
                     ready_case, source_case, produced, pushed, received);
            errors++;
        end
        $display("case ready %0d source %0d stall %0d%%: %0d words in %0d cycles, %0d room stalls",
                 ready_case, source_case, stall_case, pushed - start_pushed,
                 cycles - start_cycles, room_stalls - start_stalls);
    endtask

    task automatic check_reset();
        running = 1'b1;
        ready_mode = 1;
        repeat (300) @(posedge clk);

        #1.3;
        core_rst_n = 1'b0;
        #0.1;
        if (m_result_tvalid !== 1'b0 || result_room !== 1'b1) begin
            $display("ERROR reset: tvalid %b room %b", m_result_tvalid, result_room);
            errors++;
        end
        running = 1'b0;
        repeat (5) begin
            @(posedge clk);
            #0.1;
            if (m_result_tvalid !== 1'b0) begin
                $display("ERROR tvalid high in reset");
                errors++;
            end
        end

        // restart the scoreboard from the next word
        mom_valid = 1'b0;
        advance   = 1'b0;
        produced  = 0;
        pushed    = 0;
        received  = 0;
        held_pending = 1'b0;
        @(negedge clk);
        core_rst_n = 1'b1;
        repeat (2) begin
            @(posedge clk);
            #0.1;
            if (m_result_tvalid !== 1'b0) begin
                $display("ERROR tvalid high after reset release");
                errors++;
            end
        end
        $display("reset case done");
    endtask

    initial begin
        int unsigned seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        #1;
        core_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        @(negedge clk);
        core_rst_n = 1'b1;
        repeat (2) @(posedge clk);

        run_case(0, 0, 0, 3000);
        run_case(0, 1, 0, 3000);
        run_case(1, 0, 0, 3000);
        run_case(1, 2, 20, 3000);
        run_case(2, 0, 0, 4000);
        run_case(2, 1, 10, 4000);
        run_case(3, 0, 0, 4000);
        run_case(3, 2, 0, 4000);
        run_case(4, 0, 0, 8000);
        run_case(4, 1, 5, 8000);
        run_case(5, 0, 0, 4000);
        run_case(5, 2, 30, 4000);
        check_reset();
        run_case(1, 0, 0, 3000);
        run_case(2, 0, 0, 3000);

        $display("max words inside %0d, max FIFO occupancy %0d of %0d", max_inside, max_fifo, DEPTH);
        if (errors == 0) begin
            $display("RESULT_OUT PASS (%0d words checked)", checked);
        end else begin
            $display("RESULT_OUT FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
