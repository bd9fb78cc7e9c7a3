// ============================================================================
// spp_moments_log2.sv : two-stage logarithm in 1/256 octave
// ============================================================================

module spp_moments_log2 #(
    parameter int WIDTH = 32
) (
    input  logic             clk,
    input  logic             scan_en,
    input  logic             load_normalize,
    input  logic             load_round,
    input  logic [WIDTH-1:0] value,
    output logic [13:0]      log_value
);

    // ------------------------------------------------------------------------
    // Leading one
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] ones_above;
    logic [WIDTH-1:0] leading_one;
    logic [5:0]       exponent;
    logic [5:0]       zero_count;

    // Six doubling steps cover every width up to 64.
    always_comb begin
        ones_above = value;
        for (int level = 0; level < 6; level++) begin
            ones_above = ones_above | (ones_above >> (1 << level));
        end
    end

    assign leading_one = value & ~(ones_above >> 1);

    always_comb begin
        exponent   = '0;
        zero_count = '0;
        for (int i = 0; i < WIDTH; i++) begin
            if (leading_one[i]) begin
                exponent   = exponent | 6'(i);
                zero_count = zero_count | 6'(WIDTH - 1 - i);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Normalisation
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] normalized;
    logic             sticky;

    assign normalized = value << zero_count;

    // Bit i lies below the guard bit when a one sits ten places above it. The
    // sticky bit is taken from the input so that it does not wait for the shift.
    assign sticky = |(value[WIDTH-11:0] & ones_above[WIDTH-1:10]);

    logic       normalize_clk;
    logic [5:0] exponent_a;
    logic [7:0] mantissa_a;
    logic       guard_a;
    logic       sticky_a;

    spp_clock_gate u_normalize_gate (
        .clk         (clk),
        .enable      (load_normalize),
        .test_enable (scan_en),
        .gated_clk   (normalize_clk)
    );

    always_ff @(posedge normalize_clk) begin
        exponent_a <= exponent;
        mantissa_a <= normalized[WIDTH-2 -: 8];
        guard_a    <= normalized[WIDTH-10];
        sticky_a   <= sticky;
    end

    // ------------------------------------------------------------------------
    // Rounding and table
    // ------------------------------------------------------------------------

    logic       round_up;
    logic [8:0] mantissa_rounded;
    logic [5:0] exponent_rounded;

    assign round_up         = guard_a & (sticky_a | mantissa_a[0]);
    assign mantissa_rounded = {1'b0, mantissa_a} + 9'(round_up);
    assign exponent_rounded = exponent_a + 6'(mantissa_rounded[8]);

    logic round_clk;

    spp_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (load_round),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    // A mantissa that rounds up to 256 leaves zero in the low byte, so the
    // carry only has to reach the exponent.
    always_ff @(posedge round_clk) begin
        log_value <= {exponent_rounded, spp_tables_pkg::log_entry(mantissa_rounded[7:0])};
    end

endmodule
