// Seed estimator: carrier frequency, phase, noise and amplitude from a burst's training sequence.
module monazite_seed (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // LOADED SAMPLES
    input  logic        ld_valid,
    input  logic [7:0]  ld_pos,
    input  logic [7:0]  ld_i,
    input  logic [7:0]  ld_q,
    input  logic [1:0]  ld_slot,
    input  logic        ld_half,
    input  logic [15:0] ld_tag,

    // SEED SET
    output logic        seed_valid,
    output logic [1:0]  seed_slot,
    output logic        seed_half,
    output logic [9:0]  seed_phi0,
    output logic [11:0] seed_f0,
    output logic [7:0]  seed_nu,
    output logic [3:0]  seed_ca,
    output logic [15:0] seed_tag,
    output logic        seed_busy
);

    localparam logic [1:0] KIND_SAMPLE = 2'd0;
    localparam logic [1:0] KIND_FREQ = 2'd1;
    localparam logic [1:0] KIND_BLOCK = 2'd2;

    typedef enum logic [2:0] {
        IDLE,
        COLLECT,
        PHASE_PASS,
        BLOCKS,
        REFERENCE_PASS,
        FINISH
    } state_t;

    state_t      state_q;
    logic        training;
    logic        burst_begin;

    // TRAINING SAMPLES
    // Samples 8 to 31 enter the angle unit as they are loaded.
    assign training = ld_valid && (ld_pos[7:5] == 3'd0) && (ld_pos[4:3] != 2'd0);
    assign burst_begin = training && (ld_pos[4:0] == 5'd8);

    // ANGLE UNIT
    logic        emit;
    logic [12:0] emit_x;
    logic [12:0] emit_y;
    logic [6:0]  emit_tag;
    logic        angle_in_valid;
    logic [12:0] angle_in_x;
    logic [12:0] angle_in_y;
    logic [6:0]  angle_in_tag;
    logic        mag_valid;
    logic [12:0] mag;
    logic [6:0]  mag_tag;
    logic        angle_valid;
    logic [9:0]  angle;
    logic [6:0]  angle_tag;
    logic [4:0]  sample_index;

    assign sample_index = ld_pos[4:0] - 5'd8;

    always_comb begin
        angle_in_valid = training | emit;
        if (training) begin
            angle_in_x = {{5{ld_i[7]}}, ld_i};
            angle_in_y = {{5{ld_q[7]}}, ld_q};
            angle_in_tag = {KIND_SAMPLE, sample_index};
        end else begin
            angle_in_x = emit_x;
            angle_in_y = emit_y;
            angle_in_tag = emit_tag;
        end
    end

    monazite_angle #(
        .WIDTH     (13),
        .TAG_WIDTH (7)
    ) u_angle (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_enable (test_enable),
        .in_valid    (angle_in_valid),
        .in_x        (angle_in_x),
        .in_y        (angle_in_y),
        .in_tag      (angle_in_tag),
        .mag_valid   (mag_valid),
        .mag         (mag),
        .mag_tag     (mag_tag),
        .out_valid   (angle_valid),
        .angle       (angle),
        .out_tag     (angle_tag)
    );

    logic sample_out;
    logic freq_out;
    logic block_out;

    assign sample_out = angle_valid && (angle_tag[6:5] == KIND_SAMPLE);
    assign freq_out = angle_valid && (angle_tag[6:5] == KIND_FREQ);
    assign block_out = angle_valid && (angle_tag[6:5] == KIND_BLOCK);

    // BURST CONTEXT
    always_ff @(posedge clk) begin
        if (burst_begin) begin
            seed_slot <= ld_slot;
            seed_half <= ld_half;
        end
    end

    assign seed_tag = ld_tag;

    // AMPLITUDE AND NOISE SUMS
    logic [11:0] amp_sum_q;
    logic [12:0] noise_sum_q;
    logic        amp_add;
    logic        noise_add;
    logic        amp_clk;
    logic        noise_clk;

    assign amp_add = mag_valid && (mag_tag[6:5] == KIND_SAMPLE) && (mag_tag[4:0] >= 5'd8);
    assign noise_add = mag_valid && (mag_tag[6:5] == KIND_BLOCK);

    monazite_clock_gate u_amp_gate (
        .clk         (clk),
        .enable      (burst_begin | amp_add),
        .test_enable (test_enable),
        .gclk        (amp_clk)
    );

    always_ff @(posedge amp_clk) begin
        if (burst_begin) begin
            amp_sum_q <= '0;
        end else begin
            amp_sum_q <= amp_sum_q + mag[11:0];
        end
    end

    monazite_clock_gate u_noise_gate (
        .clk         (clk),
        .enable      (burst_begin | noise_add),
        .test_enable (test_enable),
        .gclk        (noise_clk)
    );

    always_ff @(posedge noise_clk) begin
        if (burst_begin) begin
            noise_sum_q <= '0;
        end else begin
            noise_sum_q <= noise_sum_q + mag;
        end
    end

    // ANGLE STORE
    // A circular shift register: filled in sample order, then rotated once per pass.
    logic [23:0][9:0] store_q;
    logic [9:0]       previous_q;
    logic             pass_active;
    logic [9:0]       head;
    logic             store_clk;
    logic             previous_clk;

    assign head = store_q[0];

    monazite_clock_gate u_store_gate (
        .clk         (clk),
        .enable      (sample_out | pass_active),
        .test_enable (test_enable),
        .gclk        (store_clk)
    );

    always_ff @(posedge store_clk) begin
        if (sample_out) begin
            store_q <= {angle, store_q[23:1]};
        end else begin
            store_q <= {head, store_q[23:1]};
        end
    end

    monazite_clock_gate u_previous_gate (
        .clk         (clk),
        .enable      (sample_out),
        .test_enable (test_enable),
        .gclk        (previous_clk)
    );

    always_ff @(posedge previous_clk) begin
        previous_q <= angle;
    end

    // PASS COUNTERS
    logic [4:0] pass_count_q;
    logic [9:0] pass_phase_q;
    logic [9:0] omega_q;
    logic [9:0] difference;
    logic       omega_clk;
    logic       pass_clk;

    assign pass_active = (state_q == PHASE_PASS) || (state_q == REFERENCE_PASS);
    assign difference = head - pass_phase_q;

    monazite_clock_gate u_omega_gate (
        .clk         (clk),
        .enable      (freq_out),
        .test_enable (test_enable),
        .gclk        (omega_clk)
    );

    always_ff @(posedge omega_clk) begin
        omega_q <= angle;
    end

    monazite_clock_gate u_pass_gate (
        .clk         (clk),
        .enable      (burst_begin | pass_active),
        .test_enable (test_enable),
        .gclk        (pass_clk)
    );

    always_ff @(posedge pass_clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_count_q <= '0;
            pass_phase_q <= '0;
        end else if (burst_begin) begin
            pass_count_q <= '0;
            pass_phase_q <= '0;
        end else begin
            pass_count_q <= (pass_count_q == 5'd23) ? 5'd0 : pass_count_q + 5'd1;
            pass_phase_q <= (pass_count_q == 5'd23) ? 10'd0 : pass_phase_q + omega_q + 10'd256;
        end
    end

    // PHASE TO SINE AND COSINE
    // Stage 1 holds a phase step during loading and a doubled, derotated angle during the phase pass.
    // The frequency vector sums the 20 steps into samples 12 to 31, five whole periods of the training pattern.
    logic       step1_valid_q;
    logic [9:0] step1_phase_q;
    logic       step1_end_q;
    logic [1:0] step1_kind_q;
    logic [2:0] step1_index_q;
    logic       step1_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step1_valid_q <= 1'b0;
        end else begin
            step1_valid_q <= (sample_out && (angle_tag[4:0] >= 5'd4)) || (state_q == PHASE_PASS);
        end
    end

    monazite_clock_gate u_step1_gate (
        .clk         (clk),
        .enable      (sample_out | (state_q == PHASE_PASS)),
        .test_enable (test_enable),
        .gclk        (step1_clk)
    );

    always_ff @(posedge step1_clk) begin
        if (sample_out) begin
            step1_phase_q <= angle - previous_q;
            step1_end_q <= angle_tag[4:0] == 5'd23;
            step1_kind_q <= KIND_FREQ;
            step1_index_q <= 3'd0;
        end else begin
            step1_phase_q <= {difference[8:0], 1'b0};
            step1_end_q <= pass_count_q[1:0] == 2'd3;
            step1_kind_q <= KIND_BLOCK;
            step1_index_q <= pass_count_q[4:2];
        end
    end

    logic signed [7:0] rom_cos;
    logic signed [7:0] rom_sin;

    monazite_sincos_rom u_sincos (
        .phase     (step1_phase_q),
        .cos_value (rom_cos),
        .sin_value (rom_sin)
    );

    logic              step2_valid_q;
    logic signed [7:0] step2_cos_q;
    logic signed [7:0] step2_sin_q;
    logic              step2_end_q;
    logic [1:0]        step2_kind_q;
    logic [2:0]        step2_index_q;
    logic              step2_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step2_valid_q <= 1'b0;
        end else begin
            step2_valid_q <= step1_valid_q;
        end
    end

    monazite_clock_gate u_step2_gate (
        .clk         (clk),
        .enable      (step1_valid_q),
        .test_enable (test_enable),
        .gclk        (step2_clk)
    );

    always_ff @(posedge step2_clk) begin
        step2_cos_q <= rom_cos;
        step2_sin_q <= rom_sin;
        step2_end_q <= step1_end_q;
        step2_kind_q <= step1_kind_q;
        step2_index_q <= step1_index_q;
    end

    // VECTOR SUMS
    // One pair of sums serves the frequency vector and then each block vector in turn.
    logic signed [12:0] sum_cos_q;
    logic signed [12:0] sum_sin_q;
    logic signed [12:0] next_cos;
    logic signed [12:0] next_sin;
    logic               sum_clk;

    assign next_cos = sum_cos_q + 13'(step2_cos_q);
    assign next_sin = sum_sin_q + 13'(step2_sin_q);

    monazite_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (burst_begin | step2_valid_q),
        .test_enable (test_enable),
        .gclk        (sum_clk)
    );

    always_ff @(posedge sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_cos_q <= '0;
            sum_sin_q <= '0;
        end else if (burst_begin || step2_end_q) begin
            sum_cos_q <= '0;
            sum_sin_q <= '0;
        end else begin
            sum_cos_q <= next_cos;
            sum_sin_q <= next_sin;
        end
    end

    assign emit = step2_valid_q && step2_end_q;
    assign emit_x = next_cos;
    assign emit_y = next_sin;
    assign emit_tag = {step2_kind_q, 2'b00, step2_index_q};

    // Two phases agree when they lie within a quarter turn of each other: the top two bits of their
    // difference are equal. Only the borrow of the low eight bits is needed for them.
    function automatic logic within_quarter(input logic [9:0] phase, input logic [9:0] reference_phase);
        logic [1:0] quadrant;
        quadrant = phase[9:8] - reference_phase[9:8] - {1'b0, phase[7:0] < reference_phase[7:0]};
        within_quarter = quadrant[1] == quadrant[0];
    endfunction

    // BLOCK VOTE
    // Each block estimate is checked against the three resolved estimates before it.
    logic [9:0] theta_hat;
    logic       agree1;
    logic       agree2;
    logic       agree3;
    logic       majority;
    logic [9:0] theta;
    logic [9:0] theta1_q;
    logic [9:0] theta2_q;
    logic [9:0] theta3_q;
    logic       theta_clk;

    always_comb begin
        theta_hat = {1'b0, angle[9:1]};
        agree1 = within_quarter(theta_hat, theta1_q);
        agree2 = within_quarter(theta_hat, theta2_q);
        agree3 = within_quarter(theta_hat, theta3_q);
        majority = (agree1 & agree2) | (agree1 & agree3) | (agree2 & agree3);
        theta = theta_hat;
        if ((angle_tag[2:0] >= 3'd3) && !majority) begin
            theta[9] = 1'b1;
        end
    end

    monazite_clock_gate u_theta_gate (
        .clk         (clk),
        .enable      (block_out),
        .test_enable (test_enable),
        .gclk        (theta_clk)
    );

    always_ff @(posedge theta_clk) begin
        theta1_q <= theta;
        theta2_q <= theta1_q;
        theta3_q <= theta2_q;
    end

    // HALF-TURN REFERENCE
    // theta1_q holds the V&V phase once block 5 is resolved.
    logic       change;
    logic [2:0] change_count_q;

    assign change = !within_quarter(difference, theta1_q);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            change_count_q <= '0;
        end else if (burst_begin) begin
            change_count_q <= '0;
        end else if ((state_q == REFERENCE_PASS) && (pass_count_q[1:0] == 2'd0) && change) begin
            change_count_q <= change_count_q + 3'd1;
        end
    end

    // SEQUENCE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= IDLE;
        end else if (burst_begin) begin
            state_q <= COLLECT;
        end else begin
            case (state_q)
                COLLECT: begin
                    if (freq_out) begin
                        state_q <= PHASE_PASS;
                    end
                end
                PHASE_PASS: begin
                    if (pass_count_q == 5'd23) begin
                        state_q <= BLOCKS;
                    end
                end
                BLOCKS: begin
                    if (block_out && (angle_tag[2:0] == 3'd5)) begin
                        state_q <= REFERENCE_PASS;
                    end
                end
                REFERENCE_PASS: begin
                    if (pass_count_q == 5'd23) begin
                        state_q <= FINISH;
                    end
                end
                FINISH: begin
                    state_q <= IDLE;
                end
                default: begin
                    state_q <= IDLE;
                end
            endcase
        end
    end

    assign seed_busy = state_q != IDLE;

    // SEED SET
    logic [9:0]         theta_v;
    logic signed [13:0] noise_margin;
    logic signed [10:0] noise_scaled;

    always_comb begin
        theta_v = theta1_q;
        if (change_count_q >= 3'd4) begin
            theta_v[9] = ~theta_v[9];
        end
        noise_margin = 14'sd3048 - $signed({1'b0, noise_sum_q});
        noise_scaled = 11'(noise_margin >>> 3);
        if (noise_scaled < 0) begin
            seed_nu = 8'd0;
        end else if (noise_scaled > 11'sd255) begin
            seed_nu = 8'd255;
        end else begin
            seed_nu = noise_scaled[7:0];
        end
    end

    assign seed_valid = state_q == FINISH;
    assign seed_phi0 = theta_v - {omega_q[6:0], 3'b000};
    assign seed_f0 = {omega_q, 2'b00};
    assign seed_ca = amp_sum_q[11:8];

endmodule
