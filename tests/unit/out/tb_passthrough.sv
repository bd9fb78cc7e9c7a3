// ============================================================================
// tb_passthrough.sv : unit testbench of the pass-through
// ============================================================================

`timescale 1ns / 1ps

module tb_passthrough;

    logic         clk = 1'b0;
    logic         scan_en = 1'b0;
    logic [127:0] pt_in_data = '0;
    logic         pt_in_valid = 1'b0;
    logic         pt_in_sop = 1'b0;
    logic         pt_in_eop = 1'b0;
    logic [127:0] pt_out_data;
    logic         pt_out_valid;
    logic         pt_out_sop;
    logic         pt_out_eop;

    always #4.35 clk = ~clk;

    spp_passthrough dut (
        .clk          (clk),
        .scan_en      (scan_en),
        .pt_in_data   (pt_in_data),
        .pt_in_valid  (pt_in_valid),
        .pt_in_sop    (pt_in_sop),
        .pt_in_eop    (pt_in_eop),
        .pt_out_data  (pt_out_data),
        .pt_out_valid (pt_out_valid),
        .pt_out_sop   (pt_out_sop),
        .pt_out_eop   (pt_out_eop)
    );

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    // valid patterns: 0 alternate, 1 one-cycle gaps in runs, 2 random,
    // 3 continuous
    int          pattern     = 0;
    int          run_left    = 0;
    int unsigned cycle       = 0;
    int unsigned errors      = 0;
    int unsigned valid_count = 0;
    int unsigned gap_count   = 0;

    function automatic logic next_valid();
        case (pattern)
            0: return ~pt_in_valid;
            1: begin
                if (!pt_in_valid) begin
                    run_left = 1 + $urandom % 6;
                end
                if (run_left > 0) begin
                    run_left--;
                    return 1'b1;
                end
                return 1'b0;
            end
            2: return $urandom % 2;
            default: return 1'b1;
        endcase
    endfunction

    // ------------------------------------------------------------------------
    // Reference pipe
    // ------------------------------------------------------------------------

    logic [127:0] sent_data  [3];
    logic         sent_valid [3];
    logic         sent_sop   [3];
    logic         sent_eop   [3];
    logic [127:0] last_valid_data [3];
    logic         data_known [3];

    initial begin
        for (int i = 0; i < 3; i++) begin
            sent_valid[i] = 1'b0;
            data_known[i] = 1'b0;
        end
    end

    always @(posedge clk) begin
        cycle++;

        // output against the input two edges back
        if (cycle > 2) begin
            if (pt_out_valid !== sent_valid[1] || pt_out_sop !== sent_sop[1]
                || pt_out_eop !== sent_eop[1]) begin
                $display("ERROR cycle %0d: control %b%b%b, expected %b%b%b", cycle,
                         pt_out_valid, pt_out_sop, pt_out_eop,
                         sent_valid[1], sent_sop[1], sent_eop[1]);
                errors++;
            end
            if (data_known[1] && pt_out_data !== last_valid_data[1]) begin
                $display("ERROR cycle %0d: data %h, expected %h", cycle, pt_out_data,
                         last_valid_data[1]);
                errors++;
            end
        end

        if (pt_in_valid) begin
            valid_count++;
        end else begin
            gap_count++;
        end

        for (int i = 2; i > 0; i--) begin
            sent_data[i]       = sent_data[i - 1];
            sent_valid[i]      = sent_valid[i - 1];
            sent_sop[i]        = sent_sop[i - 1];
            sent_eop[i]        = sent_eop[i - 1];
            last_valid_data[i] = last_valid_data[i - 1];
            data_known[i]      = data_known[i - 1];
        end
        sent_data[0]  = pt_in_data;
        sent_valid[0] = pt_in_valid;
        sent_sop[0]   = pt_in_sop;
        sent_eop[0]   = pt_in_eop;
        if (pt_in_valid) begin
            last_valid_data[0] = pt_in_data;
            data_known[0]      = 1'b1;
        end

        pt_in_valid <= next_valid();
        pt_in_sop   <= $urandom % 4 == 0;
        pt_in_eop   <= $urandom % 4 == 0;
        pt_in_data  <= {$urandom, $urandom, $urandom, $urandom};
    end

    initial begin
        int unsigned seed;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        for (int round = 0; round < 2; round++) begin
            for (int mode = 0; mode < 4; mode++) begin
                pattern = mode;
                repeat (2500) @(posedge clk);
            end
        end

        $display("%0d valid and %0d idle input cycles checked", valid_count, gap_count);
        if (errors == 0) begin
            $display("PASSTHROUGH PASS");
        end else begin
            $display("PASSTHROUGH FAIL (%0d errors)", errors);
        end
        $finish;
    end

endmodule
