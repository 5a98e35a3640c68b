`timescale 1ns/1ps

module scan_capture_reference_tb;

  localparam int CHAINS = 8;
  localparam int INPUT_BITS = 88;
  localparam real PERIOD_NS = 40.0;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk;
  assign hclk = clk;

  // DEVICE UNDER TEST
  logic                  rst_n = 1'b1;
  logic                  hresetn = 1'b1;
  logic                  scan_mode = 1'b1;
  logic                  scan_en = 1'b0;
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

  // STATE, CAPTURE EDGE, READ BACK
  // Every flop and SRAM output is set while the clock is low, so the clock gates' latches
  // take their enables from the loaded state before the edge.
  initial begin : reference
    string path;
    int file;

    if (!$value$plusargs("reference=%s", path)) begin
      $error("CAPTURE FAIL no +reference file");
      $finish;
    end
    if (access.INPUT_BITS != INPUT_BITS || access.CHAINS != CHAINS || access.PATTERNS < 1) begin
      $error("CAPTURE FAIL the pattern data do not fit the bench");
      $finish;
    end
    access.read_patterns();
    file = $fopen(path, "w");
    if (file == 0) begin
      $error("CAPTURE FAIL cannot write %s", path);
      $finish;
    end

    for (int pattern = 0; pattern < access.PATTERNS; pattern++) begin
      #(PERIOD_NS / 4.0);
      data_inputs = access.inputs[pattern];
      access.deposit_flops(pattern);
      access.deposit_srams(pattern);
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      #(PERIOD_NS / 4.0);
      access.collect();
      $fwrite(file, "%0d ", pattern);
      for (int index = 0; index < access.FLOPS; index++) $fwrite(file, "%b", access.captured[index]);
      $fwrite(file, " ");
      for (int index = 0; index < access.FLOPS; index++) $fwrite(file, "%b", access.clocked[index]);
      $fwrite(file, "\n");
      clk = 1'b0;
      #(PERIOD_NS / 4.0);
    end
    $fclose(file);
    $display("CAPTURE REFERENCE %0d patterns, %0d flops", access.PATTERNS, access.FLOPS);
    $finish;
  end

endmodule
