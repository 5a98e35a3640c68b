// Frame decoder: NRZI, de-stuffing and CRC-16 over a stream of channel levels.
module monazite_frame_decoder (
    input  logic       clk,
    input  logic       rst_n,

    // LEVEL STREAM
    input  logic       start,
    input  logic       load,
    input  logic       step,
    input  logic       level,
    input  logic       last,

    // RESULT
    output logic       done,
    output logic       pass,
    output logic [7:0] kept,

    // KEPT BITS
    output logic       bit_valid,
    output logic       bit_value
);

    logic        prev_q;
    logic [2:0]  ones_q;
    logic [5:0]  delay_q;
    logic [2:0]  fill_q;
    logic [7:0]  kept_q;
    logic [15:0] crc_q;
    logic        done_q;
    logic        pass_q;

    // DECODING
    // The last six appended bits wait in a delay line, so that when a sixth 1
    // ends the frame the CRC and the count already leave them out.
    logic        active;
    logic        decoded;
    logic        five_ones;
    logic        flag;
    logic        append;
    logic        shift_out;
    logic        abort;
    logic        feedback;
    logic [15:0] crc_next;

    assign active    = step & ~done_q;
    assign decoded   = ~(level ^ prev_q);
    assign five_ones = (ones_q == 3'd5);
    assign flag      = active & five_ones & decoded;
    assign append    = active & ~five_ones;
    assign shift_out = append & (fill_q == 3'd6);
    assign abort     = shift_out & (kept_q == 8'd184);
    assign feedback  = crc_q[0] ^ delay_q[5];
    assign crc_next  = {1'b0, crc_q[15:1]} ^ (feedback ? 16'h8408 : 16'h0000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_q <= 1'b0;
        end else if (load | active) begin
            prev_q <= level;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ones_q <= 3'd0;
            delay_q <= 6'd0;
            fill_q <= 3'd0;
        end else if (start) begin
            ones_q <= 3'd0;
            delay_q <= 6'd0;
            fill_q <= 3'd0;
        end else if (append) begin
            ones_q <= decoded ? ones_q + 3'd1 : 3'd0;
            delay_q <= {delay_q[4:0], decoded};
            fill_q <= (fill_q == 3'd6) ? 3'd6 : fill_q + 3'd1;
        end else if (active) begin
            ones_q <= 3'd0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            kept_q <= 8'd0;
            crc_q <= 16'hffff;
        end else if (start) begin
            kept_q <= 8'd0;
            crc_q <= 16'hffff;
        end else if (shift_out) begin
            kept_q <= kept_q + 8'd1;
            crc_q <= crc_next;
        end
    end

    // END OF FRAME
    // A sixth 1 on symbol 255 does not end the frame before symbol 255, so it fails.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_q <= 1'b0;
            pass_q <= 1'b0;
        end else if (start) begin
            done_q <= 1'b0;
            pass_q <= 1'b0;
        end else if (active & (flag | abort | last)) begin
            done_q <= 1'b1;
            pass_q <= flag & ~last & (kept_q >= 8'd24) & (kept_q <= 8'd184) & (crc_q == 16'hf0b8);
        end
    end

    assign done      = done_q;
    assign pass      = pass_q;
    assign kept      = kept_q;
    assign bit_valid = shift_out;
    assign bit_value = delay_q[5];

endmodule
