// Live frame search of one slot: start flag and the three least reliable level pairs of the frame.
module monazite_frame_live #(
    parameter int NUM_STATES = 4
) (
    input  logic        flag_clk,
    input  logic        list_clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // DECIDED WORD, FOUR LEVELS
    // The word is searched for flags in the first cycle and enters the list in
    // the second. Words of one slot come at least two cycles apart, so the
    // word is still held in the second cycle.
    input  logic [5:0]  word,
    input  logic [3:0]  levels,
    input  logic [19:0] rels,

    // LEVEL BANK
    output logic        write_bank,
    output logic        bank,

    // DECODE JOB
    // Each kept entry names the first level of the pair that its compare-select decided.
    output logic        found,
    output logic [7:0]  start_sym,
    output logic [2:0]  least_valid,
    output logic [23:0] least_pair
);

    // The reliability of symbol m belongs to the pair of levels m - ORDER - 1 and m - ORDER.
    localparam int ORDER = $clog2(NUM_STATES);

    localparam logic [1:0] SEARCH = 2'd0;
    localparam logic [1:0] TRACK  = 2'd1;
    localparam logic [1:0] DONE   = 2'd2;
    localparam logic [7:0] FLAG   = 8'b0111_1110;

    logic [1:0]  mode_q;
    logic        prev_q;
    logic [6:0]  history_q;
    logic [7:0]  start_sym_q;
    logic [8:0]  track_from_q;
    logic        bank_q;
    logic [3:0]  candidate_q;
    logic        first_q;
    logic [2:0]  least_valid_q;
    logic [14:0] least_rel_q;
    logic [23:0] least_pos_q;
    logic        start_clk;

    // A word with index 0 starts a burst from the initial state.
    logic        first;
    logic [1:0]  mode;
    logic [2:0]  old_valid;

    assign first      = (word == 6'd0);
    assign mode       = first ? SEARCH : mode_q;
    assign old_valid  = first_q ? 3'b000 : least_valid_q;
    assign write_bank = first ? ~bank_q : bank_q;

    // NRZI AND FLAGS
    // Sequence bit 0 is the oldest decoded bit, and the window of level i ends at sequence bit i + 7.
    logic [3:0]  decoded;
    logic [10:0] sequence_bits;
    logic [3:0]  match;
    logic [3:0]  start_hit;
    logic [3:0]  end_hit;
    logic        start_any;
    logic        end_any;
    logic [1:0]  start_index;
    logic [3:0]  start_first;
    logic [8:0]  track_from;
    logic [3:0]  candidate;

    assign decoded[0] = ~(levels[0] ^ prev_q);
    assign decoded[1] = ~(levels[1] ^ levels[0]);
    assign decoded[2] = ~(levels[2] ^ levels[1]);
    assign decoded[3] = ~(levels[3] ^ levels[2]);
    assign sequence_bits = {decoded, history_q};

    for (genvar i = 0; i < 4; i++) begin : g_match
        assign match[i] = (sequence_bits[i +: 8] == FLAG);
    end

    assign start_hit = ((mode == SEARCH) & (word >= 6'd2)) ? match : 4'b0000;
    assign end_hit   = (mode == TRACK) ? match : 4'b0000;
    assign start_any = |start_hit;
    assign end_any   = |end_hit;

    always_comb begin
        start_index = 2'd0;
        start_first = 4'b0000;
        for (int i = 3; i >= 0; i--) begin
            if (start_hit[i]) begin
                start_index = 2'(i);
                start_first = 4'b0001 << i;
            end
        end
    end

    // Reliabilities are tracked from symbol k_s + ORDER + 2, whose pair is the
    // first one wholly after the start flag, up to and including the end flag's
    // last symbol. In the word of the start flag the first tracked symbol
    // follows from the flag's place in the word.
    assign track_from = {1'b0, word, start_index} + 9'(ORDER + 2);

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            candidate[i] = 1'b0;
            for (int j = 0; j < 4; j++) begin
                if (i >= j + ORDER + 2) begin
                    candidate[i] = candidate[i] | start_first[j];
                end
            end
            if ((mode == TRACK) && ({1'b0, word, 2'(i)} >= track_from_q)) begin
                candidate[i] = 1'b1;
                for (int j = 0; j < i; j++) begin
                    if (end_hit[j]) begin
                        candidate[i] = 1'b0;
                    end
                end
            end
        end
    end

    // THREE LEAST RELIABLE PAIRS
    // The kept list is the three smallest of (reliability, position) among
    // the tracked symbols. New symbols all lie after the kept ones, so a tie in
    // reliability goes to the older symbol and each comparison needs only the
    // reliabilities. Positions are kept as the pair's first level, which
    // keeps their order. Empty entries rank after every symbol and untracked
    // new symbols after those. The reliabilities are compared at once and the
    // tracking mask is applied afterwards.
    logic [5:0] old_key [3];
    logic       new_below_old [3][4];
    logic       new_order [4][4];
    logic       new_before_old [3][4];
    logic       new_before_new [4][4];
    logic [2:0] old_at [3];
    logic [2:0] new_at [4];
    logic [2:0] next_valid;
    logic [14:0] next_rel;
    logic [23:0] next_pos;

    always_comb begin
        for (int a = 0; a < 3; a++) begin
            old_key[a] = old_valid[a] ? {1'b0, least_rel_q[5*a +: 5]} : 6'd32;
            for (int i = 0; i < 4; i++) begin
                new_below_old[a][i] = ({1'b0, rels[5*i +: 5]} < old_key[a]);
            end
        end
        for (int j = 0; j < 4; j++) begin
            for (int i = 0; i < 4; i++) begin
                if (j < i) begin
                    new_order[j][i] = (rels[5*j +: 5] <= rels[5*i +: 5]);
                end else begin
                    new_order[j][i] = (rels[5*j +: 5] < rels[5*i +: 5]);
                end
            end
        end
    end

    // New level j goes before new level i, and new level i before old entry a.
    always_comb begin
        for (int i = 0; i < 4; i++) begin
            for (int a = 0; a < 3; a++) begin
                new_before_old[a][i] = candidate_q[i] & new_below_old[a][i];
            end
            for (int j = 0; j < 4; j++) begin
                if (j < i) begin
                    new_before_new[j][i] = (candidate_q[j] & (~candidate_q[i] | new_order[j][i]))
                                         | (~candidate_q[j] & ~candidate_q[i]);
                end else begin
                    new_before_new[j][i] = candidate_q[j] & (~candidate_q[i] | new_order[j][i]);
                end
            end
        end
    end

    // Ranks are needed only up to 2, so each comes from two small counts rather than an adder chain.
    function automatic logic [2:0] count_of_three(input logic [2:0] bits);
        count_of_three[0] = (bits == 3'b000);
        count_of_three[1] = (bits == 3'b001) | (bits == 3'b010) | (bits == 3'b100);
        count_of_three[2] = (bits == 3'b011) | (bits == 3'b101) | (bits == 3'b110);
    endfunction

    function automatic logic [2:0] count_of_six(input logic [5:0] bits);
        logic [2:0] low;
        logic [2:0] high;
        low = count_of_three(bits[2:0]);
        high = count_of_three(bits[5:3]);
        count_of_six[0] = low[0] & high[0];
        count_of_six[1] = (low[1] & high[0]) | (low[0] & high[1]);
        count_of_six[2] = (low[2] & high[0]) | (low[1] & high[1]) | (low[0] & high[2]);
    endfunction

    // Entry a of the old list lands at place r when r - a new levels go before it.
    always_comb begin
        for (int a = 0; a < 3; a++) begin
            logic [2:0] count;
            count = count_of_six({2'b00, new_before_old[a][3], new_before_old[a][2], new_before_old[a][1], new_before_old[a][0]});
            for (int r = 0; r < 3; r++) begin
                old_at[a][r] = (r >= a) ? count[r - a] : 1'b0;
            end
        end
        for (int i = 0; i < 4; i++) begin
            logic [5:0] ahead;
            int         n;
            n = 0;
            for (int a = 0; a < 3; a++) begin
                ahead[n] = !new_before_old[a][i];
                n++;
            end
            for (int j = 0; j < 4; j++) begin
                if (j != i) begin
                    ahead[n] = new_before_new[j][i];
                    n++;
                end
            end
            new_at[i] = count_of_six(ahead);
        end
    end

    always_comb begin
        next_valid = 3'b000;
        next_rel = 15'd0;
        next_pos = 24'd0;
        for (int r = 0; r < 3; r++) begin
            for (int a = 0; a < 3; a++) begin
                if (old_at[a][r]) begin
                    next_valid[r] = old_valid[a];
                    next_rel[5*r +: 5] = least_rel_q[5*a +: 5];
                    next_pos[8*r +: 8] = least_pos_q[8*a +: 8];
                end
            end
            for (int i = 0; i < 4; i++) begin
                if (new_at[i][r]) begin
                    next_valid[r] = candidate_q[i];
                    next_rel[5*r +: 5] = rels[5*i +: 5];
                    next_pos[8*r +: 8] = {word, 2'(i)} - 8'(ORDER + 1);
                end
            end
        end
    end

    // FLAG STATE
    always_ff @(posedge flag_clk or negedge rst_n) begin
        if (!rst_n) begin
            mode_q <= SEARCH;
            prev_q <= 1'b0;
            history_q <= 7'd0;
            bank_q <= 1'b1;
            candidate_q <= 4'b0000;
            first_q <= 1'b0;
        end else begin
            if (start_any) begin
                mode_q <= TRACK;
            end else if (end_any) begin
                mode_q <= DONE;
            end else begin
                mode_q <= mode;
            end
            prev_q <= levels[3];
            history_q <= sequence_bits[10:4];
            bank_q <= write_bank;
            candidate_q <= candidate;
            first_q <= first;
        end
    end

    // START FLAG PLACE
    monazite_clock_gate u_start_gate (
        .clk         (flag_clk),
        .enable      (start_any),
        .test_enable (test_enable),
        .gclk        (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
        if (!rst_n) begin
            start_sym_q <= 8'd0;
            track_from_q <= 9'd0;
        end else begin
            start_sym_q <= {word, start_index};
            track_from_q <= track_from;
        end
    end

    // LIST STATE
    always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            least_valid_q <= 3'b000;
            least_rel_q <= 15'd0;
            least_pos_q <= 24'd0;
        end else begin
            least_valid_q <= next_valid;
            least_rel_q <= next_rel;
            least_pos_q <= next_pos;
        end
    end

    assign bank        = bank_q;
    assign found       = (mode_q != SEARCH);
    assign start_sym   = start_sym_q;
    assign least_valid = least_valid_q;
    assign least_pair  = least_pos_q;

endmodule
