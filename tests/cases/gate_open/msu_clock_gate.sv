// Clock gate held open

// A bad input for the idle clock-gate check: every gate passes the clock whatever its enable.
module msu_clock_gate (
  input  logic clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic test_enable,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (1'b1),
    .SE  (test_enable),
    .GCLK(gated_clk)
  );

endmodule
