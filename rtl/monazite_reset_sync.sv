// Release synchronizer of the core reset.
module monazite_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_n_sync
);

    logic released;

    monazite_sync #(
        .WIDTH(1)
    ) u_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (1'b1),
        .q    (released)
    );

    // Scan mode hands the raw reset to the flops, so the tester controls it directly.
    assign rst_n_sync = scan_mode ? rst_n : released;

endmodule
