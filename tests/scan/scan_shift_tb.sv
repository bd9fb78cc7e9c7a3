// ============================================================================
// scan_shift_tb.sv : scan shift through the stitched netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 4;
    localparam int SLACK  = 16;
    localparam int WINDOW = 512;
    localparam int DEPTH  = 4096;

    logic         tester_clk = 1'b0;
    // Reset pins, high unless +rst_n=0 or +ring_rst_n=0 is given: the chains
    // must shift the same whatever the reset pins do in the shift mode
    logic         rst_n_pin      = 1'b1;
    logic         ring_rst_n_pin = 1'b1;
    logic [3:0]   scan_in    = '0;
    logic [3:0]   scan_out;

    logic         m_result_tlast;
    logic         m_result_tvalid;
    logic [31:0]  m_result_tdata;
    logic         pt_out_eop;
    logic         pt_out_sop;
    logic         pt_out_valid;
    logic [127:0] pt_out_data;
    logic         ring_out_valid;
    logic         ring_out_write;
    logic [15:0]  ring_out_addr;
    logic [31:0]  ring_out_data;
    logic         s_tile_tready;

    // Both clocks from one tester source
    always #20 tester_clk = ~tester_clk;

    kokomo_spp u_dut (
        .clk             (tester_clk),
        .ring_clk        (tester_clk),
        .rst_n           (rst_n_pin),
        .ring_rst_n      (ring_rst_n_pin),
        .scan_mode       (1'b1),
        .scan_en         (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .s_tile_tdata    (64'd0),
        .s_tile_tvalid   (1'b0),
        .s_tile_tlast    (1'b0),
        .s_tile_tuser    (1'b0),
        .s_tile_tready   (s_tile_tready),
        .m_result_tdata  (m_result_tdata),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tlast  (m_result_tlast),
        .m_result_tready (1'b1),
        .pt_in_data      (128'd0),
        .pt_in_valid     (1'b0),
        .pt_in_sop       (1'b0),
        .pt_in_eop       (1'b0),
        .pt_out_data     (pt_out_data),
        .pt_out_valid    (pt_out_valid),
        .pt_out_sop      (pt_out_sop),
        .pt_out_eop      (pt_out_eop),
        .ring_in_addr    (16'd0),
        .ring_in_data    (32'd0),
        .ring_in_valid   (1'b0),
        .ring_in_write   (1'b0),
        .ring_out_addr   (ring_out_addr),
        .ring_out_data   (ring_out_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_write  (ring_out_write)
    );

    int   expected [CHAINS];
    logic pattern  [CHAINS][DEPTH];
    logic captured [CHAINS][DEPTH];

    initial begin
        int   cycles;
        int   longest;
        int   errors;
        logic [31:0] lfsr;

        begin
            int level;
            if ($value$plusargs("rst_n=%d", level)) begin
                rst_n_pin = level[0];
            end
            if ($value$plusargs("ring_rst_n=%d", level)) begin
                ring_rst_n_pin = level[0];
            end
        end
        $display("rst_n %0b, ring_rst_n %0b, held through the shift", rst_n_pin, ring_rst_n_pin);

        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("chain%0d=%%d", c), expected[c])) begin
                $fatal(1, "no length given for chain %0d", c);
            end
            if (expected[c] > longest) begin
                longest = expected[c];
            end
        end
        cycles = longest + SLACK + WINDOW;
        if (cycles > DEPTH) begin
            $fatal(1, "chains longer than the bench allows");
        end

        // Pseudo-random bits, a different phase on every chain
        lfsr = 32'hace1_2468;
        for (int k = 0; k < cycles; k++) begin
            for (int c = 0; c < CHAINS; c++) begin
                lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
                pattern[c][k] = lfsr[0];
            end
        end

        // Shift, driving and sampling on the falling edge
        for (int k = 0; k < cycles; k++) begin
            @(negedge tester_clk);
            for (int c = 0; c < CHAINS; c++) begin
                captured[c][k] = scan_out[c];
                scan_in[c]     = pattern[c][k];
            end
        end

        // Bit k goes in before rising edge k+1 and is seen after edge k+length
        errors = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int hits;
            int found;
            hits = 0;
            found   = -1;
            for (int delay = expected[c] - SLACK; delay <= expected[c] + SLACK; delay++) begin
                int mismatches;
                mismatches = 0;
                for (int k = longest + SLACK; k < cycles; k++) begin
                    if (captured[c][k] !== pattern[c][k - delay]) begin
                        mismatches++;
                    end
                end
                if (mismatches == 0) begin
                    hits++;
                    found = delay;
                end
            end
            if (hits == 1 && found == expected[c]) begin
                $display("chain %0d: length %0d, pattern out after %0d shifts: PASS", c, expected[c], found);
            end else begin
                $display("chain %0d: length %0d, pattern out after %0d shifts (%0d offsets match): FAIL",
                         c, expected[c], found, hits);
                errors++;
            end
        end

        if (errors == 0) begin
            $display("SCAN SHIFT PASS");
        end else begin
            $display("SCAN SHIFT FAIL: %0d chains", errors);
        end
        $finish;
    end

endmodule
