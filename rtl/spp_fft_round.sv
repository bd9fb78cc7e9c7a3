// ============================================================================
// spp_fft_round.sv : twiddle product rounding to nearest even, saturation
// ============================================================================

module spp_fft_round #(
    parameter int IN_WIDTH  = 35,
    parameter int OUT_WIDTH = 18,
    parameter int SHIFT     = 14
) (
    input  logic signed [IN_WIDTH-1:0]  value,
    output logic signed [OUT_WIDTH-1:0] result
);

    localparam int KEPT_BITS = IN_WIDTH - SHIFT;

    localparam logic signed [KEPT_BITS-1:0] LIMIT_HIGH = KEPT_BITS'((2 ** (OUT_WIDTH - 1)) - 1);
    localparam logic signed [KEPT_BITS-1:0] LIMIT_LOW  = -KEPT_BITS'(2 ** (OUT_WIDTH - 1));

    logic                        round_up;
    logic signed [KEPT_BITS-1:0] kept;
    logic signed [KEPT_BITS-1:0] rounded;

    // Ties to even
    assign round_up = value[SHIFT-1] & (value[SHIFT] | (|value[SHIFT-2:0]));
    assign kept     = value[IN_WIDTH-1:SHIFT];
    assign rounded  = kept + {{(KEPT_BITS-1){1'b0}}, round_up};

    assign result = (rounded > LIMIT_HIGH) ? LIMIT_HIGH[OUT_WIDTH-1:0] :
                    (rounded < LIMIT_LOW)  ? LIMIT_LOW[OUT_WIDTH-1:0]  :
                                             rounded[OUT_WIDTH-1:0];

endmodule
