// ============================================================================
// spp_recohere.sv : phase ramp, window and rotation of H and V
// ============================================================================

module spp_recohere #(
    parameter int FFT_POINTS = 64
) (
    input  logic                          clk,
    input  logic                          core_rst_n,
    input  logic                          scan_en,

    input  logic                          tile_valid,
    input  logic                          tile_header,
    input  logic [$clog2(FFT_POINTS)-1:0] tile_pulse,
    input  logic [63:0]                   tile_data,

    output logic                          rotated_valid,
    output logic [31:0]                   rotated_h,
    output logic [31:0]                   rotated_v
);

    import spp_tables_pkg::*;

    localparam int PULSE_BITS = $clog2(FFT_POINTS);

    // Wide sums are split into a 17-bit low half and a carry-select high half
    // so that no carry chain is longer than 17 bits.
    function automatic logic [32:0] add_select(input logic [32:0] a, input logic [32:0] b);
        logic [17:0] low;
        logic [15:0] high;
        logic [16:0] high_plus_one;

        low           = {1'b0, a[16:0]} + {1'b0, b[16:0]};
        high          = a[32:17] + b[32:17];
        high_plus_one = ({a[32:17], 1'b1} + {b[32:17], 1'b1});
        add_select    = {low[17] ? high_plus_one[16:1] : high, low[16:0]};
    endfunction

    // Pipeline valid bits
    logic phase_valid;
    logic table_valid;
    logic partial_valid;
    logic product_valid;
    logic phasor_valid;
    logic multiply_valid;
    logic term_valid;
    logic sum_valid;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase_valid     <= 1'b0;
            table_valid     <= 1'b0;
            partial_valid   <= 1'b0;
            product_valid   <= 1'b0;
            phasor_valid    <= 1'b0;
            multiply_valid  <= 1'b0;
            term_valid      <= 1'b0;
            sum_valid       <= 1'b0;
            rotated_valid   <= 1'b0;
        end else begin
            phase_valid     <= tile_valid & ~tile_header;
            table_valid     <= phase_valid;
            partial_valid   <= table_valid;
            product_valid   <= partial_valid;
            phasor_valid    <= product_valid;
            multiply_valid  <= phasor_valid;
            term_valid      <= multiply_valid;
            sum_valid       <= term_valid;
            rotated_valid   <= sum_valid;
        end
    end

    // ========================================================================
    // Phasor
    // ========================================================================

    // ------------------------------------------------------------------------
    // Phase ramp and table index
    // ------------------------------------------------------------------------

    logic [23:0]           phase;
    logic [23:0]           phase_step;
    logic                  phase_round;
    logic [9:0]            phase_index;
    logic [63:0]           phase_sample;
    logic [PULSE_BITS-1:0] phase_pulse;
    logic                  ramp_clk;
    logic                  step_clk;
    logic                  phase_clk;

    spp_clock_gate u_ramp_gate (
        .clk         (clk),
        .enable      (tile_valid),
        .test_enable (scan_en),
        .gated_clk   (ramp_clk)
    );

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (tile_valid & tile_header),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    spp_clock_gate u_phase_gate (
        .clk         (clk),
        .enable      (tile_valid & ~tile_header),
        .test_enable (scan_en),
        .gated_clk   (phase_clk)
    );

    always_ff @(posedge ramp_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase <= '0;
        end else if (tile_header) begin
            phase <= tile_data[23:0];
        end else begin
            phase <= phase + phase_step;
        end
    end

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            phase_step <= '0;
        end else begin
            phase_step <= tile_data[47:24];
        end
    end

    // Index rounding wraps modulo one turn
    assign phase_round = phase[13] & ((|phase[12:0]) | phase[14]);

    always_ff @(posedge phase_clk) begin
        phase_index  <= phase[23:14] + {9'd0, phase_round};
        phase_sample <= tile_data;
        phase_pulse  <= tile_pulse;
    end

    // ------------------------------------------------------------------------
    // Sine table and window
    // ------------------------------------------------------------------------

    logic [8:0]  table_low;
    logic [8:0]  table_high;
    logic [15:0] sine_low;
    logic [15:0] sine_high;
    logic [14:0] sine_magnitude;
    logic [14:0] cosine_magnitude;
    logic        sine_negative;
    logic        cosine_negative;
    logic [15:0] window_entry;
    logic [14:0] window_value;
    logic [63:0] table_sample;
    logic        table_clk;

    assign table_low    = {1'b0, phase_index[7:0]};
    assign table_high   = 9'd256 - table_low;
    assign sine_low     = sine_quarter(table_low);
    assign sine_high    = sine_quarter(table_high);
    assign window_entry = window(FFT_POINTS, 7'(phase_pulse));

    spp_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (phase_valid),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always_ff @(posedge table_clk) begin
        sine_magnitude   <= phase_index[8] ? sine_high[14:0] : sine_low[14:0];
        cosine_magnitude <= phase_index[8] ? sine_low[14:0] : sine_high[14:0];
        sine_negative    <= phase_index[9];
        cosine_negative  <= phase_index[9] ^ phase_index[8];
        window_value     <= window_entry[14:0];
        table_sample     <= phase_sample;
    end

    // ------------------------------------------------------------------------
    // Windowed phasor, partial products
    // ------------------------------------------------------------------------

    // Each 15 x 15 product is split into three 15 x 5 products and summed in
    // carry-save form in the next stage, to keep both stages short.
    logic [19:0] cosine_partial [3];
    logic [19:0] sine_partial [3];
    logic        partial_sine_negative;
    logic        partial_cosine_negative;
    logic [63:0] partial_sample;
    logic        partial_clk;

    spp_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (table_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        for (int slice = 0; slice < 3; slice++) begin
            cosine_partial[slice] <= window_value * cosine_magnitude[5*slice +: 5];
            sine_partial[slice]   <= window_value * sine_magnitude[5*slice +: 5];
        end

        partial_sine_negative   <= sine_negative;
        partial_cosine_negative <= cosine_negative;
        partial_sample          <= table_sample;
    end

    // ------------------------------------------------------------------------
    // Windowed phasor, products
    // ------------------------------------------------------------------------

    logic [29:0] cosine_terms [3];
    logic [29:0] sine_terms [3];
    logic [29:0] cosine_save;
    logic [29:0] cosine_carry;
    logic [29:0] sine_save;
    logic [29:0] sine_carry;
    logic [32:0] cosine_sum;
    logic [32:0] sine_sum;
    logic [29:0] cosine_product;
    logic [29:0] sine_product;
    logic        product_cosine_negative;
    logic        product_sine_negative;
    logic [63:0] product_sample;
    logic        product_clk;

    always_comb begin
        for (int slice = 0; slice < 3; slice++) begin
            cosine_terms[slice] = 30'(cosine_partial[slice]) << (5 * slice);
            sine_terms[slice]   = 30'(sine_partial[slice]) << (5 * slice);
        end

        cosine_save  = cosine_terms[0] ^ cosine_terms[1] ^ cosine_terms[2];
        cosine_carry = ((cosine_terms[0] & cosine_terms[1]) | (cosine_terms[0] & cosine_terms[2])
                        | (cosine_terms[1] & cosine_terms[2])) << 1;
        sine_save    = sine_terms[0] ^ sine_terms[1] ^ sine_terms[2];
        sine_carry   = ((sine_terms[0] & sine_terms[1]) | (sine_terms[0] & sine_terms[2])
                        | (sine_terms[1] & sine_terms[2])) << 1;
    end

    assign cosine_sum = add_select(33'(cosine_save), 33'(cosine_carry));
    assign sine_sum   = add_select(33'(sine_save), 33'(sine_carry));

    spp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (partial_valid),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        cosine_product          <= cosine_sum[29:0];
        sine_product            <= sine_sum[29:0];
        product_cosine_negative <= partial_cosine_negative;
        product_sine_negative   <= partial_sine_negative;
        product_sample          <= partial_sample;
    end

    // ------------------------------------------------------------------------
    // Windowed phasor, rounding and operand sums
    // ------------------------------------------------------------------------

    // W never exceeds 23,170, so the rounded magnitudes fit 15 bits and the
    // saturation of the phasor can never act. Rounding to nearest even is
    // symmetric, so each part is formed as a signed top part plus a carry
    // (~top + 1 - round when negative). ci is the negated windowed sine.
    //
    // The rotation uses three multipliers per sample:
    // k1 = cr (xr + xi), k2 = xr (ci - cr), k3 = xi (cr + ci),
    // real part k1 - k3, imaginary part k1 + k2. The two phasor sums take
    // the parts' carries as a small third operand of a carry-save add.
    logic               cosine_round;
    logic               sine_round;
    logic               real_negative;
    logic               imaginary_negative;
    logic [16:0]        real_top;
    logic [16:0]        imaginary_top;
    logic               real_increment;
    logic               imaginary_increment;
    logic [16:0]        sum_constant;
    logic [16:0]        difference_constant;
    logic [16:0]        sum_save;
    logic [16:0]        sum_carry;
    logic [16:0]        difference_save;
    logic [16:0]        difference_carry;
    logic signed [15:0] phasor_real;
    logic signed [16:0] phasor_difference;
    logic signed [16:0] phasor_sum;
    logic signed [15:0] sample_real [2];
    logic signed [15:0] sample_imaginary [2];
    logic signed [16:0] sample_sum [2];
    logic               phasor_clk;

    assign cosine_round       = cosine_product[14] & ((|cosine_product[13:0]) | cosine_product[15]);
    assign sine_round         = sine_product[14] & ((|sine_product[13:0]) | sine_product[15]);
    assign real_negative      = product_cosine_negative;
    assign imaginary_negative = ~product_sine_negative;

    assign real_top            = real_negative ? ~{2'b00, cosine_product[29:15]} : {2'b00, cosine_product[29:15]};
    assign imaginary_top       = imaginary_negative ? ~{2'b00, sine_product[29:15]} : {2'b00, sine_product[29:15]};
    assign real_increment      = real_negative ^ cosine_round;
    assign imaginary_increment = imaginary_negative ^ sine_round;

    // cr + ci = real_top + imaginary_top + real_increment + imaginary_increment
    // ci - cr = imaginary_top + ~real_top + 1 + imaginary_increment - real_increment
    assign sum_constant        = 17'(real_increment) + 17'(imaginary_increment);
    assign difference_constant = 17'd1 + 17'(imaginary_increment) - 17'(real_increment);

    assign sum_save         = real_top ^ imaginary_top ^ sum_constant;
    assign sum_carry        = ((real_top & imaginary_top) | (real_top & sum_constant)
                               | (imaginary_top & sum_constant)) << 1;
    assign difference_save  = ~real_top ^ imaginary_top ^ difference_constant;
    assign difference_carry = ((~real_top & imaginary_top) | (~real_top & difference_constant)
                               | (imaginary_top & difference_constant)) << 1;

    spp_clock_gate u_phasor_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .gated_clk   (phasor_clk)
    );

    always_ff @(posedge phasor_clk) begin
        phasor_real       <= $signed(real_top[15:0] + {15'd0, real_increment});
        phasor_sum        <= $signed(sum_save + sum_carry);
        phasor_difference <= $signed(difference_save + difference_carry);
    end

    for (genvar pol = 0; pol < 2; pol++) begin : g_operand
        logic signed [15:0] input_real;
        logic signed [15:0] input_imaginary;

        assign input_real      = product_sample[32*pol +: 16];
        assign input_imaginary = product_sample[32*pol + 16 +: 16];

        always_ff @(posedge phasor_clk) begin
            sample_real[pol]      <= input_real;
            sample_imaginary[pol] <= input_imaginary;
            sample_sum[pol]       <= 17'(input_real) + 17'(input_imaginary);
        end
    end

    // ========================================================================
    // Rotation
    // ========================================================================

    logic multiply_clk;
    logic term_clk;
    logic sum_clk;
    logic rotated_clk;

    spp_clock_gate u_multiply_gate (
        .clk         (clk),
        .enable      (phasor_valid),
        .test_enable (scan_en),
        .gated_clk   (multiply_clk)
    );

    spp_clock_gate u_term_gate (
        .clk         (clk),
        .enable      (multiply_valid),
        .test_enable (scan_en),
        .gated_clk   (term_clk)
    );

    spp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (term_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    spp_clock_gate u_rotated_gate (
        .clk         (clk),
        .enable      (sum_valid),
        .test_enable (scan_en),
        .gated_clk   (rotated_clk)
    );

    for (genvar pol = 0; pol < 2; pol++) begin : g_rotate
        logic signed [15:0] multiplicand [3];
        logic signed [16:0] multiplier [3];
        logic signed [22:0] partial [3][3];
        logic [32:0]        real_save;
        logic [32:0]        real_carry;
        logic [32:0]        imaginary_save;
        logic [32:0]        imaginary_carry;
        logic [32:0]        sum_real;
        logic [32:0]        sum_imaginary;
        logic               round_real;
        logic               round_imaginary;
        logic signed [18:0] rounded_real;
        logic signed [18:0] rounded_imaginary;
        logic [15:0]        output_real;
        logic [15:0]        output_imaginary;

        assign multiplicand[0] = phasor_real;
        assign multiplier[0]   = sample_sum[pol];
        assign multiplicand[1] = sample_real[pol];
        assign multiplier[1]   = phasor_difference;
        assign multiplicand[2] = sample_imaginary[pol];
        assign multiplier[2]   = phasor_sum;

        // Each 16 x 17 product is split at bits 6 and 12 of the 17-bit
        // operand. The two low slices are unsigned, the top slice signed.
        always_ff @(posedge multiply_clk) begin
            for (int product = 0; product < 3; product++) begin
                partial[product][0] <= multiplicand[product] * $signed({1'b0, multiplier[product][5:0]});
                partial[product][1] <= multiplicand[product] * $signed({1'b0, multiplier[product][11:6]});
                partial[product][2] <= multiplicand[product] * $signed(multiplier[product][16:12]);
            end
        end

        // ----------------------------------------------------------------
        // Carry-save terms
        // ----------------------------------------------------------------

        // The nine slices are reduced to a save and a carry vector for each
        // part. k3 is subtracted by inverting its two vectors, and the two
        // +1 corrections go into the free bit 0 of the carry vectors.
        logic [32:0] term [3][3];
        logic [32:0] k_save [3];
        logic [32:0] k_carry [3];
        logic [32:0] real_first_save;
        logic [32:0] real_first_carry;
        logic [32:0] imaginary_first_save;
        logic [32:0] imaginary_first_carry;

        always_comb begin
            for (int product = 0; product < 3; product++) begin
                term[product][0] = 33'(partial[product][0]);
                term[product][1] = 33'(partial[product][1]) << 6;
                term[product][2] = 33'(partial[product][2]) << 12;

                k_save[product]  = term[product][0] ^ term[product][1] ^ term[product][2];
                k_carry[product] = ((term[product][0] & term[product][1]) | (term[product][0] & term[product][2])
                                    | (term[product][1] & term[product][2])) << 1;
            end

            real_first_save  = k_save[0] ^ k_carry[0] ^ ~k_save[2];
            real_first_carry = (((k_save[0] & k_carry[0]) | (k_save[0] & ~k_save[2])
                                 | (k_carry[0] & ~k_save[2])) << 1) | 33'd1;

            imaginary_first_save  = k_save[0] ^ k_carry[0] ^ k_save[1];
            imaginary_first_carry = ((k_save[0] & k_carry[0]) | (k_save[0] & k_save[1])
                                     | (k_carry[0] & k_save[1])) << 1;
        end

        always_ff @(posedge term_clk) begin
            real_save       <= real_first_save ^ real_first_carry ^ ~k_carry[2];
            real_carry      <= (((real_first_save & real_first_carry) | (real_first_save & ~k_carry[2])
                                 | (real_first_carry & ~k_carry[2])) << 1) | 33'd1;
            imaginary_save  <= imaginary_first_save ^ imaginary_first_carry ^ k_carry[1];
            imaginary_carry <= ((imaginary_first_save & imaginary_first_carry)
                                | (imaginary_first_save & k_carry[1])
                                | (imaginary_first_carry & k_carry[1])) << 1;
        end

        // ----------------------------------------------------------------
        // Sums and rounding
        // ----------------------------------------------------------------

        always_ff @(posedge sum_clk) begin
            sum_real      <= add_select(real_save, real_carry);
            sum_imaginary <= add_select(imaginary_save, imaginary_carry);
        end

        // Round to nearest even at bit 15, then saturate to 16 bits
        assign round_real        = sum_real[14] & ((|sum_real[13:0]) | sum_real[15]);
        assign round_imaginary   = sum_imaginary[14] & ((|sum_imaginary[13:0]) | sum_imaginary[15]);
        assign rounded_real      = 19'($signed(sum_real[32:15])) + 19'(round_real);
        assign rounded_imaginary = 19'($signed(sum_imaginary[32:15])) + 19'(round_imaginary);

        always_comb begin
            if (rounded_real > 19'sd32767) begin
                output_real = 16'h7FFF;
            end else if (rounded_real < -19'sd32768) begin
                output_real = 16'h8000;
            end else begin
                output_real = rounded_real[15:0];
            end

            if (rounded_imaginary > 19'sd32767) begin
                output_imaginary = 16'h7FFF;
            end else if (rounded_imaginary < -19'sd32768) begin
                output_imaginary = 16'h8000;
            end else begin
                output_imaginary = rounded_imaginary[15:0];
            end
        end

        if (pol == 0) begin : g_h
            always_ff @(posedge rotated_clk) begin
                rotated_h <= {output_imaginary, output_real};
            end
        end else begin : g_v
            always_ff @(posedge rotated_clk) begin
                rotated_v <= {output_imaginary, output_real};
            end
        end
    end

endmodule
