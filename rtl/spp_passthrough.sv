// ============================================================================
// spp_passthrough.sv : raw time-series bus, two register stages
// ============================================================================

module spp_passthrough (
    input  logic         clk,
    input  logic         scan_en,

    input  logic [127:0] pt_in_data,
    input  logic         pt_in_valid,
    input  logic         pt_in_sop,
    input  logic         pt_in_eop,

    output logic [127:0] pt_out_data,
    output logic         pt_out_valid,
    output logic         pt_out_sop,
    output logic         pt_out_eop
);

    // ------------------------------------------------------------------------
    // Stage 1
    // ------------------------------------------------------------------------

    logic [127:0] stage1_data;
    logic         stage1_valid;
    logic         stage1_sop;
    logic         stage1_eop;
    logic         stage1_clk;

    spp_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (pt_in_valid),
        .test_enable (scan_en),
        .gated_clk   (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_data <= pt_in_data;
    end

    always_ff @(posedge clk) begin
        stage1_valid <= pt_in_valid;
        stage1_sop   <= pt_in_sop;
        stage1_eop   <= pt_in_eop;
    end

    // ------------------------------------------------------------------------
    // Stage 2
    // ------------------------------------------------------------------------

    logic stage2_clk;

    spp_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (stage1_valid),
        .test_enable (scan_en),
        .gated_clk   (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        pt_out_data <= stage1_data;
    end

    always_ff @(posedge clk) begin
        pt_out_valid <= stage1_valid;
        pt_out_sop   <= stage1_sop;
        pt_out_eop   <= stage1_eop;
    end

endmodule
