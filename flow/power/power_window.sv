// ============================================================================
// power_window.sv : activity dump window for the power runs
// ============================================================================

`timescale 1ns / 1ps

module power_window (
    input logic clk,
    input logic rst_n,
    input logic tile_valid,
    input logic tile_ready,
    input logic tile_last
);

    // ========================================================================
    // Window marks per run
    // ========================================================================

    string test_name;
    string dump_path;
    bit    count_tiles;
    int    start_mark;
    int    end_mark;

    initial begin
        if (!$value$plusargs("test=%s", test_name)) test_name = "sustained";
        if (!$value$plusargs("power_vcd=%s", dump_path)) dump_path = "activity.vcd";

        // Tiles are counted by their accepted last beat
        count_tiles = 1'b1;
        start_mark  = 2;
        end_mark    = 6;
        if (test_name == "half") begin
            start_mark = 1;
            end_mark   = 3;
        end else if (test_name == "idle") begin
            count_tiles = 1'b0;
            start_mark  = 1024;
            end_mark    = 4096;
        end
    end

    // ========================================================================
    // Counting and dump control
    // ========================================================================

    int  tiles_done;
    int  cycles_run;
    int  window_cycles;
    bit  dumping;
    bit  closed;
    real start_ns;

    initial begin
        tiles_done    = 0;
        cycles_run    = 0;
        window_cycles = 0;
        dumping       = 1'b0;
        closed        = 1'b0;
    end

    always @(posedge clk) begin
        int mark;

        if (rst_n) cycles_run++;
        if (tile_valid && tile_ready && tile_last) tiles_done++;
        mark = count_tiles ? tiles_done : cycles_run;

        if (dumping) window_cycles++;

        if (!dumping && !closed && mark >= start_mark) begin
            $dumpfile(dump_path);
            $dumpvars(0);
            dumping  = 1'b1;
            start_ns = $realtime;
        end

        // $dumpoff has no effect in this simulator, so the run script cuts the
        // file at the end mark instead
        if (dumping && mark >= end_mark) begin
            $display("POWER window %s from %0.3f ns to %0.3f ns, %0d cycles",
                     test_name, start_ns, $realtime, window_cycles);
            dumping = 1'b0;
            closed  = 1'b1;
        end
    end

endmodule

bind kokomo_spp_tb power_window u_power_window (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (s_tile_tvalid),
    .tile_ready (s_tile_tready),
    .tile_last  (s_tile_tlast)
);
