`timescale 1ns/1ps

module monazite_dem_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL           = 12'h000;
  localparam logic [11:0] ADDR_KALMAN_Q       = 12'h008;
  localparam logic [11:0] ADDR_KALMAN_P       = 12'h00C;
  localparam logic [11:0] ADDR_NOISE          = 12'h010;
  localparam logic [11:0] ADDR_STATUS         = 12'h014;
  localparam logic [11:0] ADDR_BURSTS         = 12'h020;
  localparam logic [11:0] ADDR_FRAMES_OK      = 12'h024;
  localparam logic [11:0] ADDR_FRAMES_FIXED   = 12'h028;
  localparam logic [11:0] ADDR_FRAMES_FAILED  = 12'h02C;
  localparam logic [11:0] ADDR_FRAMES_DROPPED = 12'h030;
  localparam logic [11:0] ADDR_TRACKS_DROPPED = 12'h034;
  localparam logic [11:0] ADDR_ID             = 12'h03C;

  localparam logic [31:0] RESET_CTRL     = 32'h0000_00F0;
  localparam logic [31:0] RESET_KALMAN_Q = 32'h0000_0110;
  localparam logic [31:0] RESET_KALMAN_P = 32'h0100_2000;
  localparam logic [31:0] RESET_NOISE    = 32'h0000_0008;
  localparam logic [31:0] BLOCK_ID       = 32'h4D5A_0100;

  // LIMITS
  localparam int MAX_BURSTS     = 64;
  localparam int MAX_SETS       = 16;
  localparam int BURST_LENGTH   = 256;
  localparam int PACKET_WORDS   = 33;
  localparam int FRAME_WORDS    = 7;       // header and at most 168 data bits
  localparam int LATENCY_LIMIT  = 4096;
  localparam int CYCLE_LIMIT    = 50000;
  localparam int RESET_SETTLE   = 8;       // cycles of the first core reset before outputs are judged
  localparam int RESET_LEAD     = 3;       // clk cycles before the power-on core reset
  localparam logic [31:0] HEADER_NO_SLOT = 32'hFFFF_3FFF;
  localparam int NUM_STATES     = 2;       // the delivered block, for which the case files are written
  localparam real HCLK_PERIOD_NS = 14.285;
  localparam int RACE_TRIALS    = 7;       // config_mid's trials of CTRL.run cleared at a sample 0

  // RUN SETTINGS
  string test_name = "";
  string case_folder = "tests/cases";
  real   period_ns = 7.142;
  real   clk_skew_ns = 1.0;
  real   reset_offset_ns = 0.5;
  real   hclk_skew_ns = HCLK_PERIOD_NS / 4.0;
  int    seed = 1;
  bit    random_ready = 1'b0;              // tready patterns with drops expected
  bit    check_latency = 1'b1;
  bit    random_pauses = 1'b0;
  bit    slot_exact = 1'b0;                // bursts go to the enabled slots in turn
  bit    power_window = 1'b0;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;
  int   cycle = 0;
  bit   judging = 1'b0;                    // outputs are judged

  // DEVICE UNDER TEST
  logic        smp_valid = 1'b0;
  logic        smp_ready;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        smp_first = 1'b0;
  logic [15:0] smp_tag = 16'd0;
  logic        frm_tvalid;
  logic        frm_tready = 1'b1;
  logic [31:0] frm_tdata;
  logic        frm_tlast;
  logic        trk_tvalid;
  logic        trk_tready = 1'b1;
  logic [31:0] trk_tdata;
  logic        trk_tlast;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  monazite_dem dut (.*);

  // CASE FILES
  // Bit 32 (bit 16 for samples) marks a line that the file did not fill.
  logic [32:0] meta_mem   [0:MAX_BURSTS + 1];
  logic [16:0] sample_mem [0:(MAX_BURSTS + 1) * BURST_LENGTH - 1];
  logic [32:0] config_mem [0:4 * MAX_SETS + 1];
  logic [32:0] frame_mem  [0:(MAX_BURSTS + 1) * (FRAME_WORDS + 1) - 1];
  logic [32:0] track_mem  [0:(MAX_BURSTS + 1) * 4 * PACKET_WORDS - 1];
  logic [32:0] count_mem  [0:4];

  int burst_count = 0;
  int set_count = 0;
  int tag_burst [int];
  int expected_counts [4];
  int expected_late_frames = 0;            // frames passed on a late-pair retry

  // BURST STATE
  logic [15:0] burst_tag    [MAX_BURSTS];
  int          burst_set    [MAX_BURSTS];
  int          frame_offset [MAX_BURSTS];   // header line in frame_mem, -1 when no frame is expected
  int          frame_length [MAX_BURSTS];
  bit          first_taken  [MAX_BURSTS];
  bit          last_taken   [MAX_BURSTS];
  int          first_cycle  [MAX_BURSTS];
  int          last_cycle   [MAX_BURSTS];
  bit          frame_seen   [MAX_BURSTS];
  bit [3:0]    window_seen  [MAX_BURSTS];
  bit          lost         [MAX_BURSTS];
  int          burst_slot   [MAX_BURSTS];
  int          long_pause_at     [MAX_BURSTS];
  int          long_pause_length [MAX_BURSTS];
  bit          discarded    [MAX_BURSTS];   // accepted and discarded whole: no output, not counted in BURSTS
  bit          left_anyway  [MAX_BURSTS];   // a discarded burst of which a frame or track packet left
  longint      first_ps     [MAX_BURSTS];   // clk edge that took sample 0
  longint      last_ps      [MAX_BURSTS];   // clk edge that took sample 255

  int last_frame_burst [4];
  int last_track_key   [4];

  // SHARED FLAGS AND STATISTICS
  int          allowed_burst = 0;
  int          epoch_start = 0;             // first burst counted since the last core reset
  bit          ready_allowed = 1'b0;        // CTRL.run has been written
  int          samples_taken = 0;
  int          first_sample_cycle = -1;
  int          last_sample_cycle = -1;
  int          last_output_cycle = 0;
  int          latency_max = 0;
  int          lost_count = 0;
  real         window_start_ns = 0.0;
  real         window_end_ns = 0.0;
  int          window_burst = 0;

  int unsigned source_random;
  int unsigned frame_random;
  int unsigned track_random;
  int unsigned junk_random;

  int cos_table [1024];
  int sin_table [1024];

  // REGISTER SHADOW
  logic [31:0] shadow [4];
  int          config_writes = 0;

  // COMMON ROUTINES
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: cycle %0d: %s", test_name, cycle, reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // The time in ns. $realtime goes through a real variable: inside an expression the bench's simulator gives
  // it in whole nanoseconds.
  function automatic real now_ns();
    real now;
    now = $realtime;
    return now;
  endfunction

  task automatic clk_tick();
    @(posedge clk);
    #(clk_skew_ns);
  endtask

  task automatic hclk_tick();
    @(posedge hclk);
    #(hclk_skew_ns);
  endtask

  function automatic logic [31:0] set_word(input int set, input int index);
    return config_mem[1 + 4 * set + index][31:0];
  endfunction

  function automatic bit slot_enabled(input int set, input int slot);
    logic [31:0] ctrl;
    ctrl = set_word(set, 0);
    return ctrl[4 + slot];
  endfunction

  function automatic int enabled_slot_count(input int set);
    int count;
    count = 0;
    for (int slot = 0; slot < 4; slot++) count += int'(slot_enabled(set, slot));
    return count;
  endfunction

  function automatic int nth_enabled_slot(input int set, input int n);
    int seen;
    seen = 0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_enabled(set, slot)) begin
        if (seen == n) return slot;
        seen++;
      end
    end
    return -1;
  endfunction

  function automatic bit burst_complete(input int b);
    if (discarded[b]) return 1'b1;
    return (frame_offset[b] < 0 || frame_seen[b]) && window_seen[b] == 4'hF;
  endfunction

  // A queued burst starts once its slot's running burst has finished, at most 1,024 cycles after its
  // first sample, and once its last sample is written. The bound is used only when tracks can be dropped.
  function automatic bit burst_started(input int b);
    int bound;
    if (window_seen[b][0]) return 1'b1;
    if (!random_ready || !last_taken[b]) return 1'b0;
    bound = first_cycle[b] + 4 * BURST_LENGTH;
    if (last_cycle[b] > bound) bound = last_cycle[b];
    return cycle >= bound + 64;
  endfunction

  // At two states the odd retry indices flip late pairs (m - 1, m), the even ones early pairs or none.
  function automatic bit late_pair_retry(input logic [2:0] index);
    return NUM_STATES == 2 && index[0];
  endfunction

  function automatic string burst_name(input int b);
    return $sformatf("burst %0d tag 0x%04h", b, burst_tag[b]);
  endfunction

  // LOADING THE CASE FILES
  function automatic void load_cases();
    string folder;
    int position;
    int ok;
    int fixed;
    int failed;
    int taken;

    for (int n = 0; n <= MAX_BURSTS + 1; n++) meta_mem[n] = {1'b1, 32'd0};
    for (int n = 0; n < (MAX_BURSTS + 1) * BURST_LENGTH; n++) sample_mem[n] = {1'b1, 16'd0};
    for (int n = 0; n <= 4 * MAX_SETS + 1; n++) config_mem[n] = {1'b1, 32'd0};
    for (int n = 0; n < (MAX_BURSTS + 1) * (FRAME_WORDS + 1); n++) frame_mem[n] = {1'b1, 32'd0};
    for (int n = 0; n < (MAX_BURSTS + 1) * 4 * PACKET_WORDS; n++) track_mem[n] = {1'b1, 32'd0};
    for (int n = 0; n <= 4; n++) count_mem[n] = {1'b1, 32'd0};

    folder = {case_folder, "/", test_name};
    $readmemh({folder, "/meta.hex"}, meta_mem);
    $readmemh({folder, "/samples.hex"}, sample_mem);
    $readmemh({folder, "/configs.hex"}, config_mem);
    $readmemh({folder, "/frames.hex"}, frame_mem);
    $readmemh({folder, "/tracks.hex"}, track_mem);
    $readmemh({folder, "/counts.hex"}, count_mem);

    // meta and configurations
    if (meta_mem[0][32]) fail({"meta.hex missing or empty in ", folder});
    burst_count = int'(meta_mem[0][31:0]);
    if (burst_count > MAX_BURSTS) fail($sformatf("meta.hex names %0d bursts, the bench holds %0d", burst_count, MAX_BURSTS));
    if (!meta_mem[1 + burst_count][32]) fail("meta.hex is longer than its burst count");
    if (config_mem[0][32]) fail({"configs.hex missing or empty in ", folder});
    set_count = int'(config_mem[0][31:0]);
    if (set_count < 1 || set_count > MAX_SETS) fail($sformatf("configs.hex names %0d sets", set_count));
    for (int n = 1; n <= 4 * set_count; n++)
      if (config_mem[n][32]) fail("configs.hex is shorter than its set count");
    if (!config_mem[1 + 4 * set_count][32]) fail("configs.hex is longer than its set count");

    for (int b = 0; b < burst_count; b++) begin
      if (meta_mem[1 + b][32]) fail("meta.hex is shorter than its burst count");
      burst_tag[b] = meta_mem[1 + b][15:0];
      burst_set[b] = int'(meta_mem[1 + b][31:24]);
      discarded[b] = meta_mem[1 + b][23];
      if (meta_mem[1 + b][22:16] != 7'd0) fail($sformatf("meta.hex line 0x%08h has bits 22:16 set", meta_mem[1 + b][31:0]));
      if (burst_set[b] >= set_count) fail($sformatf("%s names configuration set %0d", burst_name(b), burst_set[b]));
      // a discarded burst names the set that discards it
      if (set_word(burst_set[b], 0) % 2 != int'(!discarded[b]))
        fail($sformatf("%s uses a set with CTRL.run = %0d", burst_name(b), set_word(burst_set[b], 0) % 2));
      if (tag_burst.exists(int'(burst_tag[b]))) fail($sformatf("tag 0x%04h appears twice in meta.hex", burst_tag[b]));
      tag_burst[int'(burst_tag[b])] = b;
    end

    // samples
    for (int n = 0; n < burst_count * BURST_LENGTH; n++)
      if (sample_mem[n][16]) fail("samples.hex is shorter than 256 samples per burst");
    if (!sample_mem[burst_count * BURST_LENGTH][16]) fail("samples.hex is longer than 256 samples per burst");

    // frames
    position = 0;
    for (int b = 0; b < burst_count; b++) begin
      logic [31:0] header;
      int length;
      if (frame_mem[position][32]) fail($sformatf("frames.hex ends before %s", burst_name(b)));
      length = int'(frame_mem[position][31:0]);
      frame_offset[b] = -1;
      frame_length[b] = length;
      if (length != 0) begin
        header = frame_mem[position + 1][31:0];
        if (length < 2 || length > FRAME_WORDS) fail($sformatf("frames.hex gives %0d words for %s", length, burst_name(b)));
        if (header[31:16] != burst_tag[b] || header[10:8] != 3'd0 || header[7:0] < 8'd8 || header[7:0] > 8'd168
            || length != 1 + (int'(header[7:0]) + 31) / 32)
          fail($sformatf("frames.hex header 0x%08h does not fit %s", header, burst_name(b)));
        for (int w = 1; w <= length; w++)
          if (frame_mem[position + w][32]) fail($sformatf("frames.hex ends inside the frame of %s", burst_name(b)));
        frame_offset[b] = position + 1;
      end
      position += 1 + length;
    end
    if (!frame_mem[position][32]) fail("frames.hex is longer than its frames");

    // tracks
    for (int b = 0; b < burst_count; b++) begin
      for (int p = 0; p < 4; p++) begin
        logic [32:0] header;
        header = track_mem[(4 * b + p) * PACKET_WORDS];
        if (header[32] || header[31:16] != burst_tag[b] || header[13:8] != 6'd0 || header[7:0] != 8'(64 * p))
          fail($sformatf("tracks.hex packet %0d of %s is missing or has header 0x%08h", p, burst_name(b), header[31:0]));
        for (int w = 1; w < PACKET_WORDS; w++)
          if (track_mem[(4 * b + p) * PACKET_WORDS + w][32]) fail("tracks.hex is shorter than four packets per burst");
      end
    end
    if (!track_mem[burst_count * 4 * PACKET_WORDS][32]) fail("tracks.hex is longer than four packets per burst");

    // counts against the frames
    for (int n = 0; n < 4; n++) begin
      if (count_mem[n][32]) fail("counts.hex is shorter than four lines");
      expected_counts[n] = int'(count_mem[n][31:0]);
    end
    ok = 0;
    fixed = 0;
    failed = 0;
    taken = 0;
    for (int b = 0; b < burst_count; b++) begin
      if (discarded[b]) continue;
      taken++;
      if (frame_offset[b] < 0) failed++;
      else if (frame_mem[frame_offset[b]][13:11] == 3'd0) ok++;
      else fixed++;
      if (frame_offset[b] >= 0 && late_pair_retry(frame_mem[frame_offset[b]][13:11])) expected_late_frames++;
    end
    if (ok != expected_counts[0] || fixed != expected_counts[1] || failed != expected_counts[2] || taken != expected_counts[3])
      fail($sformatf("counts.hex (%0d %0d %0d %0d) disagrees with frames.hex and meta.hex (%0d %0d %0d %0d)",
                     expected_counts[0], expected_counts[1], expected_counts[2], expected_counts[3],
                     ok, fixed, failed, taken));
  endfunction

  // AHB MASTER
  // Each sequence drives its address phases back to back from the first tick, so a sequence started
  // together with the release of hresetn puts its first transfer in the first cycle after release.
  bit          seq_write   [16];
  logic [11:0] seq_address [16];
  logic [31:0] seq_wdata   [16];
  logic [2:0]  seq_size    [16];
  logic [31:0] seq_rdata   [16];
  int          seq_count = 0;

  function automatic void seq_clear();
    seq_count = 0;
  endfunction

  function automatic void seq_add(input bit write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size);
    seq_write[seq_count] = write;
    seq_address[seq_count] = address;
    seq_wdata[seq_count] = data;
    seq_size[seq_count] = size;
    seq_rdata[seq_count] = 32'd0;
    seq_count++;
  endfunction

  task automatic ahb_sequence(input bit release_fabric);
    hclk_tick();
    if (release_fabric) hresetn = 1'b1;
    for (int step = 0; step <= seq_count; step++) begin
      if (step > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          fail($sformatf("AHB data phase at 0x%03h ended with hreadyout %b hresp %b", seq_address[step - 1], ahb_hreadyout, ahb_hresp));
        if (!seq_write[step - 1]) seq_rdata[step - 1] = ahb_hrdata;
      end
      if (step < seq_count) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_hwrite = seq_write[step];
        ahb_haddr = seq_address[step];
        ahb_hsize = seq_size[step];
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = next_random(junk_random) % 2 == 1;
        ahb_haddr = 12'(next_random(junk_random));
        ahb_hsize = 3'b010;
      end
      if (step > 0 && seq_write[step - 1]) ahb_hwdata = seq_wdata[step - 1];
      else ahb_hwdata = next_random(junk_random);
      hclk_tick();
    end
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    seq_clear();
    seq_add(1'b1, address, data, 3'b010);
    ahb_sequence(1'b0);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    seq_clear();
    seq_add(1'b0, address, 32'd0, 3'b010);
    ahb_sequence(1'b0);
    data = seq_rdata[0];
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== expected) fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, data, expected));
  endtask

  // CONFIGURATION
  function automatic logic [11:0] config_address(input int index);
    case (index)
      0: return ADDR_CTRL;
      1: return ADDR_KALMAN_Q;
      2: return ADDR_KALMAN_P;
      default: return ADDR_NOISE;
    endcase
  endfunction

  function automatic void shadow_reset();
    shadow[0] = RESET_CTRL;
    shadow[1] = RESET_KALMAN_Q;
    shadow[2] = RESET_KALMAN_P;
    shadow[3] = RESET_NOISE;
    config_writes = 0;
  endfunction

  task automatic wait_config_current(input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 1000; poll++) begin
      ahb_read(ADDR_STATUS, status);
      if (status[1:0] == 2'b11) return;
      repeat (2) hclk_tick();
    end
    fail($sformatf("%s: STATUS stays 0x%08h, the core never holds the current set", what, status));
  endtask

  task automatic check_shadow(input string what);
    seq_clear();
    for (int index = 0; index < 4; index++) seq_add(1'b0, config_address(index), 32'd0, 3'b010);
    ahb_sequence(1'b0);
    for (int index = 0; index < 4; index++)
      if (seq_rdata[index] !== shadow[index])
        fail($sformatf("%s: register 0x%03h reads 0x%08h, written 0x%08h", what, config_address(index), seq_rdata[index], shadow[index]));
  endtask

  // Writes the registers that differ from the shadow, KALMAN and NOISE first. The pipelined form reads ID
  // and then STATUS behind the writes, and STATUS.cfg_current must read 0 until the set has been sent.
  task automatic program_set(input int set);
    int written;
    written = 0;
    seq_clear();
    for (int n = 1; n <= 4; n++) begin
      int index;
      index = n % 4;
      if (set_word(set, index) != shadow[index]) begin
        seq_add(1'b1, config_address(index), set_word(set, index), 3'b010);
        shadow[index] = set_word(set, index);
        written++;
      end
    end
    if (written == 0) return;
    seq_add(1'b0, ADDR_ID, 32'd0, 3'b010);
    seq_add(1'b0, ADDR_STATUS, 32'd0, 3'b010);
    if (shadow[0][0]) ready_allowed = 1'b1;
    ahb_sequence(1'b0);
    config_writes += written;
    if (seq_rdata[written] !== BLOCK_ID) fail($sformatf("ID reads 0x%08h behind a configuration write", seq_rdata[written]));
    if (seq_rdata[written + 1][1] !== 1'b0) fail("STATUS.cfg_current reads 1 right after a configuration write");
    wait_config_current($sformatf("configuration set %0d", set));
    check_shadow($sformatf("configuration set %0d", set));
  endtask

  // One write per handshake, padded with rewrites of CTRL to at least minimum writes, so that the count of
  // transfers since hresetn has the wanted parity when the core reset comes.
  task automatic program_set_singly(input int set, input int minimum, input int parity);
    int planned [$];
    for (int n = 1; n <= 4; n++)
      if (set_word(set, n % 4) != shadow[n % 4]) planned.push_back(n % 4);
    while (planned.size() < minimum || (config_writes + planned.size()) % 2 != parity) planned.push_back(0);
    foreach (planned[n]) begin
      shadow[planned[n]] = set_word(set, planned[n]);
      if (shadow[0][0]) ready_allowed = 1'b1;
      ahb_write(config_address(planned[n]), set_word(set, planned[n]));
      config_writes++;
      wait_config_current($sformatf("configuration set %0d, write %0d", set, n + 1));
    end
    check_shadow($sformatf("configuration set %0d", set));
    $display("configuration set %0d written in %0d transfers, %0d since hresetn", set, planned.size(), config_writes);
  endtask

  // SAMPLE SOURCE
  int source_burst = 0;
  int source_sample = 0;
  int source_pause = 0;
  int source_junk = 0;
  bit source_fresh = 1'b1;
  int     hold_burst = -1;                  // the source holds this burst's sample hold_sample, or the
  int     hold_sample = 0;                  // samples between bursts before it, until hold_release_ps
  longint hold_release_ps = 0;
  longint junk_ps = 0;                      // clk edge that took the last sample between bursts

  function automatic void source_idle();
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_i = 8'(next_random(source_random));
    smp_q = 8'(next_random(source_random));
    smp_tag = 16'(next_random(source_random));
  endfunction

  function automatic void source_step();
    logic [15:0] sample;
    bit taken;

    if (!rst_n) begin
      if (judging && smp_ready !== 1'b0) fail("smp_ready is high while the core is in reset");
      if (source_sample > 0) begin
        source_burst++;
        source_sample = 0;
      end
      source_pause = 0;
      source_junk = 0;
      source_fresh = 1'b1;
      source_idle();
      return;
    end

    if (judging) begin
      if (!ready_allowed && smp_ready !== 1'b0) fail("smp_ready is high before CTRL.run was written");
      if (source_sample > 0 && smp_ready !== 1'b1)
        fail($sformatf("smp_ready fell inside %s after sample %0d", burst_name(source_burst), source_sample - 1));
    end

    if (source_burst >= burst_count || source_burst >= allowed_burst) begin
      source_idle();
      return;
    end

    if (source_pause > 0) begin
      source_pause--;
      source_idle();
      return;
    end

    if (source_burst == hold_burst && source_sample == hold_sample && now_ps() < hold_release_ps) begin
      source_idle();
      return;
    end

    // samples between bursts, to be discarded
    if (source_junk > 0) begin
      source_idle();
      smp_valid = 1'b1;
      if (smp_ready === 1'b1) begin
        source_junk--;
        junk_ps = next_clk_edge_ps();
      end
      return;
    end

    if (random_pauses && source_fresh && source_sample > 0) begin
      if (source_sample == long_pause_at[source_burst]) begin
        source_pause = long_pause_length[source_burst] - 1;
        long_pause_at[source_burst] = -1;
        source_idle();
        return;
      end
      if (next_random(source_random) % 16 == 0) begin
        source_pause = int'(next_random(source_random) % 8);
        source_idle();
        return;
      end
    end

    sample = sample_mem[source_burst * BURST_LENGTH + source_sample][15:0];
    smp_valid = 1'b1;
    smp_i = sample[15:8];
    smp_q = sample[7:0];
    smp_first = source_sample == 0;
    smp_tag = source_sample == 0 ? burst_tag[source_burst] : 16'(next_random(source_random));

    taken = smp_ready === 1'b1;
    source_fresh = taken;
    if (!taken) return;

    // accepted at the coming edge
    if (first_sample_cycle < 0) first_sample_cycle = cycle + 1;
    last_sample_cycle = cycle + 1;
    samples_taken++;
    if (source_sample == 0) begin
      first_taken[source_burst] = 1'b1;
      first_cycle[source_burst] = cycle + 1;
      first_ps[source_burst] = next_clk_edge_ps();
      if (power_window && source_burst == window_burst) window_start_ns = now_ns() - clk_skew_ns + period_ns;
    end
    source_sample++;
    if (source_sample == BURST_LENGTH) begin
      last_taken[source_burst] = 1'b1;
      last_cycle[source_burst] = cycle + 1;
      last_ps[source_burst] = next_clk_edge_ps();
      if (power_window && source_burst == burst_count - 1) window_end_ns = now_ns() - clk_skew_ns + period_ns;
      source_burst++;
      source_sample = 0;
      if (random_pauses) begin
        source_pause = int'(next_random(source_random) % 24);
        source_junk = int'(next_random(source_random) % 4);
      end
    end
  endfunction

  initial begin : sample_source
    forever begin
      clk_tick();
      source_step();
    end
  end

  // FRAME SINK
  logic [31:0] frame_hold_data;
  logic        frame_hold_last;
  bit          frame_hold = 1'b0;
  int          frame_words = 0;
  int          frame_burst = -1;
  logic [2:0]  frame_retry;
  int          late_frames_seen = 0;
  int          frame_ready_left = 0;
  int          frame_ready_mode = 0;

  function automatic bit ready_pattern(inout int unsigned state, inout int left, inout int mode);
    if (!random_ready) return 1'b1;
    if (left == 0) begin
      mode = int'(next_random(state) % 5);
      left = mode == 4 ? 100 + int'(next_random(state) % 1100) : 20 + int'(next_random(state) % 600);
    end
    left--;
    case (mode)
      0, 1: return 1'b1;
      2, 3: return next_random(state) % 2 == 1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic void check_slot(input int b, input int slot, input string what, input int ordinal);
    if (!slot_enabled(burst_set[b], slot))
      fail($sformatf("%s of %s names slot %0d, which its configuration does not enable", what, burst_name(b), slot));
    if (slot_exact && slot != nth_enabled_slot(burst_set[b], ordinal % enabled_slot_count(burst_set[b])))
      fail($sformatf("%s of %s names slot %0d, expected %0d (bursts offered back to back take the enabled slots in turn)",
                     what, burst_name(b), slot, nth_enabled_slot(burst_set[b], ordinal % enabled_slot_count(burst_set[b]))));
    if (burst_slot[b] < 0) burst_slot[b] = slot;
    else if (burst_slot[b] != slot)
      fail($sformatf("%s of %s names slot %0d, an earlier packet named slot %0d", what, burst_name(b), slot, burst_slot[b]));
  endfunction

  // A discarded burst's output is compared as usual and listed at the end of the run, so that every trial of
  // config_mid's race is judged.
  string left_anyway_lines [$];

  function automatic void note_left_anyway(input int b, input int slot, input string what);
    left_anyway[b] = 1'b1;
    left_anyway_lines.push_back($sformatf("%s of %s left in slot %0d at cycle %0d", what, burst_name(b), slot, cycle));
  endfunction

  function automatic void check_latency_of(input int b, input int edge_cycle, input string what);
    int latency;
    latency = edge_cycle - last_cycle[b];
    if (latency > latency_max) latency_max = latency;
    if (check_latency && latency > LATENCY_LIMIT)
      fail($sformatf("last word of the %s of %s left %0d cycles after its last sample", what, burst_name(b), latency));
  endfunction

  function automatic void frame_word(input logic [31:0] word, input logic last, input int edge_cycle);
    logic [31:0] expected;
    int b;

    if (frame_words == 0) begin
      if (!tag_burst.exists(int'(word[31:16]))) fail($sformatf("unexpected frame, header 0x%08h names no burst of the run", word));
      b = tag_burst[int'(word[31:16])];
      if (discarded[b]) note_left_anyway(b, int'(word[15:14]), "frame");
      if (lost[b]) fail($sformatf("frame of %s, which a core reset cut off", burst_name(b)));
      if (!last_taken[b]) fail($sformatf("frame of %s before its last sample was taken", burst_name(b)));
      if (frame_offset[b] < 0) fail($sformatf("unexpected frame, header 0x%08h, for %s, whose decode fails in the model", word, burst_name(b)));
      if (frame_seen[b]) fail($sformatf("second frame of %s", burst_name(b)));
      expected = frame_mem[frame_offset[b]][31:0];
      if ((word & HEADER_NO_SLOT) != (expected & HEADER_NO_SLOT))
        fail($sformatf("frame mismatch, %s, word 0 (header): got 0x%08h, expected 0x%08h (slot bits aside)", burst_name(b), word, expected));
      check_slot(b, int'(word[15:14]), "frame", b);
      frame_burst = b;
      frame_retry = word[13:11];
    end else begin
      b = frame_burst;
      expected = frame_mem[frame_offset[b] + frame_words][31:0];
      if (word !== expected)
        fail($sformatf("frame mismatch, %s, word %0d: got 0x%08h, expected 0x%08h", burst_name(b), frame_words, word, expected));
    end

    frame_words++;
    if (last && frame_words < frame_length[b])
      fail($sformatf("frame of %s cut: frm_tlast on word %0d of %0d", burst_name(b), frame_words - 1, frame_length[b]));
    if (!last && frame_words == frame_length[b])
      fail($sformatf("frame of %s has no frm_tlast on its last word %0d", burst_name(b), frame_words - 1));
    if (!last) return;

    frame_words = 0;
    frame_seen[b] = 1'b1;
    if (late_pair_retry(frame_retry)) late_frames_seen++;
    if (last_frame_burst[burst_slot[b]] >= b)
      fail($sformatf("frame of %s follows the frame of burst %0d in slot %0d", burst_name(b), last_frame_burst[burst_slot[b]], burst_slot[b]));
    last_frame_burst[burst_slot[b]] = b;
    check_latency_of(b, edge_cycle, "frame");
  endfunction

  initial begin : frame_sink
    forever begin
      clk_tick();
      if (judging && !rst_n) begin
        if (frm_tvalid !== 1'b0) fail("frm_tvalid is high while the core is in reset");
        frame_words = 0;
        frame_hold = 1'b0;
      end else if (judging) begin
        if ($isunknown(frm_tvalid) || (frm_tvalid && $isunknown(frm_tlast))) fail("frm_tvalid or frm_tlast is unknown");
        if (frame_hold && frm_tvalid !== 1'b1) fail("frm_tvalid fell before its word was taken");
        if (frame_hold && (frm_tdata !== frame_hold_data || frm_tlast !== frame_hold_last))
          fail($sformatf("frm_tdata changed from 0x%08h to 0x%08h while frm_tvalid waited", frame_hold_data, frm_tdata));
      end
      frm_tready = ready_pattern(frame_random, frame_ready_left, frame_ready_mode);
      frame_hold = rst_n && judging && frm_tvalid === 1'b1 && !frm_tready;
      frame_hold_data = frm_tdata;
      frame_hold_last = frm_tlast;
      if (rst_n && judging && frm_tvalid === 1'b1) last_output_cycle = cycle;
      if (rst_n && judging && frm_tvalid === 1'b1 && frm_tready) frame_word(frm_tdata, frm_tlast, cycle + 1);
    end
  end

  // TRACK SINK
  logic [31:0] track_hold_data;
  logic        track_hold_last;
  bit          track_hold = 1'b0;
  int          track_words = 0;
  int          track_burst = -1;
  int          track_window = 0;
  longint      track_alignment = 0;
  int          track_ready_left = 0;
  int          track_ready_mode = 0;

  // TRACK TIMING
  // Checked only while trk_tready is held high, where the FIFO passes each word on in the cycle after it.
  localparam int PACKET0_AFTER_START = 717;   // smp_ready rise at the burst start to packet 0's header
  localparam int QUIET_CYCLES        = 64;
  int          follower_cycle = -1;           // cycle that must carry the header behind packet 128
  int          follower_burst = -1;
  int          start_rise [MAX_BURSTS];       // first smp_ready rise after the last sample, one-slot sets only
  int          busy_cycle = -1;               // last cycle with a word on either stream
  int          busy_before = -1;              // the one before it
  bit          follower_seen = 1'b0;
  bit          start_seen = 1'b0;

  function automatic void check_packet_start(input int b, input int p);
    int latency;
    if (random_ready || p != 0 || start_rise[b] < 0 || busy_before >= cycle - QUIET_CYCLES) return;
    latency = cycle - start_rise[b];
    if (latency != PACKET0_AFTER_START)
      fail($sformatf("packet 0 of %s left %0d cycles after smp_ready rose at its start, expected %0d with the outputs idle",
                     burst_name(b), latency, PACKET0_AFTER_START));
    if (!start_seen) $display("track timing: packet 0 of %s left %0d cycles after its start", burst_name(b), latency);
    start_seen = 1'b1;
  endfunction

  function automatic void expect_follower(input int b);
    if (random_ready) return;
    follower_cycle = cycle + 1;
    follower_burst = b;
  endfunction

  function automatic void check_follower();
    logic [31:0] header;
    int b;
    header = trk_tdata;
    b = follower_burst;
    follower_cycle = -1;
    if (trk_tvalid !== 1'b1)
      fail($sformatf("no track header in the cycle after packet 128 of %s, where packet 192 waits", burst_name(b)));
    if (!(header[31:16] == burst_tag[b] && header[7:0] == 8'd192) && !(int'(header[15:14]) < burst_slot[b]))
      fail($sformatf("header 0x%08h follows packet 128 of %s in slot %0d, expected its packet 192 or a lower slot's packet",
                     header, burst_name(b), burst_slot[b]));
    if (!follower_seen) $display("track timing: header 0x%08h followed packet 128 of %s directly", header, burst_name(b));
    follower_seen = 1'b1;
  endfunction

  // The sum of Re(r_k exp(-j 2 pi theta_k / 1024)) over the packet must be positive, which holds only
  // when the track keeps the absolute phase of the received samples.
  function automatic void align_symbol(input int b, input int symbol, input logic [15:0] entry);
    logic [15:0] sample;
    int phase;
    sample = sample_mem[b * BURST_LENGTH + symbol][15:0];
    phase = int'(entry[9:0]);
    track_alignment += longint'($signed(sample[15:8])) * cos_table[phase] + longint'($signed(sample[7:0])) * sin_table[phase];
  endfunction

  function automatic void track_word(input logic [31:0] word, input logic last, input int edge_cycle);
    logic [31:0] expected;
    int b;
    int p;

    if (track_words == 0) begin
      if (!tag_burst.exists(int'(word[31:16]))) fail($sformatf("unexpected track packet, header 0x%08h names no burst of the run", word));
      b = tag_burst[int'(word[31:16])];
      p = int'(word[7:0]) / 64;
      if (discarded[b]) note_left_anyway(b, int'(word[15:14]), $sformatf("track packet %0d", 64 * p));
      if (word[13:8] != 6'd0 || word[5:0] != 6'd0)
        fail($sformatf("track mismatch, %s, word 0 (header): got 0x%08h, not a first symbol of 0, 64, 128 or 192", burst_name(b), word));
      if (lost[b]) fail($sformatf("track packet of %s, which a core reset cut off", burst_name(b)));
      if (!last_taken[b]) fail($sformatf("track packet of %s before its last sample was taken", burst_name(b)));
      if (window_seen[b][p]) fail($sformatf("second track packet of %s for first symbol %0d", burst_name(b), 64 * p));
      expected = track_mem[(4 * b + p) * PACKET_WORDS][31:0];
      if ((word & HEADER_NO_SLOT) != (expected & HEADER_NO_SLOT))
        fail($sformatf("track mismatch, %s, first symbol %0d, word 0 (header): got 0x%08h, expected 0x%08h (slot bits aside)",
                       burst_name(b), 64 * p, word, expected));
      check_slot(b, int'(word[15:14]), $sformatf("track packet %0d", 64 * p), b);
      track_burst = b;
      track_window = p;
      track_alignment = 0;
      check_packet_start(b, p);
    end else begin
      b = track_burst;
      p = track_window;
      expected = track_mem[(4 * b + p) * PACKET_WORDS + track_words][31:0];
      if (word !== expected)
        fail($sformatf("track mismatch, %s, first symbol %0d, word %0d: got 0x%08h, expected 0x%08h",
                       burst_name(b), 64 * p, track_words, word, expected));
      align_symbol(b, 64 * p + 2 * (track_words - 1), word[15:0]);
      align_symbol(b, 64 * p + 2 * (track_words - 1) + 1, word[31:16]);
    end

    track_words++;
    if (last && track_words < PACKET_WORDS)
      fail($sformatf("track packet %0d of %s cut: trk_tlast on word %0d", 64 * p, burst_name(b), track_words - 1));
    if (!last && track_words == PACKET_WORDS)
      fail($sformatf("track packet %0d of %s has no trk_tlast on word 32", 64 * p, burst_name(b)));
    if (!last) return;

    track_words = 0;
    window_seen[b][p] = 1'b1;
    if (track_alignment <= 0)
      fail($sformatf("track packet %0d of %s is not aligned with its samples (sum %0d), the absolute phase is off by a half turn",
                     64 * p, burst_name(b), track_alignment));
    if (last_track_key[burst_slot[b]] >= 4 * b + p)
      fail($sformatf("track packet %0d of %s follows packet %0d of burst %0d in slot %0d", 64 * p, burst_name(b),
                     64 * (last_track_key[burst_slot[b]] % 4), last_track_key[burst_slot[b]] / 4, burst_slot[b]));
    last_track_key[burst_slot[b]] = 4 * b + p;
    if (p == 2) expect_follower(b);
    if (p == 3) check_latency_of(b, edge_cycle, "last track packet");
  endfunction

  initial begin : track_sink
    forever begin
      clk_tick();
      if (judging && !rst_n) begin
        if (trk_tvalid !== 1'b0) fail("trk_tvalid is high while the core is in reset");
        track_words = 0;
        track_hold = 1'b0;
      end else if (judging) begin
        if ($isunknown(trk_tvalid) || (trk_tvalid && $isunknown(trk_tlast))) fail("trk_tvalid or trk_tlast is unknown");
        if (track_hold && trk_tvalid !== 1'b1) fail("trk_tvalid fell before its word was taken");
        if (track_hold && (trk_tdata !== track_hold_data || trk_tlast !== track_hold_last))
          fail($sformatf("trk_tdata changed from 0x%08h to 0x%08h while trk_tvalid waited", track_hold_data, trk_tdata));
      end
      trk_tready = ready_pattern(track_random, track_ready_left, track_ready_mode);
      track_hold = rst_n && judging && trk_tvalid === 1'b1 && !trk_tready;
      track_hold_data = trk_tdata;
      track_hold_last = trk_tlast;
      if (rst_n && judging && trk_tvalid === 1'b1) last_output_cycle = cycle;
      if (rst_n && judging && trk_tvalid === 1'b1 && trk_tready) track_word(trk_tdata, trk_tlast, cycle + 1);
    end
  end

  // Sampled half-way to the sinks, so a header is judged before the sink takes it.
  initial begin : track_timing
    bit ready_before;
    ready_before = 1'b0;
    for (int b = 0; b < MAX_BURSTS; b++) start_rise[b] = -1;
    forever begin
      @(posedge clk);
      #(clk_skew_ns / 2.0);
      if (!rst_n || !judging) begin
        follower_cycle = -1;
        ready_before = 1'b0;
        continue;
      end
      if (frm_tvalid === 1'b1 || trk_tvalid === 1'b1) begin
        busy_before = busy_cycle;
        busy_cycle = cycle;
      end
      if (follower_cycle == cycle) check_follower();

      // with one slot enabled, smp_ready rises when the slot starts the burst that filled its next half
      if (smp_ready === 1'b1 && !ready_before) begin
        for (int b = 0; b < burst_count; b++)
          if (last_taken[b] && start_rise[b] < 0 && last_cycle[b] <= cycle && enabled_slot_count(burst_set[b]) == 1)
            start_rise[b] = cycle;
      end
      ready_before = smp_ready === 1'b1;
    end
  end

  // MONITORS
  always @(posedge clk) cycle = cycle + 1;

  initial begin : watchdog
    @(posedge clk);
    repeat (CYCLE_LIMIT) @(posedge clk);
    fail($sformatf("watchdog: the run has not ended after %0d clk cycles", CYCLE_LIMIT));
  end

  initial begin : deadlines
    forever begin
      clk_tick();
      if (check_latency) begin
        for (int b = 0; b < burst_count; b++) begin
          if (last_taken[b] && !lost[b] && !burst_complete(b) && cycle > last_cycle[b] + LATENCY_LIMIT)
            fail($sformatf("%s incomplete %0d cycles after its last sample: frame %0s, track packets seen %b",
                           burst_name(b), LATENCY_LIMIT, frame_offset[b] < 0 ? "not expected" : frame_seen[b] ? "seen" : "missing",
                           window_seen[b]));
        end
      end
    end
  end

  initial begin : fabric_monitor
    forever begin
      hclk_tick();
      if (hresetn && judging && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("ahb_hreadyout %b and ahb_hresp %b, expected 1 and 0", ahb_hreadyout, ahb_hresp));
    end
  end

  // RESETS
  task automatic assert_core_reset();
    @(posedge clk);
    #(reset_offset_ns);
    rst_n = 1'b0;
    for (int b = 0; b < burst_count; b++) begin
      if (first_taken[b] && !lost[b] && !burst_complete(b)) begin
        lost[b] = 1'b1;
        lost_count++;
        $display("core reset at cycle %0d cuts off %s", cycle, burst_name(b));
      end
    end
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(reset_offset_ns);
    rst_n = 1'b1;
  endtask

  // WAITS
  task automatic wait_source_at(input int b, input int sample);
    while (source_burst < b || (source_burst == b && source_sample < sample)) clk_tick();
  endtask

  task automatic wait_bursts_started(input int count);
    for (int b = 0; b < count; b++)
      while (!lost[b] && !(last_taken[b] && burst_started(b))) clk_tick();
  endtask

  function automatic int group_end(input int start);
    int b;
    b = start;
    while (b < burst_count && burst_set[b] == burst_set[start]) b++;
    return b;
  endfunction

  // Offers the bursts from start on. Before a burst that needs another set, every earlier burst must have
  // started, which its first track packet shows, and the new set must be current.
  task automatic play_from(input int start, input int stop);
    int b;
    b = start;
    while (b < stop) begin
      if (b > 0 && burst_set[b] != burst_set[b - 1]) begin
        wait_bursts_started(b);
        program_set(burst_set[b]);
      end
      b = group_end(b);
      if (b > stop) b = stop;
      allowed_burst = b;
    end
    wait_source_at(stop, 0);
  endtask

  // RUNS
  task automatic run_traffic();
    program_set(burst_set[0]);
    play_from(0, burst_count);
  endtask

  task automatic run_idle();
    program_set(0);
    clk_tick();
    if (smp_ready !== 1'b1) fail("smp_ready is low with CTRL.run set and every slot free");

    // unmapped and read-only addresses
    for (int n = 0; n < 7; n++) begin
      logic [11:0] address;
      address = n == 0 ? 12'h004 : n == 1 ? 12'h018 : n == 2 ? 12'h01C : n == 3 ? 12'h038 : n == 4 ? 12'h040 : n == 5 ? 12'h100 : 12'hFFC;
      ahb_write(address, 32'hFFFF_FFFF);
      expect_register(address, 32'd0, "unmapped address");
    end
    ahb_write(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, BLOCK_ID, "write to ID");
    ahb_write(ADDR_BURSTS, 32'h1234);
    expect_register(ADDR_BURSTS, 32'd0, "write to BURSTS");
    ahb_write(ADDR_STATUS, 32'h0);
    expect_register(ADDR_STATUS, 32'h3, "write to STATUS");

    // a byte write sets the whole register
    seq_clear();
    seq_add(1'b1, ADDR_KALMAN_P, 32'h0ABC_1234, 3'b000);
    ahb_sequence(1'b0);
    expect_register(ADDR_KALMAN_P, 32'h0ABC_1234, "byte-sized write");

    // IDLE transfers and deselected transfers change nothing
    hclk_tick();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_haddr = ADDR_KALMAN_P;
    hclk_tick();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    ahb_hwdata = 32'h0000_0000;
    hclk_tick();
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = 32'h0000_0000;
    expect_register(ADDR_KALMAN_P, 32'h0ABC_1234, "IDLE or deselected transfer");

    ahb_write(ADDR_KALMAN_P, set_word(0, 2));
    wait_config_current("restored set");

    // quiet window for the idle power figure
    repeat (200) clk_tick();
    window_start_ns = $realtime;
    repeat (6000) clk_tick();
    window_end_ns = $realtime;
    if (smp_ready !== 1'b1) fail("smp_ready fell in the idle run");
  endtask

  // RELEASE TIMING
  // Clk edges from the rise of rst_n to the first cycle with smp_ready high, for every release.
  localparam int RELEASE_EDGES = 35;         // functional mode, with a set waiting
  int release_edges [$];

  initial begin : release_monitor
    int edges;
    forever begin
      @(negedge rst_n);
      @(posedge rst_n);
      edges = 0;
      while (rst_n && edges < 1000) begin
        @(posedge clk);
        edges++;
        #(clk_skew_ns);
        if (smp_ready === 1'b1) break;
      end
      if (rst_n) release_edges.push_back(edges);
    end
  end

  // DR-9. Both resets come while the earlier group still decodes and the first burst of the new group
  // is half loaded; the first reset follows an even count of transfers, the second an odd one.
  task automatic run_core_reset();
    int boundary [$];
    logic [31:0] data;
    logic [31:0] counted_bursts;
    int reset_start;

    for (int b = 1; b < burst_count; b++)
      if (burst_set[b] != burst_set[b - 1]) boundary.push_back(b);
    if (boundary.size() < 2) fail("core_reset needs three groups of bursts with different configuration sets");
    if (boundary[1] - boundary[0] < 2 || burst_count - boundary[1] < 2)
      fail("core_reset needs at least two bursts in each group after the first");

    program_set_singly(burst_set[0], 1, 0);
    allowed_burst = boundary[0];

    for (int r = 0; r < 2; r++) begin
      int cut;
      cut = boundary[r];
      wait_bursts_started(cut);
      program_set_singly(burst_set[cut], 2 + r, r == 0 ? 0 : 1);
      allowed_burst = cut + 1;
      wait_source_at(cut, BURST_LENGTH / 2);

      // the counter set must be current before the reset
      counted_bursts = 32'hFFFF_FFFF;
      for (int poll = 0; poll < 100; poll++) begin
        ahb_read(ADDR_BURSTS, data);
        if (data == counted_bursts) break;
        counted_bursts = data;
        repeat (20) hclk_tick();
      end

      assert_core_reset();
      reset_start = cycle;
      epoch_start = cut + 1;
      allowed_burst = r == 0 ? boundary[1] : group_end(cut);

      for (int poll = 0; poll < 200; poll++) begin
        ahb_read(ADDR_STATUS, data);
        if (data[0] == 1'b0) break;
      end
      if (data[0] !== 1'b0) fail($sformatf("STATUS reads 0x%08h while the core is in reset", data));
      ahb_read(ADDR_BURSTS, data);
      if (data !== counted_bursts) fail($sformatf("BURSTS reads 0x%08h in the core reset, 0x%08h before it", data, counted_bursts));
      while (cycle < reset_start + 300) clk_tick();

      // the source offers the next burst in the first cycle after release
      release_core_reset();
      ahb_read(ADDR_STATUS, data);
      wait_config_current($sformatf("core reset %0d", r + 1));
    end

    play_from(boundary[1] + 1, burst_count);

    // SCAN-MODE RELEASE
    // rst_n bypasses the synchronizer with scan_mode high, so smp_ready must rise two clk edges sooner
    // than after the two functional releases, which also found a set waiting.
    for (int b = 0; b < burst_count; b++)
      while (!lost[b] && !burst_complete(b)) clk_tick();
    repeat (500) clk_tick();
    check_counters();
    scan_mode = 1'b1;
    assert_core_reset();
    reset_start = cycle;
    epoch_start = burst_count;
    while (cycle < reset_start + 300) clk_tick();
    release_core_reset();
    wait_config_current("core reset in scan mode");
    scan_mode = 1'b0;

    if (release_edges.size() != 4) fail($sformatf("%0d releases of rst_n were timed, expected 4", release_edges.size()));
    for (int r = 1; r < 3; r++)
      if (release_edges[r] != RELEASE_EDGES)
        fail($sformatf("smp_ready rose %0d clk edges after functional release %0d, expected %0d", release_edges[r], r, RELEASE_EDGES));
    if (release_edges[3] != RELEASE_EDGES - 2)
      fail($sformatf("smp_ready rose %0d clk edges after the release in scan mode, expected %0d", release_edges[3], RELEASE_EDGES - 2));
    $display("smp_ready rose %0d clk edges after the functional releases and %0d after the scan-mode release",
             release_edges[1], release_edges[3]);
  endtask

  // DR-2. hresetn falls in mid-traffic and stays low until every burst of the first group has started,
  // then rises together with a write of CTRL and the reads behind it.
  task automatic run_fabric_reset();
    int release_at;
    int reset_from;
    logic [31:0] written;

    release_at = group_end(0);
    if (release_at >= burst_count) release_at = burst_count / 2;
    if (release_at < 2) fail("fabric_reset needs at least two bursts before the reset");
    reset_from = release_at / 2;

    program_set(burst_set[0]);
    allowed_burst = release_at;
    wait_source_at(reset_from, 1);

    hclk_tick();
    hresetn = 1'b0;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    shadow_reset();
    $display("hresetn falls at cycle %0d inside %s", cycle, burst_name(reset_from));

    wait_source_at(release_at, 0);
    wait_bursts_started(release_at);
    repeat (4) hclk_tick();

    written = set_word(burst_set[release_at], 0);
    seq_clear();
    seq_add(1'b1, ADDR_CTRL, written, 3'b010);
    seq_add(1'b0, ADDR_KALMAN_Q, 32'd0, 3'b010);
    seq_add(1'b0, ADDR_KALMAN_P, 32'd0, 3'b010);
    seq_add(1'b0, ADDR_NOISE, 32'd0, 3'b010);
    seq_add(1'b0, ADDR_CTRL, 32'd0, 3'b010);
    ahb_sequence(1'b1);
    $display("hresetn rises at cycle %0d with a write of CTRL in the first cycle", cycle);
    shadow[0] = written;
    config_writes = 1;
    if (seq_rdata[1] !== RESET_KALMAN_Q || seq_rdata[2] !== RESET_KALMAN_P || seq_rdata[3] !== RESET_NOISE)
      fail($sformatf("after hresetn KALMAN_Q, KALMAN_P and NOISE read 0x%08h 0x%08h 0x%08h, not their reset values",
                     seq_rdata[1], seq_rdata[2], seq_rdata[3]));
    if (seq_rdata[4] !== written)
      fail($sformatf("CTRL reads 0x%08h after a write of 0x%08h in the first cycle after hresetn", seq_rdata[4], written));

    program_set(burst_set[release_at]);
    wait_config_current("after hresetn");
    play_from(release_at, burst_count);
  endtask

  // R2-4. The first burst of the set after the slot-zero group is accepted into the other half of slot 0
  // while the slot runs the group's last burst, and the new set is written and current before the waiting
  // burst's last sample, so before it can start. Each burst must decode under the set it started with.
  task automatic run_config_mid();
    int boundary [$];
    int running;
    int waiting;
    int accepted_at;
    int written_at;
    int current_at;
    int race_base;

    race_base = burst_count - 2 * RACE_TRIALS;
    if (race_base < 1 || set_count < 4) fail($sformatf("config_mid needs more than %0d bursts and four sets", 2 * RACE_TRIALS));
    for (int b = 1; b < race_base; b++)
      if (burst_set[b] != burst_set[b - 1]) boundary.push_back(b);
    if (boundary.size() < 2) fail("config_mid needs at least three groups of bursts");
    waiting = boundary[1];
    running = waiting - 1;
    if (enabled_slot_count(burst_set[running]) != 1 || !slot_enabled(burst_set[running], 0))
      fail("config_mid needs a group before its second set change that enables slot 0 alone");

    program_set(burst_set[0]);
    allowed_burst = boundary[0];
    wait_bursts_started(boundary[0]);
    program_set(burst_set[boundary[0]]);
    allowed_burst = waiting + 1;

    // slot 0 has only one free half, so the waiting burst is taken only once the running one has started
    while (!first_taken[waiting]) clk_tick();
    clk_tick();
    accepted_at = first_cycle[waiting];
    written_at = cycle;
    program_set(burst_set[waiting]);
    current_at = cycle;
    if (last_taken[waiting])
      fail($sformatf("%s took its last sample before STATUS.cfg_current read 1 for set %0d", burst_name(waiting), burst_set[waiting]));
    play_from(waiting + 1, race_base);

    while (!burst_complete(running) || !burst_complete(waiting)) clk_tick();
    if (burst_slot[running] != 0 || burst_slot[waiting] != 0)
      fail($sformatf("%s ran in slot %0d and %s in slot %0d, both should be in slot 0", burst_name(running),
                     burst_slot[running], burst_name(waiting), burst_slot[waiting]));
    $display("R2-4: %s runs in slot 0 under set %0d; %s sample 0 taken at cycle %0d, set %0d written from cycle %0d and current by cycle %0d, last sample at cycle %0d",
             burst_name(running), burst_set[running], burst_name(waiting), accepted_at, burst_set[waiting], written_at,
             current_at, last_cycle[waiting]);
    run_race(race_base);
  endtask

  // RESET CAPTURE
  // R2-5. Each probe burst has expected tracks under both sets of the run, and the set that the core held for
  // it is found from the first track word on which the two differ.
  localparam int     SWEEP_STEPS = 16;
  localparam longint HCLK_START_PS = 3300;
  localparam longint HCLK_PERIOD_PS = 14285;

  logic [32:0] other_track_mem [0:(MAX_BURSTS + 1) * 4 * PACKET_WORDS - 1];
  bit          other_tracks = 1'b0;
  int          held_set [MAX_BURSTS];       // -1 until a track word tells the sets apart
  int          choice_words = 0;
  int          choice_burst = -1;
  int          choice_window = 0;
  string       sweep_lines [$];
  int          new_copies = 0;              // core resets after which the fabric held the new count set

  function automatic void load_other_tracks();
    for (int n = 0; n < (MAX_BURSTS + 1) * 4 * PACKET_WORDS; n++) other_track_mem[n] = {1'b1, 32'd0};
    $readmemh({case_folder, "/", test_name, "/tracks_other.hex"}, other_track_mem);
    for (int b = 0; b < burst_count; b++) begin
      held_set[b] = -1;
      for (int w = 0; w < 4 * PACKET_WORDS; w++) begin
        int index;
        index = 4 * b * PACKET_WORDS + w;
        if (other_track_mem[index][32]) fail("tracks_other.hex is missing or shorter than four packets per burst");
        if (w % PACKET_WORDS == 0 && other_track_mem[index] !== track_mem[index])
          fail($sformatf("tracks_other.hex header 0x%08h of %s differs from tracks.hex", other_track_mem[index][31:0], burst_name(b)));
      end
    end
    if (!other_track_mem[burst_count * 4 * PACKET_WORDS][32]) fail("tracks_other.hex is longer than four packets per burst");
    other_tracks = 1'b1;
  endfunction

  // On the first word where the two expectations differ, the matching one is copied into track_mem.
  function automatic void choose_track(input logic [31:0] word);
    int index;
    if (choice_words == 0) begin
      choice_burst = tag_burst.exists(int'(word[31:16])) ? tag_burst[int'(word[31:16])] : -1;
      choice_window = int'(word[7:0]) / 64;
      return;
    end
    if (choice_burst < 0 || held_set[choice_burst] >= 0) return;
    index = (4 * choice_burst + choice_window) * PACKET_WORDS + choice_words;
    if (track_mem[index] === other_track_mem[index]) return;
    if (word === track_mem[index][31:0]) begin
      held_set[choice_burst] = burst_set[choice_burst];
    end else if (word === other_track_mem[index][31:0]) begin
      held_set[choice_burst] = 1 - burst_set[choice_burst];
      for (int n = 4 * choice_burst * PACKET_WORDS; n < 4 * (choice_burst + 1) * PACKET_WORDS; n++)
        track_mem[n] = other_track_mem[n];
    end else begin
      fail($sformatf("track packet %0d of %s, word %0d: got 0x%08h, expected 0x%08h under set %0d or 0x%08h under set %0d",
                     64 * choice_window, burst_name(choice_burst), choice_words, word, track_mem[index][31:0],
                     burst_set[choice_burst], other_track_mem[index][31:0], 1 - burst_set[choice_burst]));
    end
  endfunction

  // This watches the track port an eighth of a period ahead of the track sink, so that the choice is in
  // track_mem before the sink compares the same word. tready is always high in this run.
  initial begin : track_choice
    forever begin
      @(posedge clk);
      #(period_ns / 8.0);
      if (!other_tracks) continue;
      if (!rst_n) begin
        choice_words = 0;
      end else if (judging && trk_tvalid === 1'b1 && trk_tready === 1'b1) begin
        choose_track(trk_tdata);
        choice_words = trk_tlast ? 0 : choice_words + 1;
      end
    end
  end

  // CLOCK EDGES
  function automatic longint now_ps();
    return longint'(now_ns() * 1000.0);
  endfunction

  function automatic longint clk_period_ps();
    return 2 * longint'(period_ns * 500.0);
  endfunction

  function automatic longint last_hclk_edge(input longint t);
    return HCLK_START_PS + ((t - HCLK_START_PS) / HCLK_PERIOD_PS) * HCLK_PERIOD_PS;
  endfunction

  function automatic bit on_clk_edge(input longint t);
    return t % clk_period_ps() == 0;
  endfunction

  // The clk edge that takes what the source drives now: clk rises at every whole period from time 0.
  function automatic longint next_clk_edge_ps();
    return (now_ps() / clk_period_ps() + 1) * clk_period_ps();
  endfunction

  function automatic bit on_hclk_edge(input longint t);
    return (t - HCLK_START_PS) % HCLK_PERIOD_PS == 0;
  endfunction

  // A handshake signal that changes at edge t is acted on at the third edge of the other clock after t.
  function automatic longint third_edge_after(input longint t, input bit into_core);
    longint period;
    longint phase;
    period = into_core ? clk_period_ps() : HCLK_PERIOD_PS;
    phase = into_core ? t % period : (t - HCLK_START_PS) % period;
    return t - phase + 3 * period;
  endfunction

  function automatic longint crossing(input longint t, input bit into_core);
    if (into_core ? on_clk_edge(t) : on_hclk_edge(t))
      fail($sformatf("a handshake edge at %0d ps falls on an edge of the other clock, which the simulator may order either way", t));
    return third_edge_after(t, into_core);
  endfunction

  // The hclk edge that the next hclk_tick() waits for. At a time on an hclk edge the simulator may or may not
  // have passed that edge, so the bench first steps 1 ps off it.
  task automatic next_hclk_edge(output longint t);
    if (on_hclk_edge(now_ps())) #(0.001);
    t = last_hclk_edge(now_ps()) + HCLK_PERIOD_PS;
  endtask

  // The sweep points of a step are offsets from the edges at which the two handshakes are captured. Before the
  // KALMAN_P write and before the fabric's release, the bench waits whole hclk periods until every handshake
  // edge of the step and its sweep point lie clear of the other clock's edges, so that each point tests the
  // same offset at any core period.
  function automatic longint fabric_point(input longint capture, input int step);
    return capture + longint'(2 * step - 27) * clk_period_ps() / 8;
  endfunction

  function automatic longint core_point(input longint copied, input int step);
    return copied + longint'(2 * step - 25) * HCLK_PERIOD_PS / 8;
  endfunction

  // first_edge is the hclk edge at which the write's address phase begins: its data are taken two hclk edges
  // later, and the request rises one hclk after that.
  function automatic bit write_clear(input longint first_edge, input int step);
    longint launch;
    launch = first_edge + 3 * HCLK_PERIOD_PS;
    if (on_clk_edge(launch)) return 1'b0;
    return !on_hclk_edge(fabric_point(third_edge_after(launch, 1'b1), step));
  endfunction

  // release_edge is the hclk edge at which hresetn rises: the fabric copies the held count set 16 hclk edges
  // later, and the acknowledge, the core's new set and the fabric's copy follow through the handshake.
  function automatic bit release_clear(input longint release_edge, input int step);
    longint copied_old;
    longint dropped;
    longint ack_low;
    longint relaunch;
    copied_old = release_edge + 16 * HCLK_PERIOD_PS;
    if (on_clk_edge(copied_old)) return 1'b0;
    dropped = third_edge_after(copied_old, 1'b1);
    if (on_hclk_edge(dropped)) return 1'b0;
    ack_low = third_edge_after(dropped, 1'b0);
    if (on_clk_edge(ack_low)) return 1'b0;
    relaunch = third_edge_after(ack_low, 1'b1);
    if (on_hclk_edge(relaunch)) return 1'b0;
    return !on_clk_edge(core_point(third_edge_after(relaunch, 1'b0), step));
  endfunction

  task automatic wait_until_ps(input longint t);
    if (t <= now_ps()) fail($sformatf("the sweep point at %0d ps has passed at %0d ps", t, now_ps()));
    #((t - now_ps()) / 1000.0);
  endtask

  task automatic core_reset_at(input longint t);
    wait_until_ps(t);
    rst_n = 1'b0;
    for (int b = 0; b < burst_count; b++) begin
      if (first_taken[b] && !lost[b] && !burst_complete(b)) begin
        lost[b] = 1'b1;
        lost_count++;
      end
    end
  endtask

  task automatic read_counters(output logic [31:0] counts [6], output logic [31:0] status);
    seq_clear();
    for (int n = 0; n < 6; n++) seq_add(1'b0, ADDR_BURSTS + 12'(4 * n), 32'd0, 3'b010);
    seq_add(1'b0, ADDR_STATUS, 32'd0, 3'b010);
    ahb_sequence(1'b0);
    for (int n = 0; n < 6; n++) counts[n] = seq_rdata[n];
    status = seq_rdata[6];
  endtask

  function automatic bit same_counts(input logic [31:0] left [6], input logic [31:0] right [6]);
    for (int n = 0; n < 6; n++)
      if (left[n] !== right[n]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic string count_text(input logic [31:0] counts [6]);
    return $sformatf("%0d %0d %0d %0d %0d %0d", counts[0], counts[1], counts[2], counts[3], counts[4], counts[5]);
  endfunction

  // One step of each sweep. The probe is offered while the core holds the first set, KALMAN_P of the second
  // is written, and hresetn falls near the clk edge at which the core captures it. hresetn stays low while the
  // probe decodes and the burst behind it takes sample 0, so the core holds two count sets: BURSTS 1 before
  // the fabric reset and BURSTS 2 with the probe's frame after it. rst_n then falls near the hclk edge at which
  // the fabric copies the second of them.
  task automatic reset_capture_step(input int step);
    int probe;
    int cut;
    longint first_edge;
    int     write_waits;
    int     release_waits;
    longint data_edge;
    longint launch;
    longint capture;
    longint fabric_at;
    longint release_edge;
    longint copied_old;
    longint dropped;
    longint ack_low;
    longint relaunch;
    longint copied;
    longint core_at;
    logic [31:0] old_counts [6];
    logic [31:0] new_counts [6];
    logic [31:0] counts [6];
    logic [31:0] earlier [6];
    logic [31:0] zero_counts [6];
    logic [31:0] status;
    bit          is_old;
    bit          is_new;
    bit          held_new;

    probe = 2 * step;
    cut = probe + 1;
    write_waits = 0;
    release_waits = 0;

    // FABRIC RESET ACROSS THE CONFIGURATION CAPTURE
    // The write's data are taken at data_edge; the request rises one hclk later and the core captures the
    // set at the third clk edge after that.
    allowed_burst = probe + 1;
    wait_source_at(probe, 200);
    next_hclk_edge(first_edge);
    while (!write_clear(first_edge, step)) begin
      hclk_tick();
      next_hclk_edge(first_edge);
      write_waits++;
    end
    ahb_write(ADDR_KALMAN_P, set_word(1, 2));
    data_edge = last_hclk_edge(now_ps());
    if (data_edge != first_edge + 2 * HCLK_PERIOD_PS)
      fail($sformatf("the KALMAN_P write took its data at %0d ps, not two hclk edges after %0d ps", data_edge, first_edge));
    launch = data_edge + HCLK_PERIOD_PS;
    capture = crossing(launch, 1'b1);
    fabric_at = fabric_point(capture, step);
    wait_until_ps(fabric_at);
    hresetn = 1'b0;
    shadow_reset();
    while (now_ps() < capture + clk_period_ps()) clk_tick();
    if (last_taken[probe]) fail($sformatf("%s took its last sample before the capture edge, so it may start under either set", burst_name(probe)));

    while (!burst_complete(probe)) clk_tick();
    if (held_set[probe] < 0) fail($sformatf("no track word of %s differs between the two sets", burst_name(probe)));
    if (fabric_at < launch && held_set[probe] != 0)
      fail($sformatf("%s decoded under set %0d, but hresetn fell before the request rose", burst_name(probe), held_set[probe]));
    if (fabric_at > capture && held_set[probe] != 1)
      fail($sformatf("%s decoded under set %0d, but hresetn fell after the core captured set 1", burst_name(probe), held_set[probe]));

    // CORE RESET ACROSS THE COUNTER CAPTURE
    allowed_burst = cut + 1;
    while (!first_taken[cut]) clk_tick();
    repeat (2) clk_tick();

    old_counts = '{32'd1, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    new_counts = '{32'd2, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    if (frame_offset[probe] < 0) new_counts[3] = 32'd1;
    else if (frame_mem[frame_offset[probe]][13:11] == 3'd0) new_counts[1] = 32'd1;
    else new_counts[2] = 32'd1;

    // The fabric copies the held count set 16 hclk edges after release, and the core sends the new set after
    // the acknowledge has risen and fallen.
    next_hclk_edge(first_edge);
    while (!release_clear(first_edge, step)) begin
      hclk_tick();
      next_hclk_edge(first_edge);
      release_waits++;
    end
    hclk_tick();
    hresetn = 1'b1;
    release_edge = last_hclk_edge(now_ps());
    if (release_edge != first_edge)
      fail($sformatf("hresetn rose after the hclk edge at %0d ps, not after the one at %0d ps", release_edge, first_edge));
    seq_clear();
    for (int index = 0; index < 4; index++) seq_add(1'b1, config_address(index), set_word(0, index), 3'b010);
    ahb_sequence(1'b0);
    for (int index = 0; index < 4; index++) shadow[index] = set_word(0, index);
    config_writes = 4;

    copied_old = release_edge + 16 * HCLK_PERIOD_PS;
    dropped = crossing(copied_old, 1'b1);
    ack_low = crossing(dropped, 1'b0);
    relaunch = crossing(ack_low, 1'b1);
    copied = crossing(relaunch, 1'b0);
    core_at = core_point(copied, step);
    core_reset_at(core_at);
    epoch_start = cut + 1;

    while (now_ps() < copied + 3 * HCLK_PERIOD_PS || now_ps() < core_at + 3 * HCLK_PERIOD_PS) hclk_tick();
    read_counters(counts, status);
    is_old = same_counts(counts, old_counts);
    is_new = same_counts(counts, new_counts);
    if (!is_old && !is_new)
      fail($sformatf("in the core reset the counters read %s, neither %s nor %s", count_text(counts), count_text(old_counts), count_text(new_counts)));
    if (status[0] !== 1'b0) fail($sformatf("STATUS reads 0x%08h while the core is in reset", status));
    if (core_at < relaunch && !is_old) fail("the fabric holds the new count set, but rst_n fell before the core sent it");
    if (core_at > copied && !is_new) fail("the fabric holds the old count set, but rst_n fell after it copied the new one");
    repeat (40) clk_tick();
    release_core_reset();
    wait_config_current($sformatf("core reset of step %0d", step));

    // the held set stays until the core's first set after reset, which holds zeros
    zero_counts = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0};
    for (int poll = 0; poll <= 50; poll++) begin
      earlier = counts;
      read_counters(counts, status);
      if (same_counts(counts, zero_counts)) break;
      if (!same_counts(counts, earlier)) fail($sformatf("after the core reset the counters read %s, then %s", count_text(earlier), count_text(counts)));
      if (poll == 50) fail("the counters never returned to zero after the core reset");
    end

    held_new = held_set[probe] == 1;
    new_copies += int'(is_new);
    sweep_lines.push_back($sformatf("  step %2d: hresetn %6.3f clk periods from capture, core holds the %s set; rst_n %6.3f hclk periods from copy, fabric holds the %s counts; %0d and %0d hclk periods waited for clear edges",
                                    step, real'(fabric_at - capture) / real'(clk_period_ps()), held_new ? "new" : "old",
                                    real'(core_at - copied) / real'(HCLK_PERIOD_PS), is_new ? "new" : "old",
                                    write_waits, release_waits));
  endtask

  task automatic run_reset_capture();
    int old_sets;
    if (set_count != 2 || burst_count != 2 * SWEEP_STEPS)
      fail($sformatf("reset_capture needs two sets and %0d bursts", 2 * SWEEP_STEPS));
    if (set_word(0, 0) != set_word(1, 0) || set_word(0, 1) != set_word(1, 1) || set_word(0, 3) != set_word(1, 3)
        || set_word(0, 2) == set_word(1, 2))
      fail("the two reset_capture sets must differ in KALMAN_P alone");
    load_other_tracks();
    program_set(0);
    for (int step = 0; step < SWEEP_STEPS; step++) reset_capture_step(step);

    old_sets = 0;
    foreach (sweep_lines[n]) $display("%s", sweep_lines[n]);
    for (int step = 0; step < SWEEP_STEPS; step++) old_sets += int'(held_set[2 * step] == 0);
    $display("R2-5: the core held the old set after %0d and the new one after %0d fabric resets; the fabric held the old counts after %0d and the new ones after %0d core resets",
             old_sets, SWEEP_STEPS - old_sets, SWEEP_STEPS - new_copies, new_copies);
  endtask

  // RUN AND SLOT ENABLES FROM ONE SET
  // Specification, Configuration of a burst: CTRL.run and CTRL.slot_en decide a sample 0 from the set that
  // the core holds when it is accepted. Interface notes, Sample input: a set captured at clk edge C decides
  // each sample 0 accepted at C or later. config_mid ends with these trials on its last 14 bursts and last
  // three sets, which differ in CTRL alone. In trial t, burst base + 2t loads under a set with CTRL.run = 1,
  // and a write of the last set's CTRL (CTRL.run = 0) is captured at C. The source holds that burst's sample
  // 255, or one sample between bursts, and releases it so that it is taken at C + offset - 1 and sample 0 of
  // the next burst at C + offset. The case files mark that burst discarded exactly when the offset is 0 or
  // more.
  int race_stop_set = 0;

  function automatic int race_offset(input int trial);
    case (trial)
      0, 6: return -1;
      1, 5: return 0;
      default: return 1;
    endcase
  endfunction

  function automatic bit race_junk(input int trial);
    return trial == 3;
  endfunction

  string race_lines [$];

  task automatic race_trial(input int base, input int trial);
    int     p;
    int     x;
    int     offset;
    bit     junk;
    int     waits;
    longint first_edge;
    longint data_edge;
    longint launch;
    longint capture;
    longint held_at;
    logic [31:0] old_ctrl;

    p = base + 2 * trial;
    x = p + 1;
    offset = race_offset(trial);
    junk = race_junk(trial);
    if (discarded[p] || burst_set[x] != (offset >= 0 ? race_stop_set : burst_set[p]) || discarded[x] != (offset >= 0))
      fail($sformatf("race trial %0d: the case files do not mark %s as the rule decides it", trial, burst_name(x)));

    // every earlier burst has left, so the enabled slots have a free half
    for (int b = 0; b < p; b++) while (!burst_complete(b)) clk_tick();
    program_set(burst_set[p]);
    old_ctrl = shadow[0];
    hold_burst = junk ? x : p;
    hold_sample = junk ? 0 : BURST_LENGTH - 1;
    hold_release_ps = 64'h7FFF_FFFF_FFFF_FFFF;
    allowed_burst = x + 1;
    wait_source_at(hold_burst, hold_sample);
    if (junk) source_junk = 1;

    // The write's data are taken two hclk edges after its address phase begins, the request rises one hclk
    // later, and the core captures the set at the third clk edge after that.
    waits = 0;
    next_hclk_edge(first_edge);
    while (on_clk_edge(first_edge + 3 * HCLK_PERIOD_PS)) begin
      hclk_tick();
      next_hclk_edge(first_edge);
      waits++;
    end
    launch = first_edge + 3 * HCLK_PERIOD_PS;
    capture = crossing(launch, 1'b1);
    held_at = capture + longint'(offset - 1) * clk_period_ps();
    hold_release_ps = held_at - clk_period_ps();
    if (hold_release_ps <= now_ps() + clk_period_ps())
      fail($sformatf("race trial %0d: the release point at %0d ps is too close to %0d ps", trial, hold_release_ps, now_ps()));
    ahb_write(ADDR_CTRL, set_word(race_stop_set, 0));
    shadow[0] = set_word(race_stop_set, 0);
    config_writes++;
    data_edge = last_hclk_edge(now_ps());
    if (data_edge != first_edge + 2 * HCLK_PERIOD_PS)
      fail($sformatf("the CTRL write took its data at %0d ps, not two hclk edges after %0d ps", data_edge, first_edge));

    while (!last_taken[x]) clk_tick();
    hold_burst = -1;
    if ((junk ? junk_ps : last_ps[p]) != held_at)
      fail($sformatf("race trial %0d: the held sample was taken at %0d ps, not at %0d ps", trial, junk ? junk_ps : last_ps[p], held_at));
    if (first_ps[x] != capture + longint'(offset) * clk_period_ps())
      fail($sformatf("race trial %0d: sample 0 of %s was taken at %0d ps, C is at %0d ps", trial, burst_name(x), first_ps[x], capture));

    // after the captured set, smp_ready is low at the burst boundary
    repeat (2) clk_tick();
    if (smp_ready !== 1'b0) fail($sformatf("race trial %0d: smp_ready is high at a burst boundary under CTRL 0x%02h", trial, shadow[0][7:0]));
    wait_config_current($sformatf("race trial %0d", trial));
    check_shadow($sformatf("race trial %0d", trial));
    race_lines.push_back($sformatf("  trial %0d: CTRL 0x%02h to 0x%02h captured at clk edge C = %0d ps; %s at C%0s, sample 0 at C%0s: %s; %0d hclk periods waited for a clear edge",
                                   trial, old_ctrl[7:0], shadow[0][7:0], capture, junk ? "a sample between bursts" : "sample 255",
                                   offset == 0 ? "-1" : offset > 0 ? "" : "-2", offset == 0 ? "" : offset > 0 ? "+1" : "-1",
                                   discarded[x] ? "to be discarded" : "to be taken under the old set", waits));
  endtask

  task automatic run_race(input int base);
    race_stop_set = set_count - 1;
    for (int set = set_count - 3; set < set_count; set++)
      for (int index = 1; index < 4; index++)
        if (set_word(set, index) != set_word(race_stop_set, index)) fail("the last three config_mid sets must differ in CTRL alone");
    if (set_word(race_stop_set, 0) % 2 != 0) fail("the last config_mid set must clear CTRL.run");
    for (int trial = 0; trial < RACE_TRIALS; trial++) race_trial(base, trial);
    $display("run and slot enables from one set:");
    foreach (race_lines[n]) $display("%s", race_lines[n]);
  endtask

  // ENDING A RUN
  task automatic check_counters();
    int bursts;
    int ok;
    int fixed;
    int failed;
    int frames_missing;
    int tracks_missing;
    logic [11:0] address [7];
    int expected [7];
    string names [7];

    bursts = 0;
    ok = 0;
    fixed = 0;
    failed = 0;
    frames_missing = 0;
    tracks_missing = 0;
    for (int b = epoch_start; b < burst_count; b++) begin
      if (!first_taken[b] || discarded[b]) continue;
      bursts++;
      if (frame_offset[b] < 0) failed++;
      else if (frame_mem[frame_offset[b]][13:11] == 3'd0) ok++;
      else fixed++;
      if (frame_offset[b] >= 0 && !frame_seen[b]) frames_missing++;
      for (int p = 0; p < 4; p++) tracks_missing += int'(!window_seen[b][p]);
    end
    if (epoch_start == 0 && (ok != expected_counts[0] || fixed != expected_counts[1] || failed != expected_counts[2] || bursts != expected_counts[3]))
      fail("not every burst of the case files was offered");

    address = '{ADDR_BURSTS, ADDR_FRAMES_OK, ADDR_FRAMES_FIXED, ADDR_FRAMES_FAILED, ADDR_FRAMES_DROPPED, ADDR_TRACKS_DROPPED, ADDR_STATUS};
    expected = '{bursts % 65536, ok, fixed, failed, frames_missing, tracks_missing, 3};
    names = '{"BURSTS", "FRAMES_OK", "FRAMES_FIXED", "FRAMES_FAILED", "FRAMES_DROPPED", "TRACKS_DROPPED", "STATUS"};

    // the counters may lag the core by a few tens of cycles
    for (int poll = 0; poll < 50; poll++) begin
      bit match;
      seq_clear();
      for (int n = 0; n < 7; n++) seq_add(1'b0, address[n], 32'd0, 3'b010);
      ahb_sequence(1'b0);
      match = 1'b1;
      for (int n = 0; n < 7; n++) match &= seq_rdata[n] === 32'(expected[n]);
      if (match) begin
        $display("counters: BURSTS %0d FRAMES_OK %0d FRAMES_FIXED %0d FRAMES_FAILED %0d FRAMES_DROPPED %0d TRACKS_DROPPED %0d",
                 bursts, ok, fixed, failed, frames_missing, tracks_missing);
        return;
      end
      repeat (40) hclk_tick();
    end
    for (int n = 0; n < 7; n++)
      if (seq_rdata[n] !== 32'(expected[n]))
        fail($sformatf("%s reads %0d (0x%08h), expected %0d", names[n], seq_rdata[n], seq_rdata[n], expected[n]));
  endtask

  task automatic finish_run();
    int frames_seen;
    int packets_seen;

    wait_source_at(burst_count, 0);
    if (random_ready) begin
      while (cycle < last_sample_cycle + LATENCY_LIMIT + 1000 || cycle < last_output_cycle + 500) clk_tick();
    end else begin
      for (int b = 0; b < burst_count; b++)
        while (!lost[b] && !burst_complete(b)) clk_tick();
    end
    repeat (500) clk_tick();

    if (left_anyway_lines.size() > 0) begin
      foreach (left_anyway_lines[n]) $display("  %s", left_anyway_lines[n]);
      for (int b = 0; b < burst_count; b++)
        if (left_anyway[b])
          $display("  %s was to be accepted and discarded whole under set %0d, but was decoded", burst_name(b), burst_set[b]);
      fail($sformatf("%0d frames and track packets of bursts that the captured set discards, listed above", left_anyway_lines.size()));
    end

    check_counters();

    frames_seen = 0;
    packets_seen = 0;
    for (int b = 0; b < burst_count; b++) begin
      frames_seen += int'(frame_seen[b]);
      for (int p = 0; p < 4; p++) packets_seen += int'(window_seen[b][p]);
    end
    if (random_ready && (frames_seen == burst_count - expected_counts[2] || packets_seen == 4 * burst_count))
      fail("the back-pressure run dropped no frame or no track packet, so the drop rule went untested");
    $display("%0d bursts, %0d frames and %0d track packets checked, %0d bursts cut off by core resets",
             burst_count, frames_seen, packets_seen, lost_count);

    if (test_name == "workload") begin
      real rate;
      rate = real'(samples_taken) / real'(last_sample_cycle - first_sample_cycle + 1);
      $display("FIGURE symbols_per_cycle %0.5f", rate);
      if (rate < 0.999) fail($sformatf("%0d samples took %0d cycles, %0.5f per cycle, below 0.999", samples_taken,
                                       last_sample_cycle - first_sample_cycle + 1, rate));
    end
    if (test_name == "flips") begin
      $display("FIGURE late_pair_frames %0d", late_frames_seen);
      if (expected_late_frames == 0) fail("the case files hold no frame passed on a late pair, so the late masks go untested");
      if (late_frames_seen < expected_late_frames)
        fail($sformatf("%0d frames passed on a late pair, the case files expect %0d", late_frames_seen, expected_late_frames));
    end
    if (power_window) begin
      $display("FIGURE window_start_ns %0.3f", window_start_ns);
      $display("FIGURE window_end_ns %0.3f", window_end_ns);
    end
    if (burst_count > 0) $display("FIGURE latency_max_cycles %0d", latency_max);
    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  // MAIN SEQUENCE
  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_folder));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.142;
    clk_skew_ns = period_ns / 4.0;
    reset_offset_ns = period_ns / 8.0;

    case (test_name)
      "workload", "one_slot", "freq_ends", "flips", "noise_mix": slot_exact = 1'b1;
      "backpressure": begin
        random_ready = 1'b1;
        check_latency = 1'b0;
        slot_exact = 1'b1;
      end
      "pauses": random_pauses = 1'b1;
      "idle", "core_reset", "fabric_reset", "config_mid", "reset_capture": ;
      default: fail({"unknown or missing +test=NAME: '", test_name, "'"});
    endcase
    power_window = test_name == "workload" || test_name == "one_slot" || test_name == "idle";

    source_random = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    frame_random = 32'hC2B2_AE35 ^ (seed * 32'h27D4_EB2F);
    track_random = 32'h1656_67B1 ^ (seed * 32'h9E37_79B9);
    junk_random = 32'h2545_F491 ^ (seed * 32'hC2B2_AE35);

    for (int p = 0; p < 1024; p++) begin
      cos_table[p] = int'($floor(127.0 * $cos(2.0 * 3.14159265358979 * p / 1024.0) + 0.5));
      sin_table[p] = int'($floor(127.0 * $sin(2.0 * 3.14159265358979 * p / 1024.0) + 0.5));
    end
    for (int slot = 0; slot < 4; slot++) begin
      last_frame_burst[slot] = -1;
      last_track_key[slot] = -1;
    end
    for (int b = 0; b < MAX_BURSTS; b++) begin
      first_taken[b] = 1'b0;
      last_taken[b] = 1'b0;
      first_cycle[b] = 0;
      last_cycle[b] = 0;
      frame_seen[b] = 1'b0;
      window_seen[b] = 4'h0;
      lost[b] = 1'b0;
      burst_slot[b] = -1;
      long_pause_at[b] = -1;
      long_pause_length[b] = 0;
      discarded[b] = 1'b0;
      left_anyway[b] = 1'b0;
      first_ps[b] = 0;
      last_ps[b] = 0;
    end
    shadow_reset();

    load_cases();
    if (burst_count == 0 && test_name != "idle") fail("the case files hold no burst");

    // DR-7: about half the bursts pause for 300 to 700 cycles after the training sequence
    if (random_pauses) begin
      for (int b = 0; b < burst_count; b++) begin
        if (next_random(source_random) % 2 == 0) begin
          long_pause_at[b] = 32 + int'(next_random(source_random) % 220);
          long_pause_length[b] = 300 + int'(next_random(source_random) % 400);
        end
      end
    end
    if (burst_count > 0) window_burst = enabled_slot_count(burst_set[0]) < burst_count ? enabled_slot_count(burst_set[0]) : 0;

    fork
      forever begin
        clk = 1'b1;
        #(period_ns / 2.0);
        clk = 1'b0;
        #(period_ns / 2.0);
      end
      begin
        #(3.3);
        forever begin
          hclk = 1'b1;
          #(7.142);
          hclk = 1'b0;
          #(7.143);
        end
      end
    join_none

    // POWER-ON RESETS
    // rst_n falls only after the release synchronizer has clocked in ones, so that its output falls too from
    // any start. A two-state simulator resets a flop whose clock is gated off only on that falling edge.
    // hresetn drives the hclk flops directly and needs no lead.
    #(1.0);
    hresetn = 1'b0;
    repeat (RESET_LEAD) clk_tick();
    assert_core_reset();
    repeat (RESET_SETTLE) clk_tick();
    judging = 1'b1;
    repeat (2) clk_tick();
    hclk_tick();
    hresetn = 1'b1;
    repeat (3) clk_tick();
    release_core_reset();

    expect_register(ADDR_ID, BLOCK_ID, "ID");
    expect_register(ADDR_CTRL, RESET_CTRL, "CTRL after reset");

    case (test_name)
      "idle": run_idle();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "config_mid": run_config_mid();
      "reset_capture": run_reset_capture();
      default: run_traffic();
    endcase
    finish_run();
  end

endmodule
