// Level stream of the frame unit: fetches groups of four levels from a bank and hands them out one per cycle.
module monazite_frame_stream (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_enable,

    // CONTROL
    input  logic       start,
    input  logic [5:0] start_group,
    input  logic       stop,
    output logic       idle,

    // BANK PORT
    input  logic       turn,
    output logic       request,
    output logic [5:0] group,
    input  logic       port_valid,
    input  logic [3:0] port_levels,

    // LEVELS
    output logic       level_valid,
    output logic       level,
    output logic [7:0] position,
    input  logic       take
);

    logic       run_q;
    logic [6:0] group_q;
    logic [1:0] inflight_q;
    logic [3:0] count_q;
    logic [7:0] buffer_q;
    logic [7:0] position_q;
    logic       consume;
    logic       insert;
    logic [3:0] kept_count;
    logic [7:0] shifted;
    logic [7:0] buffer_next;
    logic       buffer_clk;

    // REQUESTS
    // A group is asked for only when the buffer will hold it, counting the groups still on their way.
    assign request = run_q & turn & ~group_q[6] & ({1'b0, count_q} + {1'b0, inflight_q, 2'b00} <= 5'd4);
    assign group   = group_q[5:0];
    assign idle    = (inflight_q == 2'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_q <= 1'b0;
        end else if (start) begin
            run_q <= 1'b1;
        end else if (stop) begin
            run_q <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            group_q <= 7'd0;
        end else if (start) begin
            group_q <= {1'b0, start_group};
        end else if (request) begin
            group_q <= group_q + 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight_q <= 2'd0;
        end else begin
            inflight_q <= inflight_q + 2'(request) - 2'(port_valid);
        end
    end

    // BUFFER
    // Level 0 of the buffer is the next one out. Groups left over from a
    // stopped pass still arrive and are dropped.
    assign level_valid = run_q & (count_q != 4'd0);
    assign level       = buffer_q[0];
    assign position    = position_q;
    assign consume     = level_valid & take;
    assign insert      = port_valid & run_q;
    assign kept_count  = count_q - 4'(consume);
    assign shifted     = consume ? {1'b0, buffer_q[7:1]} : buffer_q;

    always_comb begin
        buffer_next = shifted;
        for (int i = 0; i < 8; i++) begin
            if (insert && (i >= 32'(kept_count)) && (i < 32'(kept_count) + 4)) begin
                buffer_next[i] = port_levels[i - 32'(kept_count)];
            end
        end
    end

    // Out of a pass nothing is consumed or inserted, so the buffer only holds.
    monazite_clock_gate u_buffer_gate (
        .clk         (clk),
        .enable      (start | run_q),
        .test_enable (test_enable),
        .gclk        (buffer_clk)
    );

    always_ff @(posedge buffer_clk or negedge rst_n) begin
        if (!rst_n) begin
            count_q <= 4'd0;
            buffer_q <= 8'd0;
            position_q <= 8'd0;
        end else if (start) begin
            count_q <= 4'd0;
            position_q <= {start_group, 2'b00};
        end else begin
            count_q <= kept_count + (insert ? 4'd4 : 4'd0);
            buffer_q <= buffer_next;
            position_q <= position_q + 8'(consume);
        end
    end

endmodule
