// Frame unit: per-slot level banks and live search, decode job queue, retry pass and frame output.
module monazite_frame #(
    parameter int NUM_STATES = 4,
    parameter int FIFO_DEPTH = 8
) (
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            test_enable,

    // DECIDED SYMBOLS FROM THE TRACEBACK ENGINES
    input  logic [3:0]                      fs_valid,
    input  logic [3:0][7:0]                 fs_sym,
    input  logic [3:0][63:0]                fs_data,
    input  logic [3:0][15:0]                fs_tag,
    input  logic [3:0]                      fs_last,
    input  logic [3:0]                      fs_busy,

    // FRAME FIFO
    output logic                            frm_wr_valid,
    output logic [31:0]                     frm_wr_data,
    output logic                            frm_wr_last,
    input  logic [$clog2(FIFO_DEPTH+1)-1:0] frm_wr_free,

    // COUNTERS
    output logic                            cnt_frm_ok,
    output logic                            cnt_frm_fixed,
    output logic                            cnt_frm_failed,
    output logic                            cnt_frm_dropped,

    // WAKE
    output logic                            wake,
    output logic                            out_busy
);

    // FLIP MASKS
    // Masks in the fixed retry order, bit 0 naming the least reliable entry.
    // An entry names the early pair m - ORDER - 1, m - ORDER of its symbol m.
    // At two states the error often shows one symbol early, so each entry is
    // also tried on the late pair m - 1, m, singly and before its early pair.
    localparam logic [23:0] EARLY_MASKS = (NUM_STATES == 2)
        ? {3'b000, 3'b100, 3'b000, 3'b010, 3'b000, 3'b001, 3'b000, 3'b000}
        : {3'b111, 3'b110, 3'b101, 3'b011, 3'b100, 3'b010, 3'b001, 3'b000};
    localparam logic [23:0] LATE_MASKS = (NUM_STATES == 2)
        ? {3'b011, 3'b000, 3'b100, 3'b000, 3'b010, 3'b000, 3'b001, 3'b000}
        : 24'd0;

    // INPUT STAGE
    // Only the levels and reliabilities are kept. A slot's words arrive at
    // least two cycles apart, so each stays here for the two cycles of the
    // live search.
    logic [3:0]        in_valid_q;
    logic [5:0]        in_word [4];
    logic [3:0]        in_levels [4];
    logic [19:0]       in_rels [4];
    logic [3:0]        in_last;
    logic [15:0]       in_tag [4];
    logic [3:0]        list_valid_q;
    logic [3:0]        push_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 4'b0000;
            list_valid_q <= 4'b0000;
            push_q <= 4'b0000;
        end else begin
            in_valid_q <= fs_valid;
            list_valid_q <= in_valid_q;
            push_q <= list_valid_q & in_last;
        end
    end

    // PER-SLOT LIVE SEARCH
    logic [3:0]        write_bank;
    logic [3:0]        live_bank;
    logic [3:0]        live_found;
    logic [7:0]        live_start [4];
    logic [2:0]        live_valid [4];
    logic [23:0]       live_pos [4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic        input_clk;
        logic        flag_clk;
        logic        list_clk;
        logic [5:0]  word_q;
        logic [3:0]  levels_q;
        logic [19:0] rels_q;
        logic        last_q;
        logic [15:0] tag_q;

        monazite_clock_gate u_input_gate (
            .clk         (clk),
            .enable      (fs_valid[s]),
            .test_enable (test_enable),
            .gclk        (input_clk)
        );

        always_ff @(posedge input_clk) begin
            word_q <= fs_sym[s][7:2];
            levels_q <= {fs_data[s][63], fs_data[s][47], fs_data[s][31], fs_data[s][15]};
            rels_q <= {fs_data[s][62:58], fs_data[s][46:42], fs_data[s][30:26], fs_data[s][14:10]};
            last_q <= fs_last[s];
            tag_q <= fs_tag[s];
        end

        assign in_word[s] = word_q;
        assign in_levels[s] = levels_q;
        assign in_rels[s] = rels_q;
        assign in_last[s] = last_q;
        assign in_tag[s] = tag_q;

        monazite_clock_gate u_flag_gate (
            .clk         (clk),
            .enable      (in_valid_q[s]),
            .test_enable (test_enable),
            .gclk        (flag_clk)
        );

        monazite_clock_gate u_list_gate (
            .clk         (clk),
            .enable      (list_valid_q[s]),
            .test_enable (test_enable),
            .gclk        (list_clk)
        );

        monazite_frame_live #(
            .NUM_STATES (NUM_STATES)
        ) u_live (
            .flag_clk    (flag_clk),
            .list_clk    (list_clk),
            .rst_n       (rst_n),
            .test_enable (test_enable),
            .word        (in_word[s]),
            .levels      (in_levels[s]),
            .rels        (in_rels[s]),
            .write_bank  (write_bank[s]),
            .bank        (live_bank[s]),
            .found       (live_found[s]),
            .start_sym   (live_start[s]),
            .least_valid (live_valid[s]),
            .least_pair  (live_pos[s])
        );
    end

    // LEVEL BANKS
    // Two banks of 256 levels per slot, alternating by burst, each group of
    // four levels clocked only when written.
    logic [3:0] level [512];

    for (genvar s = 0; s < 4; s++) begin : g_bank_slot
        for (genvar b = 0; b < 2; b++) begin : g_bank
            for (genvar w = 0; w < 64; w++) begin : g_word
                logic       word_clk;
                logic [3:0] levels_q;

                monazite_clock_gate u_gate (
                    .clk         (clk),
                    .enable      (in_valid_q[s] & (write_bank[s] == 1'(b)) & (in_word[s] == 6'(w))),
                    .test_enable (test_enable),
                    .gclk        (word_clk)
                );

                always_ff @(posedge word_clk) begin
                    levels_q <= in_levels[s];
                end

                assign level[128*s + 64*b + w] = levels_q;
            end
        end
    end

    // DECODE JOB QUEUE
    // Jobs enter in the order their bursts complete, lower slot first within a cycle.
    logic [1:0]  queue_head_q;
    logic [2:0]  queue_count_q;
    logic [1:0]  job_slot [4];
    logic        job_bank [4];
    logic [15:0] job_tag [4];
    logic        job_found [4];
    logic [7:0]  job_start [4];
    logic [2:0]  job_valid [4];
    logic [23:0] job_pos [4];
    logic        queue_pop;
    logic [1:0]  push_target [4];
    logic [2:0]  push_total;

    always_comb begin
        push_total = 3'd0;
        for (int s = 0; s < 4; s++) begin
            push_target[s] = queue_head_q + queue_count_q[1:0] + push_total[1:0];
            push_total = push_total + 3'(push_q[s]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head_q <= 2'd0;
            queue_count_q <= 3'd0;
        end else begin
            queue_head_q <= queue_head_q + 2'(queue_pop);
            queue_count_q <= queue_count_q + push_total - 3'(queue_pop);
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_job
        logic        entry_clk;
        logic [3:0]  hit;
        logic [1:0]  source;
        logic [1:0]  slot_q;
        logic        bank_q;
        logic [15:0] tag_q;
        logic        found_q;
        logic [7:0]  start_q;
        logic [2:0]  valid_q;
        logic [23:0] pos_q;

        always_comb begin
            source = 2'd0;
            for (int s = 0; s < 4; s++) begin
                hit[s] = push_q[s] & (push_target[s] == 2'(k));
                if (hit[s]) begin
                    source = 2'(s);
                end
            end
        end

        monazite_clock_gate u_gate (
            .clk         (clk),
            .enable      (|hit),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            slot_q <= source;
            bank_q <= live_bank[source];
            tag_q <= in_tag[source];
            found_q <= live_found[source];
            start_q <= live_start[source];
            valid_q <= live_valid[source];
            pos_q <= live_pos[source];
        end

        assign job_slot[k] = slot_q;
        assign job_bank[k] = bank_q;
        assign job_tag[k] = tag_q;
        assign job_found[k] = found_q;
        assign job_start[k] = start_q;
        assign job_valid[k] = valid_q;
        assign job_pos[k] = pos_q;
    end

    // BANK PORT
    // The retry and output streams take the port in alternate cycles. The
    // address and the read data are registered, so a group reaches its stream
    // two cycles after the request.
    logic       turn_q;
    logic       port_request_q;
    logic       port_owner_q;
    logic [8:0] port_address_q;
    logic       port_valid_q;
    logic       port_valid_owner_q;
    logic [3:0] port_levels_q;
    logic       retry_request;
    logic       output_request;
    logic [5:0] retry_group;
    logic [5:0] output_group;
    logic [1:0] retry_slot_q;
    logic       retry_bank_q;
    logic [1:0] out_slot_q;
    logic       out_bank_q;
    logic       address_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_q <= 1'b0;
            port_request_q <= 1'b0;
            port_owner_q <= 1'b0;
            port_valid_q <= 1'b0;
            port_valid_owner_q <= 1'b0;
        end else begin
            turn_q <= ~turn_q;
            port_request_q <= retry_request | output_request;
            port_owner_q <= output_request;
            port_valid_q <= port_request_q;
            port_valid_owner_q <= port_owner_q;
        end
    end

    monazite_clock_gate u_address_gate (
        .clk         (clk),
        .enable      (retry_request | output_request),
        .test_enable (test_enable),
        .gclk        (address_clk)
    );

    always_ff @(posedge address_clk) begin
        if (retry_request) begin
            port_address_q <= {retry_slot_q, retry_bank_q, retry_group};
        end else begin
            port_address_q <= {out_slot_q, out_bank_q, output_group};
        end
    end

    always_ff @(posedge clk) begin
        if (port_request_q) begin
            port_levels_q <= level[port_address_q];
        end
    end

    // RETRY PASS
    // Eight decoders run side by side, decoder n flipping the level pairs named
    // by mask n. A level shared by two chosen pairs is flipped twice and so
    // kept. The pass ends when every decoder has ended or symbol 255 is in.
    logic        retry_run_q;
    logic        retry_tail_q;
    logic        retry_hold_q;
    logic [15:0] retry_tag_q;
    logic [7:0]  retry_start_q;
    logic [2:0]  retry_valid_q;
    logic [23:0] retry_pos_q;
    logic [2:0]  result_index_q;
    logic [7:0]  result_bits_q;
    logic        retry_begin;
    logic        retry_end;
    logic        retry_stream_idle;
    logic        retry_level_valid;
    logic        retry_level;
    logic [7:0]  retry_position;
    logic        pop_clk;
    logic        result_clk;
    logic        retry_clk;
    logic [2:0]  retry_hit;
    logic [2:0]  retry_late_hit;
    logic [7:0]  decoder_done;
    logic [7:0]  decoder_pass;
    logic [7:0]  decoder_kept [8];
    logic [7:0]  retry_bit_valid_unused;
    logic [7:0]  retry_bit_value_unused;
    logic [2:0]  pass_index;
    logic        any_pass;
    logic        out_run_q;
    logic        out_begin;
    logic        output_stream_idle;
    logic        count_ok_q;
    logic        count_fixed_q;
    logic        count_failed_q;
    logic        count_dropped_q;

    assign queue_pop   = ~retry_run_q & ~retry_hold_q & (queue_count_q != 3'd0) & retry_stream_idle;
    assign retry_begin = queue_pop & job_found[queue_head_q];
    assign retry_end   = retry_run_q & ((&decoder_done) | retry_tail_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_run_q <= 1'b0;
        end else if (retry_begin) begin
            retry_run_q <= 1'b1;
        end else if (retry_end) begin
            retry_run_q <= 1'b0;
        end
    end

    // A start flag on symbol 255 leaves nothing to decode, so the pass also ends after symbol 255 has gone by.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_tail_q <= 1'b0;
        end else if (retry_begin) begin
            retry_tail_q <= 1'b0;
        end else if (retry_level_valid & (retry_position == 8'd255)) begin
            retry_tail_q <= 1'b1;
        end
    end

    monazite_clock_gate u_pop_gate (
        .clk         (clk),
        .enable      (queue_pop),
        .test_enable (test_enable),
        .gclk        (pop_clk)
    );

    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_slot_q <= 2'd0;
            retry_bank_q <= 1'b0;
            retry_start_q <= 8'd0;
            retry_valid_q <= 3'b000;
            retry_pos_q <= 24'd0;
        end else begin
            retry_slot_q <= job_slot[queue_head_q];
            retry_bank_q <= job_bank[queue_head_q];
            retry_start_q <= job_start[queue_head_q];
            retry_valid_q <= job_valid[queue_head_q];
            retry_pos_q <= job_pos[queue_head_q];
        end
    end

    always_ff @(posedge pop_clk) begin
        retry_tag_q <= job_tag[queue_head_q];
    end

    monazite_frame_stream u_retry_stream (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (retry_begin),
        .start_group (job_start[queue_head_q][7:2]),
        .stop        (retry_end),
        .idle        (retry_stream_idle),
        .turn        (~turn_q),
        .request     (retry_request),
        .group       (retry_group),
        .port_valid  (port_valid_q & ~port_valid_owner_q),
        .port_levels (port_levels_q),
        .level_valid (retry_level_valid),
        .level       (retry_level),
        .position    (retry_position),
        .take        (1'b1)
    );

    for (genvar j = 0; j < 3; j++) begin : g_retry_hit
        assign retry_hit[j] = retry_valid_q[j]
                            & ((retry_pos_q[8*j +: 8] == retry_position) | (retry_pos_q[8*j +: 8] == retry_position - 8'd1));
        assign retry_late_hit[j] = retry_valid_q[j]
                                 & ((retry_pos_q[8*j +: 8] == retry_position - 8'd1) | (retry_pos_q[8*j +: 8] == retry_position - 8'd2));
    end

    monazite_clock_gate u_retry_gate (
        .clk         (clk),
        .enable      (retry_run_q | retry_begin),
        .test_enable (test_enable),
        .gclk        (retry_clk)
    );

    for (genvar n = 0; n < 8; n++) begin : g_decoder
        monazite_frame_decoder u_decoder (
            .clk       (retry_clk),
            .rst_n     (rst_n),
            .start     (retry_begin),
            .load      (retry_level_valid & (retry_position == retry_start_q)),
            .step      (retry_level_valid & (retry_position > retry_start_q)),
            .level     (retry_level ^ (^(EARLY_MASKS[3*n +: 3] & retry_hit)) ^ (^(LATE_MASKS[3*n +: 3] & retry_late_hit))),
            .last      (retry_position == 8'd255),
            .done      (decoder_done[n]),
            .pass      (decoder_pass[n]),
            .kept      (decoder_kept[n]),
            .bit_valid (retry_bit_valid_unused[n]),
            .bit_value (retry_bit_value_unused[n])
        );
    end

    always_comb begin
        pass_index = 3'd0;
        for (int n = 7; n >= 0; n--) begin
            if (decoder_pass[n]) begin
                pass_index = 3'(n);
            end
        end
    end

    assign any_pass = |decoder_pass;

    // The result waits here until the output decoder is free.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retry_hold_q <= 1'b0;
        end else if (retry_end & any_pass) begin
            retry_hold_q <= 1'b1;
        end else if (out_begin) begin
            retry_hold_q <= 1'b0;
        end
    end

    monazite_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (retry_end),
        .test_enable (test_enable),
        .gclk        (result_clk)
    );

    always_ff @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_index_q <= 3'd0;
            result_bits_q <= 8'd0;
        end else begin
            result_index_q <= pass_index;
            result_bits_q <= decoder_kept[pass_index] - 8'd16;
        end
    end

    // OUTPUT PASS
    // The frame goes out only if the FIFO has room for all of it now. The
    // word in flight from the last frame is not yet counted by the FIFO.
    logic        out_done_unused;
    logic        out_pass_unused;
    logic [7:0]  out_kept_unused;
    logic [7:0]  out_start_q;
    logic [2:0]  out_valid_q;
    logic [23:0] out_pos_q;
    logic [2:0]  out_mask_q;                     // retry index of the passing decoder
    logic [7:0]  out_bits_q;
    logic [7:0]  out_count_q;
    logic [31:0] out_word_q;
    logic [3:0]  frame_words;
    logic        room;
    logic        out_end;
    logic        out_level_valid;
    logic        out_level;
    logic [7:0]  out_position;
    logic [2:0]  out_hit;
    logic [2:0]  out_late_hit;
    logic        out_job_clk;
    logic        out_bit_clk;
    logic        out_clk;
    logic        out_bit_valid;
    logic        out_bit;
    logic [31:0] out_word_next;
    logic        frm_wr_valid_q;
    logic [31:0] frm_wr_data_q;
    logic        frm_wr_last_q;

    assign frame_words = 4'd1 + 4'((result_bits_q + 8'd31) >> 5);
    assign room        = {1'b0, frm_wr_free} >= {1'b0, frame_words} + 5'(frm_wr_valid_q);
    assign out_begin   = retry_hold_q & ~out_run_q & output_stream_idle;
    assign out_end     = out_bit_valid & (out_count_q == out_bits_q - 8'd1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_run_q <= 1'b0;
        end else if (out_begin & room) begin
            out_run_q <= 1'b1;
        end else if (out_end) begin
            out_run_q <= 1'b0;
        end
    end

    monazite_clock_gate u_out_job_gate (
        .clk         (clk),
        .enable      (out_begin),
        .test_enable (test_enable),
        .gclk        (out_job_clk)
    );

    always_ff @(posedge out_job_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_slot_q <= 2'd0;
            out_bank_q <= 1'b0;
            out_start_q <= 8'd0;
            out_valid_q <= 3'b000;
            out_pos_q <= 24'd0;
            out_mask_q <= 3'b000;
            out_bits_q <= 8'd0;
        end else begin
            out_slot_q <= retry_slot_q;
            out_bank_q <= retry_bank_q;
            out_start_q <= retry_start_q;
            out_valid_q <= retry_valid_q;
            out_pos_q <= retry_pos_q;
            out_mask_q <= result_index_q;
            out_bits_q <= result_bits_q;
        end
    end

    monazite_frame_stream u_output_stream (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .start       (out_begin & room),
        .start_group (retry_start_q[7:2]),
        .stop        (out_end),
        .idle        (output_stream_idle),
        .turn        (turn_q),
        .request     (output_request),
        .group       (output_group),
        .port_valid  (port_valid_q & port_valid_owner_q),
        .port_levels (port_levels_q),
        .level_valid (out_level_valid),
        .level       (out_level),
        .position    (out_position),
        .take        (out_run_q)
    );

    for (genvar j = 0; j < 3; j++) begin : g_out_hit
        assign out_hit[j] = out_valid_q[j]
                          & ((out_pos_q[8*j +: 8] == out_position) | (out_pos_q[8*j +: 8] == out_position - 8'd1));
        assign out_late_hit[j] = out_valid_q[j]
                               & ((out_pos_q[8*j +: 8] == out_position - 8'd1) | (out_pos_q[8*j +: 8] == out_position - 8'd2));
    end

    monazite_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (out_run_q | out_begin),
        .test_enable (test_enable),
        .gclk        (out_clk)
    );

    monazite_frame_decoder u_out_decoder (
        .clk       (out_clk),
        .rst_n     (rst_n),
        .start     (out_begin),
        .load      (out_run_q & out_level_valid & (out_position == out_start_q)),
        .step      (out_run_q & out_level_valid & (out_position > out_start_q)),
        .level     (out_level ^ (^(EARLY_MASKS[3*out_mask_q +: 3] & out_hit)) ^ (^(LATE_MASKS[3*out_mask_q +: 3] & out_late_hit))),
        .last      (out_position == 8'd255),
        .done      (out_done_unused),
        .pass      (out_pass_unused),
        .kept      (out_kept_unused),
        .bit_valid (out_bit_valid),
        .bit_value (out_bit)
    );

    // Data bit i goes to word i >> 5 at bit i & 31.
    always_comb begin
        out_word_next = out_word_q;
        out_word_next[out_count_q[4:0]] = out_bit;
    end

    monazite_clock_gate u_out_bit_gate (
        .clk         (clk),
        .enable      (out_begin | (out_bit_valid & out_run_q)),
        .test_enable (test_enable),
        .gclk        (out_bit_clk)
    );

    always_ff @(posedge out_bit_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_count_q <= 8'd0;
        end else if (out_begin) begin
            out_count_q <= 8'd0;
        end else begin
            out_count_q <= out_count_q + 8'd1;
        end
    end

    always_ff @(posedge out_bit_clk) begin
        if (out_begin) begin
            out_word_q <= 32'd0;
        end else begin
            out_word_q <= (out_count_q[4:0] == 5'd31) ? 32'd0 : out_word_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frm_wr_valid_q <= 1'b0;
            frm_wr_last_q <= 1'b0;
        end else begin
            frm_wr_valid_q <= (out_begin & room) | (out_run_q & out_bit_valid & ((out_count_q[4:0] == 5'd31) | out_end));
            frm_wr_last_q <= out_run_q & out_end;
        end
    end

    always_ff @(posedge out_bit_clk) begin
        if (out_begin) begin
            frm_wr_data_q <= {retry_tag_q, retry_slot_q, result_index_q, 3'b000, result_bits_q};
        end else begin
            frm_wr_data_q <= out_word_next;
        end
    end

    assign frm_wr_valid = frm_wr_valid_q;
    assign frm_wr_data  = frm_wr_data_q;
    assign frm_wr_last  = frm_wr_last_q;

    // COUNTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_ok_q <= 1'b0;
            count_fixed_q <= 1'b0;
            count_failed_q <= 1'b0;
            count_dropped_q <= 1'b0;
        end else begin
            count_ok_q <= retry_end & any_pass & (pass_index == 3'd0);
            count_fixed_q <= retry_end & any_pass & (pass_index != 3'd0);
            count_failed_q <= (retry_end & ~any_pass) | (queue_pop & ~job_found[queue_head_q]);
            count_dropped_q <= out_begin & ~room;
        end
    end

    assign cnt_frm_ok      = count_ok_q;
    assign cnt_frm_fixed   = count_fixed_q;
    assign cnt_frm_failed  = count_failed_q;
    assign cnt_frm_dropped = count_dropped_q;

    // WAKE
    assign out_busy = out_run_q | retry_hold_q | frm_wr_valid_q;
    assign wake = (|fs_busy) | (|fs_valid) | (|in_valid_q) | (|list_valid_q) | (|push_q) | (queue_count_q != 3'd0)
                | retry_run_q | retry_hold_q | out_run_q | port_request_q | port_valid_q
                | ~retry_stream_idle | ~output_stream_idle | frm_wr_valid_q
                | count_ok_q | count_fixed_q | count_failed_q | count_dropped_q;

endmodule
