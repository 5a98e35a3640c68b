// Slot scheduler: slot counter, burst starts, burst buffer reads and the issue bundle.
module monazite_sched (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,

    // LOADER
    input  logic             alloc_valid,
    input  logic [1:0]       alloc_slot,
    input  logic             done_valid,
    input  logic [1:0]       done_slot,
    output logic [3:0]       slot_active,
    output logic [3:0][7:0]  slot_sym,
    output logic [3:0]       next_free,
    output logic [3:0]       run_half,

    // SEED SETS
    input  logic             seed_valid,
    input  logic [1:0]       seed_slot,
    input  logic             seed_half,
    input  logic [9:0]       seed_phi0,
    input  logic [11:0]      seed_f0,
    input  logic [7:0]       seed_nu,
    input  logic [3:0]       seed_ca,
    input  logic [15:0]      seed_tag,

    // BURST BUFFER READS
    output logic [3:0]       rd_en,
    output logic [7:0]       rd_addr,
    input  logic [3:0][31:0] rd_data,

    // ISSUE
    output logic             iss_valid,
    output logic [1:0]       iss_slot,
    output logic [7:0]       iss_sym,
    output logic             iss_first,
    output logic [7:0]       iss_i,
    output logic [7:0]       iss_q,
    output logic [9:0]       iss_phi0,
    output logic [11:0]      iss_f0,

    // LOOK-AHEAD
    output logic             la_valid,
    output logic             la_first,
    output logic [7:0]       la_nu,
    output logic [3:0]       la_ca,

    // BURST START
    output logic             start_valid,
    output logic [1:0]       start_slot,
    output logic [15:0]      start_tag,

    // CLOCK CONTROL
    output logic             wake_lanes
);

    // SLOT COUNTER
    logic [1:0] slot_cnt_q;
    logic [1:0] slot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_cnt_q <= '0;
        end else begin
            slot_cnt_q <= slot_cnt_q + 2'd1;
        end
    end

    // Each cycle serves the slot of the next S1 entry: it forms that turn's issue bundle and decides the turn after.
    assign slot = slot_cnt_q + 2'd1;
    assign iss_slot = slot_cnt_q;
    assign start_slot = slot_cnt_q;

    // SLOT STATE
    // A slot's state describes the turn already decided, which enters S1 between one and four cycles ahead.
    logic [3:0]      turn_valid_q;
    logic [3:0][7:0] turn_sym_q;
    logic [3:0]      run_half_q;
    logic [3:0]      loading_q;
    logic [3:0]      ready_q;
    logic            proceed;
    logic            start;
    logic            decide_valid;
    logic [7:0]      decide_sym;
    logic            decide_half;
    logic            any_work;
    logic            turn_clk;
    logic            state_clk;

    assign any_work = (|turn_valid_q) | (|ready_q);

    always_comb begin
        proceed = turn_valid_q[slot] && (turn_sym_q[slot] != 8'hFF);
        start = !proceed && ready_q[slot];
        decide_valid = proceed | start;
        decide_sym = start ? 8'd0 : turn_sym_q[slot] + 8'd1;
        decide_half = run_half_q[slot] ^ start;
    end

    monazite_clock_gate u_turn_gate (
        .clk        (clk),
        .enable     (any_work),
        .test_enable(test_enable),
        .gclk       (turn_clk)
    );

    always_ff @(posedge turn_clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_valid_q <= '0;
            run_half_q <= '0;
        end else begin
            turn_valid_q[slot] <= decide_valid;
            if (start) begin
                run_half_q[slot] <= decide_half;
            end
        end
    end

    // Each slot's symbol has its own gate, because only the slot served in a cycle moves.
    for (genvar s = 0; s < 4; s++) begin : g_turn_sym
        logic sym_clk;

        monazite_clock_gate u_gate (
            .clk        (clk),
            .enable     (decide_valid && (slot == 2'(s))),
            .test_enable(test_enable),
            .gclk       (sym_clk)
        );

        always_ff @(posedge sym_clk or negedge rst_n) begin
            if (!rst_n) begin
                turn_sym_q[s] <= '0;
            end else begin
                turn_sym_q[s] <= decide_sym;
            end
        end
    end

    monazite_clock_gate u_state_gate (
        .clk        (clk),
        .enable     (alloc_valid | done_valid | start),
        .test_enable(test_enable),
        .gclk       (state_clk)
    );

    always_ff @(posedge state_clk or negedge rst_n) begin
        if (!rst_n) begin
            loading_q <= '0;
            ready_q <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                if (alloc_valid && (alloc_slot == 2'(s))) begin
                    loading_q[s] <= 1'b1;
                end else if (done_valid && (done_slot == 2'(s))) begin
                    loading_q[s] <= 1'b0;
                end
                if (done_valid && (done_slot == 2'(s))) begin
                    ready_q[s] <= 1'b1;
                end else if (start && (slot == 2'(s))) begin
                    ready_q[s] <= 1'b0;
                end
            end
        end
    end

    assign slot_active = turn_valid_q;
    assign slot_sym = turn_sym_q;
    assign next_free = ~(loading_q | ready_q);
    assign run_half = run_half_q;

    // SEED SETS
    // Two sets per slot, one for each buffer half, indexed by {slot, half}.
    logic [7:0][9:0]  set_phi0_q;
    logic [7:0][11:0] set_f0_q;
    logic [7:0][7:0]  set_nu_q;
    logic [7:0][3:0]  set_ca_q;
    logic [7:0][15:0] set_tag_q;

    // Each set has its own clock gate, because the sets sit on the free clock
    // and are written once a burst.
    for (genvar e = 0; e < 8; e++) begin : g_set
        logic set_clk;

        monazite_clock_gate u_gate (
            .clk        (clk),
            .enable     (seed_valid & ({seed_slot, seed_half} == 3'(e))),
            .test_enable(test_enable),
            .gclk       (set_clk)
        );

        always_ff @(posedge set_clk) begin
            set_phi0_q[e] <= seed_phi0;
            set_f0_q[e] <= seed_f0;
            set_nu_q[e] <= seed_nu;
            set_ca_q[e] <= seed_ca;
            set_tag_q[e] <= seed_tag;
        end
    end

    // ACTIVITY
    // Hold the wake request a few cycles past the last turn so the lanes drain.
    // The drain counter and the read, look-ahead and issue flags load only while the lanes are awake, so they share one gate.
    logic [2:0] drain_q;
    logic       wake_clk;

    assign wake_lanes = any_work | (drain_q != 3'd0);

    monazite_clock_gate u_wake_gate (
        .clk        (clk),
        .enable     (wake_lanes),
        .test_enable(test_enable),
        .gclk       (wake_clk)
    );

    always_ff @(posedge wake_clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_q <= '0;
        end else if (any_work) begin
            drain_q <= 3'd7;
        end else begin
            drain_q <= drain_q - 3'd1;
        end
    end

    // BUFFER READS
    // One word serves an even symbol and the odd one after it; the read leaves four cycles before the even turn.
    logic read_clk;

    always_ff @(posedge wake_clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= '0;
        end else begin
            for (int s = 0; s < 4; s++) begin
                rd_en[s] <= decide_valid && !decide_sym[0] && (slot == 2'(s));
            end
        end
    end

    monazite_clock_gate u_read_gate (
        .clk        (clk),
        .enable     (decide_valid && !decide_sym[0]),
        .test_enable(test_enable),
        .gclk       (read_clk)
    );

    always_ff @(posedge read_clk) begin
        rd_addr <= {decide_half, decide_sym[7:1]};
    end

    // LOOK-AHEAD BUNDLE
    logic [2:0] next_set;
    logic       ahead_clk;

    assign next_set = {slot, ~run_half_q[slot]};

    always_ff @(posedge wake_clk or negedge rst_n) begin
        if (!rst_n) begin
            la_valid <= 1'b0;
            la_first <= 1'b0;
        end else begin
            la_valid <= decide_valid;
            la_first <= start;
        end
    end

    monazite_clock_gate u_ahead_gate (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_enable),
        .gclk       (ahead_clk)
    );

    always_ff @(posedge ahead_clk) begin
        la_nu <= set_nu_q[next_set];
        la_ca <= set_ca_q[next_set];
    end

    // ISSUE BUNDLE
    // The look-ahead flags, delayed by three cycles, mark the turn formed now, so the wide
    // register enables start at flops.
    logic [2:0]  valid_delay_q;
    logic [2:0]  first_delay_q;
    logic        turn_valid;
    logic        turn_first;
    logic [2:0]  run_set;
    logic [15:0] pair;
    logic        issue_clk;
    logic        start_clk;

    always_ff @(posedge wake_clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_delay_q <= '0;
            first_delay_q <= '0;
        end else begin
            valid_delay_q <= {valid_delay_q[1:0], la_valid};
            first_delay_q <= {first_delay_q[1:0], la_first};
        end
    end

    always_comb begin
        turn_valid = valid_delay_q[2];
        turn_first = first_delay_q[2];
        run_set = {slot, run_half_q[slot]};
        pair = turn_sym_q[slot][0] ? rd_data[slot][31:16] : rd_data[slot][15:0];
    end

    always_ff @(posedge wake_clk or negedge rst_n) begin
        if (!rst_n) begin
            iss_valid <= 1'b0;
            iss_first <= 1'b0;
            start_valid <= 1'b0;
        end else begin
            iss_valid <= turn_valid;
            iss_first <= turn_first;
            start_valid <= turn_first;
        end
    end

    monazite_clock_gate u_issue_gate (
        .clk        (clk),
        .enable     (turn_valid),
        .test_enable(test_enable),
        .gclk       (issue_clk)
    );

    always_ff @(posedge issue_clk) begin
        iss_sym <= turn_sym_q[slot];
        iss_i <= pair[7:0];
        iss_q <= pair[15:8];
    end

    monazite_clock_gate u_start_gate (
        .clk        (clk),
        .enable     (turn_first),
        .test_enable(test_enable),
        .gclk       (start_clk)
    );

    always_ff @(posedge start_clk) begin
        iss_phi0 <= set_phi0_q[run_set];
        iss_f0 <= set_f0_q[run_set];
        start_tag <= set_tag_q[run_set];
    end

endmodule
