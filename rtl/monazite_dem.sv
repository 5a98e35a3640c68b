// Per-survivor GMSK burst detector top level.
module monazite_dem #(
    parameter int NUM_STATES = 2
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    // SAMPLES
    input  logic        smp_valid,
    output logic        smp_ready,
    input  logic [7:0]  smp_i,
    input  logic [7:0]  smp_q,
    input  logic        smp_first,
    input  logic [15:0] smp_tag,

    // FRAMES
    output logic        frm_tvalid,
    input  logic        frm_tready,
    output logic [31:0] frm_tdata,
    output logic        frm_tlast,

    // PHASE TRACKS
    output logic        trk_tvalid,
    input  logic        trk_tready,
    output logic [31:0] trk_tdata,
    output logic        trk_tlast,

    // REGISTERS
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,

    // SCAN
    input  logic        scan_mode,
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    localparam int BEST_WIDTH = $clog2(NUM_STATES);
    localparam int MEM_WIDTH = (NUM_STATES > 4) ? 16 * NUM_STATES : 64;

    // =====================================================================
    // RESET AND CLOCKS
    // =====================================================================

    logic rst_n_sync;

    monazite_reset_sync u_rst_sync (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_mode (scan_mode),
        .rst_n_sync(rst_n_sync)
    );

    logic       wake_lanes;
    logic       wake_seed;
    logic       wake_loader;
    logic [3:0] wake_trace;
    logic       wake_frame;
    logic       wake_frm_out;
    logic       wake_trk_out;
    logic       wake_trk_writer;
    logic       lanes_busy;
    logic       gain_busy;
    logic       frame_out_busy;
    logic       gclk_lanes;
    logic       gclk_gain;
    logic       gclk_seed;
    logic       gclk_loader;
    logic [3:0] gclk_trace;
    logic       gclk_frame;
    logic       gclk_out;

    monazite_clk_ctrl u_clk_ctrl (
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .scan_en    (scan_en),
        .wake_lanes (wake_lanes | lanes_busy),
        .wake_gain  (wake_lanes | gain_busy),
        .wake_seed  (wake_seed),
        .wake_loader(wake_loader),
        .wake_trace (wake_trace),
        .wake_frame (wake_frame),
        .wake_out   (wake_frm_out | wake_trk_out | wake_trk_writer | frame_out_busy),
        .gclk_lanes (gclk_lanes),
        .gclk_gain  (gclk_gain),
        .gclk_seed  (gclk_seed),
        .gclk_loader(gclk_loader),
        .gclk_trace (gclk_trace),
        .gclk_frame (gclk_frame),
        .gclk_out   (gclk_out)
    );

    // =====================================================================
    // REGISTERS
    // =====================================================================

    logic        cfg_valid;
    logic        cfg_run;
    logic [3:0]  cfg_slot_en;
    logic [7:0]  cfg_q_phase;
    logic [7:0]  cfg_q_freq;
    logic [15:0] cfg_p_init;
    logic [15:0] cfg_f_init;
    logic [7:0]  cfg_r_scale;
    logic        cnt_burst;
    logic        cnt_frm_ok;
    logic        cnt_frm_fixed;
    logic        cnt_frm_failed;
    logic        cnt_frm_dropped;
    logic        cnt_trk_dropped;

    monazite_regs u_regs (
        .hclk           (hclk),
        .hresetn        (hresetn),
        .ahb_hsel       (ahb_hsel),
        .ahb_haddr      (ahb_haddr),
        .ahb_htrans     (ahb_htrans),
        .ahb_hwrite     (ahb_hwrite),
        .ahb_hsize      (ahb_hsize),
        .ahb_hwdata     (ahb_hwdata),
        .ahb_hready     (ahb_hready),
        .ahb_hrdata     (ahb_hrdata),
        .ahb_hreadyout  (ahb_hreadyout),
        .ahb_hresp      (ahb_hresp),
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .cfg_valid      (cfg_valid),
        .cfg_run        (cfg_run),
        .cfg_slot_en    (cfg_slot_en),
        .cfg_q_phase    (cfg_q_phase),
        .cfg_q_freq     (cfg_q_freq),
        .cfg_p_init     (cfg_p_init),
        .cfg_f_init     (cfg_f_init),
        .cfg_r_scale    (cfg_r_scale),
        .cnt_burst      (cnt_burst),
        .cnt_frm_ok     (cnt_frm_ok),
        .cnt_frm_fixed  (cnt_frm_fixed),
        .cnt_frm_failed (cnt_frm_failed),
        .cnt_frm_dropped(cnt_frm_dropped),
        .cnt_trk_dropped(cnt_trk_dropped)
    );

    // =====================================================================
    // INPUT
    // =====================================================================

    logic [3:0]       slot_active;
    logic [3:0][7:0]  slot_sym;
    logic [3:0]       next_free;
    logic [3:0]       run_half;
    logic [3:0]       bbuf_rd_en;
    logic [7:0]       bbuf_rd_addr;
    logic [3:0][31:0] bbuf_rd_data;
    logic [3:0]       bbuf_wr_en;
    logic [7:0]       bbuf_wr_addr;
    logic [31:0]      bbuf_wr_data;
    logic             alloc_valid;
    logic [1:0]       alloc_slot;
    logic             done_valid;
    logic [1:0]       done_slot;
    logic             ld_valid;
    logic [7:0]       ld_pos;
    logic [7:0]       ld_i;
    logic [7:0]       ld_q;
    logic [1:0]       ld_slot;
    logic             ld_half;
    logic [15:0]      ld_tag;
    logic             seed_busy;
    logic [1:0]       iss_slot;

    // The scheduler reads the burst buffers, which sit on the loader branch,
    // so its wake request also keeps that branch running.
    monazite_loader u_loader (
        .clk_free    (clk),
        .clk         (gclk_loader),
        .rst_n       (rst_n_sync),
        .test_enable (scan_en),
        .cfg_valid   (cfg_valid),
        .cfg_run     (cfg_run),
        .cfg_slot_en (cfg_slot_en),
        .smp_valid   (smp_valid),
        .smp_ready   (smp_ready),
        .smp_i       (smp_i),
        .smp_q       (smp_q),
        .smp_first   (smp_first),
        .smp_tag     (smp_tag),
        .slot_cnt    (iss_slot),
        .slot_active (slot_active),
        .slot_sym    (slot_sym),
        .next_free   (next_free),
        .run_half    (run_half),
        .rd_en       (bbuf_rd_en),
        .sched_busy  (wake_lanes),
        .alloc_valid (alloc_valid),
        .alloc_slot  (alloc_slot),
        .done_valid  (done_valid),
        .done_slot   (done_slot),
        .wr_en       (bbuf_wr_en),
        .wr_addr     (bbuf_wr_addr),
        .wr_data     (bbuf_wr_data),
        .ld_valid    (ld_valid),
        .ld_pos      (ld_pos),
        .ld_i        (ld_i),
        .ld_q        (ld_q),
        .ld_slot     (ld_slot),
        .ld_half     (ld_half),
        .ld_tag      (ld_tag),
        .seed_busy   (seed_busy),
        .cnt_burst   (cnt_burst),
        .wake_loader (wake_loader),
        .wake_seed   (wake_seed)
    );

    monazite_bbuf u_bbuf0 (
        .clk        (gclk_loader),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (bbuf_rd_en[0]),
        .rd_addr    (bbuf_rd_addr),
        .wr_en      (bbuf_wr_en[0]),
        .wr_addr    (bbuf_wr_addr),
        .wr_data    (bbuf_wr_data),
        .rd_data    (bbuf_rd_data[0])
    );

    monazite_bbuf u_bbuf1 (
        .clk        (gclk_loader),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (bbuf_rd_en[1]),
        .rd_addr    (bbuf_rd_addr),
        .wr_en      (bbuf_wr_en[1]),
        .wr_addr    (bbuf_wr_addr),
        .wr_data    (bbuf_wr_data),
        .rd_data    (bbuf_rd_data[1])
    );

    monazite_bbuf u_bbuf2 (
        .clk        (gclk_loader),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (bbuf_rd_en[2]),
        .rd_addr    (bbuf_rd_addr),
        .wr_en      (bbuf_wr_en[2]),
        .wr_addr    (bbuf_wr_addr),
        .wr_data    (bbuf_wr_data),
        .rd_data    (bbuf_rd_data[2])
    );

    monazite_bbuf u_bbuf3 (
        .clk        (gclk_loader),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (bbuf_rd_en[3]),
        .rd_addr    (bbuf_rd_addr),
        .wr_en      (bbuf_wr_en[3]),
        .wr_addr    (bbuf_wr_addr),
        .wr_data    (bbuf_wr_data),
        .rd_data    (bbuf_rd_data[3])
    );

    logic        seed_valid;
    logic [1:0]  seed_slot;
    logic        seed_half;
    logic [9:0]  seed_phi0;
    logic [11:0] seed_f0;
    logic [7:0]  seed_nu;
    logic [3:0]  seed_ca;
    logic [15:0] seed_tag;

    monazite_seed u_seed (
        .clk       (gclk_seed),
        .rst_n     (rst_n_sync),
        .test_enable(scan_en),
        .ld_valid  (ld_valid),
        .ld_pos    (ld_pos),
        .ld_i      (ld_i),
        .ld_q      (ld_q),
        .ld_slot   (ld_slot),
        .ld_half   (ld_half),
        .ld_tag    (ld_tag),
        .seed_valid(seed_valid),
        .seed_slot (seed_slot),
        .seed_half (seed_half),
        .seed_phi0 (seed_phi0),
        .seed_f0   (seed_f0),
        .seed_nu   (seed_nu),
        .seed_ca   (seed_ca),
        .seed_tag  (seed_tag),
        .seed_busy (seed_busy)
    );

    // =====================================================================
    // SCHEDULE
    // =====================================================================

    logic        iss_valid;
    logic [7:0]  iss_sym;
    logic        iss_first;
    logic [7:0]  iss_i;
    logic [7:0]  iss_q;
    logic [9:0]  iss_phi0;
    logic [11:0] iss_f0;
    logic        la_valid;
    logic        la_first;
    logic [7:0]  la_nu;
    logic [3:0]  la_ca;
    logic        start_valid;
    logic [1:0]  start_slot;
    logic [15:0] start_tag;

    monazite_sched u_sched (
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .alloc_valid(alloc_valid),
        .alloc_slot (alloc_slot),
        .done_valid (done_valid),
        .done_slot  (done_slot),
        .slot_active(slot_active),
        .slot_sym   (slot_sym),
        .next_free  (next_free),
        .run_half   (run_half),
        .seed_valid (seed_valid),
        .seed_slot  (seed_slot),
        .seed_half  (seed_half),
        .seed_phi0  (seed_phi0),
        .seed_f0    (seed_f0),
        .seed_nu    (seed_nu),
        .seed_ca    (seed_ca),
        .seed_tag   (seed_tag),
        .rd_en      (bbuf_rd_en),
        .rd_addr    (bbuf_rd_addr),
        .rd_data    (bbuf_rd_data),
        .iss_valid  (iss_valid),
        .iss_slot   (iss_slot),
        .iss_sym    (iss_sym),
        .iss_first  (iss_first),
        .iss_i      (iss_i),
        .iss_q      (iss_q),
        .iss_phi0   (iss_phi0),
        .iss_f0     (iss_f0),
        .la_valid   (la_valid),
        .la_first   (la_first),
        .la_nu      (la_nu),
        .la_ca      (la_ca),
        .start_valid(start_valid),
        .start_slot (start_slot),
        .start_tag  (start_tag),
        .wake_lanes (wake_lanes)
    );

    // =====================================================================
    // TRELLIS
    // =====================================================================

    logic [11:0] g_p;
    logic [11:0] g_f;

    monazite_gain u_gain (
        .clk        (gclk_gain),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .la_valid   (la_valid),
        .la_first   (la_first),
        .la_nu      (la_nu),
        .la_ca      (la_ca),
        .iss_slot   (iss_slot),
        .cfg_q_phase(cfg_q_phase),
        .cfg_q_freq (cfg_q_freq),
        .cfg_p_init (cfg_p_init),
        .cfg_f_init (cfg_f_init),
        .cfg_r_scale(cfg_r_scale),
        .g_p        (g_p),
        .g_f        (g_f),
        .busy       (gain_busy)
    );

    logic                         clk_s1;
    logic                         clk_s2;
    logic                         clk_s3;
    logic                         clk_s4;
    logic [9*NUM_STATES-1:0]      lanes_rot_i;
    logic [9*NUM_STATES-1:0]      lanes_rot_q;
    logic [14*NUM_STATES-1:0]     lanes_metric;
    logic [10*NUM_STATES-1:0]     lanes_phase;
    logic [12*NUM_STATES-1:0]     lanes_freq;
    logic [NUM_STATES-1:0]        lanes_level;
    logic [14*NUM_STATES-1:0]     lanes_new_metric;
    logic                         sw_valid;
    logic [1:0]                   sw_slot;
    logic [7:0]                   sw_sym;
    logic [16*NUM_STATES-1:0]     sw_word;
    logic [BEST_WIDTH-1:0]        sw_best;

    monazite_lane_control #(
        .NUM_STATES(NUM_STATES)
    ) u_lane_ctrl (
        .clk             (gclk_lanes),
        .rst_n           (rst_n_sync),
        .test_enable     (scan_en),
        .iss_valid       (iss_valid),
        .iss_slot        (iss_slot),
        .iss_sym         (iss_sym),
        .lanes_new_metric(lanes_new_metric),
        .clk_s1          (clk_s1),
        .clk_s2          (clk_s2),
        .clk_s3          (clk_s3),
        .clk_s4          (clk_s4),
        .sw_valid        (sw_valid),
        .sw_slot         (sw_slot),
        .sw_sym          (sw_sym),
        .sw_best         (sw_best),
        .busy            (lanes_busy)
    );

    for (genvar j = 0; j < NUM_STATES; j++) begin : g_lane
        monazite_lane #(
            .NUM_STATES(NUM_STATES),
            .LANE      (j)
        ) u_lane (
            .clk_s1      (clk_s1),
            .clk_s2      (clk_s2),
            .clk_s3      (clk_s3),
            .clk_s4      (clk_s4),
            .iss_first   (iss_first),
            .iss_i       (iss_i),
            .iss_q       (iss_q),
            .iss_phi0    (iss_phi0),
            .iss_f0      (iss_f0),
            .g_p         (g_p),
            .g_f         (g_f),
            .out_rot_i   (lanes_rot_i[9*j +: 9]),
            .out_rot_q   (lanes_rot_q[9*j +: 9]),
            .out_metric  (lanes_metric[14*j +: 14]),
            .out_phase   (lanes_phase[10*j +: 10]),
            .out_freq    (lanes_freq[12*j +: 12]),
            .out_level   (lanes_level[j]),
            .lanes_rot_i (lanes_rot_i),
            .lanes_rot_q (lanes_rot_q),
            .lanes_metric(lanes_metric),
            .lanes_phase (lanes_phase),
            .lanes_freq  (lanes_freq),
            .lanes_level (lanes_level),
            .new_metric  (lanes_new_metric[14*j +: 14]),
            .sw_entry    (sw_word[16*j +: 16])
        );
    end

    // =====================================================================
    // TRACEBACK
    // =====================================================================

    logic [3:0]                 mem_rd_en;
    logic [3:0]                 mem_wr_en;
    logic [3:0][7:0]            mem_addr;
    logic [3:0][MEM_WIDTH-1:0]  mem_wr_data;
    logic [3:0][MEM_WIDTH-1:0]  mem_rd_data;
    logic [3:0]                 fs_valid;
    logic [3:0][7:0]            fs_sym;
    logic [3:0][63:0]           fs_data;
    logic [3:0][15:0]           fs_tag;
    logic [3:0]                 fs_last;
    logic [3:0]                 fs_busy;
    logic [3:0]                 trk_req;
    logic [3:0]                 trk_grant;

    monazite_smem #(
        .WIDTH(MEM_WIDTH)
    ) u_smem0 (
        .clk        (gclk_trace[0]),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (mem_rd_en[0]),
        .wr_en      (mem_wr_en[0]),
        .addr       (mem_addr[0]),
        .wr_data    (mem_wr_data[0]),
        .rd_data    (mem_rd_data[0])
    );

    monazite_smem #(
        .WIDTH(MEM_WIDTH)
    ) u_smem1 (
        .clk        (gclk_trace[1]),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (mem_rd_en[1]),
        .wr_en      (mem_wr_en[1]),
        .addr       (mem_addr[1]),
        .wr_data    (mem_wr_data[1]),
        .rd_data    (mem_rd_data[1])
    );

    monazite_smem #(
        .WIDTH(MEM_WIDTH)
    ) u_smem2 (
        .clk        (gclk_trace[2]),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (mem_rd_en[2]),
        .wr_en      (mem_wr_en[2]),
        .addr       (mem_addr[2]),
        .wr_data    (mem_wr_data[2]),
        .rd_data    (mem_rd_data[2])
    );

    monazite_smem #(
        .WIDTH(MEM_WIDTH)
    ) u_smem3 (
        .clk        (gclk_trace[3]),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .rd_en      (mem_rd_en[3]),
        .wr_en      (mem_wr_en[3]),
        .addr       (mem_addr[3]),
        .wr_data    (mem_wr_data[3]),
        .rd_data    (mem_rd_data[3])
    );

    monazite_trace #(
        .NUM_STATES(NUM_STATES),
        .SLOT      (0),
        .MEM_WIDTH (MEM_WIDTH)
    ) u_trace0 (
        .clk        (gclk_trace[0]),
        .clk_free   (clk),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .start_valid(start_valid),
        .start_slot (start_slot),
        .start_tag  (start_tag),
        .sw_valid   (sw_valid),
        .sw_slot    (sw_slot),
        .sw_sym     (sw_sym),
        .sw_word    (sw_word),
        .sw_best    (sw_best),
        .mem_rd_en  (mem_rd_en[0]),
        .mem_wr_en  (mem_wr_en[0]),
        .mem_addr   (mem_addr[0]),
        .mem_wr_data(mem_wr_data[0]),
        .mem_rd_data(mem_rd_data[0]),
        .fs_valid   (fs_valid[0]),
        .fs_sym     (fs_sym[0]),
        .fs_data    (fs_data[0]),
        .fs_tag     (fs_tag[0]),
        .fs_last    (fs_last[0]),
        .fs_busy    (fs_busy[0]),
        .trk_req    (trk_req[0]),
        .trk_grant  (trk_grant[0]),
        .wake       (wake_trace[0])
    );

    monazite_trace #(
        .NUM_STATES(NUM_STATES),
        .SLOT      (1),
        .MEM_WIDTH (MEM_WIDTH)
    ) u_trace1 (
        .clk        (gclk_trace[1]),
        .clk_free   (clk),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .start_valid(start_valid),
        .start_slot (start_slot),
        .start_tag  (start_tag),
        .sw_valid   (sw_valid),
        .sw_slot    (sw_slot),
        .sw_sym     (sw_sym),
        .sw_word    (sw_word),
        .sw_best    (sw_best),
        .mem_rd_en  (mem_rd_en[1]),
        .mem_wr_en  (mem_wr_en[1]),
        .mem_addr   (mem_addr[1]),
        .mem_wr_data(mem_wr_data[1]),
        .mem_rd_data(mem_rd_data[1]),
        .fs_valid   (fs_valid[1]),
        .fs_sym     (fs_sym[1]),
        .fs_data    (fs_data[1]),
        .fs_tag     (fs_tag[1]),
        .fs_last    (fs_last[1]),
        .fs_busy    (fs_busy[1]),
        .trk_req    (trk_req[1]),
        .trk_grant  (trk_grant[1]),
        .wake       (wake_trace[1])
    );

    monazite_trace #(
        .NUM_STATES(NUM_STATES),
        .SLOT      (2),
        .MEM_WIDTH (MEM_WIDTH)
    ) u_trace2 (
        .clk        (gclk_trace[2]),
        .clk_free   (clk),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .start_valid(start_valid),
        .start_slot (start_slot),
        .start_tag  (start_tag),
        .sw_valid   (sw_valid),
        .sw_slot    (sw_slot),
        .sw_sym     (sw_sym),
        .sw_word    (sw_word),
        .sw_best    (sw_best),
        .mem_rd_en  (mem_rd_en[2]),
        .mem_wr_en  (mem_wr_en[2]),
        .mem_addr   (mem_addr[2]),
        .mem_wr_data(mem_wr_data[2]),
        .mem_rd_data(mem_rd_data[2]),
        .fs_valid   (fs_valid[2]),
        .fs_sym     (fs_sym[2]),
        .fs_data    (fs_data[2]),
        .fs_tag     (fs_tag[2]),
        .fs_last    (fs_last[2]),
        .fs_busy    (fs_busy[2]),
        .trk_req    (trk_req[2]),
        .trk_grant  (trk_grant[2]),
        .wake       (wake_trace[2])
    );

    monazite_trace #(
        .NUM_STATES(NUM_STATES),
        .SLOT      (3),
        .MEM_WIDTH (MEM_WIDTH)
    ) u_trace3 (
        .clk        (gclk_trace[3]),
        .clk_free   (clk),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .start_valid(start_valid),
        .start_slot (start_slot),
        .start_tag  (start_tag),
        .sw_valid   (sw_valid),
        .sw_slot    (sw_slot),
        .sw_sym     (sw_sym),
        .sw_word    (sw_word),
        .sw_best    (sw_best),
        .mem_rd_en  (mem_rd_en[3]),
        .mem_wr_en  (mem_wr_en[3]),
        .mem_addr   (mem_addr[3]),
        .mem_wr_data(mem_wr_data[3]),
        .mem_rd_data(mem_rd_data[3]),
        .fs_valid   (fs_valid[3]),
        .fs_sym     (fs_sym[3]),
        .fs_data    (fs_data[3]),
        .fs_tag     (fs_tag[3]),
        .fs_last    (fs_last[3]),
        .fs_busy    (fs_busy[3]),
        .trk_req    (trk_req[3]),
        .trk_grant  (trk_grant[3]),
        .wake       (wake_trace[3])
    );

    // =====================================================================
    // OUTPUTS
    // =====================================================================

    localparam int FRM_DEPTH = 8;
    localparam int TRK_DEPTH = 64;

    logic                             frm_wr_valid;
    logic [31:0]                      frm_wr_data;
    logic                             frm_wr_last;
    logic [$clog2(FRM_DEPTH+1)-1:0]   frm_wr_free;
    logic                             trk_wr_valid;
    logic [31:0]                      trk_wr_data;
    logic                             trk_wr_last;
    logic [$clog2(TRK_DEPTH+1)-1:0]   trk_wr_free;

    monazite_frame #(
        .NUM_STATES(NUM_STATES),
        .FIFO_DEPTH(FRM_DEPTH)
    ) u_frame (
        .clk            (gclk_frame),
        .rst_n          (rst_n_sync),
        .test_enable    (scan_en),
        .fs_valid       (fs_valid),
        .fs_sym         (fs_sym),
        .fs_data        (fs_data),
        .fs_tag         (fs_tag),
        .fs_last        (fs_last),
        .fs_busy        (fs_busy),
        .frm_wr_valid   (frm_wr_valid),
        .frm_wr_data    (frm_wr_data),
        .frm_wr_last    (frm_wr_last),
        .frm_wr_free    (frm_wr_free),
        .cnt_frm_ok     (cnt_frm_ok),
        .cnt_frm_fixed  (cnt_frm_fixed),
        .cnt_frm_failed (cnt_frm_failed),
        .cnt_frm_dropped(cnt_frm_dropped),
        .wake           (wake_frame),
        .out_busy       (frame_out_busy)
    );

    monazite_axis_fifo #(
        .DEPTH(FRM_DEPTH)
    ) u_frm_out (
        .clk        (gclk_out),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .wr_valid   (frm_wr_valid),
        .wr_data    (frm_wr_data),
        .wr_last    (frm_wr_last),
        .wr_free    (frm_wr_free),
        .m_tvalid   (frm_tvalid),
        .m_tready   (frm_tready),
        .m_tdata    (frm_tdata),
        .m_tlast    (frm_tlast),
        .wake       (wake_frm_out)
    );

    monazite_track_writer #(
        .DEPTH(TRK_DEPTH)
    ) u_trk_writer (
        .clk            (gclk_out),
        .rst_n          (rst_n_sync),
        .test_enable    (scan_en),
        .trk_req        (trk_req),
        .trk_grant      (trk_grant),
        .fs_valid       (fs_valid),
        .fs_sym         (fs_sym),
        .fs_data        (fs_data),
        .fs_tag         (fs_tag),
        .wr_valid       (trk_wr_valid),
        .wr_data        (trk_wr_data),
        .wr_last        (trk_wr_last),
        .wr_free        (trk_wr_free),
        .cnt_trk_dropped(cnt_trk_dropped),
        .wake           (wake_trk_writer)
    );

    monazite_axis_fifo #(
        .DEPTH(TRK_DEPTH)
    ) u_trk_out (
        .clk        (gclk_out),
        .rst_n      (rst_n_sync),
        .test_enable(scan_en),
        .wr_valid   (trk_wr_valid),
        .wr_data    (trk_wr_data),
        .wr_last    (trk_wr_last),
        .wr_free    (trk_wr_free),
        .m_tvalid   (trk_tvalid),
        .m_tready   (trk_tready),
        .m_tdata    (trk_tdata),
        .m_tlast    (trk_tlast),
        .wake       (wake_trk_out)
    );

    // =====================================================================
    // SCAN
    // =====================================================================

    // The chains are stitched in the layout flow, which drives scan_out.
    assign scan_out = '0;

endmodule
