// ============================================================================
// spp_regs.sv : core register copy and transfer handshake
// ============================================================================

module spp_regs (
    input  logic       clk,
    input  logic       core_rst_n,
    input  logic       scan_en,

    input  logic       ring_rst_n,
    input  logic       transfer_request,
    input  logic [4:0] transfer_blocks,
    input  logic [4:0] transfer_scale,
    output logic       transfer_acknowledge,
    output logic [7:0] transfer_malformed,

    input  logic       tile_malformed,
    output logic [4:0] cfg_blocks,
    output logic [4:0] cfg_scale
);

    localparam logic [4:0] BLOCKS_DEFAULT = 5'd1;
    localparam logic [4:0] SCALE_DEFAULT  = 5'd8;
    localparam logic [4:0] FIELD_LIMIT    = 5'd16;

    // ------------------------------------------------------------------------
    // Synchronizers
    // ------------------------------------------------------------------------

    logic ring_running;
    logic request_sync;

    spp_sync #(
        .RESET_VALUE (1'b0)
    ) u_ring_reset_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (ring_rst_n),
        .q     (ring_running)
    );

    spp_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (core_rst_n),
        .d     (transfer_request),
        .q     (request_sync)
    );

    // ------------------------------------------------------------------------
    // Request detection
    // ------------------------------------------------------------------------

    logic       handshake_clear;
    logic       capture;
    logic       accept;
    logic       accept_intact;
    logic       request_seen;
    logic       pending;
    logic       pending_intact;
    logic [1:0] wait_count;
    logic       request_seen_clk;

    assign handshake_clear = ~ring_running;
    assign capture         = ring_running & ~pending & (request_sync != request_seen);

    spp_clock_gate u_request_seen_gate (
        .clk         (clk),
        .enable      (handshake_clear | capture),
        .test_enable (scan_en),
        .gated_clk   (request_seen_clk)
    );

    always_ff @(posedge request_seen_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= ~handshake_clear & request_sync;
        end
    end

    // ------------------------------------------------------------------------
    // Pending set
    // ------------------------------------------------------------------------

    // A captured set is held four cycles before it is used. A ring reset that
    // changed the held set around the capture edge is seen by ring_running
    // within that time, and the defaults are loaded instead.
    logic       pending_clk;
    logic       pending_data_clk;
    logic [4:0] pending_blocks;
    logic [4:0] pending_scale;

    assign accept        = pending & (wait_count == 2'd3);
    assign accept_intact = pending_intact & ring_running;

    spp_clock_gate u_pending_gate (
        .clk         (clk),
        .enable      (capture | pending),
        .test_enable (scan_en),
        .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending        <= 1'b0;
            pending_intact <= 1'b0;
            wait_count     <= '0;
        end else if (capture) begin
            pending        <= 1'b1;
            pending_intact <= 1'b1;
            wait_count     <= '0;
        end else begin
            pending        <= ~accept;
            pending_intact <= pending_intact & ring_running;
            wait_count     <= wait_count + 2'd1;
        end
    end

    spp_clock_gate u_pending_data_gate (
        .clk         (clk),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (pending_data_clk)
    );

    always_ff @(posedge pending_data_clk) begin
        pending_blocks <= transfer_blocks;
        pending_scale  <= transfer_scale;
    end

    // ------------------------------------------------------------------------
    // Core copy
    // ------------------------------------------------------------------------

    logic       config_clk;
    logic [4:0] blocks_effective;
    logic [4:0] scale_effective;

    always_comb begin
        if (pending_blocks == 5'd0) begin
            blocks_effective = 5'd1;
        end else if (pending_blocks > FIELD_LIMIT) begin
            blocks_effective = FIELD_LIMIT;
        end else begin
            blocks_effective = pending_blocks;
        end
    end

    assign scale_effective = (pending_scale > FIELD_LIMIT) ? FIELD_LIMIT : pending_scale;

    spp_clock_gate u_config_gate (
        .clk         (clk),
        .enable      (accept),
        .test_enable (scan_en),
        .gated_clk   (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_blocks <= BLOCKS_DEFAULT;
            cfg_scale  <= SCALE_DEFAULT;
        end else if (accept_intact) begin
            cfg_blocks <= blocks_effective;
            cfg_scale  <= scale_effective;
        end else begin
            cfg_blocks <= BLOCKS_DEFAULT;
            cfg_scale  <= SCALE_DEFAULT;
        end
    end

    // ------------------------------------------------------------------------
    // Acknowledge and status
    // ------------------------------------------------------------------------

    logic       acknowledge_clk;
    logic       status_clk;
    logic       malformed_clk;
    logic [7:0] malformed_count;

    spp_clock_gate u_acknowledge_gate (
        .clk         (clk),
        .enable      (handshake_clear | accept),
        .test_enable (scan_en),
        .gated_clk   (acknowledge_clk)
    );

    always_ff @(posedge acknowledge_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            transfer_acknowledge <= 1'b0;
        end else begin
            transfer_acknowledge <= ~handshake_clear & request_seen;
        end
    end

    // The held status has no reset. It changes only together with the
    // acknowledge, so the ring side never samples it while it changes.
    spp_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (accept & ring_running),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always_ff @(posedge status_clk) begin
        transfer_malformed <= malformed_count;
    end

    // malformed tile counter
    spp_clock_gate u_malformed_gate (
        .clk         (clk),
        .enable      (tile_malformed & (malformed_count != 8'hFF)),
        .test_enable (scan_en),
        .gated_clk   (malformed_clk)
    );

    always_ff @(posedge malformed_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            malformed_count <= '0;
        end else begin
            malformed_count <= malformed_count + 8'd1;
        end
    end

endmodule
