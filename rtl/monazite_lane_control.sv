// Stage clocks, slot labels and best state of the survivor lanes.
module monazite_lane_control #(
    parameter int NUM_STATES = 4
) (
    input  logic                          clk,
    input  logic                          rst_n,
    input  logic                          test_enable,

    // ISSUE
    input  logic                          iss_valid,
    input  logic [1:0]                    iss_slot,
    input  logic [7:0]                    iss_sym,

    // NEW PATH METRICS OF ALL LANES
    input  logic [14*NUM_STATES-1:0]      lanes_new_metric,

    // STAGE CLOCKS
    output logic                          clk_s1,
    output logic                          clk_s2,
    output logic                          clk_s3,
    output logic                          clk_s4,

    // SURVIVOR WRITE
    output logic                          sw_valid,
    output logic [1:0]                    sw_slot,
    output logic [7:0]                    sw_sym,
    output logic [$clog2(NUM_STATES)-1:0] sw_best,

    output logic                          busy
);

    // STAGE VALID BITS
    logic [3:0] valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[2:0], iss_valid};
        end
    end

    assign sw_valid = valid_q[3];
    assign busy     = |valid_q;

    // STAGE GATES
    monazite_clock_gate u_gate_s1 (
        .clk        (clk),
        .enable     (iss_valid),
        .test_enable(test_enable),
        .gclk       (clk_s1)
    );

    monazite_clock_gate u_gate_s2 (
        .clk        (clk),
        .enable     (valid_q[0]),
        .test_enable(test_enable),
        .gclk       (clk_s2)
    );

    monazite_clock_gate u_gate_s3 (
        .clk        (clk),
        .enable     (valid_q[1]),
        .test_enable(test_enable),
        .gclk       (clk_s3)
    );

    monazite_clock_gate u_gate_s4 (
        .clk        (clk),
        .enable     (valid_q[2]),
        .test_enable(test_enable),
        .gclk       (clk_s4)
    );

    // SLOT AND SYMBOL LABELS
    logic [1:0] s1_slot_q;
    logic [7:0] s1_sym_q;
    logic [1:0] s2_slot_q;
    logic [7:0] s2_sym_q;
    logic [1:0] s3_slot_q;
    logic [7:0] s3_sym_q;

    always_ff @(posedge clk_s1) begin
        s1_slot_q <= iss_slot;
        s1_sym_q  <= iss_sym;
    end

    always_ff @(posedge clk_s2) begin
        s2_slot_q <= s1_slot_q;
        s2_sym_q  <= s1_sym_q;
    end

    always_ff @(posedge clk_s3) begin
        s3_slot_q <= s2_slot_q;
        s3_sym_q  <= s2_sym_q;
    end

    always_ff @(posedge clk_s4) begin
        sw_slot <= s3_slot_q;
        sw_sym  <= s3_sym_q;
    end

    // BEST STATE
    // The metrics of one symbol lie within 2,200 of each other, far inside the
    // half range of 8,192, so the modulo comparison is transitive and all
    // pairs can be compared at once.
    // A state is best when it beats every lower state and no higher state
    // beats it, which picks the lowest of equal maxima.
    logic [NUM_STATES-1:0] beats [NUM_STATES];
    logic [NUM_STATES-1:0] is_best;

    for (genvar i = 0; i < NUM_STATES; i++) begin : g_row
        assign beats[i][i] = 1'b0;

        for (genvar j = i + 1; j < NUM_STATES; j++) begin : g_pair
            logic [13:0] difference;

            assign difference  = lanes_new_metric[14*i +: 14] - lanes_new_metric[14*j +: 14];
            assign beats[i][j] = !difference[13] && (difference != 14'd0);
            assign beats[j][i] = difference[13] && (difference[12:0] != 13'd0);
        end
    end

    always_comb begin
        for (int i = 0; i < NUM_STATES; i++) begin
            is_best[i] = 1'b1;
            for (int j = 0; j < NUM_STATES; j++) begin
                if (j < i && !beats[i][j]) begin
                    is_best[i] = 1'b0;
                end
                if (j > i && beats[j][i]) begin
                    is_best[i] = 1'b0;
                end
            end
        end
    end

    logic [$clog2(NUM_STATES)-1:0] best;

    always_comb begin
        best = '0;
        for (int i = 0; i < NUM_STATES; i++) begin
            if (is_best[i]) begin
                best = best | ($clog2(NUM_STATES))'(i);
            end
        end
    end

    always_ff @(posedge clk_s4) begin
        sw_best <= best;
    end

endmodule
