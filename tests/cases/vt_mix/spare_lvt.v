// Netlist with one spare cell swapped to LVT, which the spare check must reject
module spare_lvt (input a, output y);
  wire low;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(y));
  TIELOx1_ASAP7_75t_R spare_c00_r00_tie (.L(low));
  INVx1_ASAP7_75t_R spare_c00_r00_invx1_0 (.A(low));
  NAND2x1_ASAP7_75t_L spare_c00_r00_nand2x1_0 (.A(low), .B(low));
endmodule
