// Traceback engine of one slot: three traceback passes per burst, packing and read-out of the decided symbols.
module monazite_trace #(
    parameter int NUM_STATES = 4,
    parameter int SLOT = 0,
    parameter int MEM_WIDTH = (NUM_STATES > 4) ? 16 * NUM_STATES : 64
) (
    input  logic                          clk,
    input  logic                          clk_free,
    input  logic                          rst_n,
    input  logic                          test_enable,

    // BURST START
    input  logic                          start_valid,
    input  logic [1:0]                    start_slot,
    input  logic [15:0]                   start_tag,

    // SURVIVOR WRITE
    input  logic                          sw_valid,
    input  logic [1:0]                    sw_slot,
    input  logic [7:0]                    sw_sym,
    input  logic [16*NUM_STATES-1:0]      sw_word,
    input  logic [$clog2(NUM_STATES)-1:0] sw_best,

    // SURVIVOR MEMORY
    output logic                          mem_rd_en,
    output logic                          mem_wr_en,
    output logic [7:0]                    mem_addr,
    output logic [MEM_WIDTH-1:0]          mem_wr_data,
    input  logic [MEM_WIDTH-1:0]          mem_rd_data,

    // DECIDED SYMBOLS
    output logic                          fs_valid,
    output logic [7:0]                    fs_sym,
    output logic [63:0]                   fs_data,
    output logic [15:0]                   fs_tag,
    output logic                          fs_last,
    output logic                          fs_busy,

    // TRACK WRITER
    output logic                          trk_req,
    input  logic                          trk_grant,

    output logic                          wake
);

    localparam int STATE_BITS = $clog2(NUM_STATES);

    logic start_hit;
    logic sw_hit;
    logic last_hit;
    logic trigger;
    logic lane_write;
    logic pack_write;
    logic ro_read;
    logic tr_read;

    assign start_hit = start_valid & (start_slot == 2'(SLOT));
    assign sw_hit    = sw_valid & (sw_slot == 2'(SLOT));
    assign last_hit  = sw_hit & (sw_sym == 8'd255);
    assign trigger   = sw_hit & ((sw_sym == 8'd127) | (sw_sym == 8'd191) | (sw_sym == 8'd255));

    // RUNNING BURST
    // The branch clock may be stopped when a burst starts, so the start notice
    // is taken on the free clock. The lanes' first write follows four cycles
    // later, by which time the branch runs on the wake request.
    logic        run_clk;
    logic        tag_clk;
    logic        run_q;
    logic [15:0] run_tag_q;

    monazite_clock_gate u_run_gate (
        .clk         (clk_free),
        .enable      (start_hit | last_hit),
        .test_enable (test_enable),
        .gclk        (run_clk)
    );

    always_ff @(posedge run_clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else begin
            run_q <= start_hit;
        end
    end

    monazite_clock_gate u_tag_gate (
        .clk         (clk_free),
        .enable      (start_hit),
        .test_enable (test_enable),
        .gclk        (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
        run_tag_q <= start_tag;
    end

    // PENDING PASS
    // The pass after symbol 255 takes the finishing burst's tag in the same
    // cycle in which the next burst's start may overwrite the running tag.
    logic                  pend_valid_q;
    logic [1:0]            pend_pass_q;
    logic [STATE_BITS-1:0] pend_best_q;
    logic [15:0]           pend_tag_q;
    logic                  pass_start;
    logic                  pend_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_valid_q <= 1'b0;
        end else if (trigger) begin
            pend_valid_q <= 1'b1;
        end else if (pass_start) begin
            pend_valid_q <= 1'b0;
        end
    end

    monazite_clock_gate u_pend_gate (
        .clk         (clk),
        .enable      (trigger),
        .test_enable (test_enable),
        .gclk        (pend_clk)
    );

    always_ff @(posedge pend_clk or negedge rst_n) begin
        if (!rst_n) begin
            pend_pass_q <= 2'd0;
            pend_best_q <= '0;
        end else begin
            pend_pass_q <= sw_sym[7:6];
            pend_best_q <= sw_best;
        end
    end

    always_ff @(posedge pend_clk) begin
        pend_tag_q <= run_tag_q;
    end

    // TRACEBACK PASS
    // A pass reads 128 words from the top symbol down. Passes 1 and 2 emit the
    // older 64 symbols and pass 3 emits all 128.
    logic                  tr_active_q;
    logic [1:0]            tr_pass_q;
    logic [15:0]           tr_tag_q;
    logic [7:0]            tr_issue_q;
    logic [7:0]            tr_done_q;
    logic [STATE_BITS-1:0] tr_state_q;
    logic [47:0]           pack_q;
    logic                  pack_pending_q;
    logic [7:0]            pack_addr_q;
    logic [63:0]           pack_word_q;
    logic                  tr_want;
    logic [7:0]            tr_addr;
    logic                  tr_data;
    logic                  tr_finish;
    logic                  handover;
    logic [7:0]            data_sym;
    logic [15:0]           entry;
    logic [15:0]           decided;
    logic                  emit;
    logic [STATE_BITS-1:0] next_state;
    logic                  pack_load;
    logic                  pass_clk;
    logic                  issue_clk;
    logic                  done_clk;
    logic                  word_clk;

    assign pass_start = pend_valid_q & ~tr_active_q;
    assign tr_want    = tr_active_q & ~tr_issue_q[7];
    assign tr_addr    = {tr_pass_q, 6'h3f} - {1'b0, tr_issue_q[6:0]};
    assign data_sym   = {tr_pass_q, 6'h3f} - {1'b0, tr_done_q[6:0]};
    assign entry      = mem_rd_data[16*tr_state_q +: 16];
    assign decided    = {tr_state_q[0], entry[14:0]};
    assign emit       = (tr_pass_q == 2'd3) | tr_done_q[6];
    assign next_state = STATE_BITS'({entry[15], tr_state_q} >> 1);
    assign tr_finish  = tr_active_q & tr_done_q[7] & ~pack_pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_active_q <= 1'b0;
        end else if (pass_start) begin
            tr_active_q <= 1'b1;
        end else if (handover) begin
            tr_active_q <= 1'b0;
        end
    end

    monazite_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (pass_start),
        .test_enable (test_enable),
        .gclk        (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_pass_q <= 2'd0;
        end else begin
            tr_pass_q <= pend_pass_q;
        end
    end

    always_ff @(posedge pass_clk) begin
        tr_tag_q <= pend_tag_q;
    end

    monazite_clock_gate u_issue_gate (
        .clk         (clk),
        .enable      (pass_start | tr_read),
        .test_enable (test_enable),
        .gclk        (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_issue_q <= 8'd0;
        end else if (pass_start) begin
            tr_issue_q <= 8'd0;
        end else begin
            tr_issue_q <= tr_issue_q + 8'd1;
        end
    end

    monazite_clock_gate u_done_gate (
        .clk         (clk),
        .enable      (pass_start | tr_data),
        .test_enable (test_enable),
        .gclk        (done_clk)
    );

    always_ff @(posedge done_clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_done_q  <= 8'd0;
            tr_state_q <= '0;
        end else if (pass_start) begin
            tr_done_q  <= 8'd0;
            tr_state_q <= pend_best_q;
        end else begin
            tr_done_q  <= tr_done_q + 8'd1;
            tr_state_q <= next_state;
        end
    end

    // PACKING
    // Symbol 4m + n goes to bits 16n + 15 to 16n. Symbols arrive newest
    // first, so the word is complete with n = 0 and is written at address 4m,
    // which has just been read.
    // Each slot is written through a constant select, because the mutation
    // test's netlist simulation places a variable part-select at bit 0.
    for (genvar n = 1; n < 4; n++) begin : g_part
        logic part_clk;

        monazite_clock_gate u_gate (
            .clk         (clk),
            .enable      (tr_data & emit & (data_sym[1:0] == 2'(n))),
            .test_enable (test_enable),
            .gclk        (part_clk)
        );

        always_ff @(posedge part_clk) begin
            pack_q[16*n-16 +: 16] <= decided;
        end
    end

    assign pack_load = tr_data & emit & (data_sym[1:0] == 2'd0);

    monazite_clock_gate u_word_gate (
        .clk         (clk),
        .enable      (pack_load),
        .test_enable (test_enable),
        .gclk        (word_clk)
    );

    always_ff @(posedge word_clk) begin
        pack_word_q <= {pack_q, decided};
    end

    always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_addr_q <= 8'd0;
        end else begin
            pack_addr_q <= data_sym;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pack_pending_q <= 1'b0;
        end else if (pack_load) begin
            pack_pending_q <= 1'b1;
        end else if (pack_write) begin
            pack_pending_q <= 1'b0;
        end
    end

    // READ-OUT
    // Packed windows are read oldest first once the track writer has served
    // the request. Reads are at least two cycles apart, which the track writer
    // needs to write both halves of a word.
    logic [1:0]  ro_count_q;
    logic        ro_req_q;
    logic        ro_active_q;
    logic [4:0]  ro_issue_q;
    logic        ro_wait_q;
    logic [7:0]  ro_sym_q;
    logic [15:0] ro_tag_q;
    logic        ro_want;
    logic [7:0]  ro_addr;
    logic        ro_data;
    logic        ro_grant;
    logic        ro_window_end;
    logic        handover_clk;
    logic        symbol_clk;

    assign handover      = tr_finish & (ro_count_q == 2'd0);
    assign ro_want       = ro_active_q & ~ro_issue_q[4] & ~ro_wait_q;
    assign ro_addr       = {ro_sym_q[7:6], ro_issue_q[3:0], 2'b00};
    assign ro_grant      = ro_req_q & trk_grant;
    assign ro_window_end = ro_data & (ro_sym_q[5:2] == 4'd15);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_count_q <= 2'd0;
        end else if (handover) begin
            ro_count_q <= (tr_pass_q == 2'd3) ? 2'd2 : 2'd1;
        end else if (ro_window_end) begin
            ro_count_q <= ro_count_q - 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_req_q <= 1'b0;
        end else if (ro_grant) begin
            ro_req_q <= 1'b0;
        end else if ((ro_count_q != 2'd0) & ~ro_active_q) begin
            ro_req_q <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_active_q <= 1'b0;
        end else if (ro_grant) begin
            ro_active_q <= 1'b1;
        end else if (ro_window_end) begin
            ro_active_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_wait_q <= 1'b0;
        end else begin
            ro_wait_q <= ro_read;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_issue_q <= 5'd0;
        end else if (ro_grant) begin
            ro_issue_q <= 5'd0;
        end else if (ro_read) begin
            ro_issue_q <= ro_issue_q + 5'd1;
        end
    end

    monazite_clock_gate u_symbol_gate (
        .clk         (clk),
        .enable      (handover | ro_data),
        .test_enable (test_enable),
        .gclk        (symbol_clk)
    );

    always_ff @(posedge symbol_clk or negedge rst_n) begin
        if (!rst_n) begin
            ro_sym_q <= 8'd0;
        end else if (handover) begin
            ro_sym_q <= {(tr_pass_q == 2'd3) ? 2'd2 : tr_pass_q - 2'd1, 6'd0};
        end else begin
            ro_sym_q <= ro_sym_q + 8'd4;
        end
    end

    monazite_clock_gate u_handover_gate (
        .clk         (clk),
        .enable      (handover),
        .test_enable (test_enable),
        .gclk        (handover_clk)
    );

    always_ff @(posedge handover_clk) begin
        ro_tag_q <= tr_tag_q;
    end

    // MEMORY PORT
    // The lanes' write takes the port in its cycle. The other three cycles go
    // to a packed write, then a read-out read, then a traceback read.
    assign lane_write = sw_hit;
    assign pack_write = ~sw_hit & pack_pending_q;
    assign ro_read    = ~sw_hit & ~pack_pending_q & ro_want;
    assign tr_read    = ~sw_hit & ~pack_pending_q & ~ro_want & tr_want;

    assign mem_wr_en = lane_write | pack_write;
    assign mem_rd_en = ro_read | tr_read;

    always_comb begin
        if (lane_write) begin
            mem_addr = sw_sym;
        end else if (pack_write) begin
            mem_addr = pack_addr_q;
        end else if (ro_read) begin
            mem_addr = ro_addr;
        end else begin
            mem_addr = tr_addr;
        end
    end

    always_comb begin
        mem_wr_data = '0;
        if (lane_write) begin
            mem_wr_data[16*NUM_STATES-1:0] = sw_word;
        end else begin
            mem_wr_data[63:0] = pack_word_q;
        end
    end

    // READ PIPELINE
    // Read data reach the wrapper's output register three cycles after the request.
    logic [2:0] tr_pipe_q;
    logic [2:0] ro_pipe_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tr_pipe_q <= 3'b000;
            ro_pipe_q <= 3'b000;
        end else begin
            tr_pipe_q <= {tr_pipe_q[1:0], tr_read};
            ro_pipe_q <= {ro_pipe_q[1:0], ro_read};
        end
    end

    assign tr_data = tr_pipe_q[2];
    assign ro_data = ro_pipe_q[2];

    // DECIDED SYMBOL OUTPUT
    // While a request waits, fs_sym and fs_tag hold the window's first symbol and tag for the packet header.
    assign fs_valid = ro_data;
    assign fs_sym   = ro_sym_q;
    assign fs_data  = mem_rd_data[63:0];
    assign fs_tag   = ro_tag_q;
    assign fs_last  = ro_data & (ro_sym_q == 8'd252);
    assign fs_busy  = ro_active_q;
    assign trk_req  = ro_req_q;

    // WAKE
    assign wake = run_q | pend_valid_q | tr_active_q | (ro_count_q != 2'd0) | pack_pending_q
                | (|tr_pipe_q) | (|ro_pipe_q);

endmodule
