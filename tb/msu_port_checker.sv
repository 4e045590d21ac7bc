// Port protocol checker
`timescale 1ns/1ps

module msu_port_checker
  import currant_msu_tb_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        armed,
  input logic        cmd_valid,
  input logic        cmd_ready,
  input logic [63:0] cmd_data,
  input logic        src_valid,
  input logic        src_ready,
  input logic [63:0] src_data,
  input logic        inter_valid,
  input logic        inter_ready,
  input logic [63:0] inter_data,
  input logic        wb_valid,
  input logic        wb_ready,
  input logic [63:0] wb_data,
  input logic        res_valid,
  input logic        res_ready,
  input logic [63:0] res_data
);

  logic        previous_rst_n = 1'b0;
  logic [4:0]  previous_waiting = '0;
  logic [63:0] previous_data [5];

  logic [4:0]  valids;
  logic [4:0]  readies;
  logic [63:0] datas [5];
  string       names [5] = '{"cmd", "src", "inter", "wb", "res"};

  assign valids = {res_valid, wb_valid, inter_valid, src_valid, cmd_valid};
  assign readies = {res_ready, wb_ready, inter_ready, src_ready, cmd_ready};
  assign datas[0] = cmd_data;
  assign datas[1] = src_data;
  assign datas[2] = inter_data;
  assign datas[3] = wb_data;
  assign datas[4] = res_data;

  always @(posedge clk) begin
    previous_rst_n <= rst_n;
    for (int port = 0; port < 5; port++) begin
      previous_waiting[port] <= valids[port] && !readies[port];
      previous_data[port] <= datas[port];
    end

    if (armed) begin
      // Check the quiet ports in reset and one cycle after it
      if (!rst_n || !previous_rst_n) begin
        for (int port = 0; port < 4; port++)
          if (readies[port] !== 1'b0)
            fail($sformatf("%s_ready is %b with rst_n %b, previous cycle %b",
                           names[port], readies[port], rst_n, previous_rst_n));
        if (res_valid !== 1'b0)
          fail($sformatf("res_valid is %b with rst_n %b, previous cycle %b",
                         res_valid, rst_n, previous_rst_n));
      end else begin
        // Check for unknown outputs
        for (int port = 0; port < 4; port++)
          if ($isunknown(readies[port]))
            fail($sformatf("%s_ready is unknown", names[port]));
        if ($isunknown(res_valid))
          fail("res_valid is unknown");
        if (res_valid && $isunknown(res_data))
          fail($sformatf("res_data is %h while res_valid is high", res_data));

        // Check that every source holds its beat until taken
        for (int port = 0; port < 5; port++)
          if (previous_waiting[port] && (valids[port] !== 1'b1 || datas[port] !== previous_data[port]))
            fail($sformatf("%s dropped or changed a beat before it was taken: %h, now valid %b data %h",
                           names[port], previous_data[port], valids[port], datas[port]));
      end
    end
  end

endmodule
