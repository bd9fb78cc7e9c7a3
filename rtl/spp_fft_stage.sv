// ============================================================================
// spp_fft_stage.sv : radix-2 delay feedback stage of the FFT
// ============================================================================

module spp_fft_stage #(
    parameter int WIDTH  = 16,
    parameter int DELAY  = 32,
    parameter bit ROTATE = 1'b0
) (
    input  logic                    clk,
    input  logic                    core_rst_n,
    input  logic                    scan_en,
    input  logic                    advance,
    input  logic                    upper,
    input  logic                    rotate,
    input  logic                    in_valid,
    input  logic signed [WIDTH-1:0] in_re,
    input  logic signed [WIDTH-1:0] in_im,
    output logic                    out_valid,
    output logic signed [WIDTH:0]   out_re,
    output logic signed [WIDTH:0]   out_im
);

    // ------------------------------------------------------------------------
    // Butterfly
    // ------------------------------------------------------------------------

    logic                    turn;
    logic signed [WIDTH-1:0] operand_re;
    logic signed [WIDTH-1:0] operand_im;
    logic signed [WIDTH:0]   head_re;
    logic signed [WIDTH:0]   head_im;
    logic signed [WIDTH-1:0] first_re;
    logic signed [WIDTH-1:0] first_im;
    logic signed [WIDTH:0]   plus_re;
    logic signed [WIDTH:0]   plus_im;
    logic signed [WIDTH:0]   minus_re;
    logic signed [WIDTH:0]   minus_im;
    logic signed [WIDTH:0]   sum_re;
    logic signed [WIDTH:0]   sum_im;
    logic signed [WIDTH:0]   difference_re;
    logic signed [WIDTH:0]   difference_im;

    // The factor -j on the later sample maps (re, im) to (im, -re). It is
    // folded into the butterfly as an operand swap and an exchange of the
    // imaginary sum and difference, so it costs no adder.
    assign turn       = ROTATE && rotate;
    assign operand_re = turn ? in_im : in_re;
    assign operand_im = turn ? in_re : in_im;

    // In the upper half the head holds an unmodified input sample
    assign first_re = head_re[WIDTH-1:0];
    assign first_im = head_im[WIDTH-1:0];

    assign plus_re  = first_re + operand_re;
    assign plus_im  = first_im + operand_im;
    assign minus_re = first_re - operand_re;
    assign minus_im = first_im - operand_im;

    assign sum_re        = plus_re;
    assign sum_im        = turn ? minus_im : plus_im;
    assign difference_re = minus_re;
    assign difference_im = turn ? plus_im : minus_im;

    // ------------------------------------------------------------------------
    // Delay line
    // ------------------------------------------------------------------------

    logic                  step_clk;
    logic signed [WIDTH:0] line_re [DELAY];
    logic signed [WIDTH:0] line_im [DELAY];
    logic [DELAY-1:0]      line_valid;
    logic signed [WIDTH:0] feed_re;
    logic signed [WIDTH:0] feed_im;

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    assign feed_re = upper ? difference_re : (WIDTH+1)'(in_re);
    assign feed_im = upper ? difference_im : (WIDTH+1)'(in_im);

    always_ff @(posedge step_clk) begin
        line_re[0] <= feed_re;
        line_im[0] <= feed_im;
        for (int i = 1; i < DELAY; i++) begin
            line_re[i] <= line_re[i-1];
            line_im[i] <= line_im[i-1];
        end
    end

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            line_valid <= '0;
        end else begin
            line_valid <= DELAY'({line_valid, in_valid});
        end
    end

    assign head_re = line_re[DELAY-1];
    assign head_im = line_im[DELAY-1];

    // ------------------------------------------------------------------------
    // Output register
    // ------------------------------------------------------------------------

    logic data_clk;
    logic next_valid;

    assign next_valid = upper ? in_valid : line_valid[DELAY-1];

    spp_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (advance & next_valid),
        .test_enable (scan_en),
        .gated_clk   (data_clk)
    );

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= next_valid;
        end
    end

    always_ff @(posedge data_clk) begin
        out_re <= upper ? sum_re : head_re;
        out_im <= upper ? sum_im : head_im;
    end

endmodule
