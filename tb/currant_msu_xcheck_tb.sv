// Currant-MSU unknown-output testbench
`timescale 1ns/1ps

module currant_msu_xcheck_tb;
  import currant_msu_tb_pkg::*;

  localparam longint MAX_CYCLES = 20000;

  // Run options
  string       test_name;
  string       case_root;
  real         period_ns = read_period();
  int          reset_edges;

  // Clock and reset
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        previous_rst_n = 1'b0;
  longint      cycle = 0;
  int          checked = 0;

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

  // Driver side of the ports
  logic        drivers_on = 1'b0;
  logic        cmd_offer, src_offer, inter_offer, wb_offer;
  logic [63:0] cmd_beat, src_beat, inter_beat, wb_beat;
  logic        cmd_done, src_done, inter_done, wb_done;
  int          cmd_sent, src_sent, inter_sent, wb_sent;
  logic        monitor_ready;
  int          res_records;
  logic        res_complete;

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
    .res_records (res_records), .cmd_beats (cmd_sent), .wb_beats (wb_sent),
    .ready (cmd_ready), .valid (cmd_offer), .data (cmd_beat), .done (cmd_done), .sent (cmd_sent)
  );

  msu_stream_driver #(.PORT("src")) src_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_sent), .wb_beats (wb_sent),
    .ready (src_ready), .valid (src_offer), .data (src_beat), .done (src_done), .sent (src_sent)
  );

  msu_stream_driver #(.PORT("inter")) inter_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_sent), .wb_beats (wb_sent),
    .ready (inter_ready), .valid (inter_offer), .data (inter_beat), .done (inter_done), .sent (inter_sent)
  );

  msu_stream_driver #(.PORT("wb")) wb_driver (
    .clk (clk), .enable (drivers_on), .pause (1'b0), .stall (1'b0),
    .res_records (res_records), .cmd_beats (cmd_sent), .wb_beats (wb_sent),
    .ready (wb_ready), .valid (wb_offer), .data (wb_beat), .done (wb_done), .sent (wb_sent)
  );

  msu_result_monitor result_monitor (
    .clk (clk), .enable (drivers_on), .stall (1'b0), .hold (1'b0), .rush (1'b0),
    .res_valid (res_valid), .res_data (res_data), .res_ready (monitor_ready),
    .records (res_records), .complete (res_complete)
  );

  // Offer unknown valids in reset and unknown data between beats
  // Every partner input is X where the interface leaves it free, so that a control
  // output that leans on it shows X at once.
  assign cmd_valid   = rst_n ? cmd_offer : 1'bx;
  assign src_valid   = rst_n ? src_offer : 1'bx;
  assign inter_valid = rst_n ? inter_offer : 1'bx;
  assign wb_valid    = rst_n ? wb_offer : 1'bx;
  assign cmd_data    = (rst_n && cmd_offer) ? cmd_beat : 'x;
  assign src_data    = (rst_n && src_offer) ? src_beat : 'x;
  assign inter_data  = (rst_n && inter_offer) ? inter_beat : 'x;
  assign wb_data     = (rst_n && wb_offer) ? wb_beat : 'x;
  assign res_ready   = rst_n ? monitor_ready : 1'bx;

  bit scan_inserted;
  initial scan_inserted = $test$plusargs("scan_inserted");

  // Clock
  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return value;
  endfunction

  initial forever #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    previous_rst_n <= rst_n;
    if (cycle > MAX_CYCLES) fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
  end

  // Check the control outputs on every edge
  always @(posedge clk) begin
    // A netlist with scan inserted drives scan_out from the last flop of each chain, which
    // the functional reset does not clear, so +scan_inserted leaves it to the scan shift check.
    if (!scan_inserted && scan_out !== 8'h00) fail($sformatf("cycle %0d: scan_out is %b", cycle, scan_out));

    if (!rst_n || !previous_rst_n) begin
      if ({cmd_ready, src_ready, inter_ready, wb_ready, res_valid} !== 5'b00000)
        fail($sformatf("cycle %0d: ready cmd %b src %b inter %b wb %b, res_valid %b with rst_n %b, previous cycle %b",
                       cycle, cmd_ready, src_ready, inter_ready, wb_ready, res_valid, rst_n, previous_rst_n));
    end else begin
      if ($isunknown({cmd_ready, src_ready, inter_ready, wb_ready, res_valid}))
        fail($sformatf("cycle %0d: ready cmd %b src %b inter %b wb %b, res_valid %b after reset",
                       cycle, cmd_ready, src_ready, inter_ready, wb_ready, res_valid));
      if (res_valid && $isunknown(res_data))
        fail($sformatf("cycle %0d: res_data is %h while res_valid is high", cycle, res_data));
      checked <= checked + 1;
    end
  end

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "record";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("reset_edges=%d", reset_edges)) reset_edges = 1;
    $display("xcheck: case %s, reset over the first %0d edges, period %0.3f ns",
             test_name, reset_edges, period_ns);

    cmd_driver.load({case_root, "/", test_name, "/cmd.hex"}, 1);
    src_driver.load({case_root, "/", test_name, "/src.hex"}, 2);
    inter_driver.load({case_root, "/", test_name, "/inter.hex"}, 3);
    wb_driver.load({case_root, "/", test_name, "/wb.hex"}, 4);
    result_monitor.load({case_root, "/", test_name, "/res.hex"}, 5);

    // Hold reset over the first edges, with the drivers already offering
    // One edge is the default and the shortest reset there is. The logic sees the registered
    // reset, so its state is cleared only at the edge after the release.
    drivers_on = 1'b1;
    repeat (reset_edges) @(negedge clk);
    rst_n = 1'b1;
    $display("xcheck: cycle %0d: reset released", cycle);

    // Run the case to its last record
    while (!(res_complete && cmd_done && src_done && inter_done && wb_done)) @(negedge clk);
    repeat (20) @(negedge clk);
    $display("xcheck: cycle %0d: %0d records matched, outputs known on %0d edges after reset",
             cycle, res_records, checked);
    $display("BENCH PASS");
    $finish;
  end

endmodule
