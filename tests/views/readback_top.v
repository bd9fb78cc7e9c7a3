// ============================================================================
// readback_top.v : chip stand-in around the kokomo_spp black box
// ============================================================================

module readback_top (
    clk, rst_n,
    s_tile_tdata, s_tile_tvalid, s_tile_tready, s_tile_tlast, s_tile_tuser,
    m_result_tdata, m_result_tvalid, m_result_tready, m_result_tlast,
    scan_en, scan_mode, scan_in, scan_out,
    pt_in_data, pt_in_valid, pt_in_sop, pt_in_eop,
    pt_out_data, pt_out_valid, pt_out_sop, pt_out_eop,
    ring_clk, ring_rst_n, ring_in_valid, ring_in_write, ring_in_addr, ring_in_data,
    ring_out_valid, ring_out_write, ring_out_addr, ring_out_data
);
    input          clk;
    input          rst_n;

    input  [63:0]  s_tile_tdata;
    input          s_tile_tvalid;
    output         s_tile_tready;
    input          s_tile_tlast;
    input          s_tile_tuser;

    output [31:0]  m_result_tdata;
    output         m_result_tvalid;
    input          m_result_tready;
    output         m_result_tlast;

    input          scan_en;
    input          scan_mode;
    input  [3:0]   scan_in;
    output [3:0]   scan_out;

    input  [127:0] pt_in_data;
    input          pt_in_valid;
    input          pt_in_sop;
    input          pt_in_eop;

    output [127:0] pt_out_data;
    output         pt_out_valid;
    output         pt_out_sop;
    output         pt_out_eop;

    input          ring_clk;
    input          ring_rst_n;
    input          ring_in_valid;
    input          ring_in_write;
    input  [15:0]  ring_in_addr;
    input  [31:0]  ring_in_data;
    output         ring_out_valid;
    output         ring_out_write;
    output [15:0]  ring_out_addr;
    output [31:0]  ring_out_data;

    kokomo_spp u_spp (
        .clk(clk), .rst_n(rst_n),
        .s_tile_tdata(s_tile_tdata), .s_tile_tvalid(s_tile_tvalid), .s_tile_tready(s_tile_tready),
        .s_tile_tlast(s_tile_tlast), .s_tile_tuser(s_tile_tuser),
        .m_result_tdata(m_result_tdata), .m_result_tvalid(m_result_tvalid),
        .m_result_tready(m_result_tready), .m_result_tlast(m_result_tlast),
        .scan_en(scan_en), .scan_mode(scan_mode), .scan_in(scan_in), .scan_out(scan_out),
        .pt_in_data(pt_in_data), .pt_in_valid(pt_in_valid), .pt_in_sop(pt_in_sop), .pt_in_eop(pt_in_eop),
        .pt_out_data(pt_out_data), .pt_out_valid(pt_out_valid), .pt_out_sop(pt_out_sop), .pt_out_eop(pt_out_eop),
        .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
        .ring_in_valid(ring_in_valid), .ring_in_write(ring_in_write),
        .ring_in_addr(ring_in_addr), .ring_in_data(ring_in_data),
        .ring_out_valid(ring_out_valid), .ring_out_write(ring_out_write),
        .ring_out_addr(ring_out_addr), .ring_out_data(ring_out_data)
    );
endmodule
