// Track writer: serves the traceback engines' packets one at a time into the track FIFO.
module monazite_track_writer #(
    parameter int DEPTH = 64
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         test_enable,

    // TRACEBACK ENGINES
    input  logic [3:0]                   trk_req,
    output logic [3:0]                   trk_grant,
    input  logic [3:0]                   fs_valid,
    input  logic [3:0][7:0]              fs_sym,
    input  logic [3:0][63:0]             fs_data,
    input  logic [3:0][15:0]             fs_tag,

    // TRACK FIFO
    output logic                         wr_valid,
    output logic [31:0]                  wr_data,
    output logic                         wr_last,
    input  logic [$clog2(DEPTH+1)-1:0]   wr_free,

    output logic                         cnt_trk_dropped,
    output logic                         wake
);

    localparam int PACKET_WORDS = 33;

    typedef enum logic [1:0] {
        IDLE,
        DATA,
        DROP
    } state_t;

    state_t      state_q;
    logic [1:0]  slot_q;
    logic [3:0]  grant_q;
    logic        wr_valid_q;
    logic [31:0] wr_data_q;
    logic        wr_last_q;
    logic        drop_q;
    logic [31:0] high_q;
    logic        high_pending_q;
    logic [3:0]  half_count_q;
    logic        word_in;
    logic        header;
    logic        data_clk;
    logic        high_clk;

    // ARBITRATION
    // Lowest slot first. The word in flight from the last packet is not yet
    // counted by the FIFO, so it is taken off the free count.
    logic [1:0] pick;
    logic       room;

    always_comb begin
        pick = 2'd0;
        for (int s = 3; s >= 0; s--) begin
            if (trk_req[s]) begin
                pick = 2'(s);
            end
        end
    end

    assign room    = 32'(wr_free) >= PACKET_WORDS + 32'(wr_valid_q);
    assign word_in = (state_q == DATA) & fs_valid[slot_q];
    assign header  = (state_q == IDLE) & (trk_req != 4'b0000);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
            grant_q <= 4'b0000;
            drop_q <= 1'b0;
        end else begin
            grant_q <= 4'b0000;
            drop_q <= 1'b0;
            case (state_q)
                IDLE: begin
                    if (trk_req != 4'b0000) begin
                        grant_q[pick] <= 1'b1;
                        if (room) begin
                            state_q <= DATA;
                        end else begin
                            drop_q <= 1'b1;
                            state_q <= DROP;
                        end
                    end
                end
                DATA: begin
                    if (high_pending_q & (half_count_q == 4'd15)) begin
                        state_q <= IDLE;
                    end
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_q <= 2'd0;
        end else if ((state_q == IDLE) & (trk_req != 4'b0000)) begin
            slot_q <= pick;
        end
    end

    // FIFO WRITES
    // The header goes out with the grant. Each packed word brings two data
    // words, the low half at once and the high half in the next cycle, so the
    // engine leaves at least one cycle between words.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wr_valid_q <= 1'b0;
            wr_last_q <= 1'b0;
            high_pending_q <= 1'b0;
        end else begin
            wr_valid_q <= ((state_q == IDLE) & (trk_req != 4'b0000) & room) | word_in | high_pending_q;
            wr_last_q <= high_pending_q & (half_count_q == 4'd15);
            high_pending_q <= word_in;
        end
    end

    monazite_clock_gate u_data_gate (
        .clk         (clk),
        .enable      (header | word_in | high_pending_q),
        .test_enable (test_enable),
        .gclk        (data_clk)
    );

    always_ff @(posedge data_clk) begin
        if (header) begin
            wr_data_q <= {fs_tag[pick], pick, 6'd0, fs_sym[pick]};
        end else if (word_in) begin
            wr_data_q <= fs_data[slot_q][31:0];
        end else begin
            wr_data_q <= high_q;
        end
    end

    monazite_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (word_in),
        .test_enable (test_enable),
        .gclk        (high_clk)
    );

    always_ff @(posedge high_clk) begin
        high_q <= fs_data[slot_q][63:32];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_count_q <= 4'd0;
        end else if (state_q == IDLE) begin
            half_count_q <= 4'd0;
        end else if (high_pending_q) begin
            half_count_q <= half_count_q + 4'd1;
        end
    end

    assign trk_grant       = grant_q;
    assign wr_valid        = wr_valid_q;
    assign wr_data         = wr_data_q;
    assign wr_last         = wr_last_q;
    assign cnt_trk_dropped = drop_q;

    // WAKE
    assign wake = (trk_req != 4'b0000) | (state_q != IDLE) | wr_valid_q | drop_q | (grant_q != 4'b0000);

endmodule
