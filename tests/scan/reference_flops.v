// Flops of the capture reference, with a state that the bench can set.

// These take the place of the kit's models of the same name, in the reference run only.

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  reg clocked;                                     // cleared by the bench with the state

  assign Q = state;

  // An unknown reset or clock edge leaves the state unknown unless it would not change.
  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0) state <= 1'b0;
    else if (RESET_B !== 1'b1) state <= (state === 1'b0) ? 1'b0 : 1'bx;
    else if (CLK === 1'b1) state <= D;
    else state <= (state === D) ? state : 1'bx;

  always @(posedge CLK) if (CLK === 1'b1) clocked <= 1'b1;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input CLK, D, RESET_B;
  reg state;
  reg clocked;

  assign Q = state;

  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0) state <= 1'b0;
    else if (RESET_B !== 1'b1) state <= (state === 1'b0) ? 1'b0 : 1'bx;
    else if (CLK === 1'b1) state <= D;
    else state <= (state === D) ? state : 1'bx;

  always @(posedge CLK) if (CLK === 1'b1) clocked <= 1'b1;
endmodule
