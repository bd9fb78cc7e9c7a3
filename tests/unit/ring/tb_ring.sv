// ============================================================================
// tb_ring.sv : unit testbench of the ring node and core registers
// ============================================================================

`timescale 1ns / 1ps

module tb_ring;

    localparam int          FFT_POINTS     = 64;
    localparam logic [31:0] ID_VALUE       = 32'h5350_0040;
    localparam logic [4:0]  BLOCKS_DEFAULT = 5'd1;
    localparam logic [4:0]  SCALE_DEFAULT  = 5'd8;
    localparam real         RING_PERIOD    = 50.0;
    localparam real         RESET_MINIMUM  = 200.0;

    // ------------------------------------------------------------------------
    // Clocks and pin resets
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b1;
    logic ring_rst_pin_n = 1'b1;
    logic scan_en = 1'b0;
    real  ring_phase = 3.1;

    always #4.35 clk = ~clk;

    initial begin
        void'($value$plusargs("ring_phase=%f", ring_phase));
        #(ring_phase);
        forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
    end

    // reset synchronizers as placed in the top
    logic core_rst_n;
    logic ring_rst_n;

    spp_sync #(.RESET_VALUE(1'b0)) u_core_reset (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (1'b1),
        .q     (core_rst_n)
    );

    spp_sync #(.RESET_VALUE(1'b0)) u_ring_reset (
        .clk   (ring_clk),
        .rst_n (ring_rst_pin_n),
        .d     (1'b1),
        .q     (ring_rst_n)
    );

    // ------------------------------------------------------------------------
    // Units under test
    // ------------------------------------------------------------------------

    logic        ring_in_valid = 1'b0;
    logic        ring_in_write = 1'b0;
    logic [15:0] ring_in_addr = '0;
    logic [31:0] ring_in_data = '0;
    logic        ring_out_valid;
    logic        ring_out_write;
    logic [15:0] ring_out_addr;
    logic [31:0] ring_out_data;
    logic        transfer_request;
    logic [4:0]  transfer_blocks;
    logic [4:0]  transfer_scale;
    logic        transfer_acknowledge;
    logic [7:0]  transfer_malformed;
    logic        tile_malformed = 1'b0;
    logic [4:0]  cfg_blocks;
    logic [4:0]  cfg_scale;

    spp_ring_node #(
        .FFT_POINTS (FFT_POINTS)
    ) u_node (
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_rst_n),
        .scan_en              (scan_en),
        .ring_in_valid        (ring_in_valid),
        .ring_in_write        (ring_in_write),
        .ring_in_addr         (ring_in_addr),
        .ring_in_data         (ring_in_data),
        .ring_out_valid       (ring_out_valid),
        .ring_out_write       (ring_out_write),
        .ring_out_addr        (ring_out_addr),
        .ring_out_data        (ring_out_data),
        .core_rst_n           (core_rst_n),
        .transfer_request     (transfer_request),
        .transfer_blocks      (transfer_blocks),
        .transfer_scale       (transfer_scale),
        .transfer_acknowledge (transfer_acknowledge),
        .transfer_malformed   (transfer_malformed)
    );

    spp_regs u_regs (
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .scan_en              (scan_en),
        .ring_rst_n           (ring_rst_n),
        .transfer_request     (transfer_request),
        .transfer_blocks      (transfer_blocks),
        .transfer_scale       (transfer_scale),
        .transfer_acknowledge (transfer_acknowledge),
        .transfer_malformed   (transfer_malformed),
        .tile_malformed       (tile_malformed),
        .cfg_blocks           (cfg_blocks),
        .cfg_scale            (cfg_scale)
    );

    // ------------------------------------------------------------------------
    // Reference model
    // ------------------------------------------------------------------------

    int unsigned errors = 0;
    int unsigned beats_checked = 0;
    int unsigned status_reads = 0;

    logic [4:0] model_blocks = BLOCKS_DEFAULT;
    logic [4:0] model_scale  = SCALE_DEFAULT;
    logic [7:0] model_malformed = '0;

    // pairs the master has held, newest last
    logic [9:0] history [$];

    function automatic logic [4:0] clamp_blocks(logic [4:0] value);
        if (value == 5'd0) return 5'd1;
        if (value > 5'd16) return 5'd16;
        return value;
    endfunction

    function automatic logic [4:0] clamp_scale(logic [4:0] value);
        return (value > 5'd16) ? 5'd16 : value;
    endfunction

    function automatic void remember_master();
        history.push_back({model_blocks, model_scale});
        if (history.size() > 64) begin
            void'(history.pop_front());
        end
    endfunction

    function automatic logic [15:0] other_address(int index);
        case (index)
            0:       return 16'h0000;
            1:       return 16'h03FF;
            2:       return 16'h0410;
            3:       return 16'h1401;
            4:       return 16'h8402;
            5:       return 16'h4403;
            6:       return 16'hFFFF;
            default: return 16'h0C01;
        endcase
    endfunction

    function automatic logic [31:0] model_read(logic [15:0] address);
        case (address)
            16'h0400: return ID_VALUE;
            16'h0401: return {27'd0, model_blocks};
            16'h0402: return {27'd0, model_scale};
            default:  return 32'd0;
        endcase
    endfunction

    task automatic fail(input string message);
        $display("ERROR %0.1f ns: %s", $realtime, message);
        errors++;
    endtask

    // ------------------------------------------------------------------------
    // Ring monitor
    // ------------------------------------------------------------------------

    logic        expect_valid = 1'b0;
    logic        expect_write;
    logic [15:0] expect_addr;
    logic [31:0] expect_data;
    logic        expect_status = 1'b0;
    logic        ring_reset_event = 1'b0;
    bit          checks_on = 1'b0;

    always @(negedge ring_rst_n) begin
        ring_reset_event = 1'b1;
        #0.01;
        if (ring_out_valid !== 1'b0) begin
            fail("ring_out_valid high in ring reset");
        end
    end

    always @(posedge ring_clk) begin
        // the beat captured at the previous edge
        if (!checks_on) begin
        end else if (ring_reset_event || !ring_rst_n) begin
            if (ring_out_valid !== 1'b0) begin
                fail("ring_out_valid high after ring reset");
            end
        end else if (ring_out_valid !== expect_valid) begin
            fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, expect_valid));
        end else if (expect_valid) begin
            beats_checked++;
            if (ring_out_write !== expect_write || ring_out_addr !== expect_addr) begin
                fail($sformatf("ring beat %b/%h, expected %b/%h", ring_out_write, ring_out_addr,
                               expect_write, expect_addr));
            end else if (expect_status) begin
                status_reads++;
                if (ring_out_data[31:16] !== 16'd0 || ring_out_data[7:1] !== 7'd0
                    || (ring_out_data[0] && ring_out_data[15:8] !== 8'd0)) begin
                    fail($sformatf("STATUS read %h", ring_out_data));
                end
            end else if (ring_out_data !== expect_data) begin
                fail($sformatf("ring data %h at %h, expected %h", ring_out_data, ring_out_addr,
                               expect_data));
            end
        end
        ring_reset_event = 1'b0;

        // the beat captured at this edge
        if (!ring_rst_n) begin
            expect_valid  = 1'b0;
            model_blocks  = BLOCKS_DEFAULT;
            model_scale   = SCALE_DEFAULT;
        end else begin
            expect_valid  = ring_in_valid;
            expect_write  = ring_in_write;
            expect_addr   = ring_in_addr;
            expect_data   = ring_in_data;
            expect_status = 1'b0;
            if (ring_in_valid && ring_in_addr[15:4] == 12'h040) begin
                if (ring_in_write) begin
                    if (ring_in_addr == 16'h0401) begin
                        model_blocks = ring_in_data[4:0];
                        remember_master();
                    end else if (ring_in_addr == 16'h0402) begin
                        model_scale = ring_in_data[4:0];
                        remember_master();
                    end
                end else if (ring_in_addr == 16'h0403) begin
                    expect_status = 1'b1;
                end else begin
                    expect_data = model_read(ring_in_addr);
                end
            end
        end
    end

    always @(negedge ring_rst_n) begin
        model_blocks = BLOCKS_DEFAULT;
        model_scale  = SCALE_DEFAULT;
        remember_master();
    end

    // ------------------------------------------------------------------------
    // Core copy checks
    // ------------------------------------------------------------------------

    logic [4:0] last_blocks = BLOCKS_DEFAULT;
    logic [4:0] last_scale  = SCALE_DEFAULT;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            model_malformed = '0;
        end else if (tile_malformed && model_malformed != 8'hFF) begin
            model_malformed = model_malformed + 8'd1;
        end
    end

    always @(negedge clk) begin
        bit         legal;
        logic [9:0] pair;

        if (checks_on) begin
            if (cfg_blocks < 5'd1 || cfg_blocks > 5'd16 || cfg_scale > 5'd16) begin
                fail($sformatf("cfg out of range: blocks %0d scale %0d", cfg_blocks, cfg_scale));
            end

            if (cfg_blocks !== last_blocks || cfg_scale !== last_scale) begin
                legal = (cfg_blocks == BLOCKS_DEFAULT && cfg_scale == SCALE_DEFAULT);
                for (int i = 0; i < history.size(); i++) begin
                    pair = history[i];
                    if (clamp_blocks(pair[9:5]) == cfg_blocks
                        && clamp_scale(pair[4:0]) == cfg_scale) begin
                        legal = 1'b1;
                    end
                end
                if (!legal) begin
                    fail($sformatf("cfg took a set the master never held: %0d/%0d", cfg_blocks,
                                   cfg_scale));
                end
                last_blocks = cfg_blocks;
                last_scale  = cfg_scale;
            end

            if (!core_rst_n && (cfg_blocks !== BLOCKS_DEFAULT || cfg_scale !== SCALE_DEFAULT)) begin
                fail("cfg not at defaults in core reset");
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake rules
    // ------------------------------------------------------------------------

    // Both ends cleared while the other domain is in reset. Four cycles cover
    // the synchronizer and a transfer that was being accepted.
    int unsigned ring_low_cycles = 0;
    int unsigned core_low_cycles = 0;

    always @(posedge clk) begin
        ring_low_cycles = ring_rst_n ? 0 : ring_low_cycles + 1;
        if (checks_on && ring_low_cycles > 4 && transfer_acknowledge !== 1'b0) begin
            fail("acknowledge not cleared in ring reset");
        end
    end

    always @(posedge ring_clk) begin
        core_low_cycles = core_rst_n ? 0 : core_low_cycles + 1;
        if (checks_on && core_low_cycles > 4 && transfer_request !== 1'b0) begin
            fail("request not cleared in core reset");
        end
    end

    // A set whose four-cycle wait overlapped a ring reset that the core must
    // have seen is replaced by the defaults.
    int unsigned wait_step = 0;
    bit          must_default = 1'b0;
    bit          check_default = 1'b0;
    int unsigned default_loads = 0;

    always @(posedge clk) begin
        if (check_default) begin
            check_default = 1'b0;
            if (cfg_blocks !== BLOCKS_DEFAULT || cfg_scale !== SCALE_DEFAULT) begin
                fail($sformatf("set %0d/%0d accepted across a ring reset", cfg_blocks, cfg_scale));
            end
            default_loads++;
        end

        if (core_rst_n && u_regs.capture) begin
            wait_step    = 0;
            must_default = !ring_rst_n;
        end else if (core_rst_n && u_regs.pending) begin
            wait_step++;
            if (wait_step <= 2 && !ring_rst_n) begin
                must_default = 1'b1;
            end
            if (u_regs.accept && must_default) begin
                check_default = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Handshake measurements
    // ------------------------------------------------------------------------

    realtime last_request_time = 0.0;
    realtime round_trip_min = 1.0e9;
    realtime round_trip_max = 0.0;
    int unsigned round_trips = 0;
    int unsigned transfers = 0;
    bit      measure_round_trip = 1'b0;

    always @(transfer_request) begin
        transfers++;
        if (measure_round_trip && last_request_time > 0.0) begin
            if ($realtime - last_request_time < round_trip_min) begin
                round_trip_min = $realtime - last_request_time;
            end
            if ($realtime - last_request_time > round_trip_max) begin
                round_trip_max = $realtime - last_request_time;
            end
            round_trips++;
        end
        last_request_time = $realtime;
    end

    // ------------------------------------------------------------------------
    // Malformed tile pulses
    // ------------------------------------------------------------------------

    bit malformed_enable = 1'b0;
    int malformed_rate = 40;

    always @(negedge clk) begin
        tile_malformed = malformed_enable && ($urandom % malformed_rate == 0);
    end

    // ------------------------------------------------------------------------
    // Ring master
    // ------------------------------------------------------------------------

    // Inputs change on the falling edge. A change on the rising edge races
    // with the gated clocks of the behavioural clock gate in Verilator.
    task automatic ring_send(input logic write, input logic [15:0] address,
                             input logic [31:0] data);
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_write = write;
        ring_in_addr  = address;
        ring_in_data  = data;
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_in_write = 1'($urandom);
        ring_in_addr  = 16'($urandom);
        ring_in_data  = $urandom;
    endtask

    task automatic ring_write(input logic [15:0] address, input logic [31:0] data);
        ring_send(1'b1, address, data);
    endtask

    task automatic ring_read(input logic [15:0] address, output logic [31:0] data);
        ring_send(1'b0, address, $urandom);
        data = ring_out_data;
    endtask

    task automatic wait_ring(input int cycles);
        repeat (cycles) @(posedge ring_clk);
    endtask

    task automatic write_one_field(input int index);
        if (index % 2 == 0) begin
            ring_write(16'h0401, {$urandom, 5'($urandom)});
        end else begin
            ring_write(16'h0402, {$urandom, 5'($urandom)});
        end
    endtask

    task automatic write_random_config();
        ring_write(16'h0401, {$urandom, 5'(1 + $urandom % 31)});
        ring_write(16'h0402, {$urandom, 5'($urandom)});
    endtask

    // ------------------------------------------------------------------------
    // Agreement after a reset
    // ------------------------------------------------------------------------

    task automatic check_status(input string tag);
        logic [31:0] status;

        ring_read(16'h0403, status);
        if (status !== {16'd0, model_malformed, 8'd0}) begin
            fail($sformatf("%s: STATUS %h, expected %h", tag, status,
                           {16'd0, model_malformed, 8'd0}));
        end
    endtask

    task automatic check_agreement(input string tag);
        logic [31:0] value;

        malformed_enable = 1'b0;
        wait (rst_n && ring_rst_pin_n);
        wait_ring(30);

        if (cfg_blocks !== clamp_blocks(model_blocks) || cfg_scale !== clamp_scale(model_scale)) begin
            fail($sformatf("%s: core copy %0d/%0d, ring copy %0d/%0d", tag, cfg_blocks, cfg_scale,
                           model_blocks, model_scale));
        end
        ring_read(16'h0401, value);
        ring_read(16'h0402, value);
        check_status(tag);

        // transfers still run
        write_random_config();
        wait_ring(12);
        if (cfg_blocks !== clamp_blocks(model_blocks) || cfg_scale !== clamp_scale(model_scale)) begin
            fail($sformatf("%s: new set not taken, core %0d/%0d, ring %0d/%0d", tag, cfg_blocks,
                           cfg_scale, model_blocks, model_scale));
        end
    endtask

    task automatic pulse_ring_reset(input realtime length);
        ring_rst_pin_n = 1'b0;
        #(length);
        ring_rst_pin_n = 1'b1;
    endtask

    task automatic pulse_core_reset(input realtime length);
        rst_n = 1'b0;
        #(length);
        rst_n = 1'b1;
    endtask

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------

    initial begin
        int unsigned seed;
        logic [31:0] value;
        realtime     write_time;
        realtime     latency;
        realtime     latency_min;
        realtime     latency_max;
        logic [4:0]  target;
        int          points;

        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        remember_master();

        // power-up reset of both domains, asserted after the synchronizers
        // have come up so that their outputs fall with an edge
        #(160.0);
        rst_n = 1'b0;
        ring_rst_pin_n = 1'b0;
        #(10.0);
        checks_on = 1'b1;
        #(290.0);
        rst_n = 1'b1;
        ring_rst_pin_n = 1'b1;
        wait_ring(4);

        // register access
        ring_read(16'h0400, value);
        ring_read(16'h0401, value);
        ring_read(16'h0402, value);
        wait_ring(10);
        check_status("after power-up");
        for (int address = 16'h0404; address <= 16'h040F; address++) begin
            ring_write(16'(address), $urandom);
            ring_read(16'(address), value);
        end
        ring_write(16'h0400, 32'hFFFF_FFFF);
        ring_write(16'h0403, 32'hFFFF_FFFF);
        ring_read(16'h0400, value);
        ring_read(16'h0401, value);
        ring_read(16'h0402, value);
        for (int i = 0; i < 8; i++) begin
            ring_write(other_address(i), $urandom);
            ring_read(other_address(i), value);
        end
        ring_read(16'h0401, value);
        ring_read(16'h0402, value);
        $display("register access: %0d beats checked", beats_checked);

        // read in the cycle after a write, back to back
        for (int i = 0; i < 40; i++) begin
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_write = 1'b1;
            ring_in_addr  = (i % 2) ? 16'h0401 : 16'h0402;
            ring_in_data  = $urandom;
            @(negedge ring_clk);
            ring_in_write = 1'b0;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
        end
        $display("read after write: %0d beats checked", beats_checked);

        // random traffic with valid gaps
        malformed_enable = 1'b1;
        for (int i = 0; i < 3000; i++) begin
            @(negedge ring_clk);
            ring_in_valid = ($urandom % 4) != 0;
            ring_in_write = 1'($urandom);
            ring_in_addr  = ($urandom % 2) ? {12'h040, 4'($urandom)} : 16'($urandom);
            ring_in_data  = $urandom;
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
        check_agreement("random traffic");
        $display("random traffic: %0d beats checked, %0d STATUS reads", beats_checked,
                 status_reads);

        // handshake round trip and config latency
        measure_round_trip = 1'b1;
        latency_min = 1.0e9;
        latency_max = 0.0;
        for (int i = 0; i < 200; i++) begin
            #($urandom % 97);
            do begin
                target = 5'($urandom);
            end while (clamp_blocks(target) == cfg_blocks);
            @(negedge ring_clk);
            ring_in_valid = 1'b1;
            ring_in_write = 1'b1;
            ring_in_addr  = 16'h0401;
            ring_in_data  = {27'd0, target};
            @(posedge ring_clk);
            write_time = $realtime;
            @(negedge ring_clk);
            ring_in_valid = 1'b0;
            wait (cfg_blocks == clamp_blocks(target));
            latency = $realtime - write_time;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
        end
        measure_round_trip = 1'b0;
        $display("handshake round trip %0.1f to %0.1f ns (%0.2f to %0.2f ring cycles), %0d measured",
                 round_trip_min, round_trip_max, round_trip_min / RING_PERIOD,
                 round_trip_max / RING_PERIOD, round_trips);
        $display("config latency %0.1f to %0.1f ns (%0.2f to %0.2f ring cycles)",
                 latency_min, latency_max, latency_min / RING_PERIOD, latency_max / RING_PERIOD);

        // STATUS while the core is held in reset
        malformed_enable = 1'b1;
        wait_ring(20);
        rst_n = 1'b0;
        wait_ring(5);
        ring_read(16'h0403, value);
        if (value !== 32'h1) begin
            fail($sformatf("STATUS %h in core reset", value));
        end
        ring_read(16'h0401, value);
        rst_n = 1'b1;
        check_agreement("long core reset");

        // malformed count saturates
        malformed_enable = 1'b1;
        malformed_rate = 2;
        wait_ring(150);
        check_agreement("saturated count");
        if (model_malformed != 8'hFF) begin
            fail("malformed count did not saturate");
        end
        malformed_rate = 40;

        // each reset alone, swept across a transfer
        points = 0;
        for (int kind = 0; kind < 2; kind++) begin
            for (realtime offset = 0.0; offset < 4.5 * RING_PERIOD; offset += 1.7) begin
                malformed_enable = 1'b1;
                for (int i = 0; i < 1 + points % 4; i++) begin
                    write_one_field(i + points / 4);
                end
                wait_ring(8);
                @(transfer_request);
                #(offset);
                if (kind == 0) begin
                    pulse_ring_reset(RESET_MINIMUM);
                    check_agreement($sformatf("ring reset at %0.1f ns", offset));
                end else begin
                    pulse_core_reset(RESET_MINIMUM);
                    check_agreement($sformatf("core reset at %0.1f ns", offset));
                end
                points++;
            end
        end
        $display("single resets: %0d points swept", points);

        // both resets at the minimum length from random starts
        for (int i = 0; i < 300; i++) begin
            realtime core_start;
            realtime ring_start;

            malformed_enable = 1'b1;
            for (int j = 1 + $urandom % 4; j > 0; j--) begin
                write_one_field($urandom);
            end
            #($urandom % 400);
            core_start = $urandom % 4000 / 10.0;
            ring_start = $urandom % 4000 / 10.0;
            fork
                begin
                    #(core_start);
                    pulse_core_reset(RESET_MINIMUM);
                end
                begin
                    #(ring_start);
                    pulse_ring_reset(RESET_MINIMUM);
                end
            join
            check_agreement($sformatf("both resets %0.1f/%0.1f ns", core_start, ring_start));
        end
        $display("both resets: 300 runs");

        // beats during a ring reset are dropped
        ring_rst_pin_n = 1'b0;
        for (int i = 0; i < 8; i++) begin
            ring_write(16'h0401, 32'd5);
        end
        ring_rst_pin_n = 1'b1;
        check_agreement("beats in ring reset");

        $display("%0d ring beats checked, %0d transfers, %0d sets replaced by defaults",
                 beats_checked, transfers, default_loads);
        if (errors == 0) begin
            $display("RING PASS");
        end else begin
            $display("RING FAIL (%0d errors)", errors);
        end
        $finish;
    end

    initial begin
        #(20.0e6);
        $display("RING FAIL (timeout)");
        $finish;
    end

endmodule
