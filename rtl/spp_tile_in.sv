// ============================================================================
// spp_tile_in.sv : tile stream slave, framing and padding
// ============================================================================

module spp_tile_in #(
    parameter int FFT_POINTS = 64
) (
    input  logic                          clk,
    input  logic                          core_rst_n,
    input  logic                          scan_en,

    input  logic [63:0]                   s_tile_tdata,
    input  logic                          s_tile_tvalid,
    output logic                          s_tile_tready,
    input  logic                          s_tile_tlast,
    input  logic                          s_tile_tuser,
    output logic                          tile_malformed,

    input  logic                          queue_room,
    output logic                          pair_issued,
    output logic                          tile_done,

    output logic                          tile_valid,
    output logic                          tile_header,
    output logic [$clog2(FFT_POINTS)-1:0] tile_pulse,
    output logic [63:0]                   tile_data
);

    localparam int GATES       = 1024 / FFT_POINTS;
    localparam int PULSE_BITS  = $clog2(FFT_POINTS);
    localparam int COLUMN_BITS = $clog2(GATES) + 1;

    typedef enum logic [1:0] {
        FRAME   = 2'd0,
        PAD     = 2'd1,
        DISCARD = 2'd2
    } mode_t;

    // ------------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------------

    logic        accept;
    logic        beat_pending;
    logic        beat_used;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_user;
    logic        beat_clk;

    assign accept = s_tile_tvalid & s_tile_tready;

    spp_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= s_tile_tdata;
        beat_last <= s_tile_tlast;
        beat_user <= s_tile_tuser;
    end

    // A beat accepted in the cycle after an early tlast is held here while
    // the tile is padded, because s_tile_tready only falls one cycle later.
    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            beat_pending <= 1'b0;
        end else begin
            beat_pending <= accept | (beat_pending & ~beat_used);
        end
    end

    // ------------------------------------------------------------------------
    // Framing
    // ------------------------------------------------------------------------

    mode_t                  mode;
    mode_t                  mode_next;
    logic [PULSE_BITS-1:0]  row;
    logic [COLUMN_BITS-1:0] column;
    logic                   tile_error;
    logic                   at_header;
    logic                   at_last;
    logic                   position_step;
    logic                   framing_error;
    logic                   tile_end;

    assign at_header = (column == '0);
    assign at_last   = (row == PULSE_BITS'(FFT_POINTS - 1)) & (column == COLUMN_BITS'(GATES));

    always_comb begin
        mode_next     = mode;
        beat_used     = 1'b0;
        position_step = 1'b0;
        framing_error = 1'b0;
        tile_end      = 1'b0;

        case (mode)
            FRAME: begin
                if (beat_pending) begin
                    beat_used     = 1'b1;
                    position_step = 1'b1;
                    tile_end      = at_last;
                    framing_error = (beat_user != at_header) | (beat_last != at_last);

                    if (beat_last & ~at_last) begin
                        mode_next = PAD;
                    end else if (at_last & ~beat_last) begin
                        mode_next = DISCARD;
                    end
                end
            end

            PAD: begin
                position_step = at_header | queue_room;
                tile_end      = position_step & at_last;

                if (tile_end) begin
                    mode_next = FRAME;
                end
            end

            default: begin
                beat_used = beat_pending;

                if (beat_pending & beat_last) begin
                    mode_next = FRAME;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mode <= FRAME;
        end else begin
            mode <= mode_next;
        end
    end

    // Position counters
    logic position_clk;

    spp_clock_gate u_position_gate (
        .clk         (clk),
        .enable      (position_step),
        .test_enable (scan_en),
        .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            row        <= '0;
            column     <= '0;
            tile_error <= 1'b0;
        end else begin
            if (tile_end) begin
                row    <= '0;
                column <= '0;
            end else if (column == COLUMN_BITS'(GATES)) begin
                row    <= row + 1'b1;
                column <= '0;
            end else begin
                column <= column + 1'b1;
            end

            tile_error <= ~tile_end & (tile_error | framing_error);
        end
    end

    // ------------------------------------------------------------------------
    // Ready, done and malformed flags
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s_tile_tready  <= 1'b0;
            tile_valid     <= 1'b0;
            pair_issued    <= 1'b0;
            tile_done      <= 1'b0;
            tile_malformed <= 1'b0;
        end else begin
            s_tile_tready  <= (mode_next != PAD) & queue_room;
            tile_valid     <= position_step;
            pair_issued    <= position_step & ~at_header;
            tile_done      <= tile_end;
            tile_malformed <= framing_error & ~tile_error;
        end
    end

    // ------------------------------------------------------------------------
    // Position output
    // ------------------------------------------------------------------------

    logic output_clk;

    spp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (position_step),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        tile_header <= at_header;
        tile_pulse  <= row;
        tile_data   <= (mode == FRAME) ? beat_data : 64'd0;
    end

endmodule
