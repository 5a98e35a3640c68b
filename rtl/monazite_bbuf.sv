// Burst buffer of one slot, a 256 x 32 single-port SRAM behind pin registers.
module monazite_bbuf (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // ACCESS REQUESTS
    input  logic        rd_en,
    input  logic [7:0]  rd_addr,
    input  logic        wr_en,
    input  logic [7:0]  wr_addr,
    input  logic [31:0] wr_data,

    // READ DATA
    output logic [31:0] rd_data
);

    logic        mem_enable_q;
    logic        write_enable_q;
    logic        read_enable_q;
    logic [7:0]  address_q;
    logic [31:0] write_data_q;
    logic        capture_q;
    logic        capture_clk;
    logic        address_clk;
    logic        write_clk;
    logic [31:0] mem_dout;

    // PIN REGISTERS
    // A read wins over a write in the same cycle; the loader holds the write and retries.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable_q <= 1'b0;
            write_enable_q <= 1'b0;
            read_enable_q <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            mem_enable_q <= rd_en | wr_en;
            write_enable_q <= wr_en & ~rd_en;
            read_enable_q <= rd_en;
            capture_q <= read_enable_q;
        end
    end

    monazite_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (rd_en | wr_en),
        .test_enable (test_enable),
        .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
        address_q <= rd_en ? rd_addr : wr_addr;
    end

    monazite_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en & ~rd_en),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= wr_data;
    end

    // MACRO
    RM_IHPSG13_1P_256x32_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (mem_enable_q),
        .A_WEN       (write_enable_q),
        .A_REN       (read_enable_q),
        .A_ADDR      (address_q),
        .A_DIN       (write_data_q),
        .A_DLY       (1'b1),
        .A_DOUT      (mem_dout),
        .A_BM        ({32{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (32'h0000_0000),
        .A_BIST_BM   (32'h0000_0000)
    );

    // READ CAPTURE
    // The output register takes the macro pins directly and is clocked only in the cycle after a read.
    monazite_clock_gate u_capture_gate (
        .clk         (clk),
        .enable      (capture_q),
        .test_enable (test_enable),
        .gclk        (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        rd_data <= mem_dout;
    end

endmodule
