`timescale 1ns/1ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam int INPUT_BITS = 88;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;                // 25 MHz, as in shift

  // CLOCKS
  // The tester drives both clocks from one source in shift and capture.
  logic clk = 1'b0;
  logic hclk;
  assign hclk = clk;

  // DEVICE UNDER TEST
  logic                  rst_n = 1'b1;
  logic                  hresetn = 1'b1;
  logic                  scan_mode = 1'b1;
  logic                  scan_en = 1'b1;
  logic [7:0]            scan_in = 8'd0;
  logic [INPUT_BITS-1:0] data_inputs = '0;
  wire  [7:0]            scan_out;

  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        smp_first;
  logic [15:0] smp_tag;
  logic        frm_tready;
  logic        trk_tready;
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  assign {smp_valid, smp_i, smp_q, smp_first, smp_tag, frm_tready, trk_tready, ahb_hsel, ahb_haddr,
          ahb_htrans, ahb_hwrite, ahb_hsize, ahb_hwdata, ahb_hready} = data_inputs;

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
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERN DATA
  capture_access access ();

  function automatic logic [CHAINS-1:0] load_bits(input int pattern, input int shift);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++)
      bits[chain] = (pattern < access.PATTERNS) ? access.load_bits[(pattern * CHAINS + chain) * access.LONGEST + shift] : 1'b0;
    return bits;
  endfunction

  // CLOCK PERIOD
  // The period starts at the rising edge. The next period's inputs are applied a quarter period
  // later and scan_out is read at the falling edge, so no sample meets an edge. The SRAM outputs
  // are set after the last shift edge, because the macros are clocked in shift too.
  task automatic clock_period(input logic next_scan_en, input logic [CHAINS-1:0] next_scan_in,
                              input int capture_pattern, output logic [CHAINS-1:0] sampled);
    clk = 1'b1;
    #(PERIOD_NS / 4.0);
    scan_en = next_scan_en;
    scan_in = next_scan_in;
    if (capture_pattern >= 0) begin
      data_inputs = access.inputs[capture_pattern];
      access.deposit_srams(capture_pattern);
    end
    #(PERIOD_NS / 4.0);
    sampled = scan_out;
    clk = 1'b0;
    #(PERIOD_NS / 2.0);
  endtask

  // UNLOADED BITS
  // Bit k of a chain's unload left scan_out k shift edges after the capture edge.
  logic unloaded [CHAINS][MAX_LENGTH];

  task automatic record(input int index, input logic [CHAINS-1:0] sampled);
    for (int chain = 0; chain < CHAINS; chain++)
      if (index < access.lengths[chain]) unloaded[chain][index] = sampled[chain];
  endtask

  task automatic write_unloaded(input int file, input int pattern);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%0d %0d ", pattern, chain);
      for (int index = 0; index < access.lengths[chain]; index++) $fwrite(file, "%b", unloaded[chain][index]);
      $fwrite(file, "\n");
    end
  endtask

  // LOAD, CAPTURE, UNLOAD
  // The unload of each pattern shifts in the next one.
  initial begin : capture
    string path;
    int file;
    int shifts;
    logic [CHAINS-1:0] sampled;

    if (!$value$plusargs("unloaded=%s", path)) begin
      $error("CAPTURE FAIL no +unloaded file");
      $finish;
    end
    if (access.INPUT_BITS != INPUT_BITS || access.CHAINS != CHAINS || access.LONGEST > MAX_LENGTH ||
        access.PATTERNS < 1) begin
      $error("CAPTURE FAIL the pattern data do not fit the bench");
      $finish;
    end
    access.read_patterns();
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("CAPTURE FAIL cannot write %s", path);
      $finish;
    end

    shifts = 0;
    scan_in = load_bits(0, 0);
    #(PERIOD_NS / 2.0);
    for (int pattern = 0; pattern <= access.PATTERNS; pattern++) begin
      for (int shift = 0; shift < access.LONGEST; shift++) begin
        if (shift < access.LONGEST - 1)
          clock_period(1'b1, load_bits(pattern, shift + 1), -1, sampled);
        else if (pattern < access.PATTERNS)
          clock_period(1'b0, scan_in, pattern, sampled);
        else
          clock_period(1'b1, '0, -1, sampled);
        shifts++;
        if (pattern > 0) record(shift + 1, sampled);
      end
      if (pattern > 0) write_unloaded(file, pattern - 1);
      if (pattern == access.PATTERNS) break;

      // CAPTURE
      clock_period(1'b1, load_bits(pattern + 1, 0), -1, sampled);
      record(0, sampled);
    end
    $fclose(file);
    $display("CAPTURE UNLOADED %0d patterns, %0d shifts and %0d capture edges at %0.1f ns",
             access.PATTERNS, shifts, access.PATTERNS, PERIOD_NS);
    $finish;
  end

endmodule
