// Idle clock-gate monitor
`timescale 1ns/1ps

// Fail on a gated clock edge while the bench holds the unit idle
module msu_gate_monitor
  import currant_msu_tb_pkg::*;
(
  input logic gated_clk
);

  initial gate_monitors++;

  always @(posedge gated_clk) begin
    if (gates_quiet) fail($sformatf("%m: gated clock ticks while the unit is idle"));
  end

endmodule

// Watch every clock-gate cell
// The bind names the kit's cell rather than the units, so that it finds the gates in a
// flattened netlist as well. Only the make targets read this file: the sign-off bench may
// not reach inside the design.
bind ICGx1_ASAP7_75t_R msu_gate_monitor gate_monitor (.gated_clk (GCLK));
