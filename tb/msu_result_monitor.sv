// Result record monitor
`timescale 1ns/1ps

module msu_result_monitor
  import currant_msu_tb_pkg::*;
(
  input  logic        clk,
  input  logic        enable,
  input  logic        stall,
  input  logic        hold,
  input  logic        rush,
  input  logic        res_valid,
  input  logic [63:0] res_data,
  output logic        res_ready,
  output int          records = 0,
  output logic        complete
);

  logic [63:0] expected [CASE_DEPTH];
  int          expected_beats = 0;
  int          taken = 0;
  logic [63:0] first_beat;
  logic [31:0] random_state = 32'd1;
  logic        stalled = 1'b0;

  // Drop res_ready while held, and raise it while rushed
  assign res_ready = rush || (!stalled && !hold);
  assign complete = (taken >= expected_beats);

  // Load the expected results and rewind
  task automatic load(input string path, input logic [31:0] seed);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("res: cannot open %s", path));
    $fclose(fd);
    for (int i = 0; i < CASE_DEPTH; i++) expected[i] = '1;
    $readmemh(path, expected);
    expected_beats = -1;
    for (int i = 0; i < CASE_DEPTH && expected_beats < 0; i++)
      if (&expected[i]) expected_beats = i;
    if (expected_beats < 0 || expected_beats % 2 != 0)
      fail($sformatf("res: %s does not hold whole records and an end marker", path));
    taken = 0;
    records = 0;
    random_state = seed;
    $display("res: %0d records of revision %0d expected from %s", expected_beats / 2, UNIT_REVISION, path);
  endtask

  // Put the unit's revision into beat 0 of an expected record
  // The case files hold the records of revision 0.
  function automatic logic [63:0] expected_first(input int beat);
    logic [63:0] value;
    value = expected[beat];
    value[27:24] = UNIT_REVISION;
    return value;
  endfunction

  // Compare every beat taken
  always @(posedge clk) begin
    if (enable && res_valid && res_ready) begin
      if (taken >= expected_beats)
        fail($sformatf("res: unexpected beat %h after the %0d expected records", res_data, expected_beats / 2));
      if (taken % 2 == 0) begin
        if (res_data[27:24] !== UNIT_REVISION)
          fail($sformatf("res: record %0d carries revision %0d (beat 0 %h), expected revision %0d",
                         taken / 2, res_data[27:24], res_data, UNIT_REVISION));
        first_beat <= res_data;
      end else begin
        if (first_beat !== expected_first(taken - 1) || res_data !== expected[taken]) begin
          $display("res: record %0d got      %h %h", taken / 2, first_beat, res_data);
          $display("res: record %0d expected %h %h", taken / 2, expected_first(taken - 1), expected[taken]);
          fail($sformatf("res: record %0d differs", taken / 2));
        end
        records <= records + 1;
      end
      taken <= taken + 1;
    end
  end

  // Drop res_ready at random when stalling
  always @(posedge clk) begin
    random_state <= next_random(random_state);
    stalled <= stall && (random_state[3:0] < 4'd5);
  end

endmodule
