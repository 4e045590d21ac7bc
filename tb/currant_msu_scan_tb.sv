// Currant-MSU scan shift testbench
`timescale 1ns/1ps

module currant_msu_scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam int MAX_ERRORS = 10;

  // Shift clock at 100 MHz
  logic        clk = 1'b0;
  initial forever #5 clk = ~clk;

  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        cmd_ready, src_ready, inter_ready, wb_ready, res_valid;
  logic [63:0] res_data;

  currant_msu dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .cmd_valid   (1'b0),
    .cmd_ready   (cmd_ready),
    .cmd_data    (64'd0),
    .src_valid   (1'b0),
    .src_ready   (src_ready),
    .src_data    (64'd0),
    .inter_valid (1'b0),
    .inter_ready (inter_ready),
    .inter_data  (64'd0),
    .wb_valid    (1'b0),
    .wb_ready    (wb_ready),
    .wb_data     (64'd0),
    .res_valid   (res_valid),
    .res_ready   (1'b1),
    .res_data    (res_data),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int          length [CHAINS];
  logic        parity [CHAINS];
  int          longest;
  logic [31:0] random_state = 32'h1f2e3d4c;

  // Bits shifted in, by chain and edge
  logic        history [CHAINS][4 * MAX_LENGTH + 64];
  int          checked [CHAINS];
  int          errors [CHAINS];

  // Choose the bit of a chain for an edge
  // Zeros and ones each fill a chain once, and the pattern runs twice as long, so that a
  // whole chain of it comes out.
  function automatic logic stimulus(input int chain, input int shift, input logic [31:0] random);
    int phase_length;
    phase_length = longest + 16;
    if (shift < phase_length) return 1'b0;
    if (shift < 2 * phase_length) return 1'b1;
    return random[chain];
  endfunction

  // Step a xorshift32 generator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    return value ^ (value << 5);
  endfunction

  initial begin
    int total;
    int failed;
    int chains_used;
    logic expected;

    // Read the chain lengths and parities
    if (!$value$plusargs("chains=%d", chains_used) || chains_used != CHAINS) begin
      $display("SCAN FAIL: +chains must give %0d chains", CHAINS);
      $fatal(1);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("parity%0d=%%d", chain), value)
          || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: no valid +length%0d and +parity%0d", chain, chain);
        $fatal(1);
      end
      parity[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
      checked[chain] = 0;
      errors[chain] = 0;
    end
    total = 4 * (longest + 16);
    $display("shifting %0d cycles, longest chain %0d flops", total, longest);

    // Shift and compare every bit that has passed a whole chain
    for (int shift = 0; shift < total; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift >= length[chain]) begin
          expected = history[chain][shift - length[chain]] ^ parity[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < MAX_ERRORS)
              $display("chain %0d: shift %0d out %b, expected %b", chain, shift, scan_out[chain], expected);
            errors[chain]++;
          end
          checked[chain]++;
        end
      end
      random_state = next_random(random_state);
      for (int chain = 0; chain < CHAINS; chain++) begin
        history[chain][shift] = stimulus(chain, shift, random_state);
        scan_in[chain] = history[chain][shift];
      end
      @(posedge clk);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong", chain, length[chain],
               parity[chain] ? "inverting" : "not inverting", checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 3 * length[chain]) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d chains wrong", failed);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
