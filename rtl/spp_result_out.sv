// ============================================================================
// spp_result_out.sv : result FIFO and AXI4-Stream master
// ============================================================================

module spp_result_out (
    input  logic        clk,
    input  logic        core_rst_n,
    input  logic        scan_en,

    input  logic        advance,
    input  logic        mom_valid,
    input  logic [31:0] mom_word,
    input  logic        mom_end,
    output logic        result_room,

    output logic [31:0] m_result_tdata,
    output logic        m_result_tvalid,
    output logic        m_result_tlast,
    input  logic        m_result_tready
);

    // result_room is registered high only while the FIFO will hold at most
    // five words. advance is registered from it, so at most two more words
    // arrive after the last high result_room (seven in all), and the eighth
    // entry covers one extra cycle of lag in the advance path.
    localparam int DEPTH      = 8;
    localparam int ROOM_LIMIT = 5;

    logic        push;
    logic        pop;
    logic        fifo_empty;
    logic        output_load;
    logic [3:0]  write_pointer;
    logic [3:0]  read_pointer;
    logic [3:0]  write_pointer_next;
    logic [3:0]  read_pointer_next;
    logic [3:0]  occupancy_next;
    logic [DEPTH-1:0][32:0] entry;
    logic [32:0] head;

    assign push = advance & mom_valid;

    // ------------------------------------------------------------------------
    // FIFO storage
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_load;
        logic        entry_clk;
        logic [32:0] entry_word;

        assign entry_load = push & (write_pointer[2:0] == 3'(i));

        spp_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (entry_load),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_word <= {mom_end, mom_word};
        end

        assign entry[i] = entry_word;
    end

    // ------------------------------------------------------------------------
    // Pointers and room
    // ------------------------------------------------------------------------

    logic write_pointer_clk;
    logic read_pointer_clk;

    assign write_pointer_next = write_pointer + 4'd1;
    assign read_pointer_next  = read_pointer + 4'd1;
    assign fifo_empty         = (write_pointer == read_pointer);

    spp_clock_gate u_write_pointer_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (write_pointer_clk)
    );

    always_ff @(posedge write_pointer_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer_next;
        end
    end

    spp_clock_gate u_read_pointer_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (read_pointer_clk)
    );

    always_ff @(posedge read_pointer_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer <= '0;
        end else begin
            read_pointer <= read_pointer_next;
        end
    end

    assign occupancy_next = (push ? write_pointer_next : write_pointer)
                          - (pop ? read_pointer_next : read_pointer);

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            result_room <= 1'b1;
        end else begin
            result_room <= (occupancy_next <= 4'(ROOM_LIMIT));
        end
    end

    // ------------------------------------------------------------------------
    // Output stage
    // ------------------------------------------------------------------------

    // m_result_tready is used unregistered here. A registered copy would be
    // one cycle stale and would repeat or drop a word.
    assign output_load = m_result_tready | ~m_result_tvalid;
    assign pop         = output_load & ~fifo_empty;
    assign head        = entry[read_pointer[2:0]];

    logic output_clk;

    spp_clock_gate u_output_gate (
        .clk         (clk),
        .enable      (pop),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            m_result_tdata <= '0;
            m_result_tlast <= 1'b0;
        end else begin
            m_result_tdata <= head[31:0];
            m_result_tlast <= head[32];
        end
    end

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            m_result_tvalid <= 1'b0;
        end else begin
            m_result_tvalid <= ~fifo_empty | (m_result_tvalid & ~m_result_tready);
        end
    end

endmodule
