// AHB-Lite register slave with the configuration and counter crossings.
module monazite_regs (
    // FABRIC SIDE
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        ahb_hsel,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [11:0] ahb_haddr,      // bits 1:0 select no register
    input  logic [1:0]  ahb_htrans,     // bit 0 tells only sequential from nonsequential
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,      // every write covers the whole register
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // CORE SIDE
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // CONFIGURATION SET
    output logic        cfg_valid,
    output logic        cfg_run,
    output logic [3:0]  cfg_slot_en,
    output logic [7:0]  cfg_q_phase,
    output logic [7:0]  cfg_q_freq,
    output logic [15:0] cfg_p_init,
    output logic [15:0] cfg_f_init,
    output logic [7:0]  cfg_r_scale,

    // COUNTER PULSES
    input  logic        cnt_burst,
    input  logic        cnt_frm_ok,
    input  logic        cnt_frm_fixed,
    input  logic        cnt_frm_failed,
    input  logic        cnt_frm_dropped,
    input  logic        cnt_trk_dropped
);

    localparam int CFG_WIDTH = 61;
    localparam int NUM_COUNTERS = 6;
    localparam int COUNT_WIDTH = 16;
    localparam int COUNTS_WIDTH = NUM_COUNTERS * COUNT_WIDTH;

    // Word addresses (byte address bits 11:2)
    localparam logic [9:0] ADDR_CTRL = 10'h000;
    localparam logic [9:0] ADDR_KALMAN_Q = 10'h002;
    localparam logic [9:0] ADDR_KALMAN_P = 10'h003;
    localparam logic [9:0] ADDR_NOISE = 10'h004;
    localparam logic [9:0] ADDR_STATUS = 10'h005;
    localparam logic [9:0] ADDR_BURSTS = 10'h008;
    localparam logic [9:0] ADDR_FRAMES_OK = 10'h009;
    localparam logic [9:0] ADDR_FRAMES_FIXED = 10'h00A;
    localparam logic [9:0] ADDR_FRAMES_FAILED = 10'h00B;
    localparam logic [9:0] ADDR_FRAMES_DROPPED = 10'h00C;
    localparam logic [9:0] ADDR_TRACKS_DROPPED = 10'h00D;
    localparam logic [9:0] ADDR_ID = 10'h00F;

    localparam logic [31:0] BLOCK_ID = 32'h4D5A_0100;

    // Reset values of the configuration fields
    localparam logic       RESET_RUN = 1'b0;
    localparam logic [3:0] RESET_SLOT_EN = 4'hF;
    localparam logic [7:0] RESET_Q_PHASE = 8'h10;
    localparam logic [7:0] RESET_Q_FREQ = 8'h01;
    localparam logic [15:0] RESET_P_INIT = 16'h2000;
    localparam logic [15:0] RESET_F_INIT = 16'h0100;
    localparam logic [7:0] RESET_R_SCALE = 8'h08;
    localparam logic [CFG_WIDTH-1:0] RESET_SET = {RESET_RUN, RESET_SLOT_EN, RESET_Q_PHASE, RESET_Q_FREQ,
                                                  RESET_P_INIT, RESET_F_INIT, RESET_R_SCALE};

    // After its own reset each side waits 15 hclk or 31 clk cycles before it
    // moves a handshake, so that a request or acknowledge cut short by the
    // reset has left the other side's synchronizer along with any reply to
    // it. The worst round trip is about 90 ns at the nominal clocks.
    localparam int FABRIC_SETTLE_WIDTH = 4;
    localparam int CORE_SETTLE_WIDTH = 5;

    // CROSSING SIGNALS
    logic                    cfg_req_q;       // fabric to core
    logic [CFG_WIDTH-1:0]    cfg_hold_q;
    logic                    cfg_ack_q;       // core to fabric
    logic                    cfg_valid_q;
    logic                    cnt_req_q;
    logic [COUNTS_WIDTH-1:0] count_hold_q;
    logic                    cnt_ack_q;       // fabric to core

    assign ahb_hreadyout = 1'b1;
    assign ahb_hresp = 1'b0;

    // =====================================================================
    // FABRIC DOMAIN
    // =====================================================================

    // ADDRESS PHASE
    logic       transfer;
    logic       read_taken;
    logic [9:0] address;
    logic [3:0] write_select;
    logic [3:0] write_select_q;     // CTRL, KALMAN_Q, KALMAN_P, NOISE in the data phase

    assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1];
    assign read_taken = transfer & ~ahb_hwrite;
    assign address = ahb_haddr[11:2];

    assign write_select[0] = transfer & ahb_hwrite & (address == ADDR_CTRL);
    assign write_select[1] = transfer & ahb_hwrite & (address == ADDR_KALMAN_Q);
    assign write_select[2] = transfer & ahb_hwrite & (address == ADDR_KALMAN_P);
    assign write_select[3] = transfer & ahb_hwrite & (address == ADDR_NOISE);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_select_q <= '0;
        end else begin
            write_select_q <= write_select;
        end
    end

    // CONFIGURATION REGISTERS
    logic [3:0] reg_clk;
    logic       run_q;
    logic [3:0] slot_en_q;
    logic [7:0] q_phase_q;
    logic [7:0] q_freq_q;
    logic [15:0] p_init_q;
    logic [15:0] f_init_q;
    logic [7:0] r_scale_q;

    for (genvar r = 0; r < 4; r++) begin : g_reg_gate
        monazite_clock_gate u_gate (
            .clk        (hclk),
            .enable     (write_select_q[r]),
            .test_enable(scan_en),
            .gclk       (reg_clk[r])
        );
    end

    always_ff @(posedge reg_clk[0] or negedge hresetn) begin
        if (!hresetn) begin
            run_q     <= RESET_RUN;
            slot_en_q <= RESET_SLOT_EN;
        end else begin
            run_q     <= ahb_hwdata[0];
            slot_en_q <= ahb_hwdata[7:4];
        end
    end

    always_ff @(posedge reg_clk[1] or negedge hresetn) begin
        if (!hresetn) begin
            q_phase_q <= RESET_Q_PHASE;
            q_freq_q  <= RESET_Q_FREQ;
        end else begin
            q_phase_q <= ahb_hwdata[7:0];
            q_freq_q  <= ahb_hwdata[15:8];
        end
    end

    always_ff @(posedge reg_clk[2] or negedge hresetn) begin
        if (!hresetn) begin
            p_init_q <= RESET_P_INIT;
            f_init_q <= RESET_F_INIT;
        end else begin
            p_init_q <= ahb_hwdata[15:0];
            f_init_q <= ahb_hwdata[31:16];
        end
    end

    always_ff @(posedge reg_clk[3] or negedge hresetn) begin
        if (!hresetn) begin
            r_scale_q <= RESET_R_SCALE;
        end else begin
            r_scale_q <= ahb_hwdata[7:0];
        end
    end

    // A read in the address phase next to a write's data phase sees the
    // value being written.
    logic [31:0] ctrl_value;
    logic [31:0] kalman_q_value;
    logic [31:0] kalman_p_value;
    logic [31:0] noise_value;

    assign ctrl_value = write_select_q[0] ? {24'd0, ahb_hwdata[7:4], 3'd0, ahb_hwdata[0]}
                                          : {24'd0, slot_en_q, 3'd0, run_q};
    assign kalman_q_value = write_select_q[1] ? {16'd0, ahb_hwdata[15:0]} : {16'd0, q_freq_q, q_phase_q};
    assign kalman_p_value = write_select_q[2] ? ahb_hwdata : {f_init_q, p_init_q};
    assign noise_value = write_select_q[3] ? {24'd0, ahb_hwdata[7:0]} : {24'd0, r_scale_q};

    // CONFIGURATION TRANSFER, SENDING SIDE
    logic [FABRIC_SETTLE_WIDTH-1:0] fabric_settle_q;
    logic                           fabric_settled;
    logic                           dirty_q;        // registers written since the last transfer
    logic                           cfg_ack_sync;
    logic                           core_ready_sync;
    logic                           cfg_idle;
    logic                           cfg_launch;
    logic                           hold_clk;

    assign fabric_settled = &fabric_settle_q;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            fabric_settle_q <= '0;
        end else if (!fabric_settled) begin
            fabric_settle_q <= fabric_settle_q + 1'b1;
        end
    end

    // The acknowledge and the core's set-held flag come back through
    // synchronizers. A core without a set asks for one.
    monazite_sync u_sync_cfg_ack (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (cfg_ack_q),
        .q    (cfg_ack_sync)
    );

    monazite_sync u_sync_core_ready (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (cfg_valid_q),
        .q    (core_ready_sync)
    );

    assign cfg_idle = fabric_settled & ~cfg_req_q & ~cfg_ack_sync;
    assign cfg_launch = cfg_idle & (dirty_q | ~core_ready_sync);

    // The reset value of the dirty flag sends the reset values after a
    // fabric reset.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            dirty_q <= 1'b1;
        end else begin
            dirty_q <= (|write_select_q) | (dirty_q & ~cfg_launch);
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cfg_req_q <= 1'b0;
        end else if (cfg_launch) begin
            cfg_req_q <= 1'b1;
        end else if (cfg_ack_sync) begin
            cfg_req_q <= 1'b0;
        end
    end

    monazite_clock_gate u_gate_hold (
        .clk        (hclk),
        .enable     (cfg_launch),
        .test_enable(scan_en),
        .gclk       (hold_clk)
    );

    // The held set has no reset, because a fabric reset must not change it
    // while the core may still be capturing it.
    always_ff @(posedge hold_clk) begin
        cfg_hold_q <= {run_q, slot_en_q, q_phase_q, q_freq_q, p_init_q, f_init_q, r_scale_q};
    end

    // COUNTER TRANSFER, RECEIVING SIDE
    logic                    cnt_req_sync;
    logic                    cnt_capture;
    logic                    copy_clk;
    logic [COUNTS_WIDTH-1:0] count_copy_q;

    monazite_sync u_sync_cnt_req (
        .clk  (hclk),
        .rst_n(hresetn),
        .d    (cnt_req_q),
        .q    (cnt_req_sync)
    );

    assign cnt_capture = fabric_settled & cnt_req_sync & ~cnt_ack_q;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            cnt_ack_q <= 1'b0;
        end else begin
            cnt_ack_q <= fabric_settled & cnt_req_sync;
        end
    end

    monazite_clock_gate u_gate_copy (
        .clk        (hclk),
        .enable     (cnt_capture),
        .test_enable(scan_en),
        .gclk       (copy_clk)
    );

    always_ff @(posedge copy_clk or negedge hresetn) begin
        if (!hresetn) begin
            count_copy_q <= '0;
        end else begin
            count_copy_q <= count_hold_q;
        end
    end

    // READ DATA
    logic        cfg_current;
    logic [31:0] read_value;
    logic        read_clk;
    logic [31:0] read_data_q;

    assign cfg_current = core_ready_sync & ~dirty_q & ~(|write_select_q) & ~cfg_req_q & ~cfg_ack_sync;

    always_comb begin
        case (address)
            ADDR_CTRL:           read_value = ctrl_value;
            ADDR_KALMAN_Q:       read_value = kalman_q_value;
            ADDR_KALMAN_P:       read_value = kalman_p_value;
            ADDR_NOISE:          read_value = noise_value;
            ADDR_STATUS:         read_value = {30'd0, cfg_current, core_ready_sync};
            ADDR_BURSTS:         read_value = {16'd0, count_copy_q[0*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_FRAMES_OK:      read_value = {16'd0, count_copy_q[1*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_FRAMES_FIXED:   read_value = {16'd0, count_copy_q[2*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_FRAMES_FAILED:  read_value = {16'd0, count_copy_q[3*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_FRAMES_DROPPED: read_value = {16'd0, count_copy_q[4*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_TRACKS_DROPPED: read_value = {16'd0, count_copy_q[5*COUNT_WIDTH +: COUNT_WIDTH]};
            ADDR_ID:             read_value = BLOCK_ID;
            default:             read_value = '0;
        endcase
    end

    monazite_clock_gate u_gate_read (
        .clk        (hclk),
        .enable     (read_taken),
        .test_enable(scan_en),
        .gclk       (read_clk)
    );

    // Read data are registered in the address phase, so the output leaves a
    // flop.
    always_ff @(posedge read_clk or negedge hresetn) begin
        if (!hresetn) begin
            read_data_q <= '0;
        end else begin
            read_data_q <= read_value;
        end
    end

    assign ahb_hrdata = read_data_q;

    // =====================================================================
    // CORE DOMAIN
    // =====================================================================

    logic [CORE_SETTLE_WIDTH-1:0] core_settle_q;
    logic                         core_settled;

    assign core_settled = &core_settle_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_settle_q <= '0;
        end else if (!core_settled) begin
            core_settle_q <= core_settle_q + 1'b1;
        end
    end

    // CONFIGURATION CAPTURE
    logic                 cfg_req_sync;
    logic                 cfg_capture;
    logic                 set_clk;
    logic [CFG_WIDTH-1:0] cfg_set_q;

    monazite_sync u_sync_cfg_req (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (cfg_req_q),
        .q    (cfg_req_sync)
    );

    assign cfg_capture = core_settled & cfg_req_sync & ~cfg_ack_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_ack_q <= 1'b0;
        end else begin
            cfg_ack_q <= core_settled & cfg_req_sync;
        end
    end

    monazite_clock_gate u_gate_set (
        .clk        (clk),
        .enable     (cfg_capture),
        .test_enable(scan_en),
        .gclk       (set_clk)
    );

    // A core reset clears the valid flag, and the fabric side answers with a
    // new transfer.
    always_ff @(posedge set_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_valid_q <= 1'b0;
            cfg_set_q   <= RESET_SET;
        end else begin
            cfg_valid_q <= 1'b1;
            cfg_set_q   <= cfg_hold_q;
        end
    end

    assign cfg_valid = cfg_valid_q;
    assign {cfg_run, cfg_slot_en, cfg_q_phase, cfg_q_freq, cfg_p_init, cfg_f_init, cfg_r_scale} = cfg_set_q;

    // COUNTERS
    logic [NUM_COUNTERS-1:0] count_pulse;
    logic [NUM_COUNTERS-1:0] count_clk;
    logic [COUNTS_WIDTH-1:0] counts;

    assign count_pulse = {cnt_trk_dropped, cnt_frm_dropped, cnt_frm_failed, cnt_frm_fixed, cnt_frm_ok, cnt_burst};

    for (genvar c = 0; c < NUM_COUNTERS; c++) begin : g_count
        logic [COUNT_WIDTH-1:0] count_q;

        monazite_clock_gate u_gate (
            .clk        (clk),
            .enable     (count_pulse[c]),
            .test_enable(scan_en),
            .gclk       (count_clk[c])
        );

        always_ff @(posedge count_clk[c] or negedge rst_n) begin
            if (!rst_n) begin
                count_q <= '0;
            end else begin
                count_q <= count_q + 1'b1;
            end
        end

        assign counts[c*COUNT_WIDTH +: COUNT_WIDTH] = count_q;
    end

    // COUNTER TRANSFER, SENDING SIDE
    logic                    cnt_ack_sync;
    logic                    cnt_launch;
    logic                    changed_q;      // a counter moved since the last snapshot
    logic                    snapshot_clk;

    monazite_sync u_sync_cnt_ack (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (cnt_ack_q),
        .q    (cnt_ack_sync)
    );

    // The core sends a set whenever the handshake is idle.
    assign cnt_launch = core_settled & ~cnt_req_q & ~cnt_ack_sync;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cnt_req_q <= 1'b0;
        end else if (cnt_launch) begin
            cnt_req_q <= 1'b1;
        end else if (cnt_ack_sync) begin
            cnt_req_q <= 1'b0;
        end
    end

    // The snapshot is taken only when a counter has moved. Its reset value
    // of 1 sends the cleared counters after a core reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            changed_q <= 1'b1;
        end else begin
            changed_q <= (|count_pulse) | (changed_q & ~cnt_launch);
        end
    end

    monazite_clock_gate u_gate_snapshot (
        .clk        (clk),
        .enable     (cnt_launch & changed_q),
        .test_enable(scan_en),
        .gclk       (snapshot_clk)
    );

    // No reset on the snapshot, because a core reset must not change it while
    // the fabric side may still be capturing it.
    always_ff @(posedge snapshot_clk) begin
        count_hold_q <= counts;
    end

endmodule
