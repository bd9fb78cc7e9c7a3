// ============================================================================
// reset_x_tb.sv : no unknown control outputs after reset
// ============================================================================

`timescale 1ns / 10ps

module reset_x_tb;

    localparam real CLK_PERIOD   = 8.70;
    localparam real RING_PERIOD  = 50.0;
    localparam real RING_PHASE   = 13.1;
    localparam real POWER_UP     = 101.3;
    localparam real RESET_HOLD   = 200.0;
    localparam real RESET_SKEW   = 16.6;
    localparam int  SETTLE_EDGES = 3;
    localparam int  RING_CYCLES  = 400;
    localparam int  CLK_CYCLES   = $rtoi(RING_CYCLES * RING_PERIOD / CLK_PERIOD);
    localparam int  REPORT_LIMIT = 20;

    // ------------------------------------------------------------------------
    // Ports
    // ------------------------------------------------------------------------

    logic         clk             = 1'b0;
    logic         ring_clk        = 1'b0;
    logic         rst_n           = 1'b1;
    logic         ring_rst_n      = 1'b1;

    // Data and the bits that count only with a valid beat (tlast, tuser,
    // ring_in_write) are unknown throughout.
    logic [63:0]  s_tile_tdata    = 'x;
    logic         s_tile_tvalid   = 1'b0;
    logic         s_tile_tlast    = 1'bx;
    logic         s_tile_tuser    = 1'bx;
    logic         s_tile_tready;

    logic [31:0]  m_result_tdata;
    logic         m_result_tvalid;
    logic         m_result_tready = 1'b0;
    logic         m_result_tlast;

    logic [3:0]   scan_in         = 'x;
    logic [3:0]   scan_out;

    logic [127:0] pt_in_data      = 'x;
    logic         pt_in_valid     = 1'b0;
    logic         pt_in_sop       = 1'b0;
    logic         pt_in_eop       = 1'b0;
    logic [127:0] pt_out_data;
    logic         pt_out_valid;
    logic         pt_out_sop;
    logic         pt_out_eop;

    logic         ring_in_valid   = 1'b0;
    logic         ring_in_write   = 1'bx;
    logic [15:0]  ring_in_addr    = 'x;
    logic [31:0]  ring_in_data    = 'x;
    logic         ring_out_valid;
    logic         ring_out_write;
    logic [15:0]  ring_out_addr;
    logic [31:0]  ring_out_data;

    kokomo_spp u_dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .s_tile_tdata    (s_tile_tdata),
        .s_tile_tvalid   (s_tile_tvalid),
        .s_tile_tready   (s_tile_tready),
        .s_tile_tlast    (s_tile_tlast),
        .s_tile_tuser    (s_tile_tuser),
        .m_result_tdata  (m_result_tdata),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tready (m_result_tready),
        .m_result_tlast  (m_result_tlast),
        .scan_en         (1'b0),
        .scan_mode       (1'b0),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .pt_in_data      (pt_in_data),
        .pt_in_valid     (pt_in_valid),
        .pt_in_sop       (pt_in_sop),
        .pt_in_eop       (pt_in_eop),
        .pt_out_data     (pt_out_data),
        .pt_out_valid    (pt_out_valid),
        .pt_out_sop      (pt_out_sop),
        .pt_out_eop      (pt_out_eop),
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_n),
        .ring_in_valid   (ring_in_valid),
        .ring_in_write   (ring_in_write),
        .ring_in_addr    (ring_in_addr),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_write  (ring_out_write),
        .ring_out_addr   (ring_out_addr),
        .ring_out_data   (ring_out_data)
    );

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    always #(CLK_PERIOD / 2.0) clk = ~clk;

    initial begin
        #(RING_PHASE);
        forever begin
            ring_clk = 1'b1;
            #(RING_PERIOD / 2.0);
            ring_clk = 1'b0;
            #(RING_PERIOD / 2.0);
        end
    end

    // The consumer's ready follows a fixed pseudo-random pattern, so that an
    // output register that holds its own state and one that reloads are both
    // exercised.
    logic [15:0] ready_pattern = 16'hb38f;

    always @(negedge clk) begin
        ready_pattern   <= {ready_pattern[14:0], ready_pattern[15] ^ ready_pattern[13] ^ ready_pattern[12] ^ ready_pattern[10]};
        m_result_tready <= ready_pattern[0];
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    localparam int OUTPUTS = 11;

    string names [OUTPUTS] = '{
        "s_tile_tready", "m_result_tvalid", "m_result_tlast",
        "pt_out_valid", "pt_out_sop", "pt_out_eop",
        "ring_out_valid", "ring_out_write", "ring_out_addr", "ring_out_data",
        "scan_out"
    };

    int    samples         [OUTPUTS];
    int    unknown_samples [OUTPUTS];
    string last_values     [OUTPUTS];

    int errors        = 0;
    int clk_samples   = 0;
    int ring_samples  = 0;
    int clk_edges     = 0;
    int ring_edges    = 0;
    bit core_released = 1'b0;
    bit ring_released = 1'b0;

    function automatic string bits(input logic [127:0] value, input int width);
        string text = "";
        for (int i = width - 1; i >= 0; i--) begin
            text = {text, $sformatf("%b", value[i])};
        end
        return text;
    endfunction

    function automatic string state(input logic [127:0] value);
        if ((^value) === 1'bx) begin
            return "unknown";
        end
        return "known";
    endfunction

    task automatic check_known(input string name, input logic [127:0] value, input int width, input string edge_name);
        int index = -1;
        foreach (names[k]) begin
            if (names[k] == name) begin
                index = k;
            end
        end
        samples[index]++;
        last_values[index] = bits(value, width);
        if ((^value) === 1'bx) begin
            unknown_samples[index]++;
            errors++;
            if (errors <= REPORT_LIMIT) begin
                $display("%0.2f ns, %s: %s is %s", $realtime, edge_name, name, last_values[index]);
            end
        end
    endtask

    task automatic check_value(input string name, input logic [127:0] value, input int width);
        if (value !== '0) begin
            errors++;
            $display("%0.2f ns, in reset: %s is %s, not 0", $realtime, name, bits(value, width));
        end
    endtask

    task automatic check_core(input string edge_name);
        clk_samples++;
        check_known("s_tile_tready",   s_tile_tready,   1, edge_name);
        check_known("m_result_tvalid", m_result_tvalid, 1, edge_name);
        check_known("m_result_tlast",  m_result_tlast,  1, edge_name);
        check_known("pt_out_valid",    pt_out_valid,    1, edge_name);
        check_known("pt_out_sop",      pt_out_sop,      1, edge_name);
        check_known("pt_out_eop",      pt_out_eop,      1, edge_name);
        check_known("scan_out",        scan_out,        4, edge_name);
    endtask

    task automatic check_ring(input string edge_name);
        ring_samples++;
        check_known("ring_out_valid", ring_out_valid, 1,  edge_name);
        check_known("ring_out_write", ring_out_write, 1,  edge_name);
        check_known("ring_out_addr",  ring_out_addr,  16, edge_name);
        check_known("ring_out_data",  ring_out_data,  32, edge_name);
        check_known("scan_out",       scan_out,       4,  edge_name);
    endtask

    // Checking starts at the third rising edge after a reset pin rises. Two
    // edges pass through the reset synchronizer, and the third is the first
    // that the domain runs.
    always @(posedge clk) begin
        if (core_released) begin
            clk_edges++;
        end
        if (clk_edges >= SETTLE_EDGES) begin
            check_core("clk rise");
        end
    end

    always @(negedge clk) begin
        if (clk_edges >= SETTLE_EDGES) begin
            check_core("clk fall");
        end
    end

    always @(posedge ring_clk) begin
        if (ring_released) begin
            ring_edges++;
        end
        if (ring_edges >= SETTLE_EDGES) begin
            check_ring("ring_clk rise");
        end
    end

    always @(negedge ring_clk) begin
        if (ring_edges >= SETTLE_EDGES) begin
            check_ring("ring_clk fall");
        end
    end

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    // Both resets start inactive, so that unknown state spreads through the
    // running clocks before the reset has to clear it.
    initial begin
        #(POWER_UP);
        rst_n = 1'b0;
        #(RESET_SKEW);
        ring_rst_n = 1'b0;

        #(RESET_HOLD - RESET_SKEW - 1.0);
        check_value("s_tile_tready",   s_tile_tready,   1);
        check_value("m_result_tvalid", m_result_tvalid, 1);
        check_value("m_result_tlast",  m_result_tlast,  1);
        check_value("m_result_tdata",  m_result_tdata,  32);
        #1.0;
        core_released = 1'b1;
        rst_n         = 1'b1;

        #(RESET_SKEW - 1.0);
        check_value("ring_out_valid", ring_out_valid, 1);
        check_value("ring_out_write", ring_out_write, 1);
        check_value("ring_out_addr",  ring_out_addr,  16);
        check_value("ring_out_data",  ring_out_data,  32);
        #1.0;
        ring_released = 1'b1;
        ring_rst_n    = 1'b1;

        repeat (RING_CYCLES) @(posedge ring_clk);
        #(RING_PERIOD / 4.0);

        $display("");
        $display("%-16s %8s %8s  %s", "output", "samples", "unknown", "last value");
        foreach (names[k]) begin
            $display("%-16s %8d %8d  %s", names[k], samples[k], unknown_samples[k], last_values[k]);
        end
        $display("");
        $display("%0d samples at clk edges, %0d at ring_clk edges", clk_samples, ring_samples);
        $display("data outputs, not checked: m_result_tdata %s, pt_out_data %s",
                 state(m_result_tdata), state(pt_out_data));

        if (clk_samples < CLK_CYCLES || ring_samples < RING_CYCLES) begin
            $display("RESET X FAIL: too few samples, at least %0d and %0d expected", CLK_CYCLES, RING_CYCLES);
        end else if (errors > 0) begin
            $display("RESET X FAIL: %0d unknown or wrong values", errors);
        end else begin
            $display("RESET X PASS");
        end
        $finish;
    end

endmodule
