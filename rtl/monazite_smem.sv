// Survivor memory of one slot, 256 words of 64-bit single-port SRAM macros behind pin registers.
module monazite_smem #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // ACCESS REQUEST
    input  logic             rd_en,
    input  logic             wr_en,
    input  logic [7:0]       addr,
    input  logic [WIDTH-1:0] wr_data,

    // READ DATA
    output logic [WIDTH-1:0] rd_data
);

    localparam int MACROS = WIDTH / 64;

    logic             mem_enable_q;
    logic             write_enable_q;
    logic             read_enable_q;
    logic [7:0]       address_q;
    logic [WIDTH-1:0] write_data_q;
    logic             capture_q;
    logic             capture_clk;
    logic             write_clk;
    logic [WIDTH-1:0] mem_dout;

    // PIN REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mem_enable_q <= 1'b0;
            write_enable_q <= 1'b0;
            read_enable_q <= 1'b0;
            capture_q <= 1'b0;
        end else begin
            mem_enable_q <= rd_en | wr_en;
            write_enable_q <= wr_en;
            read_enable_q <= rd_en & ~wr_en;
            capture_q <= read_enable_q;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_en | wr_en) begin
            address_q <= addr;
        end
    end

    monazite_clock_gate u_write_gate (
        .clk         (clk),
        .enable      (wr_en),
        .test_enable (test_enable),
        .gclk        (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data_q <= wr_data;
    end

    // MACROS
    // The lowest 64 bits always sit in u_mem, so the instance keeps its name at four states.
    RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
        .A_CLK       (clk),
        .A_MEN       (mem_enable_q),
        .A_WEN       (write_enable_q),
        .A_REN       (read_enable_q),
        .A_ADDR      (address_q),
        .A_DIN       (write_data_q[63:0]),
        .A_DLY       (1'b1),
        .A_DOUT      (mem_dout[63:0]),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'h00),
        .A_BIST_DIN  (64'h0),
        .A_BIST_BM   (64'h0)
    );

    for (genvar m = 1; m < MACROS; m++) begin : g_upper
        RM_IHPSG13_1P_256x64_c2_bm_bist u_mem (
            .A_CLK       (clk),
            .A_MEN       (mem_enable_q),
            .A_WEN       (write_enable_q),
            .A_REN       (read_enable_q),
            .A_ADDR      (address_q),
            .A_DIN       (write_data_q[64*m +: 64]),
            .A_DLY       (1'b1),
            .A_DOUT      (mem_dout[64*m +: 64]),
            .A_BM        ({64{1'b1}}),
            .A_BIST_CLK  (1'b0),
            .A_BIST_EN   (1'b0),
            .A_BIST_MEN  (1'b0),
            .A_BIST_WEN  (1'b0),
            .A_BIST_REN  (1'b0),
            .A_BIST_ADDR (8'h00),
            .A_BIST_DIN  (64'h0),
            .A_BIST_BM   (64'h0)
        );
    end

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
