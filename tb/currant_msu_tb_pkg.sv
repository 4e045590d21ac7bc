// Currant-MSU testbench package
`timescale 1ns/1ps

package currant_msu_tb_pkg;

  // Packet types
  localparam logic [3:0] TYPE_BLOCK = 4'd1;
  localparam logic [3:0] TYPE_LAMBDA = 4'd2;
  localparam logic [3:0] TYPE_RATES = 4'd3;
  localparam logic [3:0] TYPE_MASK = 4'd4;
  localparam logic [3:0] TYPE_SET_RECORD = 4'd5;
  localparam logic [3:0] TYPE_RESULT = 4'd9;

  // Revision of the unit in beat 0 of every result record
  localparam logic [3:0] UNIT_REVISION = 4'd1;

  localparam int CASE_DEPTH = 16384;
  localparam int MAX_BLOCKS = 1024;

  // Set while the unit must be idle, so that no gated clock may tick
  bit gates_quiet = 1'b0;
  int gate_monitors = 0;

  // Report a failure and stop
  function automatic void fail(input string why);
    $display("BENCH FAIL: %s", why);
    $fatal(1, "%s", why);
  endfunction

  // Step a xorshift32 generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 32'd0) ? 32'h6d2b_79f5 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Convert a size code to pixels
  function automatic int size_pixels(input logic [1:0] code);
    return 8 << code;
  endfunction

  // Test whether [a, a+na) and [b, b+nb) overlap
  function automatic bit ranges_overlap(input int a, input int na, input int b, input int nb);
    return (a < b + nb) && (b < a + na);
  endfunction

  // Test whether a writeback writes any neighbor of a block
  // The left column is indexed by row modulo 64, and aligned blocks never wrap.
  function automatic bit writes_neighbor(input int wb_x, input int wb_y, input int wb_size,
                                         input int block_x, input int block_y, input int block_size);
    return ranges_overlap(wb_x, wb_size, block_x, block_size)
        || ranges_overlap(wb_y % 64, wb_size, block_y % 64, block_size);
  endfunction

  // Compare sequence numbers modulo 256
  function automatic bit seq_reached(input logic [7:0] record, input logic [7:0] wanted);
    logic [7:0] distance;
    distance = record - wanted;
    return distance < 8'd128;
  endfunction

endpackage
