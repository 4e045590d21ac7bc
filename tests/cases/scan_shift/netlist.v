// Small scan netlist for the scan shift check
// It has the block's ports and eight short chains: one behind a clock gate in LVT, one with a
// buffer and one with an inverter between flops, one that leaves through a buffer, and one in SLVT.
module currant_msu (clk,
    cmd_ready,
    cmd_valid,
    inter_ready,
    inter_valid,
    res_ready,
    res_valid,
    rst_n,
    scan_en,
    src_ready,
    src_valid,
    wb_ready,
    wb_valid,
    cmd_data,
    inter_data,
    res_data,
    scan_in,
    scan_out,
    src_data,
    wb_data);
 input clk;
 output cmd_ready;
 input cmd_valid;
 output inter_ready;
 input inter_valid;
 input res_ready;
 output res_valid;
 input rst_n;
 input scan_en;
 output src_ready;
 input src_valid;
 output wb_ready;
 input wb_valid;
 input [63:0] cmd_data;
 input [63:0] inter_data;
 output [63:0] res_data;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [63:0] src_data;
 input [63:0] wb_data;

 wire se;
 wire gclk;
 wire c0q0, c0q1, c0q2;
 wire c1q0, c1q1, c1q2;
 wire c2q0, c2b0, c2q1, c2q2;
 wire c3q0, c3q1, c3n1, c3q2;
 wire c4q0, c4q1, c4q2;
 wire c5q0, c5q1;
 wire c6q0, c6q1;
 wire c7q0, c7q1;

 BUFx2_ASAP7_75t_R se_buffer (.A(scan_en), .Y(se));
 ICGx1_ASAP7_75t_R \u_gate.u_icg  (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gclk));

 SDFHx1_ASAP7_75t_R \u_chain0.bit_q[0]$_DFF_P_  (.CLK(clk), .D(cmd_data[0]), .QN(c0q0), .SE(se), .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_R \u_chain0.bit_q[1]$_DFF_P_  (.CLK(clk), .D(cmd_data[1]), .QN(c0q1), .SE(se), .SI(c0q0));
 SDFHx1_ASAP7_75t_R \u_chain0.bit_q[2]$_DFF_P_  (.CLK(clk), .D(cmd_data[2]), .QN(c0q2), .SE(se), .SI(c0q1));

 SDFHx1_ASAP7_75t_L \u_chain1.bit_q[0]$_DFF_P_  (.CLK(gclk), .D(cmd_data[3]), .QN(c1q0), .SE(se), .SI(scan_in[1]));
 SDFHx1_ASAP7_75t_L \u_chain1.bit_q[1]$_DFF_P_  (.CLK(gclk), .D(cmd_data[4]), .QN(c1q1), .SE(se), .SI(c1q0));
 SDFHx2_ASAP7_75t_L \u_chain1.bit_q[2]$_DFF_P_  (.CLK(gclk), .D(cmd_data[5]), .QN(c1q2), .SE(se), .SI(c1q1));

 SDFHx1_ASAP7_75t_R \u_chain2.bit_q[0]$_DFF_P_  (.CLK(clk), .D(src_data[0]), .QN(c2q0), .SE(se), .SI(scan_in[2]));
 BUFx2_ASAP7_75t_R chain2_buffer (.A(c2q0), .Y(c2b0));
 SDFHx1_ASAP7_75t_R \u_chain2.bit_q[1]$_DFF_P_  (.CLK(clk), .D(src_data[1]), .QN(c2q1), .SE(se), .SI(c2b0));
 SDFHx1_ASAP7_75t_R \u_chain2.bit_q[2]$_DFF_P_  (.CLK(clk), .D(src_data[2]), .QN(c2q2), .SE(se), .SI(c2q1));

 SDFHx1_ASAP7_75t_R \u_chain3.bit_q[0]$_DFF_P_  (.CLK(clk), .D(src_data[3]), .QN(c3q0), .SE(se), .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \u_chain3.bit_q[1]$_DFF_P_  (.CLK(clk), .D(src_data[4]), .QN(c3q1), .SE(se), .SI(c3q0));
 INVx1_ASAP7_75t_R chain3_inverter (.A(c3q1), .Y(c3n1));
 SDFHx1_ASAP7_75t_R \u_chain3.bit_q[2]$_DFF_P_  (.CLK(clk), .D(src_data[5]), .QN(c3q2), .SE(se), .SI(c3n1));

 SDFHx1_ASAP7_75t_R \u_chain4.bit_q[0]$_DFF_P_  (.CLK(clk), .D(wb_data[0]), .QN(c4q0), .SE(se), .SI(scan_in[4]));
 SDFHx1_ASAP7_75t_R \u_chain4.bit_q[1]$_DFF_P_  (.CLK(clk), .D(wb_data[1]), .QN(c4q1), .SE(se), .SI(c4q0));
 SDFHx1_ASAP7_75t_R \u_chain4.bit_q[2]$_DFF_P_  (.CLK(clk), .D(wb_data[2]), .QN(c4q2), .SE(se), .SI(c4q1));
 BUFx2_ASAP7_75t_R chain4_output (.A(c4q2), .Y(scan_out[4]));

 SDFHx1_ASAP7_75t_R \u_chain5.bit_q[0]$_DFF_P_  (.CLK(clk), .D(wb_data[3]), .QN(c5q0), .SE(se), .SI(scan_in[5]));
 SDFHx1_ASAP7_75t_R \u_chain5.bit_q[1]$_DFF_P_  (.CLK(clk), .D(wb_data[4]), .QN(c5q1), .SE(se), .SI(c5q0));

 SDFHx1_ASAP7_75t_R \u_chain6.bit_q[0]$_DFF_P_  (.CLK(clk), .D(inter_data[0]), .QN(c6q0), .SE(se), .SI(scan_in[6]));
 SDFHx1_ASAP7_75t_R \u_chain6.bit_q[1]$_DFF_P_  (.CLK(clk), .D(inter_data[1]), .QN(c6q1), .SE(se), .SI(c6q0));

 SDFHx1_ASAP7_75t_SL \u_chain7.bit_q[0]$_DFF_P_  (.CLK(clk), .D(inter_data[2]), .QN(c7q0), .SE(se), .SI(scan_in[7]));
 SDFHx1_ASAP7_75t_SL \u_chain7.bit_q[1]$_DFF_P_  (.CLK(clk), .D(inter_data[3]), .QN(c7q1), .SE(se), .SI(c7q0));
 TAPCELL_ASAP7_75t_R tap0 ();

 assign cmd_ready = 1'b0;
 assign inter_ready = 1'b0;
 assign src_ready = 1'b0;
 assign wb_ready = 1'b0;
 assign res_valid = 1'b0;
 assign res_data = 64'd0;
 assign scan_out[0] = c0q2;
 assign scan_out[1] = c1q2;
 assign scan_out[2] = c2q2;
 assign scan_out[3] = c3q2;
 assign scan_out[5] = c5q1;
 assign scan_out[6] = c6q1;
 assign scan_out[7] = c7q1;
endmodule
