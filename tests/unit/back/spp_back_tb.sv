// ============================================================================
// spp_back_tb.sv : cross-spectral unit and accumulator testbench
// ============================================================================

`timescale 1ns / 1ps

module spp_back_tb;

    localparam int FFT_POINTS = 64;
    localparam int POS_BITS   = 6;
    localparam int GATE_BITS  = 4;
    localparam int DATA_BITS  = 22;
    localparam int MAX_STEPS  = 65536;
    localparam int MAX_BINS   = 32768;

    // ------------------------------------------------------------------------
    // Clock, reset and step enable
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic advance = 1'b0;

    always #4.35 clk = ~clk;

    int unsigned seed = 1;

    // Modes change every 2,000 cycles: no stalls, light random stalls, heavy
    // random stalls with single-cycle gaps, and long gaps.
    function automatic logic next_advance(int unsigned cycle);
        int unsigned draw;
        draw = $urandom() % 1000;
        case ((cycle / 2000) % 4)
            0:       return 1'b1;
            1:       return draw < 800;
            2:       return draw < 450;
            default: return (cycle % 97) > 30;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus and expected values
    // ------------------------------------------------------------------------

    logic [67:0]  steps    [MAX_STEPS];
    logic [159:0] products [MAX_BINS];
    logic [135:0] sums     [MAX_BINS];

    int step_count;
    int product_count;
    int sum_count;
    int step_index;

    logic                        fft_valid;
    logic signed [DATA_BITS-1:0] fft_re;
    logic signed [DATA_BITS-1:0] fft_im;
    logic [POS_BITS-1:0]         fft_pos;
    logic                        fft_pol;
    logic [GATE_BITS-1:0]        fft_gate;
    logic                        fft_first;
    logic                        fft_last;
    logic [4:0]                  fft_blocks;
    logic [4:0]                  fft_scale;
    logic [67:0]                 step_word;

    assign step_word = (step_index < step_count) ? steps[step_index] : '0;

    assign {fft_valid, fft_pol, fft_first, fft_last, fft_blocks, fft_scale,
            fft_gate, fft_pos, fft_re, fft_im} = step_word;

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic        spec_enable;
    logic        spec_write;
    logic        spec_read;
    logic [5:0]  spec_address;
    logic [63:0] spec_write_data;
    logic [63:0] spec_write_mask;
    logic [63:0] spec_read_data;

    logic                 cs_valid;
    logic [POS_BITS-1:0]  cs_pos;
    logic [GATE_BITS-1:0] cs_gate;
    logic                 cs_first;
    logic                 cs_last;
    logic [4:0]           cs_blocks;
    logic [27:0]          cs_ph;
    logic [27:0]          cs_pv;
    logic [27:0]          cs_cr;
    logic [27:0]          cs_ci;
    logic [3:0]           cs_saturated;

    logic [3:0]  bank_enable;
    logic [3:0]  bank_write;
    logic [3:0]  bank_read;
    logic [8:0]  bank_address    [4];
    logic [63:0] bank_write_data [4];
    logic [63:0] bank_write_mask [4];
    logic [63:0] bank_read_data  [4];

    logic        acc_valid;
    logic [31:0] acc_sh;
    logic [31:0] acc_sv;
    logic [31:0] acc_cr;
    logic [31:0] acc_ci;
    logic [4:0]  acc_blocks;
    logic        acc_end;

    spp_cross_spectral #(.FFT_POINTS(FFT_POINTS)) u_cross_spectral (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (1'b0),
        .advance         (advance),
        .fft_valid       (fft_valid),
        .fft_re          (fft_re),
        .fft_im          (fft_im),
        .fft_pos         (fft_pos),
        .fft_pol         (fft_pol),
        .fft_gate        (fft_gate),
        .fft_first       (fft_first),
        .fft_last        (fft_last),
        .fft_blocks      (fft_blocks),
        .fft_scale       (fft_scale),
        .spec_enable     (spec_enable),
        .spec_write      (spec_write),
        .spec_read       (spec_read),
        .spec_address    (spec_address),
        .spec_write_data (spec_write_data),
        .spec_write_mask (spec_write_mask),
        .spec_read_data  (spec_read_data),
        .cs_valid        (cs_valid),
        .cs_pos          (cs_pos),
        .cs_gate         (cs_gate),
        .cs_first        (cs_first),
        .cs_last         (cs_last),
        .cs_blocks       (cs_blocks),
        .cs_ph           (cs_ph),
        .cs_pv           (cs_pv),
        .cs_cr           (cs_cr),
        .cs_ci           (cs_ci),
        .cs_saturated    (cs_saturated)
    );

    spp_sram_64x64 u_spectrum (
        .clk        (clk),
        .enable     (spec_enable),
        .write      (spec_write),
        .read       (spec_read),
        .address    (spec_address),
        .write_data (spec_write_data),
        .write_mask (spec_write_mask),
        .read_data  (spec_read_data)
    );

    spp_accumulator #(.FFT_POINTS(FFT_POINTS)) u_accumulator (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (1'b0),
        .advance         (advance),
        .cs_valid        (cs_valid),
        .cs_pos          (cs_pos),
        .cs_gate         (cs_gate),
        .cs_first        (cs_first),
        .cs_last         (cs_last),
        .cs_blocks       (cs_blocks),
        .cs_ph           (cs_ph),
        .cs_pv           (cs_pv),
        .cs_cr           (cs_cr),
        .cs_ci           (cs_ci),
        .cs_saturated    (cs_saturated),
        .acc0_enable     (bank_enable[0]),
        .acc0_write      (bank_write[0]),
        .acc0_read       (bank_read[0]),
        .acc0_address    (bank_address[0]),
        .acc0_write_data (bank_write_data[0]),
        .acc0_write_mask (bank_write_mask[0]),
        .acc0_read_data  (bank_read_data[0]),
        .acc1_enable     (bank_enable[1]),
        .acc1_write      (bank_write[1]),
        .acc1_read       (bank_read[1]),
        .acc1_address    (bank_address[1]),
        .acc1_write_data (bank_write_data[1]),
        .acc1_write_mask (bank_write_mask[1]),
        .acc1_read_data  (bank_read_data[1]),
        .acc2_enable     (bank_enable[2]),
        .acc2_write      (bank_write[2]),
        .acc2_read       (bank_read[2]),
        .acc2_address    (bank_address[2]),
        .acc2_write_data (bank_write_data[2]),
        .acc2_write_mask (bank_write_mask[2]),
        .acc2_read_data  (bank_read_data[2]),
        .acc3_enable     (bank_enable[3]),
        .acc3_write      (bank_write[3]),
        .acc3_read       (bank_read[3]),
        .acc3_address    (bank_address[3]),
        .acc3_write_data (bank_write_data[3]),
        .acc3_write_mask (bank_write_mask[3]),
        .acc3_read_data  (bank_read_data[3]),
        .acc_valid       (acc_valid),
        .acc_sh          (acc_sh),
        .acc_sv          (acc_sv),
        .acc_cr          (acc_cr),
        .acc_ci          (acc_ci),
        .acc_blocks      (acc_blocks),
        .acc_end         (acc_end)
    );

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        spp_sram_512x64 u_acc (
            .clk        (clk),
            .enable     (bank_enable[bank]),
            .write      (bank_write[bank]),
            .read       (bank_read[bank]),
            .address    (bank_address[bank]),
            .write_data (bank_write_data[bank]),
            .write_mask (bank_write_mask[bank]),
            .read_data  (bank_read_data[bank])
        );
    end

    // ------------------------------------------------------------------------
    // Checkers
    // ------------------------------------------------------------------------

    int unsigned cycle;
    int          product_index;
    int          sum_index;
    int          errors;
    int          conflicts;
    int          checked_cycles;
    int          stall_cycles;
    int          hold_errors;
    int          cs_latency_min = 1 << 30;
    int          cs_latency_max = -1;
    int          last_write_step;
    int          last_v_step;
    int          drain_latency_min = 1 << 30;
    int          drain_latency_max = -1;
    int          v_latency_min = 1 << 30;
    int          v_latency_max = -1;
    int          end_count;
    logic        drain_seen;
    logic        previous_advance;
    logic [255:0] previous_outputs;
    logic [255:0] outputs_now;

    assign outputs_now = {cs_valid, cs_pos, cs_ph, cs_pv, cs_cr, cs_ci, cs_saturated,
                          acc_valid, acc_sh, acc_sv, acc_cr, acc_ci, acc_end};

    task automatic report_error(string what);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d step %0d: %s", cycle, step_index, what);
        end
    endtask

    always @(posedge clk) begin
        if (core_rst_n) begin
            cycle <= cycle + 1;

            // outputs change only after an advance cycle
            if (!previous_advance && outputs_now !== previous_outputs) begin
                hold_errors++;
                report_error("outputs changed without advance");
            end
            previous_advance <= advance;
            previous_outputs <= outputs_now;

            if (!advance) begin
                stall_cycles++;
            end else begin
                checked_cycles++;

                // one access per bank and step
                for (int pair = 0; pair < 2; pair++) begin
                    int requests;
                    requests = int'(u_accumulator.accumulate_request[pair])
                             + int'(u_accumulator.drain_request[pair])
                             + int'(u_accumulator.write_request[pair]);
                    if (requests > 1) begin
                        conflicts++;
                        report_error($sformatf("pair %0d asked for %0d accesses", pair, requests));
                    end
                end

                if (|bank_write) begin
                    last_write_step = step_index;
                end

                if (fft_valid && fft_pol && fft_pos == POS_BITS'(FFT_POINTS - 1) && fft_last) begin
                    last_v_step = step_index;
                end

                // products
                if (cs_valid) begin
                    logic [159:0] expected;
                    logic [159:0] actual;
                    int           latency;
                    if (product_index >= product_count) begin
                        report_error("more products than expected");
                    end else begin
                        expected = products[product_index];
                        actual   = {4'd0, cs_ph, cs_pv, cs_cr, cs_ci, cs_saturated, cs_pos, cs_gate,
                                    cs_first, cs_last, cs_blocks, expected[19:0]};
                        if (actual !== expected) begin
                            report_error($sformatf("product %0d is %h, expected %h", product_index, actual, expected));
                        end
                        latency = step_index - int'(expected[19:0]);
                        if (latency < cs_latency_min) cs_latency_min = latency;
                        if (latency > cs_latency_max) cs_latency_max = latency;
                    end
                    product_index++;
                end

                // drained sums
                if (acc_valid) begin
                    logic [135:0] expected;
                    logic [135:0] actual;
                    if (!drain_seen) begin
                        int latency;
                        latency = step_index - last_write_step;
                        if (latency < drain_latency_min) drain_latency_min = latency;
                        if (latency > drain_latency_max) drain_latency_max = latency;
                        latency = step_index - last_v_step;
                        if (latency < v_latency_min) v_latency_min = latency;
                        if (latency > v_latency_max) v_latency_max = latency;
                    end
                    drain_seen = 1'b1;
                    if (sum_index >= sum_count) begin
                        report_error("more sums than expected");
                    end else begin
                        expected = sums[sum_index];
                        actual   = {2'd0, acc_sh, acc_sv, acc_cr, acc_ci, acc_blocks, acc_end};
                        if (actual !== expected) begin
                            report_error($sformatf("sum %0d is %h, expected %h", sum_index, actual, expected));
                        end
                        end_count += int'(acc_end);
                    end
                    sum_index++;
                end else begin
                    drain_seen = 1'b0;
                end

                step_index <= step_index + 1;
            end

            advance <= next_advance(cycle);
        end
    end

    // ------------------------------------------------------------------------
    // Run
    // ------------------------------------------------------------------------

    function automatic int count_rows(string path);
        int    handle;
        int    rows;
        string line;
        handle = $fopen(path, "r");
        if (handle == 0) begin
            $fatal(1, "cannot open %s", path);
        end
        rows = 0;
        while ($fgets(line, handle) > 0) begin
            rows++;
        end
        $fclose(handle);
        return rows;
    endfunction

    string vectors;

    initial begin
        if (!$value$plusargs("vectors=%s", vectors)) begin
            vectors = ".";
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end

        step_count    = count_rows({vectors, "/steps.hex"});
        product_count = count_rows({vectors, "/products.hex"});
        sum_count     = count_rows({vectors, "/sums.hex"});
        $readmemh({vectors, "/steps.hex"}, steps, 0, step_count - 1);
        $readmemh({vectors, "/products.hex"}, products, 0, product_count - 1);
        $readmemh({vectors, "/sums.hex"}, sums, 0, sum_count - 1);

        step_index       = 0;
        product_index    = 0;
        sum_index        = 0;
        previous_advance = 1'b1;
        drain_seen       = 1'b0;

        repeat (5) @(posedge clk);
        core_rst_n <= 1'b1;

        wait (step_index >= step_count);
        repeat (20) @(posedge clk);

        if (product_index != product_count) begin
            report_error($sformatf("%0d products seen, %0d expected", product_index, product_count));
        end
        if (sum_index != sum_count) begin
            report_error($sformatf("%0d sums seen, %0d expected", sum_index, sum_count));
        end

        $display("steps %0d  cycles %0d  stall cycles %0d", checked_cycles, cycle, stall_cycles);
        $display("products checked %0d  sums checked %0d  acc_end seen %0d", product_index, sum_index, end_count);
        $display("bank conflicts %0d  outputs changed in a stall %0d", conflicts, hold_errors);
        $display("latency fft to cs %0d..%0d steps", cs_latency_min, cs_latency_max);
        $display("latency last V write to first drained bin %0d..%0d steps", drain_latency_min, drain_latency_max);
        $display("latency last V bin at fft to first drained bin %0d..%0d steps", v_latency_min, v_latency_max);
        if (errors == 0) begin
            $display("back: 1 passed, 0 failed");
        end else begin
            $display("back: 0 passed, 1 failed (%0d errors)", errors);
        end
        $finish;
    end

endmodule
