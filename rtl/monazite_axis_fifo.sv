// AXI4-Stream output FIFO with a registered output stage and entries clocked per write.
module monazite_axis_fifo #(
    parameter int DEPTH = 8
) (
    input  logic                       clk,
    input  logic                       rst_n,
    input  logic                       test_enable,

    // WRITE SIDE
    input  logic                       wr_valid,
    input  logic [31:0]                wr_data,
    input  logic                       wr_last,
    output logic [$clog2(DEPTH+1)-1:0] wr_free,

    // STREAM
    output logic                       m_tvalid,
    input  logic                       m_tready,
    output logic [31:0]                m_tdata,
    output logic                       m_tlast,

    output logic                       wake
);

    // The output register holds one of the DEPTH words, so the ring has one entry less.
    localparam int RING = DEPTH - 1;
    localparam int POINTER_BITS = $clog2(RING);
    localparam int COUNT_BITS = $clog2(DEPTH + 1);

    logic [POINTER_BITS-1:0] write_pointer_q;
    logic [RING-1:0]         read_select_q;
    logic [COUNT_BITS-1:0]   level_q;
    logic                    out_valid_q;
    logic [RING-1:0][32:0]   entry;
    logic                    pop;
    logic                    load;
    logic                    ring_empty;
    logic                    out_clk;

    assign ring_empty = (level_q == COUNT_BITS'(out_valid_q));
    assign pop        = out_valid_q & m_tready;
    assign load       = ~ring_empty & (~out_valid_q | m_tready);

    // ENTRIES
    for (genvar e = 0; e < RING; e++) begin : g_entry
        logic        entry_clk;
        logic [32:0] entry_q;

        monazite_clock_gate u_gate (
            .clk         (clk),
            .enable      (wr_valid & (write_pointer_q == POINTER_BITS'(e))),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_q <= {wr_last, wr_data};
        end

        assign entry[e] = entry_q;
    end

    // POINTERS AND LEVEL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
        end else if (wr_valid) begin
            write_pointer_q <= (write_pointer_q == POINTER_BITS'(RING - 1)) ? '0 : write_pointer_q + 1'b1;
        end
    end

    // The read side keeps a one-hot pointer, so the output multiplexer needs no decoder.
    // It shares the output register's gate because both change only on a load.
    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_select_q <= RING'(1);
        end else begin
            read_select_q <= {read_select_q[RING-2:0], read_select_q[RING-1]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            level_q <= '0;
        end else begin
            level_q <= level_q + COUNT_BITS'(wr_valid) - COUNT_BITS'(pop);
        end
    end

    assign wr_free = COUNT_BITS'(DEPTH) - level_q;

    // OUTPUT REGISTER
    logic [32:0] head;

    always_comb begin
        head = 33'd0;
        for (int e = 0; e < RING; e++) begin
            head = head | (entry[e] & {33{read_select_q[e]}});
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else if (load) begin
            out_valid_q <= 1'b1;
        end else if (pop) begin
            out_valid_q <= 1'b0;
        end
    end

    monazite_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (test_enable),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_tlast <= 1'b0;
            m_tdata <= 32'd0;
        end else begin
            {m_tlast, m_tdata} <= head;
        end
    end

    assign m_tvalid = out_valid_q;

    // WAKE
    assign wake = (level_q != '0) | wr_valid;

endmodule
