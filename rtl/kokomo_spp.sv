// ============================================================================
// kokomo_spp.sv : Kokomo-SPP top level
// ============================================================================

module kokomo_spp #(
    parameter int FFT_POINTS = 32
) (
    input  logic         clk,
    input  logic         rst_n,

    input  logic [63:0]  s_tile_tdata,
    input  logic         s_tile_tvalid,
    output logic         s_tile_tready,
    input  logic         s_tile_tlast,
    input  logic         s_tile_tuser,

    output logic [31:0]  m_result_tdata,
    output logic         m_result_tvalid,
    input  logic         m_result_tready,
    output logic         m_result_tlast,

    input  logic         scan_en,
    input  logic         scan_mode,
    input  logic [3:0]   scan_in,
    output logic [3:0]   scan_out,

    input  logic [127:0] pt_in_data,
    input  logic         pt_in_valid,
    input  logic         pt_in_sop,
    input  logic         pt_in_eop,

    output logic [127:0] pt_out_data,
    output logic         pt_out_valid,
    output logic         pt_out_sop,
    output logic         pt_out_eop,

    input  logic         ring_clk,
    input  logic         ring_rst_n,
    input  logic         ring_in_valid,
    input  logic         ring_in_write,
    input  logic [15:0]  ring_in_addr,
    input  logic [31:0]  ring_in_data,
    output logic         ring_out_valid,
    output logic         ring_out_write,
    output logic [15:0]  ring_out_addr,
    output logic [31:0]  ring_out_data
);

    localparam int PULSE_BITS = $clog2(FFT_POINTS);
    localparam int GATE_BITS  = $clog2(1024 / FFT_POINTS);
    localparam int DATA_BITS  = 16 + PULSE_BITS;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic core_rst_pin_n;
    logic core_rst_sync_n;
    logic core_rst_n;
    logic ring_rst_pin_n;
    logic ring_rst_sync_n;
    logic ring_node_rst_n;

    // scan_mode holds every flop's clear inactive, the synchronizers' own
    // flops included, since they sit in the scan chains: the chains then
    // shift whatever rst_n and ring_rst_n do. With scan_mode low the pins
    // clear the synchronizers as before.
    assign core_rst_pin_n = rst_n | scan_mode;
    assign ring_rst_pin_n = ring_rst_n | scan_mode;

    spp_sync u_core_reset_sync (
        .clk   (clk),
        .rst_n (core_rst_pin_n),
        .d     (1'b1),
        .q     (core_rst_sync_n)
    );

    spp_sync u_ring_reset_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_pin_n),
        .d     (1'b1),
        .q     (ring_rst_sync_n)
    );

    assign core_rst_n      = core_rst_sync_n | scan_mode;
    assign ring_node_rst_n = ring_rst_sync_n | scan_mode;

    // Clock gates open during reset, so that registers behind them see the
    // reset from any power-up state in simulation and at gate level.
    logic core_gate_open;
    logic ring_gate_open;

    assign core_gate_open = scan_en | ~core_rst_n;
    assign ring_gate_open = scan_en | ~ring_node_rst_n;

    // scan chains are stitched after synthesis
    assign scan_out = 4'b0000;

    // ------------------------------------------------------------------------
    // Nets between units
    // ------------------------------------------------------------------------

    logic                  queue_room;
    logic                  pair_issued;
    logic                  tile_done;
    logic                  tile_valid;
    logic                  tile_header;
    logic [PULSE_BITS-1:0] tile_pulse;
    logic [63:0]           tile_data;
    logic                  tile_malformed;

    logic                  rotated_valid;
    logic [31:0]           rotated_h;
    logic [31:0]           rotated_v;

    logic                  advance;
    logic                  result_room;
    logic [4:0]            cfg_blocks;
    logic [4:0]            cfg_scale;

    logic                  ct_valid;
    logic [31:0]           ct_sample;
    logic                  ct_pol;
    logic [PULSE_BITS-1:0] ct_pulse;
    logic [GATE_BITS-1:0]  ct_gate;
    logic                  ct_first;
    logic                  ct_last;
    logic [4:0]            ct_blocks;
    logic [4:0]            ct_scale;

    logic                  fft_valid;
    logic [DATA_BITS-1:0]  fft_re;
    logic [DATA_BITS-1:0]  fft_im;
    logic [PULSE_BITS-1:0] fft_pos;
    logic                  fft_pol;
    logic [GATE_BITS-1:0]  fft_gate;
    logic                  fft_first;
    logic                  fft_last;
    logic [4:0]            fft_blocks;
    logic [4:0]            fft_scale;

    logic                  cs_valid;
    logic [PULSE_BITS-1:0] cs_pos;
    logic [GATE_BITS-1:0]  cs_gate;
    logic                  cs_first;
    logic                  cs_last;
    logic [4:0]            cs_blocks;
    logic [27:0]           cs_ph;
    logic [27:0]           cs_pv;
    logic [27:0]           cs_cr;
    logic [27:0]           cs_ci;
    logic [3:0]            cs_saturated;

    logic                  acc_valid;
    logic [31:0]           acc_sh;
    logic [31:0]           acc_sv;
    logic [31:0]           acc_cr;
    logic [31:0]           acc_ci;
    logic [4:0]            acc_blocks;
    logic                  acc_end;

    logic                  mom_valid;
    logic [31:0]           mom_word;
    logic                  mom_end;

    logic                  transfer_request;
    logic [4:0]            transfer_blocks;
    logic [4:0]            transfer_scale;
    logic                  transfer_acknowledge;
    logic [7:0]            transfer_malformed;

    // SRAM ports
    logic                         ct_h_enable;
    logic                         ct_h_write;
    logic                         ct_h_read;
    logic [8:0]                   ct_h_address;
    logic [63:0]                  ct_h_write_data;
    logic [63:0]                  ct_h_write_mask;
    logic [63:0]                  ct_h_read_data;

    logic                         ct_v_enable;
    logic                         ct_v_write;
    logic                         ct_v_read;
    logic [8:0]                   ct_v_address;
    logic [63:0]                  ct_v_write_data;
    logic [63:0]                  ct_v_write_mask;
    logic [63:0]                  ct_v_read_data;

    logic                         spec_enable;
    logic                         spec_write;
    logic                         spec_read;
    logic [PULSE_BITS-1:0]        spec_address;
    logic [63:0]                  spec_write_data;
    logic [63:0]                  spec_write_mask;
    logic [63:0]                  spec_read_data;

    logic                         acc0_enable;
    logic                         acc0_write;
    logic                         acc0_read;
    logic [8:0]                   acc0_address;
    logic [63:0]                  acc0_write_data;
    logic [63:0]                  acc0_write_mask;
    logic [63:0]                  acc0_read_data;

    logic                         acc1_enable;
    logic                         acc1_write;
    logic                         acc1_read;
    logic [8:0]                   acc1_address;
    logic [63:0]                  acc1_write_data;
    logic [63:0]                  acc1_write_mask;
    logic [63:0]                  acc1_read_data;

    logic                         acc2_enable;
    logic                         acc2_write;
    logic                         acc2_read;
    logic [8:0]                   acc2_address;
    logic [63:0]                  acc2_write_data;
    logic [63:0]                  acc2_write_mask;
    logic [63:0]                  acc2_read_data;

    logic                         acc3_enable;
    logic                         acc3_write;
    logic                         acc3_read;
    logic [8:0]                   acc3_address;
    logic [63:0]                  acc3_write_data;
    logic [63:0]                  acc3_write_mask;
    logic [63:0]                  acc3_read_data;

    // ------------------------------------------------------------------------
    // Front end
    // ------------------------------------------------------------------------

    spp_tile_in #(
        .FFT_POINTS (FFT_POINTS)
    ) u_tile_in (
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .scan_en        (core_gate_open),
        .s_tile_tdata   (s_tile_tdata),
        .s_tile_tvalid  (s_tile_tvalid),
        .s_tile_tready  (s_tile_tready),
        .s_tile_tlast   (s_tile_tlast),
        .s_tile_tuser   (s_tile_tuser),
        .tile_malformed (tile_malformed),
        .queue_room     (queue_room),
        .pair_issued    (pair_issued),
        .tile_done      (tile_done),
        .tile_valid     (tile_valid),
        .tile_header    (tile_header),
        .tile_pulse     (tile_pulse),
        .tile_data      (tile_data)
    );

    spp_recohere #(
        .FFT_POINTS (FFT_POINTS)
    ) u_recohere (
        .clk           (clk),
        .core_rst_n    (core_rst_n),
        .scan_en       (core_gate_open),
        .tile_valid    (tile_valid),
        .tile_header   (tile_header),
        .tile_pulse    (tile_pulse),
        .tile_data     (tile_data),
        .rotated_valid (rotated_valid),
        .rotated_h     (rotated_h),
        .rotated_v     (rotated_v)
    );

    spp_corner_turn #(
        .FFT_POINTS (FFT_POINTS)
    ) u_corner_turn (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (core_gate_open),
        .pair_issued     (pair_issued),
        .tile_done       (tile_done),
        .queue_room      (queue_room),
        .rotated_valid   (rotated_valid),
        .rotated_h       (rotated_h),
        .rotated_v       (rotated_v),
        .result_room     (result_room),
        .cfg_blocks      (cfg_blocks),
        .cfg_scale       (cfg_scale),
        .advance         (advance),
        .ct_valid        (ct_valid),
        .ct_sample       (ct_sample),
        .ct_pol          (ct_pol),
        .ct_pulse        (ct_pulse),
        .ct_gate         (ct_gate),
        .ct_first        (ct_first),
        .ct_last         (ct_last),
        .ct_blocks       (ct_blocks),
        .ct_scale        (ct_scale),
        .ct_h_enable     (ct_h_enable),
        .ct_h_write      (ct_h_write),
        .ct_h_read       (ct_h_read),
        .ct_h_address    (ct_h_address),
        .ct_h_write_data (ct_h_write_data),
        .ct_h_write_mask (ct_h_write_mask),
        .ct_h_read_data  (ct_h_read_data),
        .ct_v_enable     (ct_v_enable),
        .ct_v_write      (ct_v_write),
        .ct_v_read       (ct_v_read),
        .ct_v_address    (ct_v_address),
        .ct_v_write_data (ct_v_write_data),
        .ct_v_write_mask (ct_v_write_mask),
        .ct_v_read_data  (ct_v_read_data)
    );

    spp_sram_512x64 u_ct_h (
        .clk        (clk),
        .enable     (ct_h_enable),
        .write      (ct_h_write),
        .read       (ct_h_read),
        .address    (ct_h_address),
        .write_data (ct_h_write_data),
        .write_mask (ct_h_write_mask),
        .read_data  (ct_h_read_data)
    );

    spp_sram_512x64 u_ct_v (
        .clk        (clk),
        .enable     (ct_v_enable),
        .write      (ct_v_write),
        .read       (ct_v_read),
        .address    (ct_v_address),
        .write_data (ct_v_write_data),
        .write_mask (ct_v_write_mask),
        .read_data  (ct_v_read_data)
    );

    // ------------------------------------------------------------------------
    // Back end
    // ------------------------------------------------------------------------

    spp_fft #(
        .FFT_POINTS (FFT_POINTS)
    ) u_fft (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (core_gate_open),
        .advance    (advance),
        .ct_valid   (ct_valid),
        .ct_sample  (ct_sample),
        .ct_pol     (ct_pol),
        .ct_pulse   (ct_pulse),
        .ct_gate    (ct_gate),
        .ct_first   (ct_first),
        .ct_last    (ct_last),
        .ct_blocks  (ct_blocks),
        .ct_scale   (ct_scale),
        .fft_valid  (fft_valid),
        .fft_re     (fft_re),
        .fft_im     (fft_im),
        .fft_pos    (fft_pos),
        .fft_pol    (fft_pol),
        .fft_gate   (fft_gate),
        .fft_first  (fft_first),
        .fft_last   (fft_last),
        .fft_blocks (fft_blocks),
        .fft_scale  (fft_scale)
    );

    spp_cross_spectral #(
        .FFT_POINTS (FFT_POINTS)
    ) u_cross_spectral (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (core_gate_open),
        .advance         (advance),
        .fft_valid       (fft_valid),
        .fft_re          (fft_re),
        .fft_im          (fft_im),
        .fft_pos         (fft_pos),
        .fft_pol         (fft_pol),
        .fft_gate        (fft_gate),
        .fft_first       (fft_first),
        .fft_last        (fft_last),
        .fft_blocks      (fft_blocks),
        .fft_scale       (fft_scale),
        .spec_enable     (spec_enable),
        .spec_write      (spec_write),
        .spec_read       (spec_read),
        .spec_address    (spec_address),
        .spec_write_data (spec_write_data),
        .spec_write_mask (spec_write_mask),
        .spec_read_data  (spec_read_data),
        .cs_valid        (cs_valid),
        .cs_pos          (cs_pos),
        .cs_gate         (cs_gate),
        .cs_first        (cs_first),
        .cs_last         (cs_last),
        .cs_blocks       (cs_blocks),
        .cs_ph           (cs_ph),
        .cs_pv           (cs_pv),
        .cs_cr           (cs_cr),
        .cs_ci           (cs_ci),
        .cs_saturated    (cs_saturated)
    );

    spp_sram_64x64 u_spectrum (
        .clk        (clk),
        .enable     (spec_enable),
        .write      (spec_write),
        .read       (spec_read),
        .address    (spec_address),
        .write_data (spec_write_data),
        .write_mask (spec_write_mask),
        .read_data  (spec_read_data)
    );

    spp_accumulator #(
        .FFT_POINTS (FFT_POINTS)
    ) u_accumulator (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (core_gate_open),
        .advance         (advance),
        .cs_valid        (cs_valid),
        .cs_pos          (cs_pos),
        .cs_gate         (cs_gate),
        .cs_first        (cs_first),
        .cs_last         (cs_last),
        .cs_blocks       (cs_blocks),
        .cs_ph           (cs_ph),
        .cs_pv           (cs_pv),
        .cs_cr           (cs_cr),
        .cs_ci           (cs_ci),
        .cs_saturated    (cs_saturated),
        .acc0_enable     (acc0_enable),
        .acc0_write      (acc0_write),
        .acc0_read       (acc0_read),
        .acc0_address    (acc0_address),
        .acc0_write_data (acc0_write_data),
        .acc0_write_mask (acc0_write_mask),
        .acc0_read_data  (acc0_read_data),
        .acc1_enable     (acc1_enable),
        .acc1_write      (acc1_write),
        .acc1_read       (acc1_read),
        .acc1_address    (acc1_address),
        .acc1_write_data (acc1_write_data),
        .acc1_write_mask (acc1_write_mask),
        .acc1_read_data  (acc1_read_data),
        .acc2_enable     (acc2_enable),
        .acc2_write      (acc2_write),
        .acc2_read       (acc2_read),
        .acc2_address    (acc2_address),
        .acc2_write_data (acc2_write_data),
        .acc2_write_mask (acc2_write_mask),
        .acc2_read_data  (acc2_read_data),
        .acc3_enable     (acc3_enable),
        .acc3_write      (acc3_write),
        .acc3_read       (acc3_read),
        .acc3_address    (acc3_address),
        .acc3_write_data (acc3_write_data),
        .acc3_write_mask (acc3_write_mask),
        .acc3_read_data  (acc3_read_data),
        .acc_valid       (acc_valid),
        .acc_sh          (acc_sh),
        .acc_sv          (acc_sv),
        .acc_cr          (acc_cr),
        .acc_ci          (acc_ci),
        .acc_blocks      (acc_blocks),
        .acc_end         (acc_end)
    );

    spp_sram_512x64 u_acc0 (
        .clk        (clk),
        .enable     (acc0_enable),
        .write      (acc0_write),
        .read       (acc0_read),
        .address    (acc0_address),
        .write_data (acc0_write_data),
        .write_mask (acc0_write_mask),
        .read_data  (acc0_read_data)
    );

    spp_sram_512x64 u_acc1 (
        .clk        (clk),
        .enable     (acc1_enable),
        .write      (acc1_write),
        .read       (acc1_read),
        .address    (acc1_address),
        .write_data (acc1_write_data),
        .write_mask (acc1_write_mask),
        .read_data  (acc1_read_data)
    );

    spp_sram_512x64 u_acc2 (
        .clk        (clk),
        .enable     (acc2_enable),
        .write      (acc2_write),
        .read       (acc2_read),
        .address    (acc2_address),
        .write_data (acc2_write_data),
        .write_mask (acc2_write_mask),
        .read_data  (acc2_read_data)
    );

    spp_sram_512x64 u_acc3 (
        .clk        (clk),
        .enable     (acc3_enable),
        .write      (acc3_write),
        .read       (acc3_read),
        .address    (acc3_address),
        .write_data (acc3_write_data),
        .write_mask (acc3_write_mask),
        .read_data  (acc3_read_data)
    );

    spp_moments u_moments (
        .clk        (clk),
        .core_rst_n (core_rst_n),
        .scan_en    (core_gate_open),
        .advance    (advance),
        .acc_valid  (acc_valid),
        .acc_sh     (acc_sh),
        .acc_sv     (acc_sv),
        .acc_cr     (acc_cr),
        .acc_ci     (acc_ci),
        .acc_blocks (acc_blocks),
        .acc_end    (acc_end),
        .mom_valid  (mom_valid),
        .mom_word   (mom_word),
        .mom_end    (mom_end)
    );

    spp_result_out u_result_out (
        .clk             (clk),
        .core_rst_n      (core_rst_n),
        .scan_en         (core_gate_open),
        .advance         (advance),
        .mom_valid       (mom_valid),
        .mom_word        (mom_word),
        .mom_end         (mom_end),
        .result_room     (result_room),
        .m_result_tdata  (m_result_tdata),
        .m_result_tvalid (m_result_tvalid),
        .m_result_tlast  (m_result_tlast),
        .m_result_tready (m_result_tready)
    );

    // ------------------------------------------------------------------------
    // Pass-through
    // ------------------------------------------------------------------------

    spp_passthrough u_passthrough (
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
    // Register ring
    // ------------------------------------------------------------------------

    spp_ring_node #(
        .FFT_POINTS (FFT_POINTS)
    ) u_ring_node (
        .ring_clk             (ring_clk),
        .ring_rst_n           (ring_node_rst_n),
        .scan_en              (ring_gate_open),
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
        .scan_en              (core_gate_open),
        .ring_rst_n           (ring_node_rst_n),
        .transfer_request     (transfer_request),
        .transfer_blocks      (transfer_blocks),
        .transfer_scale       (transfer_scale),
        .transfer_acknowledge (transfer_acknowledge),
        .transfer_malformed   (transfer_malformed),
        .tile_malformed       (tile_malformed),
        .cfg_blocks           (cfg_blocks),
        .cfg_scale            (cfg_scale)
    );

endmodule
