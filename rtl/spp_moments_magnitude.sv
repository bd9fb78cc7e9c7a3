// ============================================================================
// spp_moments_magnitude.sv : pre-shifted squared magnitude of the cross sum
// ============================================================================

module spp_moments_magnitude (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        load_range,
    input  logic        load_scaled,
    input  logic        load_products,
    input  logic        load_sum,
    input  logic [31:0] cross_real,
    input  logic [31:0] cross_imag,
    output logic [33:0] magnitude,
    output logic [3:0]  pre_shift
);

    // ------------------------------------------------------------------------
    // Absolute values and pre-shift
    // ------------------------------------------------------------------------

    // 0x80000000 is the saturation code and is decoded elsewhere, so 31 bits
    // hold every magnitude that reaches the output.
    logic [30:0] real_absolute;
    logic [30:0] imag_absolute;

    assign real_absolute = (cross_real[30:0] ^ {31{cross_real[31]}}) + 31'(cross_real[31]);
    assign imag_absolute = (cross_imag[30:0] ^ {31{cross_imag[31]}}) + 31'(cross_imag[31]);

    // The leading one of (a | b) is that of max(a, b), so no compare is needed.
    logic [14:0] upper;
    logic [14:0] upper_ones;
    logic [14:0] upper_leading;
    logic [3:0]  shift;

    assign upper = real_absolute[30:16] | imag_absolute[30:16];

    always_comb begin
        upper_ones = upper;
        for (int level = 0; level < 4; level++) begin
            upper_ones = upper_ones | (upper_ones >> (1 << level));
        end
    end

    assign upper_leading = upper & ~(upper_ones >> 1);

    always_comb begin
        shift = '0;
        for (int i = 0; i < 15; i++) begin
            if (upper_leading[i]) begin
                shift = shift | 4'(i + 1);
            end
        end
    end

    logic        range_clk;
    logic [30:0] real_a;
    logic [30:0] imag_a;
    logic [3:0]  shift_a;
    logic        real_sticky_a;
    logic        imag_sticky_a;

    spp_clock_gate u_range_gate (
        .clk         (clk),
        .enable      (load_range),
        .test_enable (scan_en),
        .gated_clk   (range_clk)
    );

    // Bit i lies below the guard bit of rne(x, h) when the leading one of the
    // larger magnitude is at i + 17 or above.
    always_ff @(posedge range_clk) begin
        real_a        <= real_absolute;
        imag_a        <= imag_absolute;
        shift_a       <= shift;
        real_sticky_a <= |(real_absolute[13:0] & upper_ones[14:1]);
        imag_sticky_a <= |(imag_absolute[13:0] & upper_ones[14:1]);
    end

    // ------------------------------------------------------------------------
    // Rounded shift
    // ------------------------------------------------------------------------

    logic [16:0] real_extended;
    logic [16:0] imag_extended;
    logic        real_round;
    logic        imag_round;

    assign real_extended = 17'({real_a, 1'b0} >> shift_a);
    assign imag_extended = 17'({imag_a, 1'b0} >> shift_a);
    assign real_round    = real_extended[0] & (real_sticky_a | real_extended[1]);
    assign imag_round    = imag_extended[0] & (imag_sticky_a | imag_extended[1]);

    logic        scaled_clk;
    logic [16:0] real_b;
    logic [16:0] imag_b;
    logic [3:0]  shift_b;

    spp_clock_gate u_scaled_gate (
        .clk         (clk),
        .enable      (load_scaled),
        .test_enable (scan_en),
        .gated_clk   (scaled_clk)
    );

    always_ff @(posedge scaled_clk) begin
        real_b  <= 17'(real_extended[16:1]) + 17'(real_round);
        imag_b  <= 17'(imag_extended[16:1]) + 17'(imag_round);
        shift_b <= shift_a;
    end

    // ------------------------------------------------------------------------
    // Partial squares
    // ------------------------------------------------------------------------

    // Row i of a squarer is x_i * (2^2i + sum over j > i of x_j * 2^(i+j+1)),
    // which needs about half the partial products of a multiplier.
    function automatic logic [33:0] square_row(input logic [16:0] x, input int i);
        return {34{x[i]}} & ((34'(x >> (i + 1)) << (2 * i + 2)) | (34'd1 << (2 * i)));
    endfunction

    // Rows 0 to 4, 5 to 10 and 11 to 16 of both operands are summed apart to
    // keep each carry chain short. For operands up to 65536 the three sums
    // fit in 23 bits, in bits [28:10] and in bits [33:22].
    logic [33:0] low_rows;
    logic [33:0] middle_rows;
    logic [33:0] high_rows;

    always_comb begin
        low_rows    = '0;
        middle_rows = '0;
        high_rows   = '0;
        for (int i = 0; i < 5; i++) begin
            low_rows = low_rows + square_row(real_b, i) + square_row(imag_b, i);
        end
        for (int i = 5; i < 11; i++) begin
            middle_rows = middle_rows + square_row(real_b, i) + square_row(imag_b, i);
        end
        for (int i = 11; i < 17; i++) begin
            high_rows = high_rows + square_row(real_b, i) + square_row(imag_b, i);
        end
    end

    logic        products_clk;
    logic [22:0] low_sum_c;
    logic [18:0] middle_sum_c;
    logic [11:0] high_sum_c;
    logic [3:0]  shift_c;

    spp_clock_gate u_products_gate (
        .clk         (clk),
        .enable      (load_products),
        .test_enable (scan_en),
        .gated_clk   (products_clk)
    );

    always_ff @(posedge products_clk) begin
        low_sum_c    <= low_rows[22:0];
        middle_sum_c <= middle_rows[28:10];
        high_sum_c   <= high_rows[33:22];
        shift_c      <= shift_b;
    end

    // ------------------------------------------------------------------------
    // Sum of squares
    // ------------------------------------------------------------------------

    logic sum_clk;

    spp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (load_sum),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        magnitude <= {high_sum_c, 22'd0} + {5'd0, middle_sum_c, 10'd0} + 34'(low_sum_c);
        pre_shift <= shift_c;
    end

endmodule
