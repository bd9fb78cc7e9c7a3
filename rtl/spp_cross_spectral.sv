// ============================================================================
// spp_cross_spectral.sv : H spectrum store and narrowed cross products
// ============================================================================

module spp_cross_spectral #(
    parameter  int FFT_POINTS    = 64,
    localparam int POS_BITS      = $clog2(FFT_POINTS),
    localparam int GATE_BITS     = 10 - POS_BITS,
    localparam int DATA_BITS     = 16 + POS_BITS,
    localparam int LOW_BITS      = DATA_BITS / 2,
    localparam int HIGH_BITS     = DATA_BITS - LOW_BITS,
    localparam int PARTIAL_BITS  = DATA_BITS + LOW_BITS + 2,
    localparam int SQUARE_BITS   = 2 * LOW_BITS + 2,
    localparam int PRODUCT_BITS  = 2 * DATA_BITS + 2
) (
    input  logic                        clk,
    input  logic                        core_rst_n,
    input  logic                        scan_en,
    input  logic                        advance,

    input  logic                        fft_valid,
    input  logic signed [DATA_BITS-1:0] fft_re,
    input  logic signed [DATA_BITS-1:0] fft_im,
    input  logic [POS_BITS-1:0]         fft_pos,
    input  logic                        fft_pol,
    input  logic [GATE_BITS-1:0]        fft_gate,
    input  logic                        fft_first,
    input  logic                        fft_last,
    input  logic [4:0]                  fft_blocks,
    input  logic [4:0]                  fft_scale,

    output logic                        spec_enable,
    output logic                        spec_write,
    output logic                        spec_read,
    output logic [POS_BITS-1:0]         spec_address,
    output logic [63:0]                 spec_write_data,
    output logic [63:0]                 spec_write_mask,
    input  logic [63:0]                 spec_read_data,

    output logic                        cs_valid,
    output logic [POS_BITS-1:0]         cs_pos,
    output logic [GATE_BITS-1:0]        cs_gate,
    output logic                        cs_first,
    output logic                        cs_last,
    output logic [4:0]                  cs_blocks,
    output logic [27:0]                 cs_ph,
    output logic [27:0]                 cs_pv,
    output logic signed [27:0]          cs_cr,
    output logic signed [27:0]          cs_ci,
    output logic [3:0]                  cs_saturated
);

    localparam logic [4:0] SCALE_MAX = 5'd16;

    localparam logic [27:0] POWER_MAX = 28'hfff_ffff;
    localparam logic [27:0] CROSS_MAX = 28'h7ff_ffff;
    localparam logic [27:0] CROSS_MIN = 28'h800_0001;

    // Round-up bit of rne(value, shift) for shifts of 0 to 16
    function automatic logic round_up(
        input logic signed [PRODUCT_BITS-1:0] value,
        input logic [4:0]                     shift
    );
        logic [16:0] quotient;
        logic [15:0] mask;
        logic [15:0] half;
        logic [15:0] remainder;

        quotient  = value[16:0] >> shift;
        mask      = 16'(~(17'h1ffff << shift));
        half      = mask ^ (mask >> 1);
        remainder = value[15:0] & mask;
        return (shift != 5'd0) && ((remainder > half) || ((remainder == half) && quotient[0]));
    endfunction

    logic step_clk;

    spp_clock_gate u_step_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (step_clk)
    );

    // ------------------------------------------------------------------------
    // Spectrum store
    // ------------------------------------------------------------------------

    logic h_bin;
    logic v_bin;

    assign h_bin = fft_valid & ~fft_pol;
    assign v_bin = fft_valid & fft_pol;

    assign spec_enable     = advance & fft_valid;
    assign spec_write      = advance & h_bin;
    assign spec_read       = advance & v_bin;
    assign spec_address    = fft_pos;
    assign spec_write_data = 64'({fft_im, fft_re});
    assign spec_write_mask = '1;

    // Read data is captured in the cycle after the read even when advance is
    // low there. The next V bin may be read before this one is used, so the
    // older bin moves to the save register when the newer one is captured.
    logic                        read_pending;
    logic                        last_read;
    logic                        use_save;
    logic                        hold_clk;
    logic signed [DATA_BITS-1:0] hold_re;
    logic signed [DATA_BITS-1:0] hold_im;
    logic signed [DATA_BITS-1:0] save_re;
    logic signed [DATA_BITS-1:0] save_im;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pending <= 1'b0;
            use_save     <= 1'b0;
        end else begin
            read_pending <= advance & v_bin;
            use_save     <= ~advance & last_read;
        end
    end

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            last_read <= 1'b0;
        end else begin
            last_read <= v_bin;
        end
    end

    spp_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
        hold_re <= spec_read_data[DATA_BITS-1:0];
        hold_im <= spec_read_data[2*DATA_BITS-1:DATA_BITS];
        save_re <= hold_re;
        save_im <= hold_im;
    end

    // The bin read two steps ago is in the save register once the bin read
    // on the last step has been captured, which is from the second cycle of
    // a stall after that step on.
    logic signed [DATA_BITS-1:0] h_re;
    logic signed [DATA_BITS-1:0] h_im;

    assign h_re     = use_save ? save_re : hold_re;
    assign h_im     = use_save ? save_im : hold_im;

    // ------------------------------------------------------------------------
    // Valid and position pipeline
    // ------------------------------------------------------------------------

    logic                bin_valid;
    logic                pre_valid;
    logic                operand_valid;
    logic                partial_valid;
    logic                sum_valid;
    logic                round_valid;

    logic [POS_BITS-1:0] bin_pos;
    logic [POS_BITS-1:0] pre_pos;
    logic [POS_BITS-1:0] operand_pos;
    logic [POS_BITS-1:0] partial_pos;
    logic [POS_BITS-1:0] sum_pos;
    logic [POS_BITS-1:0] round_pos;

    always_ff @(posedge step_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            bin_valid     <= 1'b0;
            pre_valid     <= 1'b0;
            operand_valid <= 1'b0;
            partial_valid <= 1'b0;
            sum_valid     <= 1'b0;
            round_valid   <= 1'b0;
            cs_valid      <= 1'b0;
        end else begin
            bin_valid     <= v_bin;
            pre_valid     <= bin_valid;
            operand_valid <= pre_valid;
            partial_valid <= operand_valid;
            sum_valid     <= partial_valid;
            round_valid   <= sum_valid;
            cs_valid      <= round_valid;
        end
    end

    // ------------------------------------------------------------------------
    // V bin and frame tags
    // ------------------------------------------------------------------------

    // The frame tags are not piped with the bins. They are reloaded by every
    // V bin and stay valid for the pipeline depth, which is far less than the
    // 64 steps of H bins before the next V frame.
    logic                        bin_clk;
    logic signed [DATA_BITS-1:0] bin_re;
    logic signed [DATA_BITS-1:0] bin_im;
    logic [4:0]                  frame_scale;

    spp_clock_gate u_bin_gate (
        .clk         (clk),
        .enable      (advance & v_bin),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
    );

    always_ff @(posedge bin_clk) begin
        bin_re      <= fft_re;
        bin_im      <= fft_im;
        bin_pos     <= fft_pos;
        cs_gate     <= fft_gate;
        cs_first    <= fft_first;
        cs_last     <= fft_last;
        cs_blocks   <= fft_blocks;
        frame_scale <= (fft_scale > SCALE_MAX) ? SCALE_MAX : fft_scale;
    end

    // ------------------------------------------------------------------------
    // V pre-adders
    // ------------------------------------------------------------------------

    logic                        pre_clk;
    logic signed [DATA_BITS-1:0] pre_vr;
    logic signed [DATA_BITS-1:0] pre_vi;
    logic signed [DATA_BITS:0]   pre_v_sum;
    logic signed [DATA_BITS:0]   pre_v_difference;

    spp_clock_gate u_pre_gate (
        .clk         (clk),
        .enable      (advance & bin_valid),
        .test_enable (scan_en),
        .gated_clk   (pre_clk)
    );

    always_ff @(posedge pre_clk) begin
        pre_vr           <= bin_re;
        pre_vi           <= bin_im;
        pre_v_sum        <= (DATA_BITS+1)'(bin_re) + (DATA_BITS+1)'(bin_im);
        pre_v_difference <= (DATA_BITS+1)'(bin_re) - (DATA_BITS+1)'(bin_im);
        pre_pos          <= bin_pos;
    end

    // ------------------------------------------------------------------------
    // H operand and pre-adder
    // ------------------------------------------------------------------------

    logic                        operand_clk;
    logic signed [DATA_BITS-1:0] operand_hr;
    logic signed [DATA_BITS-1:0] operand_hi;
    logic signed [DATA_BITS:0]   operand_h_sum;
    logic signed [DATA_BITS-1:0] operand_vr;
    logic signed [DATA_BITS-1:0] operand_vi;
    logic signed [DATA_BITS:0]   operand_v_sum;
    logic signed [DATA_BITS:0]   operand_v_difference;

    spp_clock_gate u_operand_gate (
        .clk         (clk),
        .enable      (advance & pre_valid),
        .test_enable (scan_en),
        .gated_clk   (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
        operand_hr           <= h_re;
        operand_hi           <= h_im;
        operand_h_sum        <= (DATA_BITS+1)'(h_re) + (DATA_BITS+1)'(h_im);
        operand_vr           <= pre_vr;
        operand_vi           <= pre_vi;
        operand_v_sum        <= pre_v_sum;
        operand_v_difference <= pre_v_difference;
        operand_pos          <= pre_pos;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Every operand x splits into a signed high part and an unsigned low
    // part, x = high 2^L + low, and x^2 is high^2 2^2L + high low 2^(L+1)
    // + low^2. The cross products use three multipliers, each split on its
    // second operand:
    //   k1 = (Hr + Hi) Vr, k2 = (Vr + Vi) Hr, k3 = (Vr - Vi) Hi
    //   CR = k1 - k3, CI = k1 - k2
    logic signed [HIGH_BITS-1:0] hr_high;
    logic signed [HIGH_BITS-1:0] hi_high;
    logic signed [HIGH_BITS-1:0] vr_high;
    logic signed [HIGH_BITS-1:0] vi_high;
    logic signed [LOW_BITS:0]    hr_low;
    logic signed [LOW_BITS:0]    hi_low;
    logic signed [LOW_BITS:0]    vr_low;
    logic signed [LOW_BITS:0]    vi_low;

    assign hr_high = operand_hr[DATA_BITS-1:LOW_BITS];
    assign hi_high = operand_hi[DATA_BITS-1:LOW_BITS];
    assign vr_high = operand_vr[DATA_BITS-1:LOW_BITS];
    assign vi_high = operand_vi[DATA_BITS-1:LOW_BITS];
    assign hr_low  = {1'b0, operand_hr[LOW_BITS-1:0]};
    assign hi_low  = {1'b0, operand_hi[LOW_BITS-1:0]};
    assign vr_low  = {1'b0, operand_vr[LOW_BITS-1:0]};
    assign vi_low  = {1'b0, operand_vi[LOW_BITS-1:0]};

    logic                           partial_clk;
    logic signed [SQUARE_BITS-1:0]  partial_hr_high;
    logic signed [SQUARE_BITS-1:0]  partial_hr_middle;
    logic signed [SQUARE_BITS-1:0]  partial_hr_low;
    logic signed [SQUARE_BITS-1:0]  partial_hi_high;
    logic signed [SQUARE_BITS-1:0]  partial_hi_middle;
    logic signed [SQUARE_BITS-1:0]  partial_hi_low;
    logic signed [SQUARE_BITS-1:0]  partial_vr_high;
    logic signed [SQUARE_BITS-1:0]  partial_vr_middle;
    logic signed [SQUARE_BITS-1:0]  partial_vr_low;
    logic signed [SQUARE_BITS-1:0]  partial_vi_high;
    logic signed [SQUARE_BITS-1:0]  partial_vi_middle;
    logic signed [SQUARE_BITS-1:0]  partial_vi_low;
    logic signed [PARTIAL_BITS-1:0] partial_k1_high;
    logic signed [PARTIAL_BITS-1:0] partial_k1_low;
    logic signed [PARTIAL_BITS-1:0] partial_k2_high;
    logic signed [PARTIAL_BITS-1:0] partial_k2_low;
    logic signed [PARTIAL_BITS-1:0] partial_k3_high;
    logic signed [PARTIAL_BITS-1:0] partial_k3_low;

    spp_clock_gate u_partial_gate (
        .clk         (clk),
        .enable      (advance & operand_valid),
        .test_enable (scan_en),
        .gated_clk   (partial_clk)
    );

    always_ff @(posedge partial_clk) begin
        partial_hr_high   <= hr_high * hr_high;
        partial_hr_middle <= hr_high * hr_low;
        partial_hr_low    <= hr_low * hr_low;
        partial_hi_high   <= hi_high * hi_high;
        partial_hi_middle <= hi_high * hi_low;
        partial_hi_low    <= hi_low * hi_low;
        partial_vr_high   <= vr_high * vr_high;
        partial_vr_middle <= vr_high * vr_low;
        partial_vr_low    <= vr_low * vr_low;
        partial_vi_high   <= vi_high * vi_high;
        partial_vi_middle <= vi_high * vi_low;
        partial_vi_low    <= vi_low * vi_low;
        partial_k1_high   <= operand_h_sum * vr_high;
        partial_k1_low    <= operand_h_sum * vr_low;
        partial_k2_high   <= operand_v_sum * hr_high;
        partial_k2_low    <= operand_v_sum * hr_low;
        partial_k3_high   <= operand_v_difference * hi_high;
        partial_k3_low    <= operand_v_difference * hi_low;
        partial_pos     <= operand_pos;
    end

    // ------------------------------------------------------------------------
    // Exact products
    // ------------------------------------------------------------------------

    logic signed [PRODUCT_BITS-1:0] high_hr;
    logic signed [PRODUCT_BITS-1:0] high_hi;
    logic signed [PRODUCT_BITS-1:0] high_vr;
    logic signed [PRODUCT_BITS-1:0] high_vi;
    logic signed [PRODUCT_BITS-1:0] middle_hr;
    logic signed [PRODUCT_BITS-1:0] middle_hi;
    logic signed [PRODUCT_BITS-1:0] middle_vr;
    logic signed [PRODUCT_BITS-1:0] middle_vi;
    logic signed [PRODUCT_BITS-1:0] high_k1;
    logic signed [PRODUCT_BITS-1:0] high_k2;
    logic signed [PRODUCT_BITS-1:0] high_k3;

    assign high_hr   = PRODUCT_BITS'(partial_hr_high) <<< (2 * LOW_BITS);
    assign high_hi   = PRODUCT_BITS'(partial_hi_high) <<< (2 * LOW_BITS);
    assign high_vr   = PRODUCT_BITS'(partial_vr_high) <<< (2 * LOW_BITS);
    assign high_vi   = PRODUCT_BITS'(partial_vi_high) <<< (2 * LOW_BITS);
    assign middle_hr = PRODUCT_BITS'(partial_hr_middle) <<< (LOW_BITS + 1);
    assign middle_hi = PRODUCT_BITS'(partial_hi_middle) <<< (LOW_BITS + 1);
    assign middle_vr = PRODUCT_BITS'(partial_vr_middle) <<< (LOW_BITS + 1);
    assign middle_vi = PRODUCT_BITS'(partial_vi_middle) <<< (LOW_BITS + 1);
    assign high_k1   = PRODUCT_BITS'(partial_k1_high) <<< LOW_BITS;
    assign high_k2   = PRODUCT_BITS'(partial_k2_high) <<< LOW_BITS;
    assign high_k3   = PRODUCT_BITS'(partial_k3_high) <<< LOW_BITS;

    logic                           sum_clk;
    logic signed [PRODUCT_BITS-1:0] sum_ph;
    logic signed [PRODUCT_BITS-1:0] sum_pv;
    logic signed [PRODUCT_BITS-1:0] sum_cr;
    logic signed [PRODUCT_BITS-1:0] sum_ci;

    spp_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (advance & partial_valid),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        sum_ph  <= high_hr + middle_hr + PRODUCT_BITS'(partial_hr_low) + high_hi + middle_hi + PRODUCT_BITS'(partial_hi_low);
        sum_pv  <= high_vr + middle_vr + PRODUCT_BITS'(partial_vr_low) + high_vi + middle_vi + PRODUCT_BITS'(partial_vi_low);
        sum_cr  <= high_k1 + PRODUCT_BITS'(partial_k1_low) - high_k3 - PRODUCT_BITS'(partial_k3_low);
        sum_ci  <= high_k1 + PRODUCT_BITS'(partial_k1_low) - high_k2 - PRODUCT_BITS'(partial_k2_low);
        sum_pos <= partial_pos;
    end

    // ------------------------------------------------------------------------
    // Rounding shift
    // ------------------------------------------------------------------------

    // Only the low 28 bits of each shifted value are kept. The upper bits are
    // reduced to range flags here, so the saturation stage needs no wide
    // increment or compare.
    logic signed [PRODUCT_BITS-1:0] shifted_ph;
    logic signed [PRODUCT_BITS-1:0] shifted_pv;
    logic signed [PRODUCT_BITS-1:0] shifted_cr;
    logic signed [PRODUCT_BITS-1:0] shifted_ci;

    assign shifted_ph = sum_ph >>> frame_scale;
    assign shifted_pv = sum_pv >>> frame_scale;
    assign shifted_cr = sum_cr >>> frame_scale;
    assign shifted_ci = sum_ci >>> frame_scale;

    logic        round_clk;
    logic [27:0] round_ph;
    logic [27:0] round_pv;
    logic [27:0] round_cr;
    logic [27:0] round_ci;
    logic [3:0]  round_up_bits;
    logic        round_ph_over;
    logic        round_pv_over;
    logic        round_cr_sign;
    logic        round_cr_zero;
    logic        round_cr_ones;
    logic        round_ci_sign;
    logic        round_ci_zero;
    logic        round_ci_ones;

    spp_clock_gate u_round_gate (
        .clk         (clk),
        .enable      (advance & sum_valid),
        .test_enable (scan_en),
        .gated_clk   (round_clk)
    );

    always_ff @(posedge round_clk) begin
        round_ph      <= shifted_ph[27:0];
        round_pv      <= shifted_pv[27:0];
        round_cr      <= shifted_cr[27:0];
        round_ci      <= shifted_ci[27:0];
        round_up_bits <= {round_up(sum_ci, frame_scale), round_up(sum_cr, frame_scale),
                          round_up(sum_pv, frame_scale), round_up(sum_ph, frame_scale)};
        round_ph_over <= |shifted_ph[PRODUCT_BITS-1:28];
        round_pv_over <= |shifted_pv[PRODUCT_BITS-1:28];
        round_cr_sign <= shifted_cr[PRODUCT_BITS-1];
        round_cr_zero <= ~|shifted_cr[PRODUCT_BITS-1:27];
        round_cr_ones <= &shifted_cr[PRODUCT_BITS-1:27];
        round_ci_sign <= shifted_ci[PRODUCT_BITS-1];
        round_ci_zero <= ~|shifted_ci[PRODUCT_BITS-1:27];
        round_ci_ones <= &shifted_ci[PRODUCT_BITS-1:27];
        round_pos     <= sum_pos;
    end

    // ------------------------------------------------------------------------
    // Saturation
    // ------------------------------------------------------------------------

    // A cross product clamps high from 2^27 up and low from -2^27 down,
    // counting the round-up bit at the two edges.
    logic ph_clamped;
    logic pv_clamped;
    logic cr_high;
    logic cr_low;
    logic ci_high;
    logic ci_low;

    assign ph_clamped = round_ph_over | (&round_ph & round_up_bits[0]);
    assign pv_clamped = round_pv_over | (&round_pv & round_up_bits[1]);
    assign cr_high    = (~round_cr_sign & ~round_cr_zero) | (round_cr_zero & (&round_cr[26:0]) & round_up_bits[2]);
    assign cr_low     = (round_cr_sign & ~round_cr_ones) | (round_cr_ones & ~(|round_cr[26:0]) & ~round_up_bits[2]);
    assign ci_high    = (~round_ci_sign & ~round_ci_zero) | (round_ci_zero & (&round_ci[26:0]) & round_up_bits[3]);
    assign ci_low     = (round_ci_sign & ~round_ci_ones) | (round_ci_ones & ~(|round_ci[26:0]) & ~round_up_bits[3]);

    logic output_clk;

    spp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (advance & round_valid),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        cs_ph        <= ph_clamped ? POWER_MAX : round_ph + 28'(round_up_bits[0]);
        cs_pv        <= pv_clamped ? POWER_MAX : round_pv + 28'(round_up_bits[1]);
        cs_cr        <= cr_high ? CROSS_MAX : (cr_low ? CROSS_MIN : round_cr + 28'(round_up_bits[2]));
        cs_ci        <= ci_high ? CROSS_MAX : (ci_low ? CROSS_MIN : round_ci + 28'(round_up_bits[3]));
        cs_saturated <= {ci_high | ci_low, cr_high | cr_low, pv_clamped, ph_clamped};
        cs_pos       <= round_pos;
    end

endmodule
