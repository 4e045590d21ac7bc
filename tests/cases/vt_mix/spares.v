// Netlist with half its logic in RVT and four RVT spare cells, which must not count towards the share
module spares (input a, b, output y);
  wire n1, n2, n3, low;
  INVx1_ASAP7_75t_L u_inv0 (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_R u_nand (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_R u_inv1 (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_L u_buf (.A(n3), .Y(y));
  TIELOx1_ASAP7_75t_R spare_c00_r00_tie (.L(low));
  INVx1_ASAP7_75t_R spare_c00_r00_invx1_0 (.A(low));
  NAND2x1_ASAP7_75t_R spare_c00_r00_nand2x1_0 (.A(low), .B(low));
  DFFHQNx1_ASAP7_75t_R spare_c00_r00_dffhqnx1_0 (.CLK(low), .D(low));
endmodule
