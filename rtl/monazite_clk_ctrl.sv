// Root clock gates of the core branches and their enable registers.
module monazite_clk_ctrl (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    // WAKE REQUESTS
    input  logic       wake_lanes,
    input  logic       wake_gain,
    input  logic       wake_seed,
    input  logic       wake_loader,
    input  logic [3:0] wake_trace,
    input  logic       wake_frame,
    input  logic       wake_out,

    // GATED BRANCHES
    output logic       gclk_lanes,
    output logic       gclk_gain,
    output logic       gclk_seed,
    output logic       gclk_loader,
    output logic [3:0] gclk_trace,
    output logic       gclk_frame,
    output logic       gclk_out
);

    // ENABLE REGISTERS
    // The root gates see the clock about one insertion delay before the
    // registers do, so their enables come straight from flops loaded a cycle
    // ahead. The enables reset high, so every branch is clocked while the
    // core is held in reset. A simulation that starts with the reset already
    // asserted, and so never sees an edge on it, still applies every reset
    // value at a clock edge.
    logic       enable_lanes_q;
    logic       enable_gain_q;
    logic       enable_seed_q;
    logic       enable_loader_q;
    logic [3:0] enable_trace_q;
    logic       enable_frame_q;
    logic       enable_out_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_lanes_q  <= 1'b1;
            enable_gain_q   <= 1'b1;
            enable_seed_q   <= 1'b1;
            enable_loader_q <= 1'b1;
            enable_trace_q  <= '1;
            enable_frame_q  <= 1'b1;
            enable_out_q    <= 1'b1;
        end else begin
            enable_lanes_q  <= wake_lanes;
            enable_gain_q   <= wake_gain;
            enable_seed_q   <= wake_seed;
            enable_loader_q <= wake_loader;
            enable_trace_q  <= wake_trace;
            enable_frame_q  <= wake_frame;
            enable_out_q    <= wake_out;
        end
    end

    // ROOT GATES
    monazite_clock_gate u_gate_lanes (
        .clk        (clk),
        .enable     (enable_lanes_q),
        .test_enable(scan_en),
        .gclk       (gclk_lanes)
    );

    monazite_clock_gate u_gate_gain (
        .clk        (clk),
        .enable     (enable_gain_q),
        .test_enable(scan_en),
        .gclk       (gclk_gain)
    );

    monazite_clock_gate u_gate_seed (
        .clk        (clk),
        .enable     (enable_seed_q),
        .test_enable(scan_en),
        .gclk       (gclk_seed)
    );

    monazite_clock_gate u_gate_loader (
        .clk        (clk),
        .enable     (enable_loader_q),
        .test_enable(scan_en),
        .gclk       (gclk_loader)
    );

    for (genvar s = 0; s < 4; s++) begin : g_trace
        monazite_clock_gate u_gate (
            .clk        (clk),
            .enable     (enable_trace_q[s]),
            .test_enable(scan_en),
            .gclk       (gclk_trace[s])
        );
    end

    monazite_clock_gate u_gate_frame (
        .clk        (clk),
        .enable     (enable_frame_q),
        .test_enable(scan_en),
        .gclk       (gclk_frame)
    );

    monazite_clock_gate u_gate_out (
        .clk        (clk),
        .enable     (enable_out_q),
        .test_enable(scan_en),
        .gclk       (gclk_out)
    );

endmodule
