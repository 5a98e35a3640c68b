`timescale 1ns/1ps

module xprop_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_CTRL   = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h014;
  localparam logic [11:0] ADDR_ID     = 12'h03C;
  localparam logic [11:0] COUNTERS [6] = '{12'h020, 12'h024, 12'h028, 12'h02C, 12'h030, 12'h034};
  localparam logic [31:0] BLOCK_ID    = 32'h4D5A_0100;
  localparam logic [31:0] CTRL_RUN    = 32'h0000_00F1;

  // TIMING
  localparam real HCLK_PERIOD_NS = 14.285;
  localparam real HCLK_START_NS  = 3.3;
  localparam int  RESET_CYCLES   = 16;         // clk cycles with both resets asserted
  localparam int  RESET_SETTLE   = 4;          // clk cycles before outputs are judged
  localparam real RELEASE_NS     = 2.9;        // rst_n rises this long after a clk edge
  localparam int  BURST_LENGTH   = 256;

  // RUN SETTINGS
  int  cycles = 1600;
  real period_ns = 7.142;                        // core clock, +period_ns=

  // CLOCKS AND RESETS
  // Both resets are low from the start, as at power-up, so no edge applies them.
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  int   cycle = 0;
  int   hclk_cycle = 0;
  bit   core_released = 1'b0;
  bit   fabric_released = 1'b0;

  initial begin : core_clock
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(HCLK_START_NS);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  always @(posedge clk) cycle++;
  always @(posedge hclk) hclk_cycle++;

  // DEVICE UNDER TEST
  logic        smp_valid = 1'b0;
  logic [7:0]  smp_i = 8'd0;
  logic [7:0]  smp_q = 8'd0;
  logic        smp_first = 1'b0;
  logic [15:0] smp_tag = 16'd0;
  logic        frm_tready = 1'b1;
  logic        trk_tready = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = 12'd0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = 32'd0;
  logic        ahb_hready = 1'b1;
  wire         smp_ready;
  wire         frm_tvalid;
  wire  [31:0] frm_tdata;
  wire         frm_tlast;
  wire         trk_tvalid;
  wire  [31:0] trk_tdata;
  wire         trk_tlast;
  wire  [31:0] ahb_hrdata;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [7:0]  scan_out;

  monazite_dem dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .smp_valid    (smp_valid),
    .smp_ready    (smp_ready),
    .smp_i        (smp_i),
    .smp_q        (smp_q),
    .smp_first    (smp_first),
    .smp_tag      (smp_tag),
    .frm_tvalid   (frm_tvalid),
    .frm_tready   (frm_tready),
    .frm_tdata    (frm_tdata),
    .frm_tlast    (frm_tlast),
    .trk_tvalid   (trk_tvalid),
    .trk_tready   (trk_tready),
    .trk_tdata    (trk_tdata),
    .trk_tlast    (trk_tlast),
    .ahb_hsel     (ahb_hsel),
    .ahb_haddr    (ahb_haddr),
    .ahb_htrans   (ahb_htrans),
    .ahb_hwrite   (ahb_hwrite),
    .ahb_hsize    (ahb_hsize),
    .ahb_hwdata   (ahb_hwdata),
    .ahb_hready   (ahb_hready),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  // CHECKS
  int errors = 0;
  int checked = 0;

  int failures [string];

  // The first failure of each kind is printed, and the rest are counted.
  task automatic fail(input string kind, input string text);
    errors++;
    if (!failures.exists(kind)) begin
      failures[kind] = 0;
      $display("XPROP FAIL cycle %0d: %s", cycle, text);
    end
    failures[kind]++;
  endtask

  function automatic bit known(input logic [31:0] value);
    return !$isunknown(value);
  endfunction

  // Outputs change at the rising edges and are read at the falling ones.
  always @(negedge clk) begin
    if (cycle > RESET_SETTLE) begin
      checked++;
      if (!known(smp_ready)) fail("smp_ready", $sformatf("smp_ready is %b", smp_ready));
      if (!known(frm_tvalid)) fail("frm_tvalid", $sformatf("frm_tvalid is %b", frm_tvalid));
      if (!known(frm_tlast)) fail("frm_tlast", $sformatf("frm_tlast is %b", frm_tlast));
      if (!known(trk_tvalid)) fail("trk_tvalid", $sformatf("trk_tvalid is %b", trk_tvalid));
      if (!known(trk_tlast)) fail("trk_tlast", $sformatf("trk_tlast is %b", trk_tlast));
      if (frm_tvalid === 1'b1 && !known(frm_tdata)) fail("frm_tdata", $sformatf("frm_tdata is %h while frm_tvalid", frm_tdata));
      if (trk_tvalid === 1'b1 && !known(trk_tdata)) fail("trk_tdata", $sformatf("trk_tdata is %h while trk_tvalid", trk_tdata));
      if (!core_released && (smp_ready !== 1'b0 || frm_tvalid !== 1'b0 || trk_tvalid !== 1'b0))
        fail("in reset", $sformatf("smp_ready %b, frm_tvalid %b, trk_tvalid %b while rst_n is low", smp_ready, frm_tvalid, trk_tvalid));
    end
  end

  bit read_phase = 1'b0;
  logic [11:0] read_address;

  always @(negedge hclk) begin
    if (cycle > RESET_SETTLE) begin
      if (!known(ahb_hreadyout)) fail("ahb_hreadyout", $sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if (!known(ahb_hresp)) fail("ahb_hresp", $sformatf("ahb_hresp is %b", ahb_hresp));
      if (read_phase && !known(ahb_hrdata))
        fail("ahb_hrdata", $sformatf("ahb_hrdata is %h in the data phase of a read of 0x%03h", ahb_hrdata, read_address));
    end
  end

  // AHB MASTER
  // Address phases start a quarter period after an hclk edge. The data phase of a read is
  // the next cycle, and its data are taken at the edge that ends it.
  task automatic hclk_tick();
    @(posedge hclk);
    #(HCLK_PERIOD_NS / 4.0);
  endtask

  task automatic ahb_address(input logic [11:0] address, input bit write);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
  endtask

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    ahb_address(address, 1'b0);
    hclk_tick();
    ahb_idle();
    read_phase = 1'b1;
    read_address = address;
    @(posedge hclk);
    data = ahb_hrdata;
    #(HCLK_PERIOD_NS / 4.0);
    read_phase = 1'b0;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    ahb_address(address, 1'b1);
    hclk_tick();
    ahb_idle();
    ahb_hwdata = data;
    hclk_tick();
  endtask

  // RESETS
  // rst_n rises between clk edges, as an asynchronous release. hresetn rises a quarter
  // period after an hclk edge, and the first transfer follows in the next cycle.
  bit   core_ready_seen = 1'b0;
  logic [31:0] read_value;

  initial begin : fabric
    while (cycle < RESET_CYCLES + 4) hclk_tick();
    hresetn = 1'b1;
    fabric_released = 1'b1;
    $display("hresetn released at hclk cycle %0d, clk cycle %0d", hclk_cycle, cycle);

    ahb_read(ADDR_ID, read_value);
    if (read_value !== BLOCK_ID) fail("ID", $sformatf("ID reads %h in the first cycle after hresetn", read_value));
    ahb_write(ADDR_CTRL, CTRL_RUN);
    ahb_read(ADDR_CTRL, read_value);
    if (read_value !== CTRL_RUN) fail("CTRL", $sformatf("CTRL reads %h after a write of %h", read_value, CTRL_RUN));

    // Poll STATUS and the counters for the rest of the run.
    while (cycle < cycles) begin
      ahb_read(ADDR_STATUS, read_value);
      if (read_value[0] === 1'b1 && !core_ready_seen) begin
        core_ready_seen = 1'b1;
        $display("STATUS.core_ready read as 1 at clk cycle %0d", cycle);
      end
      foreach (COUNTERS[c]) ahb_read(COUNTERS[c], read_value);
    end
  end

  initial begin : core
    repeat (RESET_CYCLES) @(posedge clk);
    #(RELEASE_NS);
    rst_n = 1'b1;
    core_released = 1'b1;
    $display("rst_n released at %0.3f ns, clk cycle %0d", $realtime, cycle);
  end

  // SAMPLE SOURCE
  // One burst, offered from the release of rst_n on: the first burst of a case file given
  // by +samples (I in bits 15:8, Q in bits 7:0), or random samples.
  int accepted = 0;
  int first_ready = -1;
  logic [15:0] samples [BURST_LENGTH];
  string samples_file;

  initial begin : source
    if ($value$plusargs("samples=%s", samples_file)) begin
      $readmemh(samples_file, samples, 0, BURST_LENGTH - 1);
      foreach (samples[n]) if ($isunknown(samples[n])) begin
        $error("XPROP FAIL %s holds fewer than %0d samples", samples_file, BURST_LENGTH);
        $finish;
      end
    end else begin
      foreach (samples[n]) samples[n] = 16'($urandom);
    end
    wait (core_released);
    while (accepted < BURST_LENGTH && cycle < cycles) begin
      @(posedge clk);
      if (smp_valid && smp_ready === 1'b1) accepted++;
      if (smp_ready === 1'b1 && first_ready < 0) first_ready = cycle;
      #(period_ns / 4.0);
      smp_valid = (accepted < BURST_LENGTH);
      smp_first = (accepted == 0);
      smp_tag = (accepted == 0) ? 16'h5A31 : 16'($urandom);
      smp_i = samples[accepted % BURST_LENGTH][15:8];
      smp_q = samples[accepted % BURST_LENGTH][7:0];
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
  end

  // STREAM COUNTS
  int frame_words = 0;
  int track_words = 0;
  int first_frame = -1;
  int first_track = -1;

  always @(posedge clk) begin
    if (frm_tvalid === 1'b1 && frm_tready) frame_words++;
    if (trk_tvalid === 1'b1 && trk_tready) track_words++;
    if (frm_tvalid === 1'b1 && first_frame < 0) first_frame = cycle;
    if (trk_tvalid === 1'b1 && first_track < 0) first_track = cycle;
  end

  // END
  initial begin : finish
    void'($value$plusargs("cycles=%d", cycles));
    wait (cycle >= cycles);
    @(negedge clk);
    $display("smp_ready first high at clk cycle %0d, %0d samples accepted", first_ready, accepted);
    $display("%0d frame words taken, the first at clk cycle %0d", frame_words, first_frame);
    $display("%0d track words taken, the first at clk cycle %0d", track_words, first_track);
    if (!core_ready_seen) fail("STATUS", "STATUS.core_ready never read as 1");
    if (accepted < BURST_LENGTH) fail("samples", $sformatf("only %0d of %0d samples accepted", accepted, BURST_LENGTH));
    if (errors == 0) begin
      $display("XPROP PASS %0d cycles of %0.3f ns, outputs checked in %0d", cycles, period_ns, checked);
    end else begin
      foreach (failures[kind]) $display("XPROP FAIL %s: %0d failures", kind, failures[kind]);
      $error("XPROP FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
