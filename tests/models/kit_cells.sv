// ============================================================================
// kit_cells.sv : behavioural kit cells for local simulation only
// ============================================================================

module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    logic enable_latch;

    always_latch begin
        if (!CLK) enable_latch = GATE | SCE;
    end

    assign GCLK = CLK & enable_latch;

endmodule

module sg13g2_dllrq_1 (
    output logic Q,
    input  logic D,
    input  logic GATE_N,
    input  logic RESET_B
);

    always_latch begin
        if (!RESET_B) Q = 1'b0;
        else if (!GATE_N) Q = D;
    end

endmodule
