// Case stream driver
`timescale 1ns/1ps

module msu_stream_driver
  import currant_msu_tb_pkg::*;
#(
  parameter string PORT = "cmd"
) (
  input  logic        clk,
  input  logic        enable,
  input  logic        pause,
  input  logic        stall,
  input  int          res_records,
  input  int          cmd_beats,
  input  int          wb_beats,
  input  logic        ready,
  output logic        valid,
  output logic [63:0] data,
  output logic        done,
  output int          sent = 0
);

  logic [127:0] beats [CASE_DEPTH];
  int           length = 0;
  int           waited = 0;
  int           gap = 0;
  logic         held = 1'b0;
  logic [31:0]  random_state;

  logic [127:0] entry;
  logic         gates_open;
  logic         eligible;

  assign entry = beats[sent];
  assign done = (sent >= length);
  assign gates_open = !done
                   && int'(entry[127:112]) <= res_records
                   && int'(entry[111:96]) <= cmd_beats
                   && int'(entry[95:80]) <= wb_beats;
  assign eligible = gates_open && waited >= int'(entry[79:64]) + gap;
  assign valid = enable && (held || (eligible && !pause));
  assign data = entry[63:0];

  // Load a case file and rewind
  // Call only while enable is low, so that the clocked block leaves the state alone.
  task automatic load(input string path, input logic [31:0] seed);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) fail($sformatf("%s: cannot open %s", PORT, path));
    $fclose(fd);
    for (int i = 0; i < CASE_DEPTH; i++) beats[i] = '1;
    $readmemh(path, beats);
    length = -1;
    for (int i = 0; i < CASE_DEPTH && length < 0; i++)
      if (&beats[i]) length = i;
    if (length < 0) fail($sformatf("%s: no end marker in %s", PORT, path));
    sent = 0;
    waited = 0;
    gap = 0;
    held = 1'b0;
    random_state = seed;
    $display("%s: %0d beats from %s", PORT, length, path);
  endtask

  // Draw a random gap for the next beat
  function automatic int draw_gap(input logic [31:0] value);
    if (!stall || value[1:0] != 2'd0) return 0;
    return 1 + int'(value[6:4]);
  endfunction

  // Advance on every transfer
  always @(posedge clk) begin
    if (enable) begin
      if (valid && ready) begin
        sent <= sent + 1;
        waited <= 0;
        held <= 1'b0;
        random_state <= next_random(random_state);
        gap <= draw_gap(next_random(random_state));
      end else begin
        held <= valid;
        if (gates_open) waited <= waited + 1;
      end
    end
  end

endmodule
