// ============================================================================
// spp_moments.sv : spectral ZDR, correlation and H power per bin
// ============================================================================

module spp_moments (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,
    input  logic        advance,
    input  logic        acc_valid,
    input  logic [31:0] acc_sh,
    input  logic [31:0] acc_sv,
    input  logic [31:0] acc_cr,
    input  logic [31:0] acc_ci,
    input  logic [4:0]  acc_blocks,
    input  logic        acc_end,
    output logic        mom_valid,
    output logic [31:0] mom_word,
    output logic        mom_end
);

    localparam int LATENCY = 9;

    // ------------------------------------------------------------------------
    // Step control
    // ------------------------------------------------------------------------

    logic               control_clk;
    logic [LATENCY:1]   valid;
    logic [LATENCY:1]   last;
    logic [LATENCY:1]   load;
    logic [LATENCY:1]   stage_clk;

    spp_clock_gate u_control_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (control_clk)
    );

    always_ff @(posedge control_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid <= '0;
            last  <= '0;
        end else begin
            valid <= {valid[LATENCY-1:1], acc_valid};
            last  <= {last[LATENCY-1:1], acc_end} & {valid[LATENCY-1:1], acc_valid};
        end
    end

    assign load = {valid[LATENCY-1:1], acc_valid} & {LATENCY{advance}};

    for (genvar stage = 1; stage <= LATENCY; stage++) begin : g_stage
        spp_clock_gate u_gate (
            .clk         (clk),
            .enable      (load[stage]),
            .test_enable (scan_en),
            .gated_clk   (stage_clk[stage])
        );
    end

    assign mom_valid = valid[LATENCY];
    assign mom_end   = last[LATENCY];

    // ------------------------------------------------------------------------
    // Stages 1 and 2: logarithms of the power sums, special cases
    // ------------------------------------------------------------------------

    logic [13:0] log_sh;
    logic [13:0] log_sv;

    spp_moments_log2 #(.WIDTH(32)) u_log_sh (
        .clk            (clk),
        .scan_en        (scan_en),
        .load_normalize (load[1]),
        .load_round     (load[2]),
        .value          (acc_sh),
        .log_value      (log_sh)
    );

    spp_moments_log2 #(.WIDTH(32)) u_log_sv (
        .clk            (clk),
        .scan_en        (scan_en),
        .load_normalize (load[1]),
        .load_round     (load[2]),
        .value          (acc_sv),
        .log_value      (log_sv)
    );

    logic       saturated_s1;
    logic       sh_zero_s1;
    logic       sv_zero_s1;
    logic       cross_zero_s1;
    logic [4:0] blocks_s1;

    always_ff @(posedge stage_clk[1]) begin
        saturated_s1  <= (acc_sh == 32'hFFFF_FFFF) | (acc_sv == 32'hFFFF_FFFF) | (acc_cr == 32'h8000_0000) | (acc_ci == 32'h8000_0000);
        sh_zero_s1    <= acc_sh == '0;
        sv_zero_s1    <= acc_sv == '0;
        cross_zero_s1 <= (acc_cr == '0) & (acc_ci == '0);
        blocks_s1     <= acc_blocks;
    end

    logic       saturated_s2;
    logic       sh_zero_s2;
    logic       sv_zero_s2;
    logic       cross_zero_s2;
    logic [4:0] blocks_s2;

    always_ff @(posedge stage_clk[2]) begin
        saturated_s2  <= saturated_s1;
        sh_zero_s2    <= sh_zero_s1;
        sv_zero_s2    <= sv_zero_s1;
        cross_zero_s2 <= cross_zero_s1;
        blocks_s2     <= blocks_s1;
    end

    // ------------------------------------------------------------------------
    // Stages 1 to 4: squared magnitude of the cross sum
    // ------------------------------------------------------------------------

    logic [33:0] magnitude_s4;
    logic [3:0]  pre_shift_s4;

    spp_moments_magnitude u_magnitude (
        .clk           (clk),
        .scan_en       (scan_en),
        .load_range    (load[1]),
        .load_scaled   (load[2]),
        .load_products (load[3]),
        .load_sum      (load[4]),
        .cross_real    (acc_cr),
        .cross_imag    (acc_ci),
        .magnitude     (magnitude_s4),
        .pre_shift     (pre_shift_s4)
    );

    // ------------------------------------------------------------------------
    // Stage 3: log differences and sum
    // ------------------------------------------------------------------------

    logic signed [14:0] zdr_difference_s3;
    logic signed [14:0] power_difference_s3;
    logic        [14:0] log_sum_s3;
    logic               saturated_s3;
    logic               sh_zero_s3;
    logic               sv_zero_s3;
    logic               cross_zero_s3;

    always_ff @(posedge stage_clk[3]) begin
        zdr_difference_s3   <= 15'(log_sh) - 15'(log_sv);
        power_difference_s3 <= 15'(log_sh) - 15'(spp_tables_pkg::ln_entry(blocks_s2));
        log_sum_s3          <= 15'(log_sh) + 15'(log_sv);
        saturated_s3        <= saturated_s2;
        sh_zero_s3          <= sh_zero_s2;
        sv_zero_s3          <= sv_zero_s2;
        cross_zero_s3       <= cross_zero_s2;
    end

    // ------------------------------------------------------------------------
    // Stage 4: scaling to 1/16 dB and 1/8 dB
    // ------------------------------------------------------------------------

    logic signed [27:0] zdr_product_s4;
    logic signed [26:0] power_product_s4;
    logic        [14:0] log_sum_s4;
    logic               saturated_s4;
    logic               sh_zero_s4;
    logic               sv_zero_s4;
    logic               cross_zero_s4;

    always_ff @(posedge stage_clk[4]) begin
        zdr_product_s4   <= zdr_difference_s3 * 28'sd12330;
        power_product_s4 <= power_difference_s3 * 27'sd6165;
        log_sum_s4       <= log_sum_s3;
        saturated_s4     <= saturated_s3;
        sh_zero_s4       <= sh_zero_s3;
        sv_zero_s4       <= sv_zero_s3;
        cross_zero_s4    <= cross_zero_s3;
    end

    // ------------------------------------------------------------------------
    // Stage 5: rounding, saturation and special codes of ZDR and power
    // ------------------------------------------------------------------------

    logic               zdr_round;
    logic               power_round;
    logic signed [12:0] zdr_rounded;
    logic signed [11:0] zdr_value;
    logic signed [11:0] power_rounded;
    logic        [9:0]  power_value;

    assign zdr_round     = zdr_product_s4[15] & ((|zdr_product_s4[14:0]) | zdr_product_s4[16]);
    assign power_round   = power_product_s4[15] & ((|power_product_s4[14:0]) | power_product_s4[16]);
    assign zdr_rounded   = {zdr_product_s4[27], zdr_product_s4[27:16]} + 13'(zdr_round);
    assign power_rounded = {power_product_s4[26], power_product_s4[26:16]} + 12'(power_round);

    always_comb begin
        if (zdr_rounded > 13'sd2047) begin
            zdr_value = 12'sd2047;
        end else if (zdr_rounded < -13'sd2047) begin
            zdr_value = -12'sd2047;
        end else begin
            zdr_value = 12'(zdr_rounded);
        end
    end

    always_comb begin
        if (power_rounded > 12'sd1022) begin
            power_value = 10'd1022;
        end else if (power_rounded < 12'sd0) begin
            power_value = 10'd0;
        end else begin
            power_value = 10'(power_rounded);
        end
    end

    logic [11:0] zdr_s5;
    logic [9:0]  power_s5;
    logic [14:0] log_sum_s5;
    logic        correlation_zero_s5;
    logic [3:0]  pre_shift_s5;

    always_ff @(posedge stage_clk[5]) begin
        if (saturated_s4) begin
            zdr_s5   <= 12'h800;
            power_s5 <= 10'd1023;
        end else if (sh_zero_s4 & sv_zero_s4) begin
            zdr_s5   <= 12'h800;
            power_s5 <= 10'd0;
        end else if (sh_zero_s4) begin
            zdr_s5   <= 12'h801;
            power_s5 <= 10'd0;
        end else if (sv_zero_s4) begin
            zdr_s5   <= 12'h7FF;
            power_s5 <= power_value;
        end else begin
            zdr_s5   <= zdr_value;
            power_s5 <= power_value;
        end
        log_sum_s5          <= log_sum_s4;
        correlation_zero_s5 <= saturated_s4 | sh_zero_s4 | sv_zero_s4 | cross_zero_s4;
        pre_shift_s5        <= pre_shift_s4;
    end

    // ------------------------------------------------------------------------
    // Stages 5 and 6: logarithm of the magnitude
    // ------------------------------------------------------------------------

    logic [13:0] log_magnitude;

    spp_moments_log2 #(.WIDTH(34)) u_log_magnitude (
        .clk            (clk),
        .scan_en        (scan_en),
        .load_normalize (load[5]),
        .load_round     (load[6]),
        .value          (magnitude_s4),
        .log_value      (log_magnitude)
    );

    logic [11:0] zdr_s6;
    logic [9:0]  power_s6;
    logic [14:0] log_sum_s6;
    logic        correlation_zero_s6;
    logic [3:0]  pre_shift_s6;

    always_ff @(posedge stage_clk[6]) begin
        zdr_s6              <= zdr_s5;
        power_s6            <= power_s5;
        log_sum_s6          <= log_sum_s5;
        correlation_zero_s6 <= correlation_zero_s5;
        pre_shift_s6        <= pre_shift_s5;
    end

    // ------------------------------------------------------------------------
    // Stage 7: correlation exponent
    // ------------------------------------------------------------------------

    logic signed [15:0] log_excess;
    logic signed [15:0] exponent_value;
    logic               exponent_nonpositive;
    logic               exponent_large;

    assign log_excess           = 16'(log_sum_s6) - 16'(log_magnitude) - {3'd0, pre_shift_s6, 9'd0};
    assign exponent_value       = {log_excess[15], log_excess[15:1]} + 16'(log_excess[0] & log_excess[1]);
    assign exponent_nonpositive = exponent_value <= 16'sd0;
    assign exponent_large       = exponent_value[15:8] > 8'd11;

    logic [11:0] zdr_s7;
    logic [9:0]  power_s7;
    logic        correlation_zero_s7;
    logic        correlation_full_s7;
    logic [3:0]  exp_shift_s7;
    logic [7:0]  exp_index_s7;

    always_ff @(posedge stage_clk[7]) begin
        zdr_s7              <= zdr_s6;
        power_s7            <= power_s6;
        correlation_zero_s7 <= correlation_zero_s6 | (!exponent_nonpositive & exponent_large);
        correlation_full_s7 <= !correlation_zero_s6 & exponent_nonpositive;
        exp_shift_s7        <= exponent_value[11:8];
        exp_index_s7        <= exponent_value[7:0];
    end

    // ------------------------------------------------------------------------
    // Stage 8: exponential table
    // ------------------------------------------------------------------------

    logic [11:0] zdr_s8;
    logic [9:0]  power_s8;
    logic        correlation_zero_s8;
    logic        correlation_full_s8;
    logic [3:0]  exp_shift_s8;
    logic [10:0] exp_value_s8;

    always_ff @(posedge stage_clk[8]) begin
        zdr_s8              <= zdr_s7;
        power_s8            <= power_s7;
        correlation_zero_s8 <= correlation_zero_s7;
        correlation_full_s8 <= correlation_full_s7;
        exp_shift_s8        <= exp_shift_s7;
        exp_value_s8        <= spp_tables_pkg::exp_entry(exp_index_s7);
    end

    // ------------------------------------------------------------------------
    // Stage 9: rounded shift and word packing
    // ------------------------------------------------------------------------

    logic [11:0] exp_extended;
    logic [10:0] sticky_mask;
    logic        exp_round;
    logic [10:0] exp_rounded;
    logic [9:0]  correlation;

    assign exp_extended = {exp_value_s8, 1'b0} >> exp_shift_s8;
    assign sticky_mask  = 11'(((12'd1 << exp_shift_s8) - 12'd1) >> 1);
    assign exp_round    = exp_extended[0] & ((|(exp_value_s8 & sticky_mask)) | exp_extended[1]);
    assign exp_rounded  = exp_extended[11:1] + 11'(exp_round);

    always_comb begin
        if (correlation_zero_s8) begin
            correlation = 10'd0;
        end else if (correlation_full_s8 | exp_rounded[10]) begin
            correlation = 10'd1023;
        end else begin
            correlation = exp_rounded[9:0];
        end
    end

    always_ff @(posedge stage_clk[9] or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mom_word <= '0;
        end else begin
            mom_word <= {zdr_s8, correlation, power_s8};
        end
    end

endmodule
