// Currant-MSU power activity testbench
`timescale 1ns/1ps

module currant_msu_power_tb;
  import currant_msu_tb_pkg::*;

  localparam int DRAIN_CYCLES = 200;
  localparam longint MAX_CYCLES = 200000;

  string       case_root;
  string       window;
  string       dump_path;
  int          idle_cycles;
  int          seed = 1;

  // Clock at 1.0 GHz
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  longint      cycle = 0;
  initial forever #0.5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  // Ports
  logic        cmd_valid, cmd_ready;
  logic [63:0] cmd_data;
  logic        src_valid, src_ready;
  logic [63:0] src_data;
  logic        inter_valid, inter_ready;
  logic [63:0] inter_data;
  logic        wb_valid, wb_ready;
  logic [63:0] wb_data;
  logic        res_valid, res_ready;
  logic [63:0] res_data;
  logic [7:0]  scan_out;

  // Stream control
  logic        drivers_on = 1'b0;
  logic        cmd_done, src_done, inter_done, wb_done;
  int          cmd_sent, src_sent, inter_sent, wb_sent;
  int          res_records;
  logic        res_complete;
  int          cmd_beats = 0;
  int          wb_beats = 0;
  int          transfers = 0;

  currant_msu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .inter_valid (inter_valid),
    .inter_ready (inter_ready),
    .inter_data  (inter_data),
    .wb_valid    (wb_valid),
    .wb_ready    (wb_ready),
    .wb_data     (wb_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  msu_stream_driver #(.PORT("cmd")) cmd_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (cmd_ready), .valid (cmd_valid), .data (cmd_data), .done (cmd_done), .sent (cmd_sent)
  );

  msu_stream_driver #(.PORT("src")) src_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (src_ready), .valid (src_valid), .data (src_data), .done (src_done), .sent (src_sent)
  );

  msu_stream_driver #(.PORT("inter")) inter_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (inter_ready), .valid (inter_valid), .data (inter_data), .done (inter_done), .sent (inter_sent)
  );

  msu_stream_driver #(.PORT("wb")) wb_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (wb_ready), .valid (wb_valid), .data (wb_data), .done (wb_done), .sent (wb_sent)
  );

  msu_result_monitor result_monitor (
    .clk (clk), .enable (drivers_on), .stall (1'b0), .hold (1'b0), .rush (1'b0),
    .res_valid (res_valid), .res_data (res_data), .res_ready (res_ready),
    .records (res_records), .complete (res_complete)
  );

  // Count accepted beats for the stream gates
  always @(posedge clk) begin
    if (rst_n) begin
      if (cmd_valid && cmd_ready) cmd_beats <= cmd_beats + 1;
      if (wb_valid && wb_ready) wb_beats <= wb_beats + 1;
      if ((cmd_valid && cmd_ready) || (src_valid && src_ready) || (inter_valid && inter_ready)
          || (wb_valid && wb_ready) || (res_valid && res_ready))
        transfers <= transfers + 1;
    end
  end

  always @(posedge clk) if (cycle > MAX_CYCLES) fail($sformatf("run longer than %0d cycles", MAX_CYCLES));

  // Read one key of the case's info.txt
  function automatic int read_info(input string key);
    int    fd;
    int    value;
    int    found;
    string word;
    found = -1;
    fd = $fopen({case_root, "/workload/info.txt"}, "r");
    if (fd == 0) fail($sformatf("cannot open %s/workload/info.txt", case_root));
    while (!$feof(fd) && found < 0) begin
      if ($fscanf(fd, "%s %d", word, value) == 2 && word == key) found = value;
    end
    $fclose(fd);
    if (found < 0) fail($sformatf("workload info.txt has no key %s", key));
    return found;
  endfunction

  // Open and close an activity window
  // The dump starts at the window's first edge, so the file holds that window alone.
  task automatic open_window(input string name);
    $display("WINDOW %s begin %0d ns, cycle %0d, %0d transfers", name, longint'($realtime), cycle, transfers);
    if (window == name) begin
      $dumpfile(dump_path);
      $dumpvars(1, dut);
    end
  endtask

  task automatic close_window(input string name, input longint first_cycle, input int first_transfers);
    $display("WINDOW %s end %0d ns, %0d cycles, %0d transfers", name, longint'($realtime),
             cycle - first_cycle, transfers - first_transfers);
    if (window == name) begin
      $dumpflush;
      $display("POWER TB PASS");
      $finish;
    end
  endtask

  initial begin
    int     first_block;
    int     last_block;
    longint first_cycle;
    int     first_transfers;

    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("window=%s", window)) window = "workload";
    if (!$value$plusargs("vcd=%s", dump_path)) dump_path = {window, ".vcd"};
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 2000;
    if (window != "workload" && window != "idle") fail($sformatf("unknown window %s", window));

    // Take the sustained 32x32 and 16x16 segments as the workload window
    first_block = read_info("seg32");
    last_block = read_info("segmix");

    // Load the workload and reset
    cmd_driver.load({case_root, "/workload/cmd.hex"}, seed * 4 + 1);
    src_driver.load({case_root, "/workload/src.hex"}, seed * 4 + 2);
    inter_driver.load({case_root, "/workload/inter.hex"}, seed * 4 + 3);
    wb_driver.load({case_root, "/workload/wb.hex"}, seed * 4 + 4);
    result_monitor.load({case_root, "/workload/res.hex"}, seed * 4 + 5);
    drivers_on = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: reset released", cycle);

    // Record the workload window
    while (res_records < first_block + 1) @(negedge clk);
    first_cycle = cycle;
    first_transfers = transfers;
    open_window("workload");
    while (res_records < last_block) @(negedge clk);
    close_window("workload", first_cycle, first_transfers);

    // Drain, then record the idle window
    while (!(res_complete && cmd_done && src_done && inter_done && wb_done)) @(negedge clk);
    $display("cycle %0d: all %0d records taken, all streams sent", cycle, res_records);
    repeat (DRAIN_CYCLES) @(negedge clk);
    first_cycle = cycle;
    first_transfers = transfers;
    open_window("idle");
    repeat (idle_cycles) begin
      @(negedge clk);
      if (res_valid !== 1'b0 || cmd_ready !== 1'b1 || wb_ready !== 1'b1)
        fail($sformatf("idle window at cycle %0d: res_valid %b, cmd_ready %b, wb_ready %b",
                       cycle, res_valid, cmd_ready, wb_ready));
    end
    if (transfers != first_transfers) fail("a beat moved in the idle window");
    close_window("idle", first_cycle, first_transfers);
  end

endmodule
