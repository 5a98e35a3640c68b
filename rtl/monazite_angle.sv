// Pipelined vector angle by octant folding, ratio division and arctangent table.
module monazite_angle #(
    parameter int WIDTH = 13,
    parameter int TAG_WIDTH = 7
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    test_enable,

    // VECTOR
    input  logic                    in_valid,
    input  logic [WIDTH-1:0]        in_x,
    input  logic [WIDTH-1:0]        in_y,
    input  logic [TAG_WIDTH-1:0]    in_tag,

    // MAGNITUDE, TWO CYCLES AFTER THE INPUT REGISTER
    output logic                    mag_valid,
    output logic [WIDTH-1:0]        mag,
    output logic [TAG_WIDTH-1:0]    mag_tag,

    // ANGLE, SIX CYCLES AFTER THE INPUT REGISTER
    output logic                    out_valid,
    output logic [9:0]              angle,
    output logic [TAG_WIDTH-1:0]    out_tag
);

    typedef struct packed {
        logic                 swapped;
        logic                 x_negative;
        logic                 y_negative;
        logic                 zero;
        logic [TAG_WIDTH-1:0] tag;
    } side_t;

    // One restoring step: doubles the remainder and subtracts the divisor where it fits.
    function automatic logic [WIDTH:0] divide_step(input logic [WIDTH-1:0] remainder, input logic [WIDTH-1:0] divisor);
        logic [WIDTH:0] doubled;
        logic [WIDTH:0] difference;
        doubled = {remainder, 1'b0};
        difference = doubled - {1'b0, divisor};
        if (difference[WIDTH]) begin
            divide_step = {1'b0, doubled[WIDTH-1:0]};
        end else begin
            divide_step = {1'b1, difference[WIDTH-1:0]};
        end
    endfunction

    // Two restoring steps at once: the three trial differences are formed side by side from the
    // registered remainder, so only one carry chain lies in the stage. The selected remainder is
    // always below the divisor, so its upper bits are dropped.
    /* verilator lint_off UNUSEDSIGNAL */
    function automatic logic [WIDTH+1:0] divide_pair(input logic [WIDTH-1:0] remainder, input logic [WIDTH-1:0] divisor,
                                                     input logic [WIDTH+1:0] divisor_triple);
        logic [WIDTH+2:0] twice;
        logic [WIDTH+2:0] four_times;
        logic [WIDTH+2:0] first_trial;
        logic [WIDTH+2:0] low_trial;
        logic [WIDTH+2:0] high_trial;
        logic             high_bit;
        logic             low_bit;
        logic [WIDTH+2:0] next;
        twice = {2'b00, remainder, 1'b0};
        four_times = {1'b0, remainder, 2'b00};
        first_trial = twice - {3'b000, divisor};
        low_trial = four_times - {3'b000, divisor};
        high_trial = four_times - {1'b0, divisor_triple};
        high_bit = ~first_trial[WIDTH+2];
        if (high_bit) begin
            low_bit = ~high_trial[WIDTH+2];
            next = low_bit ? high_trial : {first_trial[WIDTH+1:0], 1'b0};
        end else begin
            low_bit = ~low_trial[WIDTH+2];
            next = low_bit ? low_trial : four_times;
        end
        divide_pair = {high_bit, low_bit, next[WIDTH-1:0]};
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    logic [6:0]           valid_q;
    logic [WIDTH-1:0]     x0_q;
    logic [WIDTH-1:0]     y0_q;
    logic [TAG_WIDTH-1:0] tag0_q;
    logic [WIDTH-1:0]     u1_q;
    logic [WIDTH-1:0]     v1_q;
    side_t                side1_q;
    logic [WIDTH-1:0]     u2_q;
    logic [WIDTH+1:0]     triple2_q;
    logic [WIDTH-1:0]     rem2_q;
    logic [1:0]           quot2_q;
    side_t                side2_q;
    logic [WIDTH-1:0]     u3_q;
    logic [WIDTH+1:0]     triple3_q;
    logic [WIDTH-1:0]     rem3_q;
    logic [3:0]           quot3_q;
    side_t                side3_q;
    logic [WIDTH-1:0]     u4_q;
    logic [WIDTH-1:0]     rem4_q;
    logic [5:0]           quot4_q;
    side_t                side4_q;
    logic [7:0]           base5_q;
    logic                 swapped5_q;
    logic                 x_negative5_q;
    logic                 y_negative5_q;
    logic [TAG_WIDTH-1:0] tag5_q;
    logic                 input_clk;
    logic                 stage1_clk;
    logic                 stage2_clk;
    logic                 stage3_clk;
    logic                 stage4_clk;
    logic                 stage5_clk;
    logic                 stage6_clk;

    // VALID CHAIN
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else if (in_valid || (valid_q != '0)) begin
            valid_q <= {valid_q[5:0], in_valid};
        end
    end

    // INPUT REGISTER
    monazite_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (test_enable),
        .gclk        (input_clk)
    );

    always_ff @(posedge input_clk) begin
        x0_q <= in_x;
        y0_q <= in_y;
        tag0_q <= in_tag;
    end

    // OCTANT FOLD
    logic [WIDTH-1:0] abs_x;
    logic [WIDTH-1:0] abs_y;
    logic             swap;

    always_comb begin
        abs_x = x0_q[WIDTH-1] ? -x0_q : x0_q;
        abs_y = y0_q[WIDTH-1] ? -y0_q : y0_q;
        swap = abs_y > abs_x;
    end

    monazite_clock_gate u_stage1_gate (
        .clk         (clk),
        .enable      (valid_q[0]),
        .test_enable (test_enable),
        .gclk        (stage1_clk)
    );

    always_ff @(posedge stage1_clk) begin
        u1_q <= swap ? abs_y : abs_x;
        v1_q <= swap ? abs_x : abs_y;
        side1_q.swapped <= swap;
        side1_q.x_negative <= x0_q[WIDTH-1];
        side1_q.y_negative <= y0_q[WIDTH-1];
        side1_q.zero <= (x0_q == '0) && (y0_q == '0);
        side1_q.tag <= tag0_q;
    end

    // MAGNITUDE AND QUOTIENT BITS 6, 5
    // The ratio never exceeds one, so bit 6 is set only when both sides are equal, and then the remainder is zero.
    logic             quot6;
    logic [WIDTH:0]   step5;

    always_comb begin
        quot6 = v1_q == u1_q;
        step5 = divide_step(v1_q, u1_q);
    end

    monazite_clock_gate u_stage2_gate (
        .clk         (clk),
        .enable      (valid_q[1]),
        .test_enable (test_enable),
        .gclk        (stage2_clk)
    );

    always_ff @(posedge stage2_clk) begin
        mag <= u1_q + (v1_q >> 1);
        mag_tag <= side1_q.tag;
        u2_q <= u1_q;
        triple2_q <= {2'b00, u1_q} + {1'b0, u1_q, 1'b0};
        rem2_q <= quot6 ? '0 : step5[WIDTH-1:0];
        quot2_q <= {quot6, step5[WIDTH] & ~quot6};
        side2_q <= side1_q;
    end

    assign mag_valid = valid_q[2];

    // QUOTIENT BITS 4, 3
    logic [WIDTH+1:0] pair43;

    assign pair43 = divide_pair(rem2_q, u2_q, triple2_q);

    monazite_clock_gate u_stage3_gate (
        .clk         (clk),
        .enable      (valid_q[2]),
        .test_enable (test_enable),
        .gclk        (stage3_clk)
    );

    always_ff @(posedge stage3_clk) begin
        u3_q <= u2_q;
        triple3_q <= triple2_q;
        rem3_q <= pair43[WIDTH-1:0];
        quot3_q <= {quot2_q, pair43[WIDTH+1:WIDTH]};
        side3_q <= side2_q;
    end

    // QUOTIENT BITS 2, 1
    logic [WIDTH+1:0] pair21;

    assign pair21 = divide_pair(rem3_q, u3_q, triple3_q);

    monazite_clock_gate u_stage4_gate (
        .clk         (clk),
        .enable      (valid_q[3]),
        .test_enable (test_enable),
        .gclk        (stage4_clk)
    );

    always_ff @(posedge stage4_clk) begin
        u4_q <= u3_q;
        rem4_q <= pair21[WIDTH-1:0];
        quot4_q <= {quot3_q, pair21[WIDTH+1:WIDTH]};
        side4_q <= side3_q;
    end

    // QUOTIENT BIT 0 AND ARCTANGENT
    logic [WIDTH:0] step0;
    logic [6:0]     ratio;
    logic [7:0]     octant_angle;

    always_comb begin
        step0 = divide_step(rem4_q, u4_q);
        ratio = {quot4_q, step0[WIDTH]};
    end

    monazite_atan_rom u_atan (
        .ratio (ratio),
        .angle (octant_angle)
    );

    monazite_clock_gate u_stage5_gate (
        .clk         (clk),
        .enable      (valid_q[4]),
        .test_enable (test_enable),
        .gclk        (stage5_clk)
    );

    always_ff @(posedge stage5_clk) begin
        base5_q <= side4_q.zero ? 8'd0 : octant_angle;
        swapped5_q <= side4_q.swapped;
        x_negative5_q <= side4_q.x_negative;
        y_negative5_q <= side4_q.y_negative;
        tag5_q <= side4_q.tag;
    end

    // UNFOLD
    // The three reflections reduce to a quarter-turn offset plus or minus the octant angle.
    logic [1:0] quarter;
    logic       negate;
    logic [9:0] signed_base;

    always_comb begin
        quarter = swapped5_q ? 2'd1 : 2'd0;
        negate = swapped5_q;
        if (x_negative5_q) begin
            quarter = 2'd2 - quarter;
            negate = ~negate;
        end
        if (y_negative5_q) begin
            quarter = 2'd0 - quarter;
            negate = ~negate;
        end
        signed_base = negate ? -{2'b00, base5_q} : {2'b00, base5_q};
    end

    monazite_clock_gate u_stage6_gate (
        .clk         (clk),
        .enable      (valid_q[5]),
        .test_enable (test_enable),
        .gclk        (stage6_clk)
    );

    always_ff @(posedge stage6_clk) begin
        angle <= {quarter, 8'd0} + signed_base;
        out_tag <= tag5_q;
    end

    assign out_valid = valid_q[6];

endmodule
