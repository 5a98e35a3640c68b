// Tells the simulation harness the bench's power window as soon as the bench sets its ends.
module power_window_probe (
    input real start_ns,
    input real end_ns
);

  import "DPI-C" function void power_window(input real start, input real stop);

  always @(start_ns or end_ns)
    power_window(start_ns, end_ns);

endmodule

bind monazite_dem_tb power_window_probe u_power_window (
    .start_ns(window_start_ns),
    .end_ns  (window_end_ns)
);
