// Check module for the mutant 108 hazard proof
// It holds rst_n low in the first two cycles and leaves it free after them. The unit registers
// rst_n, so its logic is reset at the end of cycle 1; tracking starts in cycle 2, and from there
// on the check asserts that the hazard of mutant108_hazard never rises. With COVER defined it
// also covers the two conditions that show the proof is not vacuous. Read with the formal front
// end, as the proof does.

module mutant108_check (
  input        clk,
  input        rst_n,
  input        cmd_valid,
  input [63:0] cmd_data,
  input        src_valid,
  input [63:0] src_data,
  input        inter_valid,
  input [63:0] inter_data,
  input        wb_valid,
  input [63:0] wb_data,
  input        res_ready,
  input [7:0]  scan_in
);

  wire      hazard;
  wire      held;
  wire      copy;
  reg [1:0] cycle_q = 2'd0;

  mutant108_hazard u_hazard (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_data   (cmd_data),
    .src_valid  (src_valid),
    .src_data   (src_data),
    .inter_valid(inter_valid),
    .inter_data (inter_data),
    .wb_valid   (wb_valid),
    .wb_data    (wb_data),
    .res_ready  (res_ready),
    .scan_in    (scan_in),
    .track      (cycle_q >= 2'd2),
    .hazard     (hazard),
    .held       (held),
    .copy       (copy)
  );

  always @(posedge clk) begin
    if (cycle_q != 2'd3) begin
      cycle_q <= cycle_q + 2'd1;
    end
  end

  always @* begin
    if (cycle_q < 2'd2) begin
      assume (!rst_n);
    end
    assert (!hazard);
`ifdef COVER
    cover (held);
    cover (copy);
`endif
  end

endmodule
