// ============================================================================
// spp_fft_twiddle.sv : pipelined twiddle multiplier of the FFT
// ============================================================================

module spp_fft_twiddle #(
    parameter int WIDTH  = 18,
    parameter int LENGTH = 64,
    localparam int INDEX_BITS = $clog2(LENGTH)
) (
    input  logic                    clk,
    input  logic                    core_rst_n,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic [INDEX_BITS-1:0]   index,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic                    out_valid,
    output logic signed [WIDTH-1:0] out_re,
    output logic signed [WIDTH-1:0] out_im
);

    localparam int PRODUCT_BITS = WIDTH + 17;

    typedef logic [16*LENGTH-1:0] weight_table_t;

    // ------------------------------------------------------------------------
    // Twiddle tables
    // ------------------------------------------------------------------------

    // Stream position t = (L/2) k1 + (L/4) k2 + n3 takes the twiddle
    // exponent n3 (k1 + 2 k2).
    function automatic logic [6:0] exponent(input int position);
        int quarter;
        int k1;
        int k2;
        quarter = LENGTH / 4;
        k1 = (position / (2 * quarter)) % 2;
        k2 = (position / quarter) % 2;
        return 7'((position % quarter) * (k1 + 2 * k2));
    endfunction

    // Each part of a twiddle is at most 16384 in magnitude, so the sum and
    // the difference of the parts stay below 23171 and fit in 16 bits.
    function automatic weight_table_t build_table(input int kind);
        weight_table_t table_value;
        logic signed [15:0] part_re;
        logic signed [15:0] part_im;
        for (int t = 0; t < LENGTH; t++) begin
            part_re = spp_tables_pkg::twiddle_re(LENGTH, exponent(t));
            part_im = spp_tables_pkg::twiddle_im(LENGTH, exponent(t));
            case (kind)
                0:       table_value[16*t +: 16] = part_re;
                1:       table_value[16*t +: 16] = part_re + part_im;
                default: table_value[16*t +: 16] = part_im - part_re;
            endcase
        end
        return table_value;
    endfunction

    localparam weight_table_t WEIGHT_RE   = build_table(0);
    localparam weight_table_t WEIGHT_SUM  = build_table(1);
    localparam weight_table_t WEIGHT_DIFF = build_table(2);

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    logic       step_clk;
    logic [3:0] valid;

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            valid <= '0;
        end else begin
            valid <= {valid[2:0], in_valid};
        end
    end

    assign out_valid = valid[3];

    // ------------------------------------------------------------------------
    // Operand sum and table lookup
    // ------------------------------------------------------------------------

    logic                    operand_clk;
    logic signed [WIDTH-1:0] operand_re;
    logic signed [WIDTH-1:0] operand_im;
    logic signed [WIDTH:0]   operand_sum;
    logic signed [15:0]      weight_re;
    logic signed [15:0]      weight_sum;
    logic signed [15:0]      weight_diff;

    spp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (advance & in_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_re  <= in_re;
        operand_im  <= in_im;
        operand_sum <= in_re + in_im;
        weight_re   <= WEIGHT_RE[16*index +: 16];
        weight_sum  <= WEIGHT_SUM[16*index +: 16];
        weight_diff <= WEIGHT_DIFF[16*index +: 16];
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // Three real products: re = wr (ar + ai) - ai (wr + wi) and
    // im = wr (ar + ai) + ar (wi - wr).
    logic                           product_clk;
    logic signed [PRODUCT_BITS-1:0] product_common;
    logic signed [PRODUCT_BITS-1:0] product_re;
    logic signed [PRODUCT_BITS-1:0] product_im;

    spp_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (advance & valid[0]),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        product_common <= weight_re * operand_sum;
        product_re     <= weight_sum * operand_im;
        product_im     <= weight_diff * operand_re;
    end

    // ------------------------------------------------------------------------
    // Exact sums
    // ------------------------------------------------------------------------

    logic                           exact_clk;
    logic signed [PRODUCT_BITS-1:0] exact_re;
    logic signed [PRODUCT_BITS-1:0] exact_im;

    spp_clock_gate u_exact_gate (
        .clk         (clk),
        .enable      (advance & valid[1]),
        .test_enable (scan_en),
        .gated_clk   (exact_clk)
    );

    always_ff @(posedge exact_clk) begin
        exact_re <= product_common - product_re;
        exact_im <= product_common + product_im;
    end

    // ------------------------------------------------------------------------
    // Rounding and saturation
    // ------------------------------------------------------------------------

    logic                    result_clk;
    logic signed [WIDTH-1:0] rounded_re;
    logic signed [WIDTH-1:0] rounded_im;

    spp_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (advance & valid[2]),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    spp_fft_round #(
        .IN_WIDTH  (PRODUCT_BITS),
        .OUT_WIDTH (WIDTH)
    ) u_round_re (
        .value  (exact_re),
        .result (rounded_re)
    );

    spp_fft_round #(
        .IN_WIDTH  (PRODUCT_BITS),
        .OUT_WIDTH (WIDTH)
    ) u_round_im (
        .value  (exact_im),
        .result (rounded_im)
    );

    always_ff @(posedge result_clk) begin
        out_re <= rounded_re;
        out_im <= rounded_im;
    end

endmodule
