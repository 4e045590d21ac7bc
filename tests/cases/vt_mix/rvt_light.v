// Netlist with one RVT cell in four, under the 35% floor, and no SLVT
module rvt_light (input a, b, output y);
  wire n1, n2, n3;
  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_L u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
endmodule
