// ============================================================================
// tb_spp_fft.sv : unit testbench of the Doppler FFT
// ============================================================================

`timescale 1ns / 1ps

module tb_spp_fft;

    parameter int FFT_POINTS = 64;

    localparam int PULSE_BITS = $clog2(FFT_POINTS);
    localparam int GATE_BITS  = $clog2(1024 / FFT_POINTS);
    localparam int DATA_BITS  = 16 + PULSE_BITS;
    localparam int TWIDDLES   = (PULSE_BITS - 1) / 2;
    localparam int LATENCY    = FFT_POINTS + PULSE_BITS + 4 * TWIDDLES;
    localparam int MAX_STEPS  = 1 << 16;

    logic                  clk = 1'b0;
    logic                  core_rst_n = 1'b0;
    logic                  scan_en = 1'b0;
    logic                  advance = 1'b0;
    logic                  ct_valid = 1'b0;
    logic [31:0]           ct_sample = '0;
    logic                  ct_pol = 1'b0;
    logic [PULSE_BITS-1:0] ct_pulse = '0;
    logic [GATE_BITS-1:0]  ct_gate = '0;
    logic                  ct_first = 1'b0;
    logic                  ct_last = 1'b0;
    logic [4:0]            ct_blocks = '0;
    logic [4:0]            ct_scale = '0;
    logic                  fft_valid;
    logic [DATA_BITS-1:0]  fft_re;
    logic [DATA_BITS-1:0]  fft_im;
    logic [PULSE_BITS-1:0] fft_pos;
    logic                  fft_pol;
    logic [GATE_BITS-1:0]  fft_gate;
    logic                  fft_first;
    logic                  fft_last;
    logic [4:0]            fft_blocks;
    logic [4:0]            fft_scale;

    always #4.35 clk = ~clk;

    spp_fft #(
        .FFT_POINTS (FFT_POINTS)
    ) dut (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (scan_en),
        .advance    (advance),
        .ct_valid   (ct_valid),
        .ct_sample  (ct_sample),
        .ct_pol     (ct_pol),
        .ct_pulse   (ct_pulse),
        .ct_gate    (ct_gate),
        .ct_first   (ct_first),
        .ct_last    (ct_last),
        .ct_blocks  (ct_blocks),
        .ct_scale   (ct_scale),
        .fft_valid  (fft_valid),
        .fft_re     (fft_re),
        .fft_im     (fft_im),
        .fft_pos    (fft_pos),
        .fft_pol    (fft_pol),
        .fft_gate   (fft_gate),
        .fft_first  (fft_first),
        .fft_last   (fft_last),
        .fft_blocks (fft_blocks),
        .fft_scale  (fft_scale)
    );

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [63:0]  stimulus [MAX_STEPS];
    logic [127:0] expected [MAX_STEPS];

    int          seed = 1;
    int          seed_state;
    int          step_count = 0;
    int          bin_count = 0;
    int          stall_percent = 25;
    int unsigned step = 0;
    int unsigned checked = 0;
    int unsigned errors = 0;
    int unsigned gap = 0;
    int unsigned cycles = 0;
    int unsigned stalls = 0;

    // ------------------------------------------------------------------------
    // Advance pattern
    // ------------------------------------------------------------------------

    // Mostly single-cycle stalls with an occasional long gap, or none at all
    // when the stall percentage is 0
    function automatic logic next_advance();
        if (stall_percent == 0) begin
            return 1'b1;
        end
        if (gap > 0) begin
            gap--;
            return 1'b0;
        end
        if ($urandom % 100 == 0) begin
            gap = $urandom % 40;
            return 1'b0;
        end
        return ($urandom % 100) >= stall_percent;
    endfunction

    task automatic present(input logic [63:0] word);
        ct_sample = word[31:0];
        ct_pulse  = word[32 +: PULSE_BITS];
        ct_gate   = word[40 +: GATE_BITS];
        ct_valid  = word[48];
        ct_pol    = word[49];
        ct_first  = word[50];
        ct_last   = word[51];
        ct_blocks = word[56:52];
        ct_scale  = word[61:57];
    endtask

    // ------------------------------------------------------------------------
    // Output check
    // ------------------------------------------------------------------------

    task automatic check_bin();
        logic [127:0]          word;
        logic [DATA_BITS-1:0]  want_re;
        logic [DATA_BITS-1:0]  want_im;
        logic [PULSE_BITS-1:0] want_pos;
        int unsigned           want_step;

        if (checked >= bin_count) begin
            if (errors < 10) begin
                $display("ERROR step %0d: valid bin beyond the expected %0d", step, bin_count);
            end
            errors++;
            return;
        end

        word      = expected[checked];
        want_re   = word[DATA_BITS-1:0];
        want_im   = word[32 +: DATA_BITS];
        want_pos  = word[64 +: PULSE_BITS];
        want_step = word[127:96] * FFT_POINTS + 32'(want_pos) + LATENCY;

        if (fft_re !== want_re || fft_im !== want_im || fft_pos !== want_pos
            || step != want_step
            || fft_gate !== word[72 +: GATE_BITS] || fft_pol !== word[80]
            || fft_first !== word[81] || fft_last !== word[82]
            || fft_blocks !== word[87:83] || fft_scale !== word[92:88]) begin
            if (errors < 10) begin
                $display("ERROR bin %0d at step %0d (want step %0d): got pos %0d re %0d im %0d tags %b %0d %b%b %0d %0d, want pos %0d re %0d im %0d tags %b %0d %b%b %0d %0d",
                         checked, step, want_step, fft_pos, $signed(fft_re), $signed(fft_im),
                         fft_pol, fft_gate, fft_first, fft_last, fft_blocks, fft_scale,
                         want_pos, $signed(want_re), $signed(want_im),
                         word[80], word[72 +: GATE_BITS], word[81], word[82], word[87:83], word[92:88]);
            end
            errors++;
        end
        checked++;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Every cycle the outputs are checked and the inputs set at the falling
    // edge, so both are stable around the rising edge. Outputs may change only
    // after a rising edge that saw advance high.
    logic [2*DATA_BITS+PULSE_BITS+GATE_BITS+13:0] held;
    logic [2*DATA_BITS+PULSE_BITS+GATE_BITS+13:0] shown;
    logic                                         stepped = 1'b0;

    assign shown = {fft_valid, fft_re, fft_im, fft_pos, fft_pol, fft_gate,
                    fft_first, fft_last, fft_blocks, fft_scale};

    initial begin
        string stimulus_file;
        string expected_file;

        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("steps=%d", step_count));
        void'($value$plusargs("bins=%d", bin_count));
        void'($value$plusargs("stall=%d", stall_percent));
        if (!$value$plusargs("stimulus=%s", stimulus_file)) begin
            stimulus_file = "stimulus.hex";
        end
        if (!$value$plusargs("expected=%s", expected_file)) begin
            expected_file = "expected.hex";
        end
        if (step_count <= 0 || step_count > MAX_STEPS || bin_count <= 0 || bin_count > MAX_STEPS) begin
            $display("FAIL spp_fft %0d points: vector counts %0d and %0d are not usable",
                     FFT_POINTS, step_count, bin_count);
            $finish;
        end
        $readmemh(stimulus_file, stimulus, 0, step_count - 1);
        $readmemh(expected_file, expected, 0, bin_count - 1);
        seed_state = seed;
        void'($urandom(seed_state));

        repeat (3) @(negedge clk);
        core_rst_n = 1'b1;
        held = shown;

        while (step < step_count) begin
            @(negedge clk);
            cycles++;

            if (!stepped && shown !== held) begin
                if (errors < 10) begin
                    $display("ERROR cycle %0d: outputs changed without advance", cycles);
                end
                errors++;
            end
            held = shown;

            present(stimulus[step]);
            advance = next_advance();
            stepped = advance;
            if (!advance) begin
                stalls++;
                continue;
            end
            if (fft_valid) begin
                check_bin();
            end
            step++;
        end

        @(negedge clk);
        advance = 1'b0;
        repeat (20) @(negedge clk);

        if (checked != bin_count) begin
            $display("ERROR %0d of %0d bins seen", checked, bin_count);
            errors++;
        end

        if (errors == 0) begin
            $display("PASS spp_fft %0d points seed %0d: %0d bins checked over %0d steps, %0d stall cycles, latency %0d steps",
                     FFT_POINTS, seed, checked, step, stalls, LATENCY);
        end else begin
            $display("FAIL spp_fft %0d points seed %0d: %0d errors, %0d of %0d bins checked",
                     FFT_POINTS, seed, errors, checked, bin_count);
        end
        $finish;
    end

endmodule
