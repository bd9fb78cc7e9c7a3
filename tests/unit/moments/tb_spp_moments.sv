// ============================================================================
// tb_spp_moments.sv : unit testbench of the moments unit
// ============================================================================

`timescale 1ns / 1ps

module tb_spp_moments;

    localparam int LATENCY       = 9;
    localparam int BURST_VECTORS = 4000;

    // ------------------------------------------------------------------------
    // Clock, reset and DUT
    // ------------------------------------------------------------------------

    logic        clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        advance = 1'b0;
    logic        acc_valid = 1'b0;
    logic [31:0] acc_sh = '0;
    logic [31:0] acc_sv = '0;
    logic [31:0] acc_cr = '0;
    logic [31:0] acc_ci = '0;
    logic [4:0]  acc_blocks = '0;
    logic        acc_end = 1'b0;
    logic        mom_valid;
    logic [31:0] mom_word;
    logic        mom_end;

    always #4.35 clk = !clk;

    spp_moments u_dut (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (1'b0),
        .advance    (advance),
        .acc_valid  (acc_valid),
        .acc_sh     (acc_sh),
        .acc_sv     (acc_sv),
        .acc_cr     (acc_cr),
        .acc_ci     (acc_ci),
        .acc_blocks (acc_blocks),
        .acc_end    (acc_end),
        .mom_valid  (mom_valid),
        .mom_word   (mom_word),
        .mom_end    (mom_end)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [31:0] vector_sh[$];
    logic [31:0] vector_sv[$];
    logic [31:0] vector_cr[$];
    logic [31:0] vector_ci[$];
    logic [4:0]  vector_blocks[$];
    logic        vector_end[$];
    logic [31:0] vector_word[$];

    task automatic load_vectors(input string path);
        int          file;
        int          fields;
        logic [31:0] sh;
        logic [31:0] sv;
        logic [31:0] cr;
        logic [31:0] ci;
        logic [7:0]  blocks;
        logic [3:0]  last;
        logic [31:0] word;

        file = $fopen(path, "r");
        if (file == 0) begin
            $display("FATAL: cannot open %s", path);
            $finish;
        end
        while (!$feof(file)) begin
            fields = $fscanf(file, "%h %h %h %h %h %h %h\n", sh, sv, cr, ci, blocks, last, word);
            if (fields == 7) begin
                vector_sh.push_back(sh);
                vector_sv.push_back(sv);
                vector_cr.push_back(cr);
                vector_ci.push_back(ci);
                vector_blocks.push_back(blocks[4:0]);
                vector_end.push_back(last[0]);
                vector_word.push_back(word);
            end
        end
        $fclose(file);
    endtask

    // ------------------------------------------------------------------------
    // Driver
    // ------------------------------------------------------------------------

    int unsigned seed = 1;
    int          advance_percent = 70;
    int          valid_percent = 80;
    int          sent = 0;
    longint      step = 0;
    longint      sent_step[$];
    bit          driving = 1'b0;

    function automatic bit chance(input int percent);
        return int'($urandom_range(99)) < percent;
    endfunction

    // The first burst runs at one bin per step with no stall, the rest with
    // random stalls and bubbles. Inputs change only after an advance edge, as
    // they do in the back end.
    always @(posedge clk) begin
        if (driving) begin
            if (advance) begin
                step <= step + 1;
                if (acc_valid) begin
                    sent_step.push_back(step);
                end
            end
            if (advance) begin
                if (sent < vector_word.size() && (sent < BURST_VECTORS || chance(valid_percent))) begin
                    acc_valid  <= 1'b1;
                    acc_sh     <= vector_sh[sent];
                    acc_sv     <= vector_sv[sent];
                    acc_cr     <= vector_cr[sent];
                    acc_ci     <= vector_ci[sent];
                    acc_blocks <= vector_blocks[sent];
                    acc_end    <= vector_end[sent];
                    sent       <= sent + 1;
                end else begin
                    acc_valid  <= 1'b0;
                    acc_sh     <= $urandom;
                    acc_sv     <= $urandom;
                    acc_cr     <= $urandom;
                    acc_ci     <= $urandom;
                    acc_blocks <= 5'($urandom);
                    acc_end    <= 1'($urandom);
                end
            end
            advance <= sent < BURST_VECTORS || chance(advance_percent);
        end
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------

    int     received = 0;
    int     passed = 0;
    int     failed = 0;
    int     latency_errors = 0;
    int     burst_gaps = 0;
    longint latency = -1;
    longint measured;

    always @(posedge clk) begin
        if (driving && advance && mom_valid) begin
            measured = step - sent_step.pop_front();
            if (latency < 0) begin
                latency = measured;
            end else if (measured != latency) begin
                latency_errors++;
            end
            if (mom_word === vector_word[received] && mom_end === vector_end[received]) begin
                passed++;
            end else begin
                failed++;
                if (failed <= 20) begin
                    $display("MISMATCH %0d: sh %08h sv %08h cr %08h ci %08h B %0d: got %08h end %0b, expected %08h end %0b",
                             received, vector_sh[received], vector_sv[received], vector_cr[received],
                             vector_ci[received], vector_blocks[received], mom_word, mom_end,
                             vector_word[received], vector_end[received]);
                end
            end
            received++;
        end
        if (driving && advance && !mom_valid && received > 0 && received < BURST_VECTORS) begin
            burst_gaps++;
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    string  path;
    longint timeout;

    initial begin
        if (!$value$plusargs("vectors=%s", path)) begin
            path = "vectors.txt";
        end
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("advance=%d", advance_percent));
        void'($value$plusargs("valid=%d", valid_percent));
        void'($urandom(seed));
        load_vectors(path);
        $display("%0d vectors from %s, seed %0d, advance %0d%%, valid %0d%%",
                 vector_word.size(), path, seed, advance_percent, valid_percent);

        // Reset is asserted after time 0 so that the asynchronous reset sees
        // an edge while every clock gate is still closed.
        #1 core_rst_n = 1'b0;
        repeat (3) @(posedge clk);
        if (mom_valid !== 1'b0 || mom_end !== 1'b0 || mom_word !== '0) begin
            $display("ERROR: outputs not cleared in reset");
            failed++;
        end
        @(negedge clk);
        core_rst_n = 1'b1;
        @(negedge clk);
        driving = 1'b1;

        timeout = 20 * vector_word.size() + 1000;
        while (received < vector_word.size() && timeout > 0) begin
            @(posedge clk);
            timeout--;
        end
        repeat (LATENCY * 4) @(posedge clk);

        if (received != vector_word.size()) begin
            $display("ERROR: %0d of %0d words received", received, vector_word.size());
            failed += vector_word.size() - received;
        end
        if (mom_valid !== 1'b0) begin
            $display("ERROR: mom_valid still high after the last word");
            failed++;
        end
        if (latency_errors != 0 || latency != LATENCY) begin
            $display("ERROR: latency %0d steps, expected %0d, varied in %0d words", latency, LATENCY, latency_errors);
            failed++;
        end
        if (burst_gaps != 0) begin
            $display("ERROR: %0d empty steps inside the full-rate burst", burst_gaps);
            failed++;
        end
        $display("latency %0d steps, %0d steps in total", latency, step);
        $display("moments: %0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule
