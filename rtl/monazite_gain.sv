// Kalman gains of every slot, computed one turn ahead of the lanes.
module monazite_gain (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // LOOK-AHEAD
    input  logic        la_valid,
    input  logic        la_first,
    input  logic [7:0]  la_nu,
    input  logic [3:0]  la_ca,
    input  logic [1:0]  iss_slot,

    // CONFIGURATION
    input  logic [7:0]  cfg_q_phase,
    input  logic [7:0]  cfg_q_freq,
    input  logic [15:0] cfg_p_init,
    input  logic [15:0] cfg_f_init,
    input  logic [7:0]  cfg_r_scale,

    // GAINS OF THE SLOT IN S3
    output logic [11:0] g_p,
    output logic [11:0] g_f,

    output logic        busy
);

    // STAGE VALID BITS
    // Bit n marks a busy slot in the registers of stage Kn. K0 sees the
    // look-ahead of a turn four cycles before its S1, and K5 hands the gains
    // to the lanes two cycles after that S1, when the slot is in S3.
    logic [4:0] valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_q <= '0;
        end else begin
            valid_q <= {valid_q[3:0], la_valid};
        end
    end

    assign busy = |valid_q;

    // STAGE GATES
    logic start;
    logic clk_start;
    logic clk_k0;
    logic clk_k1;
    logic clk_k2;
    logic clk_k3;
    logic clk_k4;
    logic clk_k5;

    assign start = la_valid & la_first;

    monazite_clock_gate u_gate_start (
        .clk        (clk),
        .enable     (start),
        .test_enable(test_enable),
        .gclk       (clk_start)
    );

    monazite_clock_gate u_gate_k0 (
        .clk        (clk),
        .enable     (la_valid),
        .test_enable(test_enable),
        .gclk       (clk_k0)
    );

    monazite_clock_gate u_gate_k1 (
        .clk        (clk),
        .enable     (valid_q[0]),
        .test_enable(test_enable),
        .gclk       (clk_k1)
    );

    monazite_clock_gate u_gate_k2 (
        .clk        (clk),
        .enable     (valid_q[1]),
        .test_enable(test_enable),
        .gclk       (clk_k2)
    );

    monazite_clock_gate u_gate_k3 (
        .clk        (clk),
        .enable     (valid_q[2]),
        .test_enable(test_enable),
        .gclk       (clk_k3)
    );

    monazite_clock_gate u_gate_k4 (
        .clk        (clk),
        .enable     (valid_q[3]),
        .test_enable(test_enable),
        .gclk       (clk_k4)
    );

    monazite_clock_gate u_gate_k5 (
        .clk        (clk),
        .enable     (valid_q[4]),
        .test_enable(test_enable),
        .gclk       (clk_k5)
    );

    // SLOT PARAMETERS
    // Each slot keeps the parameters latched at its burst start. A burst that
    // starts in K0 writes its entry at the end of that cycle, and K1 reads it
    // one cycle later.
    logic [15:0] noise_var;

    assign noise_var = 16'd64 + cfg_r_scale * la_nu;

    logic [7:0]  slot_q_phase [4];
    logic [7:0]  slot_q_freq [4];
    logic [15:0] slot_noise [4];
    logic [3:0]  slot_amp_class [4];

    for (genvar s = 0; s < 4; s++) begin : g_slot
        logic       load;
        logic       clk_load;
        logic [7:0] q_phase_q;
        logic [7:0] q_freq_q;
        logic [15:0] noise_q;
        logic [3:0] amp_class_q;

        assign load = start & (iss_slot == 2'(s));

        monazite_clock_gate u_gate (
            .clk        (clk),
            .enable     (load),
            .test_enable(test_enable),
            .gclk       (clk_load)
        );

        always_ff @(posedge clk_load) begin
            q_phase_q   <= cfg_q_phase;
            q_freq_q    <= cfg_q_freq;
            noise_q     <= noise_var;
            amp_class_q <= la_ca;
        end

        assign slot_q_phase[s]   = q_phase_q;
        assign slot_q_freq[s]    = q_freq_q;
        assign slot_noise[s]     = noise_q;
        assign slot_amp_class[s] = amp_class_q;
    end

    // K0 LOOK-AHEAD
    logic [15:0] start_p_pp_q;
    logic [15:0] start_p_ff_q;
    logic [1:0]  k0_slot_q;
    logic        k0_first_q;

    always_ff @(posedge clk_start) begin
        start_p_pp_q <= cfg_p_init;
        start_p_ff_q <= cfg_f_init;
    end

    always_ff @(posedge clk_k0) begin
        k0_slot_q  <= iss_slot;
        k0_first_q <= la_first;
    end

    // K1 PREDICTION AND INNOVATION VARIANCE
    logic [15:0] k4_p_pp_q;
    logic [15:0] k4_p_pf_q;
    logic [15:0] k4_p_ff_q;

    logic [15:0] p_pp;
    logic [15:0] p_pf;
    logic [15:0] p_ff;
    logic [18:0] sum_a;
    logic [16:0] sum_s;
    logic [16:0] sum_b;
    logic [16:0] sum_c;
    logic [15:0] pred_a;
    logic [15:0] pred_b;
    logic [15:0] pred_c;
    logic [16:0] innovation;
    logic [3:0]  exponent;      // leading one position less 6
    logic [5:0]  index;

    assign p_pp = k0_first_q ? start_p_pp_q : k4_p_pp_q;
    assign p_pf = k0_first_q ? 16'd0 : k4_p_pf_q;
    assign p_ff = k0_first_q ? start_p_ff_q : k4_p_ff_q;

    assign sum_a = 19'(p_pp) + {2'b0, p_pf, 1'b0} + 19'(p_ff) + 19'(slot_q_phase[k0_slot_q]);
    assign sum_b = 17'(p_pf) + 17'(p_ff);
    assign sum_c = 17'(p_ff) + 17'(slot_q_freq[k0_slot_q]);

    assign pred_a = (sum_a[18:16] != 3'd0) ? 16'hFFFF : sum_a[15:0];
    assign pred_b = sum_b[16] ? 16'hFFFF : sum_b[15:0];
    assign pred_c = sum_c[16] ? 16'hFFFF : sum_c[15:0];

    // The innovation variance is summed in parallel with the clamp of a, and
    // a clamped a gives 65535 + R, which is R - 1 below bit 16.
    assign sum_s      = 17'(sum_a) + 17'(slot_noise[k0_slot_q]);
    assign innovation = (sum_a[18:16] != 3'd0) ? {1'b1, slot_noise[k0_slot_q] - 16'd1} : sum_s;

    // The noise term is at least 64, so the leading one lies in bits 16 to 6.
    // Each candidate position is decoded on its own and the six bits below it
    // are picked by an AND-OR, which keeps the normalization shallow.
    logic [16:6] leading;

    for (genvar n = 6; n < 17; n++) begin : g_leading
        if (n == 16) begin : g_top
            assign leading[n] = innovation[n];
        end else begin : g_below
            assign leading[n] = innovation[n] && (innovation[16:n+1] == '0);
        end
    end

    always_comb begin
        exponent = 4'd0;
        index    = 6'd0;
        for (int n = 6; n < 17; n++) begin
            if (leading[n]) begin
                exponent = exponent | 4'(n - 6);
                index    = index | innovation[n-1 -: 6];
            end
        end
    end

    logic [15:0] k1_a_q;
    logic [15:0] k1_b_q;
    logic [15:0] k1_c_q;
    logic [3:0]  k1_exponent_q;
    logic [5:0]  k1_index_q;
    logic [3:0]  k1_amp_class_q;

    always_ff @(posedge clk_k1) begin
        k1_a_q         <= pred_a;
        k1_b_q         <= pred_b;
        k1_c_q         <= pred_c;
        k1_exponent_q  <= exponent;
        k1_index_q     <= index;
        k1_amp_class_q <= slot_amp_class[k0_slot_q];
    end

    // K2 RECIPROCAL PRODUCTS
    logic [15:0] reciprocal;
    logic [31:0] product_a;
    logic [31:0] product_b;

    monazite_recip_rom u_recip (
        .index     (k1_index_q),
        .reciprocal(reciprocal)
    );

    assign product_a = k1_a_q * reciprocal;
    assign product_b = k1_b_q * reciprocal;

    // Both shifts are at least 9 and the products stay below 2**31, so bits
    // 30 to 9 carry all that the gains need.
    logic [21:0] k2_product_a_q;
    logic [21:0] k2_product_b_q;
    logic [15:0] k2_a_q;
    logic [15:0] k2_b_q;
    logic [15:0] k2_c_q;
    logic [3:0]  k2_exponent_q;
    logic [3:0]  k2_amp_class_q;

    always_ff @(posedge clk_k2) begin
        k2_product_a_q <= product_a[30:9];
        k2_product_b_q <= product_b[30:9];
        k2_a_q         <= k1_a_q;
        k2_b_q         <= k1_b_q;
        k2_c_q         <= k1_c_q;
        k2_exponent_q  <= k1_exponent_q;
        k2_amp_class_q <= k1_amp_class_q;
    end

    // K3 KALMAN GAINS
    logic [21:0] shifted_a;
    logic [21:0] shifted_b;
    logic [11:0] kalman_p;
    logic [11:0] kalman_f;
    logic [12:0] amp_scale;

    assign shifted_a = k2_product_a_q >> k2_exponent_q;
    assign shifted_b = k2_product_b_q >> k2_exponent_q;
    assign kalman_p  = (shifted_a[21:12] != 10'd0) ? 12'hFFF : shifted_a[11:0];
    assign kalman_f  = (shifted_b[21:12] != 10'd0) ? 12'hFFF : shifted_b[11:0];

    monazite_amp_rom u_amp (
        .amp_class(k2_amp_class_q),
        .scale    (amp_scale)
    );

    logic [11:0] k3_kalman_p_q;
    logic [11:0] k3_kalman_f_q;
    logic [12:0] k3_keep_q;
    logic [15:0] k3_a_q;
    logic [15:0] k3_b_q;
    logic [15:0] k3_c_q;
    logic [12:0] k3_amp_scale_q;

    always_ff @(posedge clk_k3) begin
        k3_kalman_p_q  <= kalman_p;
        k3_kalman_f_q  <= kalman_f;
        k3_keep_q      <= 13'd4096 - 13'(kalman_p);
        k3_a_q         <= k2_a_q;
        k3_b_q         <= k2_b_q;
        k3_c_q         <= k2_c_q;
        k3_amp_scale_q <= amp_scale;
    end

    // K4 COVARIANCE UPDATE AND LANE GAINS
    // With Kp at most 4095, a - rnd(Kp*a, 12) equals rnd((4096 - Kp)*a - 1, 12),
    // which is never negative, so only the frequency term needs the clamp.
    logic [28:0]        keep_a;
    logic [28:0]        keep_b;
    logic [27:0]        loss_c;
    logic signed [29:0] left_c;
    logic [24:0]        scaled_p;
    logic [24:0]        scaled_f;

    assign keep_a   = k3_keep_q * k3_a_q + 29'd2047;
    assign keep_b   = k3_keep_q * k3_b_q + 29'd2047;
    assign loss_c   = k3_kalman_f_q * k3_b_q;
    assign left_c   = $signed({2'b0, k3_c_q, 12'd2047}) - $signed({2'b0, loss_c});
    assign scaled_p = k3_kalman_p_q * k3_amp_scale_q;
    assign scaled_f = k3_kalman_f_q * k3_amp_scale_q;

    logic [11:0] k4_lane_p_q;
    logic [11:0] k4_lane_f_q;

    always_ff @(posedge clk_k4) begin
        k4_p_pp_q   <= keep_a[27:12];
        k4_p_pf_q   <= keep_b[27:12];
        k4_p_ff_q   <= left_c[29] ? 16'd0 : left_c[27:12];
        k4_lane_p_q <= (scaled_p[24:20] != 5'd0) ? 12'hFFF : scaled_p[19:8];
        k4_lane_f_q <= (scaled_f[24:18] != 7'd0) ? 12'hFFF : scaled_f[17:6];
    end

    // K5 BROADCAST TO THE LANES
    always_ff @(posedge clk_k5) begin
        g_p <= k4_lane_p_q;
        g_f <= k4_lane_f_q;
    end

endmodule
