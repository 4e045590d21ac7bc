// Hand-off test top: two Currant-MSU blocks on one clock. The test adds a register
// and a port driver on every other pin of each block.
module handoff_top (clk);
  input clk;

  currant_msu u_msu0 (.clk(clk));
  currant_msu u_msu1 (.clk(clk));
endmodule
