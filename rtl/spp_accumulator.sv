// ============================================================================
// spp_accumulator.sv : block sums in four banks, bin-order drain
// ============================================================================

module spp_accumulator #(
    parameter  int FFT_POINTS = 64,
    localparam int POS_BITS   = $clog2(FFT_POINTS),
    localparam int GATE_BITS  = 10 - POS_BITS
) (
    input  logic                 clk,
    input  logic                 core_rst_n,
    input  logic                 scan_en,
    input  logic                 advance,

    input  logic                 cs_valid,
    input  logic [POS_BITS-1:0]  cs_pos,
    input  logic [GATE_BITS-1:0] cs_gate,
    input  logic                 cs_first,
    input  logic                 cs_last,
    input  logic [4:0]           cs_blocks,
    input  logic [27:0]          cs_ph,
    input  logic [27:0]          cs_pv,
    input  logic [27:0]          cs_cr,
    input  logic [27:0]          cs_ci,
    input  logic [3:0]           cs_saturated,

    output logic                 acc0_enable,
    output logic                 acc0_write,
    output logic                 acc0_read,
    output logic [8:0]           acc0_address,
    output logic [63:0]          acc0_write_data,
    output logic [63:0]          acc0_write_mask,
    input  logic [63:0]          acc0_read_data,

    output logic                 acc1_enable,
    output logic                 acc1_write,
    output logic                 acc1_read,
    output logic [8:0]           acc1_address,
    output logic [63:0]          acc1_write_data,
    output logic [63:0]          acc1_write_mask,
    input  logic [63:0]          acc1_read_data,

    output logic                 acc2_enable,
    output logic                 acc2_write,
    output logic                 acc2_read,
    output logic [8:0]           acc2_address,
    output logic [63:0]          acc2_write_data,
    output logic [63:0]          acc2_write_mask,
    input  logic [63:0]          acc2_read_data,

    output logic                 acc3_enable,
    output logic                 acc3_write,
    output logic                 acc3_read,
    output logic [8:0]           acc3_address,
    output logic [63:0]          acc3_write_data,
    output logic [63:0]          acc3_write_mask,
    input  logic [63:0]          acc3_read_data,

    output logic                 acc_valid,
    output logic [31:0]          acc_sh,
    output logic [31:0]          acc_sv,
    output logic [31:0]          acc_cr,
    output logic [31:0]          acc_ci,
    output logic [4:0]           acc_blocks,
    output logic                 acc_end
);

    localparam logic [POS_BITS-1:0]  LAST_POS  = POS_BITS'(FFT_POINTS - 1);
    localparam logic [GATE_BITS-1:0] LAST_GATE = '1;
    localparam logic [31:0]          POWER_SENTINEL = 32'hffff_ffff;
    localparam logic [31:0]          CROSS_SENTINEL = 32'h8000_0000;

    function automatic logic [POS_BITS-1:0] bit_reverse(input logic [POS_BITS-1:0] value);
        for (int i = 0; i < POS_BITS; i++) begin
            bit_reverse[i] = value[POS_BITS-1-i];
        end
    endfunction

    logic step_clk;

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // ------------------------------------------------------------------------
    // Product pipeline
    // ------------------------------------------------------------------------

    logic                 product1_valid;
    logic                 product1_clk;
    logic [27:0]          product1_ph;
    logic [27:0]          product1_pv;
    logic [27:0]          product1_cr;
    logic [27:0]          product1_ci;
    logic [3:0]           product1_saturated;
    logic                 product1_first;
    logic [POS_BITS-1:0]  product1_pos;
    logic [GATE_BITS-1:0] product1_gate;

    logic                 product2_valid;
    logic                 product2_clk;
    logic [27:0]          product2_ph;
    logic [27:0]          product2_pv;
    logic [27:0]          product2_cr;
    logic [27:0]          product2_ci;
    logic [3:0]           product2_saturated;
    logic                 product2_first;
    logic [POS_BITS-1:0]  product2_pos;
    logic [GATE_BITS-1:0] product2_gate;

    spp_clock_gate u_product1_gate (
        .clk         (clk),
        .enable      (advance & cs_valid),
        .test_enable (scan_en),
        .gated_clk   (product1_clk)
    );

    always_ff @(posedge product1_clk) begin
        product1_ph        <= cs_ph;
        product1_pv        <= cs_pv;
        product1_cr        <= cs_cr;
        product1_ci        <= cs_ci;
        product1_saturated <= cs_saturated;
        product1_first     <= cs_first;
        product1_pos       <= cs_pos;
        product1_gate      <= cs_gate;
    end

    spp_clock_gate u_product2_gate (
        .clk         (clk),
        .enable      (advance & product1_valid),
        .test_enable (scan_en),
        .gated_clk   (product2_clk)
    );

    always_ff @(posedge product2_clk) begin
        product2_ph        <= product1_ph;
        product2_pv        <= product1_pv;
        product2_cr        <= product1_cr;
        product2_ci        <= product1_ci;
        product2_saturated <= product1_saturated;
        product2_first     <= product1_first;
        product2_pos       <= product1_pos;
        product2_gate      <= product1_gate;
    end

    // ------------------------------------------------------------------------
    // Drain sequencer
    // ------------------------------------------------------------------------

    // The drain of a gate starts on the step after its last V product of the
    // last block and reads one bin per step in natural order, so it ends
    // before the next gate's V products arrive 64 steps later.
    logic                 drain_start;
    logic                 drain_active;
    logic [POS_BITS-1:0]  drain_count;
    logic [POS_BITS-1:0]  drain_position;
    logic                 drain_pair;
    logic                 drain_end;
    logic [GATE_BITS-1:0] drain_gate;
    logic                 drain_tag_clk;

    assign drain_start    = cs_valid & cs_last & (cs_pos == LAST_POS);
    assign drain_position = bit_reverse(drain_count);
    assign drain_pair     = drain_position[1];
    assign drain_end      = (drain_gate == LAST_GATE) & (drain_count == LAST_POS);

    spp_clock_gate u_drain_tag_gate (
        .clk         (clk),
        .enable      (advance & drain_start),
        .test_enable (scan_en),
        .gated_clk   (drain_tag_clk)
    );

    always_ff @(posedge drain_tag_clk) begin
        drain_gate <= cs_gate;
        acc_blocks <= cs_blocks;
    end

    logic drain1_valid;
    logic drain1_pair;
    logic drain1_end;
    logic drain2_valid;
    logic drain2_pair;
    logic drain2_end;

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product1_valid <= 1'b0;
            product2_valid <= 1'b0;
            drain_active   <= 1'b0;
            drain_count    <= '0;
            drain1_valid   <= 1'b0;
            drain1_pair    <= 1'b0;
            drain1_end     <= 1'b0;
            drain2_valid   <= 1'b0;
            drain2_pair    <= 1'b0;
            drain2_end     <= 1'b0;
            acc_valid      <= 1'b0;
            acc_end        <= 1'b0;
        end else begin
            product1_valid <= cs_valid;
            product2_valid <= product1_valid;

            if (drain_start) begin
                drain_active <= 1'b1;
                drain_count  <= '0;
            end else if (drain_active) begin
                drain_active <= (drain_count != LAST_POS);
                drain_count  <= drain_count + 1'b1;
            end

            drain1_valid   <= drain_active;
            drain1_pair    <= drain_pair;
            drain1_end     <= drain_active & drain_end;
            drain2_valid   <= drain1_valid;
            drain2_pair    <= drain1_pair;
            drain2_end     <= drain1_end;
            acc_valid      <= drain2_valid;
            acc_end        <= drain2_end;
        end
    end

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------

    // Pair A (0) is acc0 and acc1, pair B (1) is acc2 and acc3. A bin at position s
    // of gate g lies in pair s[1] at address {g, s[POS_BITS-1:2], s[0]}.
    logic       accumulate_read;
    logic [8:0] read_address;
    logic [8:0] drain_address;
    logic [8:0] write_address;
    logic       write_pair;

    assign accumulate_read = cs_valid & ~cs_first;
    assign read_address    = {cs_gate, cs_pos[POS_BITS-1:2], cs_pos[0]};
    assign drain_address   = {drain_gate, drain_position[POS_BITS-1:2], drain_position[0]};
    assign write_address   = {product2_gate, product2_pos[POS_BITS-1:2], product2_pos[0]};
    assign write_pair      = product2_pos[1];

    logic [1:0]   accumulate_request;
    logic [1:0]   drain_request;
    logic [1:0]   read_request;
    logic [1:0]   write_request;
    logic [1:0]   bank_enable;
    logic [1:0]   bank_read;
    logic [1:0]   bank_write;
    logic [8:0]   bank_address [2];
    logic [127:0] bank_read_data [2];
    logic [127:0] pair_old_sums [2];
    logic [127:0] pair_hold_sums [2];
    logic [127:0] pair_save_sums [2];
    logic [1:0]   read_pending;
    logic [1:0]   last_read;
    logic [1:0]   use_save;
    logic [1:0]   use_save_next;
    logic         write_pair_next;
    logic         write_first_next;
    logic [3:0]   write_select;

    assign bank_read_data[0] = {acc1_read_data, acc0_read_data};
    assign bank_read_data[1] = {acc3_read_data, acc2_read_data};

    for (genvar pair = 0; pair < 2; pair++) begin : g_pair

        assign accumulate_request[pair] = accumulate_read & (cs_pos[1] == 1'(pair));
        assign drain_request[pair]      = drain_active & (drain_pair == 1'(pair));
        assign read_request[pair]       = accumulate_request[pair] | drain_request[pair];
        assign write_request[pair]      = product2_valid & (write_pair == 1'(pair));

        assign bank_enable[pair]  = advance & (read_request[pair] | write_request[pair]);
        assign bank_read[pair]    = advance & read_request[pair];
        assign bank_write[pair]   = advance & write_request[pair];
        assign bank_address[pair] = write_request[pair] ? write_address : (drain_request[pair] ? drain_address : read_address);

        // Two reads of one pair can be in flight, so the older one moves to
        // the save register when the newer one is captured.
        logic         hold_clk;
        logic [127:0] hold_sums;
        logic [127:0] save_sums;

        spp_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (read_pending[pair]),
            .test_enable (scan_en),
            .gated_clk   (hold_clk)
        );

        always_ff @(posedge hold_clk) begin
            hold_sums <= bank_read_data[pair];
            save_sums <= hold_sums;
        end

        assign pair_old_sums[pair] = use_save[pair] ? save_sums : hold_sums;
        assign pair_hold_sums[pair] = hold_sums;
        assign pair_save_sums[pair] = save_sums;

`ifndef SYNTHESIS
        bank_single_access : assert property (
            @(posedge clk) disable iff (!core_rst_n)
            !advance || (32'(accumulate_request[pair]) + 32'(drain_request[pair]) + 32'(write_request[pair]) <= 1)
        );
`endif

    end

    // The read two steps ago is still in the hold register unless the same
    // pair was read on the last step and that data has been captured, which
    // is the case from the second cycle of a stall after that step on. The
    // write path takes its old sums through a registered one-hot select of
    // {save B, hold B, save A, hold A}, all zero for a first block, to keep
    // A_DIN one adder away from a flop.
    assign use_save_next    = advance ? 2'b00 : last_read;
    assign write_pair_next  = (advance & product1_valid) ? product1_pos[1] : write_pair;
    assign write_first_next = (advance & product1_valid) ? product1_first : product2_first;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pending <= '0;
            use_save     <= '0;
            write_select <= '0;
        end else begin
            read_pending <= bank_read;
            use_save     <= use_save_next;
            write_select <= {4{~write_first_next}} & {write_pair_next & use_save_next[1], write_pair_next & ~use_save_next[1],
                                                      ~write_pair_next & use_save_next[0], ~write_pair_next & ~use_save_next[0]};
        end
    end

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            last_read <= '0;
        end else begin
            last_read <= read_request;
        end
    end

    // ------------------------------------------------------------------------
    // Sums read two steps ago
    // ------------------------------------------------------------------------

    logic [127:0] old_sums;
    logic [31:0]  old_sh;
    logic [31:0]  old_sv;
    logic [31:0]  old_cr;
    logic [31:0]  old_ci;
    logic [127:0] drained_sums;

    assign old_sums     = ({128{write_select[0]}} & pair_hold_sums[0])
                        | ({128{write_select[1]}} & pair_save_sums[0])
                        | ({128{write_select[2]}} & pair_hold_sums[1])
                        | ({128{write_select[3]}} & pair_save_sums[1]);
    assign old_sh       = old_sums[31:0];
    assign old_sv       = old_sums[63:32];
    assign old_cr       = old_sums[95:64];
    assign old_ci       = old_sums[127:96];
    assign drained_sums = pair_old_sums[drain2_pair];

`ifndef SYNTHESIS
    consumer_single : assert property (
        @(posedge clk) disable iff (!core_rst_n)
        !advance || !(product2_valid && drain2_valid)
    );
`endif

    // ------------------------------------------------------------------------
    // Accumulate
    // ------------------------------------------------------------------------

    logic [31:0] new_sh;
    logic [31:0] new_sv;
    logic [31:0] new_cr;
    logic [31:0] new_ci;
    logic        hold_sh;
    logic        hold_sv;
    logic        hold_cr;
    logic        hold_ci;

    assign hold_sh = product2_saturated[0] | (old_sh == POWER_SENTINEL);
    assign hold_sv = product2_saturated[1] | (old_sv == POWER_SENTINEL);
    assign hold_cr = product2_saturated[2] | (old_cr == CROSS_SENTINEL);
    assign hold_ci = product2_saturated[3] | (old_ci == CROSS_SENTINEL);

    assign new_sh = hold_sh ? POWER_SENTINEL : old_sh + {4'd0, product2_ph};
    assign new_sv = hold_sv ? POWER_SENTINEL : old_sv + {4'd0, product2_pv};
    assign new_cr = hold_cr ? CROSS_SENTINEL : old_cr + {{4{product2_cr[27]}}, product2_cr};
    assign new_ci = hold_ci ? CROSS_SENTINEL : old_ci + {{4{product2_ci[27]}}, product2_ci};

    // ------------------------------------------------------------------------
    // Drained bin
    // ------------------------------------------------------------------------

    logic output_clk;

    spp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance & drain2_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        acc_sh <= drained_sums[31:0];
        acc_sv <= drained_sums[63:32];
        acc_cr <= drained_sums[95:64];
        acc_ci <= drained_sums[127:96];
    end

    // ------------------------------------------------------------------------
    // Bank ports
    // ------------------------------------------------------------------------

    assign acc0_enable     = bank_enable[0];
    assign acc0_write      = bank_write[0];
    assign acc0_read       = bank_read[0];
    assign acc0_address    = bank_address[0];
    assign acc0_write_data = {new_sv, new_sh};
    assign acc0_write_mask = '1;

    assign acc1_enable     = bank_enable[0];
    assign acc1_write      = bank_write[0];
    assign acc1_read       = bank_read[0];
    assign acc1_address    = bank_address[0];
    assign acc1_write_data = {new_ci, new_cr};
    assign acc1_write_mask = '1;

    assign acc2_enable     = bank_enable[1];
    assign acc2_write      = bank_write[1];
    assign acc2_read       = bank_read[1];
    assign acc2_address    = bank_address[1];
    assign acc2_write_data = {new_sv, new_sh};
    assign acc2_write_mask = '1;

    assign acc3_enable     = bank_enable[1];
    assign acc3_write      = bank_write[1];
    assign acc3_read       = bank_read[1];
    assign acc3_address    = bank_address[1];
    assign acc3_write_data = {new_ci, new_cr};
    assign acc3_write_mask = '1;

endmodule
