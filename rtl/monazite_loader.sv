// Sample loader: input handshake, slot assignment and burst buffer writes.
module monazite_loader (
    input  logic            clk_free,
    input  logic            clk,
    input  logic            rst_n,
    input  logic            test_enable,

    // CONFIGURATION
    input  logic            cfg_valid,
    input  logic            cfg_run,
    input  logic [3:0]      cfg_slot_en,

    // SAMPLES
    input  logic            smp_valid,
    output logic            smp_ready,
    input  logic [7:0]      smp_i,
    input  logic [7:0]      smp_q,
    input  logic            smp_first,
    input  logic [15:0]     smp_tag,

    // SLOT STATE
    input  logic [1:0]      slot_cnt,
    input  logic [3:0]      slot_active,
    input  logic [3:0][7:0] slot_sym,
    input  logic [3:0]      next_free,
    input  logic [3:0]      run_half,
    input  logic [3:0]      rd_en,
    input  logic            sched_busy,
    output logic            alloc_valid,
    output logic [1:0]      alloc_slot,
    output logic            done_valid,
    output logic [1:0]      done_slot,

    // BURST BUFFER WRITES
    output logic [3:0]      wr_en,
    output logic [7:0]      wr_addr,
    output logic [31:0]     wr_data,

    // SEED ESTIMATOR
    output logic            ld_valid,
    output logic [7:0]      ld_pos,
    output logic [7:0]      ld_i,
    output logic [7:0]      ld_q,
    output logic [1:0]      ld_slot,
    output logic            ld_half,
    output logic [15:0]     ld_tag,
    input  logic            seed_busy,

    // COUNTER AND CLOCK CONTROL
    output logic            cnt_burst,
    output logic            wake_loader,
    output logic            wake_seed
);

    // INPUT REGISTER
    logic       accept;
    logic       in_valid_q;
    logic [7:0] in_i_q;
    logic [7:0] in_q_q;
    logic       in_first_q;
    logic       input_clk;
    logic       tag_clk;

    assign accept = smp_valid & smp_ready;

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
        end else begin
            in_valid_q <= accept;
        end
    end

    monazite_clock_gate u_input_gate (
        .clk        (clk_free),
        .enable     (accept),
        .test_enable(test_enable),
        .gclk       (input_clk)
    );

    always_ff @(posedge input_clk) begin
        in_i_q <= smp_i;
        in_q_q <= smp_q;
        in_first_q <= smp_first;
    end

    // The tag stays in place until the next burst's sample 0, long after the seed set is written.
    monazite_clock_gate u_tag_gate (
        .clk        (clk_free),
        .enable     (accept & smp_first),
        .test_enable(test_enable),
        .gclk       (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        ld_tag <= smp_tag;
    end

    // SLOT CHOICE
    // One set decides a sample 0: CTRL.run and CTRL.slot_en both enter the candidates, which are read in the
    // cycle after the acceptance, so a set captured at that acceptance edge decides both.
    // Rank by the end of the running burst: an idle slot ranks first, then remaining symbols, then turn order.
    logic [3:0]       candidate;
    logic [3:0][10:0] rank;
    logic [1:0]       pair_low;
    logic [1:0]       pair_high;
    logic             pair_low_ok;
    logic             pair_high_ok;
    logic             choose_high;
    logic [1:0]       choice;
    logic             choice_ok;

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            candidate[s] = cfg_run & cfg_slot_en[s] & next_free[s];
            if (slot_active[s]) begin
                rank[s] = {1'b1, ~slot_sym[s], 2'(s) - slot_cnt - 2'd1};
            end else begin
                rank[s] = '0;
            end
        end
        pair_low = (candidate[0] && (!candidate[1] || rank[0] <= rank[1])) ? 2'd0 : 2'd1;
        pair_high = (candidate[2] && (!candidate[3] || rank[2] <= rank[3])) ? 2'd2 : 2'd3;
        pair_low_ok = candidate[0] | candidate[1];
        pair_high_ok = candidate[2] | candidate[3];
        choose_high = pair_high_ok && (!pair_low_ok || rank[pair_high] < rank[pair_low]);
        choice = choose_high ? pair_high : pair_low;
        choice_ok = pair_low_ok | pair_high_ok;
    end

    // BURST POSITION
    logic       active_q;
    logic       keep_q;
    logic [7:0] count_q;
    logic [1:0] slot_q;
    logic       half_q;
    logic       starting;
    logic       continuing;
    logic       post_active;
    logic       post_last;
    logic       position_clk;

    always_comb begin
        starting = in_valid_q & in_first_q & ~active_q;
        continuing = in_valid_q & active_q;
        post_active = starting | (active_q & ~(continuing & (count_q == 8'hFF)));
        if (starting) begin
            post_last = 1'b0;
        end else if (continuing) begin
            post_last = count_q == 8'hFE;
        end else begin
            post_last = active_q & (count_q == 8'hFF);
        end
    end

    monazite_clock_gate u_position_gate (
        .clk        (clk_free),
        .enable     (starting | continuing),
        .test_enable(test_enable),
        .gclk       (position_clk)
    );

    always_ff @(posedge position_clk or negedge rst_n) begin
        if (!rst_n) begin
            active_q <= 1'b0;
            keep_q <= 1'b0;
            count_q <= '0;
            slot_q <= '0;
            half_q <= 1'b0;
        end else if (starting) begin
            active_q <= 1'b1;
            keep_q <= choice_ok;
            count_q <= 8'd1;
            slot_q <= choice;
            half_q <= ~run_half[choice];
        end else begin
            active_q <= count_q != 8'hFF;
            count_q <= count_q + 8'd1;
        end
    end

    assign alloc_valid = starting & choice_ok;
    assign alloc_slot = choice;
    assign cnt_burst = alloc_valid;

    // READY
    // Whether this cycle transfers sample 255 or a sample 0 decides the next ready, so the handshake inputs reach this register.
    logic boundary_ok;
    logic ready_idle;
    logic ready_other;
    logic ready_first;

    always_comb begin
        boundary_ok = cfg_valid & choice_ok;
        ready_idle = post_active | boundary_ok;
        ready_other = post_active ? (~post_last | boundary_ok) : boundary_ok;
        ready_first = ~post_active | ready_other;
    end

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            smp_ready <= 1'b0;
        end else if (accept) begin
            smp_ready <= smp_first ? ready_first : ready_other;
        end else begin
            smp_ready <= ready_idle;
        end
    end

    // SAMPLE STAGE
    logic take;
    logic sample_clk;

    assign take = starting ? choice_ok : (continuing & keep_q);

    always_ff @(posedge clk_free or negedge rst_n) begin
        if (!rst_n) begin
            ld_valid <= 1'b0;
        end else if (take | ld_valid) begin
            ld_valid <= take;
        end
    end

    monazite_clock_gate u_sample_gate (
        .clk        (clk_free),
        .enable     (take),
        .test_enable(test_enable),
        .gclk       (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
        ld_pos <= starting ? 8'd0 : count_q;
        ld_i <= in_i_q;
        ld_q <= in_q_q;
        ld_slot <= starting ? choice : slot_q;
        ld_half <= starting ? ~run_half[choice] : half_q;
    end

    // WORD PACKING
    logic [15:0] low_q;
    logic        write_valid_q;
    logic [1:0]  write_slot_q;
    logic        write_last_q;
    logic        granted;
    logic        low_clk;
    logic        write_clk;

    monazite_clock_gate u_low_gate (
        .clk        (clk),
        .enable     (ld_valid & ~ld_pos[0]),
        .test_enable(test_enable),
        .gclk       (low_clk)
    );

    always_ff @(posedge low_clk) begin
        low_q <= {ld_q, ld_i};
    end

    monazite_clock_gate u_write_gate (
        .clk        (clk),
        .enable     (ld_valid & ld_pos[0]),
        .test_enable(test_enable),
        .gclk       (write_clk)
    );

    always_ff @(posedge write_clk) begin
        wr_addr <= {ld_half, ld_pos[7:1]};
        wr_data <= {ld_q, ld_i, low_q};
        write_slot_q <= ld_slot;
        write_last_q <= ld_pos[7:1] == 7'h7F;
    end

    // A write that meets a lane read on its buffer stays here for one more cycle.
    assign granted = write_valid_q & ~rd_en[write_slot_q];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid_q <= 1'b0;
        end else if (ld_valid & ld_pos[0]) begin
            write_valid_q <= 1'b1;
        end else if (granted) begin
            write_valid_q <= 1'b0;
        end
    end

    always_comb begin
        for (int s = 0; s < 4; s++) begin
            wr_en[s] = write_valid_q && (write_slot_q == 2'(s));
        end
    end

    assign done_valid = granted & write_last_q;
    assign done_slot = write_slot_q;

    // WAKE REQUESTS
    assign wake_seed = (active_q & keep_q) | seed_busy;
    assign wake_loader = in_valid_q | ld_valid | write_valid_q | sched_busy | wake_seed;

endmodule
