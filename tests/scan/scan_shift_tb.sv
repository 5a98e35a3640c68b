`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int PHASE_BITS = 256;                 // each of the three patterns
  localparam int PATTERN_BITS = 3 * PHASE_BITS;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD_NS = 40.0;                // 25 MHz shift clock
  localparam int MAX_REPORTED = 3;                 // failures printed per chain

  // CHAIN SETTINGS
  int lengths [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // CLOCKS
  // The tester drives both clocks from one source in shift.
  logic clk = 1'b0;
  logic hclk;
  assign hclk = clk;

  // DEVICE UNDER TEST
  logic        rst_n = 1'b1;
  logic        hresetn = 1'b1;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;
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
    .smp_valid    (1'b0),
    .smp_ready    (smp_ready),
    .smp_i        (8'd0),
    .smp_q        (8'd0),
    .smp_first    (1'b0),
    .smp_tag      (16'd0),
    .frm_tvalid   (frm_tvalid),
    .frm_tready   (1'b1),
    .frm_tdata    (frm_tdata),
    .frm_tlast    (frm_tlast),
    .trk_tvalid   (trk_tvalid),
    .trk_tready   (1'b1),
    .trk_tdata    (trk_tdata),
    .trk_tlast    (trk_tlast),
    .ahb_hsel     (1'b0),
    .ahb_haddr    (12'd0),
    .ahb_htrans   (2'b00),
    .ahb_hwrite   (1'b0),
    .ahb_hsize    (3'b010),
    .ahb_hwdata   (32'd0),
    .ahb_hready   (1'b1),
    .ahb_hrdata   (ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp    (ahb_hresp),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // PATTERNS
  // Each chain gets 0011 repeated, then a one walking across the chains, then random bits,
  // so every flop holds both values and passes both transitions.
  logic pattern [CHAINS][PATTERN_BITS];

  function automatic logic pattern_bit(input int chain, input int index);
    if (index < PHASE_BITS) return logic'((index >> 1) & 1);
    if (index < 2 * PHASE_BITS) return logic'(index % CHAINS == chain);
    return logic'($urandom_range(0, 1));
  endfunction

  // CHECKS
  int  errors = 0;
  int  chain_errors [CHAINS];
  int  first_defined [CHAINS];
  int  wrong_bits [CHAINS];
  int  unknown_bits [CHAINS];

  task automatic report(input int chain, input string text);
    errors++;
    chain_errors[chain]++;
    if (chain_errors[chain] <= MAX_REPORTED) $display("SCAN FAIL chain %0d: %s", chain, text);
  endtask

  // A sample after shift edge e holds the bit shifted in at edge e - length, or the
  // unknown start state while e is below the length.
  task automatic check_outputs(input int edge_count);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic got;
      int   index;
      got = scan_out[chain];
      index = edge_count - lengths[chain];
      if (got !== 1'bx && first_defined[chain] < 0) first_defined[chain] = edge_count;
      if (index < 0 || index >= PATTERN_BITS) continue;
      if (got !== 1'b0 && got !== 1'b1) begin
        unknown_bits[chain]++;
        report(chain, $sformatf("scan_out is %b after %0d shifts, bit %0d of the pattern expected", got, edge_count, index));
      end else if (got !== (pattern[chain][index] ^ inverted[chain])) begin
        wrong_bits[chain]++;
        report(chain, $sformatf("scan_out is %b after %0d shifts, bit %0d of the pattern is %b",
                                got, edge_count, index, pattern[chain][index] ^ inverted[chain]));
      end
    end
  endtask

  // SHIFT
  initial begin : shift
    int edges;
    int inverted_value;

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) || lengths[chain] <= 0 ||
          lengths[chain] > MAX_LENGTH) begin
        $error("SCAN FAIL no valid +length%0d", chain);
        $finish;
      end
      inverted_value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), inverted_value));
      inverted[chain] = inverted_value[0];
      if (lengths[chain] > longest) longest = lengths[chain];
      chain_errors[chain] = 0;
      first_defined[chain] = -1;
      wrong_bits[chain] = 0;
      unknown_bits[chain] = 0;
      for (int index = 0; index < PATTERN_BITS; index++) pattern[chain][index] = pattern_bit(chain, index);
    end

    // Inputs change a quarter period after the rising edge, and outputs are read at the
    // falling edge, so no sample meets an edge.
    edges = 0;
    #(PERIOD_NS / 4.0);
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    while (edges < PATTERN_BITS + longest) begin
      #(PERIOD_NS / 4.0);
      clk = 1'b1;
      edges++;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = (edges < PATTERN_BITS) ? pattern[chain][edges] : 1'b0;
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      check_outputs(edges);
      #(PERIOD_NS / 4.0);
    end

    // RESULTS
    $display("%5s %7s %9s %6s %7s", "chain", "length", "measured", "wrong", "unknown");
    for (int chain = 0; chain < CHAINS; chain++)
      $display("%5d %7d %9d %6d %7d", chain, lengths[chain], first_defined[chain], wrong_bits[chain], unknown_bits[chain]);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (first_defined[chain] != lengths[chain]) begin
        errors++;
        if (first_defined[chain] < 0)
          $display("SCAN FAIL chain %0d: no known bit after %0d shifts, the chain holds %0d flops", chain, edges, lengths[chain]);
        else
          $display("SCAN FAIL chain %0d: first known bit after %0d shifts, the chain holds %0d flops",
                   chain, first_defined[chain], lengths[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN PASS %0d chains, %0d pattern bits each, %0d shifts at %0.1f ns", CHAINS, PATTERN_BITS, edges, PERIOD_NS);
    end else begin
      $error("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
