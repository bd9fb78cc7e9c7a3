// ============================================================================
// spp_fft.sv : radix-2^2 single-path delay feedback Doppler FFT
// ============================================================================

module spp_fft #(
    parameter int FFT_POINTS = 64,
    localparam int PULSE_BITS = $clog2(FFT_POINTS),
    localparam int GATE_BITS  = $clog2(1024 / FFT_POINTS),
    localparam int DATA_BITS  = 16 + PULSE_BITS
) (
    input  logic                  clk,
    input  logic                  core_rst_n,
    input  logic                  scan_en,
    input  logic                  advance,

    input  logic                  ct_valid,
    input  logic [31:0]           ct_sample,
    input  logic                  ct_pol,
    input  logic [PULSE_BITS-1:0] ct_pulse,
    input  logic [GATE_BITS-1:0]  ct_gate,
    input  logic                  ct_first,
    input  logic                  ct_last,
    input  logic [4:0]            ct_blocks,
    input  logic [4:0]            ct_scale,

    output logic                  fft_valid,
    output logic [DATA_BITS-1:0]  fft_re,
    output logic [DATA_BITS-1:0]  fft_im,
    output logic [PULSE_BITS-1:0] fft_pos,
    output logic                  fft_pol,
    output logic [GATE_BITS-1:0]  fft_gate,
    output logic                  fft_first,
    output logic                  fft_last,
    output logic [4:0]            fft_blocks,
    output logic [4:0]            fft_scale
);

    localparam int STAGES            = PULSE_BITS;
    localparam int TWIDDLE_REGISTERS = 4;
    localparam int TAG_BITS          = GATE_BITS + 13;

    // A twiddle multiplier follows the second stage of every radix-2^2 pair
    // except the last pair. For 32 and 128 points the odd last stage is a
    // plain radix-2 butterfly.
    function automatic bit has_twiddle(input int stage);
        return (stage % 2 == 1) && (stage < STAGES - 1);
    endfunction

    // Steps between the input register and the input of a stage
    function automatic int stage_offset(input int stage);
        int total;
        total = 0;
        for (int i = 0; i < stage; i++) begin
            total += (FFT_POINTS >> (i + 1)) + 1;
            if (has_twiddle(i)) begin
                total += TWIDDLE_REGISTERS;
            end
        end
        return total;
    endfunction

    localparam int OUTPUT_OFFSET = stage_offset(STAGES);

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------

    logic               step_clk;
    logic               sample_clk;
    logic               input_valid;
    logic signed [15:0] input_re;
    logic signed [15:0] input_im;

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    spp_clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (advance & ct_valid),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= ct_valid;
        end
    end

    always_ff @(posedge sample_clk) begin
        input_re <= ct_sample[15:0];
        input_im <= ct_sample[31:16];
    end

    // ------------------------------------------------------------------------
    // Stages and twiddle multipliers
    // ------------------------------------------------------------------------

    logic                        node_valid [STAGES+1];
    logic signed [DATA_BITS-1:0] node_re    [STAGES+1];
    logic signed [DATA_BITS-1:0] node_im    [STAGES+1];

    assign node_valid[0] = input_valid;
    assign node_re[0]    = DATA_BITS'(input_re);
    assign node_im[0]    = DATA_BITS'(input_im);

    for (genvar j = 0; j < STAGES; j++) begin : g_stage
        localparam int DELAY      = FFT_POINTS >> (j + 1);
        localparam int WIDTH      = 16 + j;
        localparam int HALF_BIT   = $clog2(DELAY);
        localparam int ROTATE_BIT = (j % 2 == 1) ? HALF_BIT + 1 : HALF_BIT;

        logic [PULSE_BITS-1:0] position;
        logic                  stage_valid;
        logic signed [WIDTH:0] stage_re;
        logic signed [WIDTH:0] stage_im;

        // Stage control is registered from the incoming pulse index to
        // keep its wide fanout off the butterfly adders.
        always_ff @(posedge step_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                position <= '0;
            end else begin
                position <= ct_pulse - PULSE_BITS'(stage_offset(j));
            end
        end

        spp_fft_stage #(
            .WIDTH  (WIDTH),
            .DELAY  (DELAY),
            .ROTATE (j % 2 == 1)
        ) u_stage (
            .clk        (clk),
            .core_rst_n (core_rst_n),
            .scan_en    (scan_en),
            .advance    (advance),
            .upper      (position[HALF_BIT]),
            .rotate     (position[ROTATE_BIT]),
            .in_valid   (node_valid[j]),
            .in_re      (node_re[j][WIDTH-1:0]),
            .in_im      (node_im[j][WIDTH-1:0]),
            .out_valid  (stage_valid),
            .out_re     (stage_re),
            .out_im     (stage_im)
        );

        if (has_twiddle(j)) begin : g_twiddle
            localparam int LENGTH     = FFT_POINTS >> (j - 1);
            localparam int INDEX_BITS = $clog2(LENGTH);

            logic [INDEX_BITS-1:0] twiddle_index;
            logic signed [WIDTH:0] twiddle_re;
            logic signed [WIDTH:0] twiddle_im;

            always_ff @(posedge step_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    twiddle_index <= '0;
                end else begin
                    twiddle_index <= INDEX_BITS'(ct_pulse - PULSE_BITS'(stage_offset(j + 1) - TWIDDLE_REGISTERS));
                end
            end

            spp_fft_twiddle #(
                .WIDTH  (WIDTH + 1),
                .LENGTH (LENGTH)
            ) u_twiddle (
                .clk        (clk),
                .core_rst_n (core_rst_n),
                .scan_en    (scan_en),
                .advance    (advance),
                .index      (twiddle_index),
                .in_valid   (stage_valid),
                .in_re      (stage_re),
                .in_im      (stage_im),
                .out_valid  (node_valid[j+1]),
                .out_re     (twiddle_re),
                .out_im     (twiddle_im)
            );

            assign node_re[j+1] = DATA_BITS'(twiddle_re);
            assign node_im[j+1] = DATA_BITS'(twiddle_im);
        end else begin : g_direct
            assign node_valid[j+1] = stage_valid;
            assign node_re[j+1]    = DATA_BITS'(stage_re);
            assign node_im[j+1]    = DATA_BITS'(stage_im);
        end
    end

    assign fft_valid = node_valid[STAGES];
    assign fft_re    = node_re[STAGES];
    assign fft_im    = node_im[STAGES];

    // ------------------------------------------------------------------------
    // Output position
    // ------------------------------------------------------------------------

    logic [PULSE_BITS-1:0] next_position;

    assign next_position = ct_pulse - PULSE_BITS'(OUTPUT_OFFSET);

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fft_pos <= '0;
        end else begin
            fft_pos <= next_position;
        end
    end

    // ------------------------------------------------------------------------
    // Frame tags
    // ------------------------------------------------------------------------

    // A frame leaves while the next one enters, so the tags of two frames are
    // held. The output takes the older set when its position returns to 0.
    logic                tag_clk;
    logic                output_tag_clk;
    logic [TAG_BITS-1:0] current_tag;
    logic [TAG_BITS-1:0] previous_tag;

    spp_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (advance & (ct_pulse == '0)),
        .test_enable (scan_en),
        .gated_clk   (tag_clk)
    );

    spp_clock_gate u_output_tag_gate (
        .clk         (clk),
        .enable      (advance & (next_position == '0)),
        .test_enable (scan_en),
        .gated_clk   (output_tag_clk)
    );

    always_ff @(posedge tag_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            current_tag  <= '0;
            previous_tag <= '0;
        end else begin
            current_tag  <= {ct_pol, ct_gate, ct_first, ct_last, ct_blocks, ct_scale};
            previous_tag <= current_tag;
        end
    end

    always_ff @(posedge output_tag_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            {fft_pol, fft_gate, fft_first, fft_last, fft_blocks, fft_scale} <= '0;
        end else begin
            {fft_pol, fft_gate, fft_first, fft_last, fft_blocks, fft_scale} <= previous_tag;
        end
    end

endmodule
