// Survivor lane of the trellis, computing next state LANE.
module monazite_lane #(
    parameter int NUM_STATES = 4,
    parameter int LANE       = 0
) (
    // STAGE CLOCKS
    input  logic                       clk_s1,
    input  logic                       clk_s2,
    input  logic                       clk_s3,
    input  logic                       clk_s4,

    // ISSUE
    input  logic                       iss_first,
    input  logic [7:0]                 iss_i,
    input  logic [7:0]                 iss_q,
    input  logic [9:0]                 iss_phi0,
    input  logic [11:0]                iss_f0,

    // GAINS
    input  logic [11:0]                g_p,
    input  logic [11:0]                g_f,

    // OWN SURVIVOR AFTER ROTATION, TO THE SUCCESSOR LANES
    output logic [8:0]                 out_rot_i,
    output logic [8:0]                 out_rot_q,
    output logic [13:0]                out_metric,
    output logic [9:0]                 out_phase,
    output logic [11:0]                out_freq,
    output logic                       out_level,

    // SURVIVORS OF ALL LANES AFTER ROTATION
    input  logic [9*NUM_STATES-1:0]    lanes_rot_i,
    input  logic [9*NUM_STATES-1:0]    lanes_rot_q,
    input  logic [14*NUM_STATES-1:0]   lanes_metric,
    input  logic [10*NUM_STATES-1:0]   lanes_phase,
    input  logic [12*NUM_STATES-1:0]   lanes_freq,
    input  logic [NUM_STATES-1:0]      lanes_level,

    // RESULTS
    output logic [13:0]                new_metric,
    output logic [15:0]                sw_entry
);

    localparam int   HALF   = NUM_STATES / 2;
    localparam logic BRANCH = LANE[0];

    // BRANCH CONSTANTS
    // The argument holds the levels of symbols k-2, k-1 and k, bit 0 the newest.
    function automatic logic [9:0] branch_step(input logic [2:0] levels);
        case (levels)
            3'b000:  return 10'd768;
            3'b001:  return 10'd832;
            3'b010:  return 10'd128;
            3'b011:  return 10'd192;
            3'b100:  return 10'd832;
            3'b101:  return 10'd896;
            3'b110:  return 10'd192;
            default: return 10'd256;
        endcase
    endfunction

    function automatic logic signed [7:0] branch_cos(input logic [2:0] levels);
        case (branch_step(levels))
            10'd128, 10'd896: return 8'sd90;
            10'd192, 10'd832: return 8'sd49;
            default:          return 8'sd0;
        endcase
    endfunction

    function automatic logic signed [7:0] branch_sin(input logic [2:0] levels);
        case (branch_step(levels))
            10'd128: return 8'sd90;
            10'd192: return 8'sd117;
            10'd256: return 8'sd127;
            10'd768: return -8'sd127;
            10'd832: return -8'sd117;
            default: return -8'sd90;
        endcase
    endfunction

    // S1 SURVIVOR AND LOOKUP
    logic [13:0]        s4_metric_q;
    logic [9:0]         s4_phase_q;
    logic [11:0]        s4_freq_q;

    logic [13:0]        start_metric;
    logic [9:0]         start_phase;
    logic [11:0]        start_freq;
    logic signed [7:0]  lookup_cos;
    logic signed [7:0]  lookup_sin;

    assign start_metric = iss_first ? 14'd0 : s4_metric_q;
    assign start_phase  = iss_first ? iss_phi0 : s4_phase_q;
    assign start_freq   = iss_first ? iss_f0 : s4_freq_q;

    monazite_sincos_rom u_sincos (
        .phase    (start_phase),
        .cos_value(lookup_cos),
        .sin_value(lookup_sin)
    );

    logic signed [7:0]  s1_cos_q;
    logic signed [7:0]  s1_sin_q;
    logic signed [7:0]  s1_i_q;
    logic signed [7:0]  s1_q_q;
    logic [13:0]        s1_metric_q;
    logic [9:0]         s1_phase_q;
    logic [11:0]        s1_freq_q;

    always_ff @(posedge clk_s1) begin
        s1_cos_q    <= lookup_cos;
        s1_sin_q    <= lookup_sin;
        s1_i_q      <= iss_i;
        s1_q_q      <= iss_q;
        s1_metric_q <= start_metric;
        s1_phase_q  <= start_phase;
        s1_freq_q   <= start_freq;
    end

    // S2 ROTATION
    logic signed [16:0] rot_i_sum;
    logic signed [16:0] rot_q_sum;

    assign rot_i_sum = s1_i_q * s1_cos_q + s1_q_q * s1_sin_q + 17'sd64;
    assign rot_q_sum = s1_q_q * s1_cos_q - s1_i_q * s1_sin_q + 17'sd64;

    logic signed [8:0]  s2_rot_i_q;
    logic signed [8:0]  s2_rot_q_q;
    logic [13:0]        s2_metric_q;
    logic [9:0]         s2_phase_q;
    logic [11:0]        s2_freq_q;

    always_ff @(posedge clk_s2) begin
        s2_rot_i_q  <= 9'(rot_i_sum >>> 7);
        s2_rot_q_q  <= 9'(rot_q_sum >>> 7);
        s2_metric_q <= s1_metric_q;
        s2_phase_q  <= s1_phase_q;
        s2_freq_q   <= s1_freq_q;
    end

    assign out_rot_i  = s2_rot_i_q;
    assign out_rot_q  = s2_rot_q_q;
    assign out_metric = s2_metric_q;
    assign out_phase  = s2_phase_q;
    assign out_freq   = s2_freq_q;

    // S3 BRANCHES FROM BOTH PREDECESSORS
    logic [13:0]        candidate [2];
    logic signed [9:0]  error [2];
    logic [9:0]         base_theta [2];
    logic [9:0]         base_phase [2];
    logic [11:0]        pred_freq [2];

    for (genvar d = 0; d < 2; d++) begin : g_pred
        localparam int PRED = LANE / 2 + d * HALF;

        logic signed [8:0]  zi;
        logic signed [8:0]  zq;
        logic [2:0]         levels;
        logic signed [7:0]  branch_c;
        logic signed [7:0]  branch_s;
        logic signed [17:0] metric_sum;
        logic signed [17:0] error_sum;
        logic signed [12:0] freq_wide;
        logic signed [9:0]  freq_round;

        assign zi = lanes_rot_i[9*PRED +: 9];
        assign zq = lanes_rot_q[9*PRED +: 9];

        // With two states the survivor's own history supplies the oldest level.
        if (NUM_STATES == 2) begin : g_history
            assign levels = {lanes_level[PRED], PRED[0], BRANCH};
        end else begin : g_state
            assign levels = {PRED[1], PRED[0], BRANCH};
        end

        assign branch_c = branch_cos(levels);
        assign branch_s = branch_sin(levels);

        assign metric_sum = zi * branch_c + zq * branch_s + 18'sd64;
        assign error_sum  = zq * branch_c - zi * branch_s + 18'sd64;

        assign candidate[d] = lanes_metric[14*PRED +: 14] + 14'(metric_sum >>> 7);
        assign error[d]     = 10'(error_sum >>> 7);

        // Sums for the tracker are formed here for both predecessors, ahead of
        // the decision, so S4 only adds the rounded gain product.
        assign pred_freq[d]  = lanes_freq[12*PRED +: 12];
        assign freq_wide     = 13'($signed(pred_freq[d])) + 13'sd2;
        assign freq_round    = 10'(freq_wide >>> 2);
        assign base_theta[d] = lanes_phase[10*PRED +: 10] + branch_step(levels);
        assign base_phase[d] = base_theta[d] + freq_round;
    end

    // S3 COMPARE-SELECT
    logic [13:0]        difference;
    logic [11:0]        quarter;
    logic               decision;
    logic [4:0]         reliability;

    assign difference  = candidate[1] - candidate[0];
    assign decision    = !difference[13] && (difference != 14'd0);
    assign quarter     = 12'((difference[13] ? 14'd0 - difference : difference) >> 2);
    assign reliability = (quarter[11:5] != 7'd0) ? 5'd31 : quarter[4:0];

    logic [13:0]        s3_metric_q;
    logic signed [9:0]  s3_error_q;
    logic [9:0]         s3_base_theta_q;
    logic [9:0]         s3_base_phase_q;
    logic signed [11:0] s3_freq_q;
    logic               s3_decision_q;
    logic [4:0]         s3_reliability_q;
    logic [11:0]        s3_gain_p_q;
    logic [11:0]        s3_gain_f_q;

    always_ff @(posedge clk_s3) begin
        s3_metric_q      <= decision ? candidate[1] : candidate[0];
        s3_error_q       <= decision ? error[1] : error[0];
        s3_base_theta_q  <= decision ? base_theta[1] : base_theta[0];
        s3_base_phase_q  <= decision ? base_phase[1] : base_phase[0];
        s3_freq_q        <= decision ? pred_freq[1] : pred_freq[0];
        s3_decision_q    <= decision;
        s3_reliability_q <= reliability;
        s3_gain_p_q      <= g_p;
        s3_gain_f_q      <= g_f;
    end

    assign new_metric = s3_metric_q;

    // S4 TRACKER UPDATE
    // Phase and frequency both start from the winner's old values, so neither
    // waits for the other.
    logic signed [22:0] phase_product;
    logic signed [22:0] freq_product;
    logic signed [9:0]  phase_step;
    logic signed [10:0] freq_step;
    logic signed [12:0] freq_sum;
    logic [9:0]         theta;
    logic [9:0]         next_phase;
    logic [11:0]        next_freq;

    assign phase_product = $signed({1'b0, s3_gain_p_q}) * s3_error_q + 23'sd2048;
    assign freq_product  = $signed({1'b0, s3_gain_f_q}) * s3_error_q + 23'sd2048;
    assign phase_step    = 10'(phase_product >>> 12);
    assign freq_step     = 11'(freq_product >>> 12);

    assign theta      = s3_base_theta_q + phase_step;
    assign next_phase = s3_base_phase_q + phase_step;
    assign freq_sum   = 13'(s3_freq_q) + 13'(freq_step);

    always_comb begin
        if (freq_sum > 13'sd2047) begin
            next_freq = 12'h7FF;
        end else if (freq_sum < -13'sd2048) begin
            next_freq = 12'h800;
        end else begin
            next_freq = 12'(freq_sum);
        end
    end

    always_ff @(posedge clk_s4) begin
        s4_metric_q <= s3_metric_q;
        s4_phase_q  <= next_phase;
        s4_freq_q   <= next_freq;
        sw_entry    <= {s3_decision_q, s3_reliability_q, theta};
    end

    // LEVEL HISTORY
    if (NUM_STATES == 2) begin : g_level
        logic s1_level_q;
        logic s2_level_q;
        logic s3_level_q;
        logic s4_level_q;

        always_ff @(posedge clk_s1) begin
            s1_level_q <= iss_first ? 1'b0 : s4_level_q;
        end

        always_ff @(posedge clk_s2) begin
            s2_level_q <= s1_level_q;
        end

        // The winner's own level is its state number, which is the decision.
        always_ff @(posedge clk_s3) begin
            s3_level_q <= decision;
        end

        always_ff @(posedge clk_s4) begin
            s4_level_q <= s3_level_q;
        end

        assign out_level = s2_level_q;
    end else begin : g_no_level
        assign out_level = 1'b0;
    end

endmodule
