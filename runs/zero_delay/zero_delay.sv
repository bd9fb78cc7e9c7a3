// ============================================================================
// zero_delay.sv : clear behind an OR after a zero delay
// ============================================================================

`timescale 1ns / 1ps

module zero_delay_dut (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic ready
);

    logic clear_n;
    logic stage1;
    logic stage2;
    logic core_rst_n;

    assign clear_n = rst_n | scan_mode;

    always_ff @(posedge clk or negedge clear_n) begin
        if (!clear_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign core_rst_n = stage2 | scan_mode;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) ready <= 1'b0;
        else             ready <= 1'b1;
    end

endmodule

module zero_delay_tb;

    logic clk = 1'b0;
    logic rst_n;
`ifdef TIED_SCAN_MODE
    wire  scan_mode = 1'b0;
`else
    logic scan_mode;
`endif
    logic ready;

    zero_delay_dut dut (.*);

    always #4.35 clk = ~clk;

    // Asserts rst_n after a wait of `wait_ns` and reads ready 0.05 ns later
    task automatic pulse(input string label, input real wait_ns);
        #(wait_ns);
        rst_n = 1'b0;
        #0.05;
        $display("%-28s wait %.2f ns: clear_n %b, ready %b, %s", label, wait_ns,
                 dut.clear_n, ready, ready ? "stale" : "cleared");
        #20 rst_n = 1'b1;
        #100.1;
    endtask

    initial begin
`ifndef TIED_SCAN_MODE
        scan_mode = 1'b0;
`endif
        rst_n = 1'b0;
        #20 rst_n = 1'b1;
        #100.1;
        pulse("zero wait", 0.0);
        pulse("non-zero wait", 0.2);
        $finish;
    end

endmodule
