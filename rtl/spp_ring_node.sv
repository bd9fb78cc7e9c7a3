// ============================================================================
// spp_ring_node.sv : ring node and master register copy
// ============================================================================

module spp_ring_node #(
    parameter int FFT_POINTS = 64
) (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        scan_en,

    input  logic        ring_in_valid,
    input  logic        ring_in_write,
    input  logic [15:0] ring_in_addr,
    input  logic [31:0] ring_in_data,
    output logic        ring_out_valid,
    output logic        ring_out_write,
    output logic [15:0] ring_out_addr,
    output logic [31:0] ring_out_data,

    input  logic        core_rst_n,
    output logic        transfer_request,
    output logic [4:0]  transfer_blocks,
    output logic [4:0]  transfer_scale,
    input  logic        transfer_acknowledge,
    input  logic [7:0]  transfer_malformed
);

    localparam logic [11:0] NODE_PAGE      = 12'h040;
    localparam logic [3:0]  ADDRESS_ID     = 4'h0;
    localparam logic [3:0]  ADDRESS_BLOCKS = 4'h1;
    localparam logic [3:0]  ADDRESS_SCALE  = 4'h2;
    localparam logic [3:0]  ADDRESS_STATUS = 4'h3;
    localparam logic [31:0] ID_VALUE       = 32'h5350_0000 + 32'(FFT_POINTS);
    localparam logic [4:0]  BLOCKS_DEFAULT = 5'd1;
    localparam logic [4:0]  SCALE_DEFAULT  = 5'd8;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic core_running;
    logic acknowledge_sync;

    spp_sync #(
        .RESET_VALUE (1'b0)
    ) u_core_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (core_rst_n),
        .q     (core_running)
    );

    spp_sync #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (transfer_acknowledge),
        .q     (acknowledge_sync)
    );

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic        node_hit;
    logic        read_hit;
    logic        write_blocks;
    logic        write_scale;
    logic [4:0]  blocks;
    logic [4:0]  scale;
    logic        status_core_reset;
    logic [7:0]  status_malformed;
    logic [31:0] read_data;

    assign node_hit     = ring_in_valid & (ring_in_addr[15:4] == NODE_PAGE);
    assign read_hit     = node_hit & ~ring_in_write;
    assign write_blocks = node_hit & ring_in_write & (ring_in_addr[3:0] == ADDRESS_BLOCKS);
    assign write_scale  = node_hit & ring_in_write & (ring_in_addr[3:0] == ADDRESS_SCALE);

    always_comb begin
        case (ring_in_addr[3:0])
            ADDRESS_ID:     read_data = ID_VALUE;
            ADDRESS_BLOCKS: read_data = {27'd0, blocks};
            ADDRESS_SCALE:  read_data = {27'd0, scale};
            ADDRESS_STATUS: read_data = {16'd0, status_malformed, 7'd0, status_core_reset};
            default:        read_data = 32'd0;
        endcase
    end

    // ------------------------------------------------------------------------
    // Ring beat register
    // ------------------------------------------------------------------------

    logic beat_clk;

    spp_clock_gate u_beat_gate (
        .clk         (ring_clk),
        .enable      (ring_in_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge beat_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_out_write <= 1'b0;
            ring_out_addr  <= '0;
            ring_out_data  <= '0;
        end else begin
            ring_out_write <= ring_in_write;
            ring_out_addr  <= ring_in_addr;
            ring_out_data  <= read_hit ? read_data : ring_in_data;
        end
    end

    // ------------------------------------------------------------------------
    // Master registers
    // ------------------------------------------------------------------------

    logic blocks_clk;
    logic scale_clk;

    spp_clock_gate u_blocks_gate (
        .clk         (ring_clk),
        .enable      (write_blocks),
        .test_enable (scan_en),
        .gated_clk   (blocks_clk)
    );

    always_ff @(posedge blocks_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            blocks <= BLOCKS_DEFAULT;
        end else begin
            blocks <= ring_in_data[4:0];
        end
    end

    spp_clock_gate u_scale_gate (
        .clk         (ring_clk),
        .enable      (write_scale),
        .test_enable (scan_en),
        .gated_clk   (scale_clk)
    );

    always_ff @(posedge scale_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            scale <= SCALE_DEFAULT;
        end else begin
            scale <= ring_in_data[4:0];
        end
    end

    // ------------------------------------------------------------------------
    // Transfer handshake
    // ------------------------------------------------------------------------

    // The handshake is cleared for as long as the core is seen in reset, so a
    // transfer is launched only when both domains are running.
    logic handshake_clear;
    logic launch;
    logic status_load;
    logic acknowledge_seen;
    logic request_clk;
    logic held_clk;
    logic status_clk;

    assign handshake_clear = ~core_running;
    assign launch          = core_running & (acknowledge_sync == transfer_request);
    assign status_load     = core_running & (acknowledge_sync != acknowledge_seen);

    // request toggle
    spp_clock_gate u_request_gate (
        .clk         (ring_clk),
        .enable      (handshake_clear | launch),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always_ff @(posedge request_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            transfer_request <= 1'b0;
        end else begin
            transfer_request <= ~handshake_clear & ~transfer_request;
        end
    end

    // held configuration
    spp_clock_gate u_held_gate (
        .clk         (ring_clk),
        .enable      (launch),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    always_ff @(posedge held_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            transfer_blocks <= BLOCKS_DEFAULT;
            transfer_scale  <= SCALE_DEFAULT;
        end else begin
            transfer_blocks <= blocks;
            transfer_scale  <= scale;
        end
    end

    // returned status
    spp_clock_gate u_status_gate (
        .clk         (ring_clk),
        .enable      (handshake_clear | status_load),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            acknowledge_seen  <= 1'b0;
            status_core_reset <= 1'b1;
            status_malformed  <= '0;
        end else if (handshake_clear) begin
            acknowledge_seen  <= 1'b0;
            status_core_reset <= 1'b1;
            status_malformed  <= '0;
        end else begin
            acknowledge_seen  <= acknowledge_sync;
            status_core_reset <= 1'b0;
            status_malformed  <= transfer_malformed;
        end
    end

endmodule
