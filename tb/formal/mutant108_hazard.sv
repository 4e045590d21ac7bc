// Hazard monitor for mutant 108 of the sign-off's default draw
//
// Mutant 108 writes the have_left bit of a block command taken into slot 1 into slot 0 of the
// decoder as well. The mutated register, slot_have_left[0], has one reader: the neighbor copies
// slot_have_left[owner_slot_d] into its owner registers when it takes a slot (take_owner). The
// mutant's register can differ from the unchanged RTL's only between a write into slot 1 and the
// next write into slot 0, which dirty_q tracks. A write is a taken block command in a cycle in
// which the decoder's configuration clock gate is open. hazard is high in a cycle in which the
// neighbor takes slot 0 while dirty_q is set, which is the only way the mutant can reach an
// output. The unit's inputs are all free here and scan_en is held low (function mode). The
// tracking starts with track, which the check module raises once the reset that it applies has
// cleared the unit: from then on the mutant and the unchanged RTL start from one state, as in
// the proofs from reset. The check module asserts that hazard never rises, and covers held and copy.

module mutant108_hazard (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  input  logic [63:0] cmd_data,
  input  logic        src_valid,
  input  logic [63:0] src_data,
  input  logic        inter_valid,
  input  logic [63:0] inter_data,
  input  logic        wb_valid,
  input  logic [63:0] wb_data,
  input  logic        res_ready,
  input  logic [7:0]  scan_in,
  input  logic        track,
  output logic        hazard,
  output logic        held,
  output logic        copy
);

  logic        cmd_ready;
  logic        src_ready;
  logic        inter_ready;
  logic        wb_ready;
  logic        res_valid;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  currant_msu dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .inter_valid(inter_valid),
    .inter_ready(inter_ready),
    .inter_data (inter_data),
    .wb_valid   (wb_valid),
    .wb_ready   (wb_ready),
    .wb_data    (wb_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Track where the mutant's slot_have_left[0] may differ
  logic write;
  logic dirty_q = 1'b0;

  assign write = dut.u_decoder.pop & dut.u_decoder.take_block & dut.u_decoder.gate_enable;

  always_ff @(posedge clk) begin
    if (!track) begin
      dirty_q <= 1'b0;
    end else if (write) begin
      dirty_q <= dut.u_decoder.command_pointer_q;
    end
  end

  // Flag a copy of slot 0 while it may differ
  assign hazard = track & dut.u_neighbor.take_owner & ~dut.u_neighbor.owner_slot_d & dirty_q;

  // Show that the proof is not vacuous
  // held: slot 0 holds a block while the mutant's register may differ from the unchanged RTL's.
  // copy: the neighbor copies slot 0. The check module covers both.
  assign held = track & dirty_q & dut.u_decoder.slot_valid[0];
  assign copy = track & dut.u_neighbor.take_owner & ~dut.u_neighbor.owner_slot_d;

endmodule
