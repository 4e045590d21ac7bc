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

  // Header bound on src and inter
  // Blocks, records and packets are counted from the latest reset. An edge is numbered
  // like the bench's cycle count, and -1 stands for one that has not happened yet.
  localparam int HEADER_CYCLES = 3;

  longint     edge_number = 0;
  int         blocks = 0;
  int         command_left = 0;
  longint     command_edge [MAX_BLOCKS];
  logic [1:0] command_size [MAX_BLOCKS];
  int         records = 0;
  logic       record_second = 1'b0;
  longint     record_edge [MAX_BLOCKS];
  int         packets [2] = '{0, 0};
  int         beats_left [2] = '{0, 0};
  longint     offered_edge [2] = '{-1, -1};

  logic [1:0] header_valids;
  logic [1:0] header_readies;

  // Binding edges of the headers taken in the run, kept through resets
  // The fourth kind counts headers taken before the record that frees their half by rule.
  localparam int BIND_COMMAND = 0;
  localparam int BIND_OFFERED = 1;
  localparam int BIND_HALF = 2;
  localparam int BIND_AHEAD = 3;

  int         bind_count [4] = '{0, 0, 0, 0};
  longint     bind_worst [4] = '{0, 0, 0, 0};

  assign header_valids = {inter_valid, src_valid};
  assign header_readies = {inter_ready, src_ready};

  // Find the edge after which a block's header has its 3 cycles, or -1
  function automatic longint header_start(input int stream);
    int     block;
    longint latest;
    block = packets[stream];
    if (offered_edge[stream] < 0 || block >= blocks) return -1;
    latest = (command_edge[block] > offered_edge[stream]) ? command_edge[block] : offered_edge[stream];
    if (block >= 2) begin
      if (records < block - 1) return -1;
      if (record_edge[block - 2] > latest) latest = record_edge[block - 2];
    end
    return latest;
  endfunction

  // Find which edge a header taken now waited for
  // A tie goes to the command or the offer, so that the half counts only when it came last.
  function automatic int binding_edge(input int stream, output longint latest);
    int block;
    block = packets[stream];
    latest = command_edge[block];
    if (offered_edge[stream] > latest) begin
      latest = offered_edge[stream];
      binding_edge = BIND_OFFERED;
    end else begin
      binding_edge = BIND_COMMAND;
    end
    if (block >= 2) begin
      if (records < block - 1) return BIND_AHEAD;
      if (record_edge[block - 2] > latest) begin
        latest = record_edge[block - 2];
        binding_edge = BIND_HALF;
      end
    end
  endfunction

  // Count one header taken
  task automatic count_binding(input int stream);
    int     kind;
    longint latest;
    kind = binding_edge(stream, latest);
    bind_count[kind]++;
    if (kind != BIND_AHEAD && edge_number - latest > bind_worst[kind]) bind_worst[kind] = edge_number - latest;
  endtask

  // Print the binding edges of the run and return how often the half bound
  function automatic int report_binding();
    $display("header bound: %0d headers, taken last after the command %0d (at most %0d cycles after it), after the offer %0d (%0d), after the freed half %0d (%0d), before the record that frees the half %0d",
             bind_count[BIND_COMMAND] + bind_count[BIND_OFFERED] + bind_count[BIND_HALF] + bind_count[BIND_AHEAD],
             bind_count[BIND_COMMAND], bind_worst[BIND_COMMAND], bind_count[BIND_OFFERED], bind_worst[BIND_OFFERED],
             bind_count[BIND_HALF], bind_worst[BIND_HALF], bind_count[BIND_AHEAD]);
    return bind_count[BIND_HALF];
  endfunction

  always @(posedge clk) begin
    edge_number <= edge_number + 1;

    if (!rst_n) begin
      blocks = 0;
      command_left = 0;
      records = 0;
      record_second = 1'b0;
      for (int stream = 0; stream < 2; stream++) begin
        packets[stream] = 0;
        beats_left[stream] = 0;
        offered_edge[stream] = -1;
      end
    end else begin
      // Count result records
      if (res_valid === 1'b1 && res_ready === 1'b1) begin
        if (record_second) begin
          if (records >= MAX_BLOCKS) fail("too many result records for the header check");
          record_edge[records] = edge_number;
          records++;
        end
        record_second = !record_second;
      end

      // Record block commands
      if (cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
        if (command_left > 0) begin
          command_left--;
        end else begin
          case (cmd_data[63:60])
            TYPE_BLOCK: begin
              if (blocks >= MAX_BLOCKS) fail("too many block commands for the header check");
              if (cmd_data[52:51] == 2'd3) fail($sformatf("block command %h has the reserved size code 3", cmd_data));
              command_edge[blocks] = edge_number;
              command_size[blocks] = cmd_data[52:51];
              blocks++;
            end
            TYPE_RATES: command_left = 4;
            TYPE_MASK: command_left = 4 * int'(cmd_data[19:10]);
            default: ;
          endcase
        end
      end

      // Check each header against its bound, then count the beats
      for (int stream = 0; stream < 2; stream++) begin
        if (beats_left[stream] == 0 && header_valids[stream] === 1'b1) begin
          longint start;
          int     block;
          block = packets[stream];
          if (offered_edge[stream] < 0) offered_edge[stream] = edge_number;
          start = header_start(stream);
          if (armed && start >= 0 && header_readies[stream] !== 1'b1
              && edge_number >= start + HEADER_CYCLES)
            fail($sformatf("%s header of block %0d not taken at cycle %0d, %0d cycles after cycle %0d (command %0d, offered %0d, half free %s)",
                           names[stream + 1], block, edge_number, edge_number - start, start,
                           command_edge[block], offered_edge[stream],
                           (block >= 2) ? $sformatf("%0d", record_edge[block - 2]) : "from reset"));
        end

        if (header_valids[stream] === 1'b1 && header_readies[stream] === 1'b1) begin
          if (beats_left[stream] > 0) begin
            beats_left[stream]--;
            if (beats_left[stream] == 0) packets[stream]++;
          end else begin
            if (packets[stream] >= blocks)
              fail($sformatf("%s header taken at cycle %0d before the command of block %0d",
                             names[stream + 1], edge_number, packets[stream]));
            if (armed) count_binding(stream);
            beats_left[stream] = size_pixels(command_size[packets[stream]]) ** 2 / 8;
            offered_edge[stream] = -1;
          end
        end
      end
    end
  end

endmodule
