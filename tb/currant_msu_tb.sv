// Currant-MSU top-level testbench
`timescale 1ns/1ps

module currant_msu_tb;
  import currant_msu_tb_pkg::*;

  // Result latency after the first blended pixel, by size
  localparam int F_8 = 57;
  localparam int F_16 = 177;
  localparam int F_32 = 657;

  // Sustained cycles a block and the neighbor loop, at most
  localparam int MAX_CYCLES_32 = 700;
  localparam int MAX_CYCLES_16 = 200;
  localparam int MAX_LOOP_CYCLES = 8;

  localparam longint WATCHDOG_CYCLES = 20000;
  localparam int IDLE_CYCLES = 2000;
  localparam int QUIET_CYCLES = 16;
  localparam longint MAX_CYCLES = 1000000;

  // Run options
  string       test_name;
  string       case_root;
  real         period_ns = read_period();
  int          seed;
  int          stall_option;
  logic        stall = 1'b0;
  int          hold_option;
  logic        hold_records = 1'b0;

  // Clock and reset
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        armed = 1'b0;
  longint      cycle = 0;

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

  // Leave scan_out unchecked in function mode. The layout drives it from the last flop
  // of each chain, so its value follows the unit's state.
  logic [7:0]  scan_out;

  // Stream control
  logic        drivers_on = 1'b0;
  logic        monitor_on = 1'b0;
  logic        restart = 1'b0;
  logic        cmd_pause, src_pause, inter_pause, wb_pause;
  logic        cmd_done, src_done, inter_done, wb_done;
  int          cmd_sent, src_sent, inter_sent, wb_sent;
  int          res_records;
  logic        res_complete;
  logic        res_hold, res_rush;
  logic        cmd_hold;
  int          cmd_beats = 0;
  int          wb_beats = 0;

  // Idle run phases: 0 before the window, 1 in it, 2 after it
  int          idle_phase = 2;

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
    .clk (clk), .enable (drivers_on), .pause (cmd_pause), .stall (stall),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (cmd_ready), .valid (cmd_valid), .data (cmd_data), .done (cmd_done), .sent (cmd_sent)
  );

  msu_stream_driver #(.PORT("src")) src_driver (
    .clk (clk), .enable (drivers_on), .pause (src_pause), .stall (stall),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (src_ready), .valid (src_valid), .data (src_data), .done (src_done), .sent (src_sent)
  );

  msu_stream_driver #(.PORT("inter")) inter_driver (
    .clk (clk), .enable (drivers_on), .pause (inter_pause), .stall (stall),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (inter_ready), .valid (inter_valid), .data (inter_data), .done (inter_done), .sent (inter_sent)
  );

  msu_stream_driver #(.PORT("wb")) wb_driver (
    .clk (clk), .enable (drivers_on), .pause (wb_pause), .stall (stall),
    .res_records (res_records), .cmd_beats (cmd_beats), .wb_beats (wb_beats),
    .ready (wb_ready), .valid (wb_valid), .data (wb_data), .done (wb_done), .sent (wb_sent)
  );

  msu_result_monitor result_monitor (
    .clk (clk), .enable (monitor_on), .stall (stall), .hold (res_hold), .rush (res_rush),
    .res_valid (res_valid), .res_data (res_data), .res_ready (res_ready),
    .records (res_records), .complete (res_complete)
  );

  msu_port_checker port_checker (
    .clk (clk), .rst_n (rst_n), .armed (armed),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_data (cmd_data),
    .src_valid (src_valid), .src_ready (src_ready), .src_data (src_data),
    .inter_valid (inter_valid), .inter_ready (inter_ready), .inter_data (inter_data),
    .wb_valid (wb_valid), .wb_ready (wb_ready), .wb_data (wb_data),
    .res_valid (res_valid), .res_ready (res_ready), .res_data (res_data)
  );

  // Clock
  function automatic real read_period();
    real value;
    if (!$value$plusargs("period_ns=%f", value)) value = 1.0;
    return value;
  endfunction

  initial forever #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Stream tracking
  // The block table and the packet parsers below are updated with blocking
  // assignments, so that a transfer on one port sees the others of the same edge.
  // Everything that the drivers read is updated with nonblocking assignments.
  logic [15:0] block_tag [MAX_BLOCKS];
  int          block_x [MAX_BLOCKS];
  int          block_y [MAX_BLOCKS];
  logic [1:0]  block_size [MAX_BLOCKS];
  logic        block_wait [MAX_BLOCKS];
  logic [7:0]  block_wait_seq [MAX_BLOCKS];
  longint      block_cmd_cycle [MAX_BLOCKS];
  longint      block_src_cycle [MAX_BLOCKS];
  longint      block_inter_cycle [MAX_BLOCKS];
  longint      block_result_cycle [MAX_BLOCKS];
  longint      wb_complete_cycle [256];

  int          blocks = 0;
  int          results_started = 0;
  int          results_done = 0;
  int          cmd_left = 0;
  logic [3:0]  cmd_packet_type = '0;
  int          mask_blocks_before = 0;
  int          mask_first_data = 0;
  int          src_packets = 0;
  int          src_beat = 0;
  int          inter_packets = 0;
  int          inter_beat = 0;
  int          wb_left = 0;
  logic [7:0]  wb_seq;
  int          wb_x, wb_y, wb_pixels;
  int          res_beat = 0;
  logic [63:0] res_first;
  longint      last_transfer = 0;

  logic        cmd_at_boundary = 1'b1;
  logic        src_at_boundary = 1'b1;
  logic        inter_at_boundary = 1'b1;
  logic        wb_at_boundary = 1'b1;
  int          blocks_taken = 0;
  int          src_packets_taken = 0;
  int          inter_packets_taken = 0;
  int          results_taken = 0;

  // Check one beat against the encoder rule
  task automatic check_encoder_rule();
    for (int block = results_done; block < blocks; block++) begin
      if (writes_neighbor(wb_x, wb_y, wb_pixels,
                          block_x[block], block_y[block], size_pixels(block_size[block]))
          && !(block_wait[block] && seq_reached(block_wait_seq[block], wb_seq)))
        fail($sformatf("stimulus breaks the encoder rule: writeback %0d (%0d,%0d) size %0d writes neighbors of block %0d tag %h (%0d,%0d), which %s",
                       wb_seq, wb_x, wb_y, wb_pixels, block, block_tag[block], block_x[block], block_y[block],
                       block_wait[block] ? $sformatf("waits for %0d", block_wait_seq[block]) : "does not wait"));
    end
  endtask

  // Count the length of a source or inter packet
  function automatic int block_beats(input int block);
    int pixels;
    pixels = size_pixels(block_size[block]);
    return 1 + pixels * pixels / 8;
  endfunction

  always @(posedge clk) begin
    if (restart) begin
      blocks = 0;
      results_started = 0;
      results_done = 0;
      cmd_left = 0;
      src_packets = 0;
      src_beat = 0;
      inter_packets = 0;
      inter_beat = 0;
      wb_left = 0;
      res_beat = 0;
      for (int seq = 0; seq < 256; seq++) wb_complete_cycle[seq] = -1;
      cmd_beats <= 0;
      wb_beats <= 0;
      blocks_taken <= 0;
      src_packets_taken <= 0;
      inter_packets_taken <= 0;
      results_taken <= 0;
      cmd_at_boundary <= 1'b1;
      src_at_boundary <= 1'b1;
      inter_at_boundary <= 1'b1;
      wb_at_boundary <= 1'b1;
    end else if (rst_n) begin
      if ((cmd_valid && cmd_ready) || (src_valid && src_ready) || (inter_valid && inter_ready)
          || (wb_valid && wb_ready) || (res_valid && res_ready))
        last_transfer = cycle;

      // Match result records to block commands
      if (res_valid && res_beat == 0 && results_started == results_done) begin
        if (results_done >= blocks)
          fail($sformatf("result record offered with no block outstanding: %h", res_data));
        results_started = results_done + 1;
        block_result_cycle[results_done] = cycle;
      end
      if (res_valid && res_ready) begin
        if (res_beat == 0) begin
          res_first = res_data;
          res_beat = 1;
        end else begin
          if (res_first[63:60] != TYPE_RESULT || res_first[15:0] != block_tag[results_done]
              || res_first[17:16] != block_size[results_done])
            fail($sformatf("record %0d is %h, expected type 9, tag %h, size %0d of block command %0d",
                           results_done, res_first, block_tag[results_done],
                           block_size[results_done], results_done));
          res_beat = 0;
          results_done++;
          if (results_done % 8 == 0) $display("cycle %0d: %0d records taken", cycle, results_done);
        end
      end

      // Parse command packets
      if (cmd_valid && cmd_ready) begin
        if (cmd_left == 0) begin
          cmd_packet_type = cmd_data[63:60];
          case (cmd_data[63:60])
            TYPE_BLOCK: begin
              if (blocks >= MAX_BLOCKS) fail("too many block commands for the block table");
              block_tag[blocks] = cmd_data[15:0];
              block_x[blocks] = int'(cmd_data[27:16]);
              block_y[blocks] = int'(cmd_data[39:28]);
              block_wait_seq[blocks] = cmd_data[47:40];
              block_wait[blocks] = cmd_data[48];
              block_size[blocks] = cmd_data[52:51];
              block_cmd_cycle[blocks] = cycle;
              block_src_cycle[blocks] = -1;
              block_inter_cycle[blocks] = -1;
              block_result_cycle[blocks] = -1;
              blocks++;
            end
            TYPE_RATES: cmd_left = 4;
            TYPE_MASK: begin
              cmd_left = 4 * int'(cmd_data[19:10]);
              mask_blocks_before = blocks;
              mask_first_data = 1;
            end
            default: ;
          endcase
        end else begin
          // Check that mask data waits for the earlier blocks' results
          // The input stage may hold two data beats, so the third is the first that must wait.
          if (cmd_packet_type == TYPE_MASK && mask_first_data > 0) begin
            if (mask_first_data == 3 && results_done < mask_blocks_before)
              fail($sformatf("third mask data beat taken before the results of blocks %0d to %0d were taken",
                             results_done, mask_blocks_before - 1));
            mask_first_data = (mask_first_data == 3) ? 0 : mask_first_data + 1;
          end
          cmd_left--;
        end
        cmd_beats <= cmd_beats + 1;
      end

      // Parse source packets
      if (src_valid && src_ready) begin
        if (src_packets >= blocks)
          fail($sformatf("src beat %h taken before the command of block %0d", src_data, src_packets));
        src_beat++;
        if (src_beat == block_beats(src_packets)) begin
          block_src_cycle[src_packets] = cycle;
          src_packets++;
          src_beat = 0;
        end
      end

      // Parse inter packets
      if (inter_valid && inter_ready) begin
        if (inter_packets >= blocks)
          fail($sformatf("inter beat %h taken before the command of block %0d", inter_data, inter_packets));
        inter_beat++;
        if (inter_beat == block_beats(inter_packets)) begin
          block_inter_cycle[inter_packets] = cycle;
          inter_packets++;
          inter_beat = 0;
        end
      end

      // Parse writebacks and check each beat against the encoder rule
      if (wb_valid && wb_ready) begin
        if (wb_left == 0) begin
          wb_seq = wb_data[7:0];
          wb_x = int'(wb_data[19:8]);
          wb_y = int'(wb_data[31:20]);
          wb_pixels = size_pixels(wb_data[33:32]);
          wb_left = wb_pixels / 4;
        end else begin
          wb_left--;
        end
        check_encoder_rule();
        if (wb_left == 0) wb_complete_cycle[wb_seq] = cycle;
        wb_beats <= wb_beats + 1;
      end

      cmd_at_boundary <= (cmd_left == 0);
      src_at_boundary <= (src_beat == 0);
      inter_at_boundary <= (inter_beat == 0);
      wb_at_boundary <= (wb_left == 0);
      blocks_taken <= blocks;
      src_packets_taken <= src_packets;
      inter_packets_taken <= inter_packets;
      results_taken <= results_done;
    end
  end

  // Let the record of block n-2 come last before the headers of block n
  // For every even block n from 2 on, the command waits at the port and the record of block
  // n-2 waits on res until that record shows and both headers of block n are offered. The
  // command then goes, and the record is taken in the next two cycles, before the unit can take
  // the headers. Only a command whose gates are open is held, because a writeback that it waits
  // for may itself wait for the held record.
  logic half_target;
  logic half_release;

  assign half_target = hold_records && idle_phase == 2 && cmd_at_boundary
                    && cmd_data[63:60] == TYPE_BLOCK && cmd_driver.gates_open
                    && blocks_taken >= 2 && blocks_taken % 2 == 0 && results_taken <= blocks_taken - 2;
  assign half_release = res_valid && results_taken == blocks_taken - 2
                     && src_valid && src_at_boundary && src_packets_taken == blocks_taken
                     && inter_valid && inter_at_boundary && inter_packets_taken == blocks_taken;
  assign cmd_hold = half_target && !half_release;
  assign res_hold = half_target && results_taken == blocks_taken - 2;
  assign res_rush = hold_records && blocks_taken >= 3 && blocks_taken % 2 == 1
                 && results_taken == blocks_taken - 3;

  // Hold streams at packet boundaries around the idle window
  assign cmd_pause = cmd_hold || (idle_phase == 1 && cmd_at_boundary)
                  || (idle_phase == 0 && cmd_at_boundary && cmd_data[63:60] == TYPE_BLOCK && blocks_taken >= 2);
  assign src_pause = idle_phase < 2 && src_at_boundary && src_packets_taken >= 2;
  assign inter_pause = idle_phase < 2 && inter_at_boundary && inter_packets_taken >= 2;
  assign wb_pause = idle_phase == 1 && wb_at_boundary;

  // Watchdog
  always @(posedge clk) begin
    if (cycle > MAX_CYCLES) fail($sformatf("run longer than %0d cycles", MAX_CYCLES));
    if (drivers_on && idle_phase != 1 && cycle - last_transfer > WATCHDOG_CYCLES) begin
      $display("watchdog: cmd %0d src %0d inter %0d wb %0d beats sent, %0d of %0d records taken",
               cmd_sent, src_sent, inter_sent, wb_sent, results_done, blocks);
      $display("watchdog: valid/ready cmd %b%b src %b%b inter %b%b wb %b%b res %b%b",
               cmd_valid, cmd_ready, src_valid, src_ready, inter_valid, inter_ready,
               wb_valid, wb_ready, res_valid, res_ready);
      fail($sformatf("no transfer on any port for %0d cycles", WATCHDOG_CYCLES));
    end
  end

  // Load the four streams and the expected results of a case
  task automatic load_case(input string name);
    string folder;
    folder = {case_root, "/", name};
    $display("cycle %0d: loading case %s", cycle, folder);
    cmd_driver.load({folder, "/cmd.hex"}, seed * 4 + 1);
    src_driver.load({folder, "/src.hex"}, seed * 4 + 2);
    inter_driver.load({folder, "/inter.hex"}, seed * 4 + 3);
    wb_driver.load({folder, "/wb.hex"}, seed * 4 + 4);
    result_monitor.load({folder, "/res.hex"}, seed * 4 + 5);
  endtask

  // Read one key of a case's info.txt
  function automatic int read_info(input string name, input string key);
    int    fd;
    int    value;
    int    found;
    string word;
    found = -1;
    fd = $fopen({case_root, "/", name, "/info.txt"}, "r");
    if (fd == 0) fail($sformatf("cannot open %s/%s/info.txt", case_root, name));
    while (!$feof(fd) && found < 0) begin
      if ($fscanf(fd, "%s %d", word, value) == 2 && word == key) found = value;
    end
    $fclose(fd);
    if (found < 0) fail($sformatf("info.txt of %s has no key %s", name, key));
    return found;
  endfunction

  // Wait for every stream to finish and the outputs to settle
  task automatic finish_streams();
    while (!(res_complete && cmd_done && src_done && inter_done && wb_done)) @(negedge clk);
    $display("cycle %0d: all %0d records taken, all streams sent", cycle, res_records);
    repeat (100) begin
      @(negedge clk);
      if (res_valid === 1'b1) fail($sformatf("res_valid raised after the last expected record: %h", res_data));
    end
  endtask

  // Apply the opening reset and start a case
  task automatic start(input string name);
    load_case(name);
    rst_n = 1'b0;
    @(negedge clk);
    armed = 1'b1;
    restart = 1'b1;
    @(negedge clk);
    drivers_on = 1'b1;
    monitor_on = 1'b1;
    repeat (3) @(negedge clk);
    restart = 1'b0;
    rst_n = 1'b1;
    $display("cycle %0d: reset released", cycle);
  endtask

  // Print the workload figures
  task automatic report_workload();
    int  seg32, seg16, segmix, segdep, count;
    int  worst, loop, counted;
    longint wb_cycle;
    real rate32, rate16;

    seg32 = read_info("workload", "seg32");
    seg16 = read_info("workload", "seg16");
    segmix = read_info("workload", "segmix");
    segdep = read_info("workload", "segdep");
    count = read_info("workload", "blocks");
    if (count != blocks) fail($sformatf("workload sent %0d blocks, info.txt lists %0d", blocks, count));

    rate32 = real'(block_result_cycle[seg16 - 1] - block_result_cycle[seg32]) / (seg16 - 1 - seg32);
    rate16 = real'(block_result_cycle[segmix - 1] - block_result_cycle[seg16]) / (segmix - 1 - seg16);
    $display("FIGURE cycles_32x32 %0.1f", rate32);
    $display("FIGURE cycles_16x16 %0.1f", rate16);
    $display("FIGURE cycles_mixed %0.1f",
             real'(block_result_cycle[segdep - 1] - block_result_cycle[segmix]) / (segdep - 1 - segmix));

    // Take the worst loop over blocks whose packets were all in before the writeback
    worst = 0;
    counted = 0;
    for (int block = segdep; block < count; block++) begin
      if (!block_wait[block]) continue;
      wb_cycle = wb_complete_cycle[block_wait_seq[block]];
      if (wb_cycle < 0 || block_cmd_cycle[block] >= wb_cycle
          || block_src_cycle[block] < 0 || block_src_cycle[block] >= wb_cycle
          || block_inter_cycle[block] < 0 || block_inter_cycle[block] >= wb_cycle) begin
        $display("neighbor loop: block %0d left out, its packets were not all in before writeback %0d",
                 block, block_wait_seq[block]);
        continue;
      end
      case (block_size[block])
        2'd0: loop = int'(block_result_cycle[block] - wb_cycle) - F_8;
        2'd1: loop = int'(block_result_cycle[block] - wb_cycle) - F_16;
        default: loop = int'(block_result_cycle[block] - wb_cycle) - F_32;
      endcase
      $display("neighbor loop: block %0d size %0d, %0d cycles", block, size_pixels(block_size[block]), loop);
      if (counted == 0 || loop > worst) worst = loop;
      counted++;
    end
    if (counted == 0) fail("no dependent block of the workload qualifies for the neighbor loop");
    $display("FIGURE neighbor_loop_cycles %0d", worst);

    // Check the sustained rates and the loop against their limits
    if (rate32 > real'(MAX_CYCLES_32)) fail($sformatf("%0.1f cycles a 32x32 block, over %0d", rate32, MAX_CYCLES_32));
    if (rate16 > real'(MAX_CYCLES_16)) fail($sformatf("%0.1f cycles a 16x16 block, over %0d", rate16, MAX_CYCLES_16));
    if (worst > MAX_LOOP_CYCLES) fail($sformatf("neighbor loop of %0d cycles, over %0d", worst, MAX_LOOP_CYCLES));
  endtask

  // Choose the cycle of the mid-packet reset
  // Prefer a cycle with every input port inside a packet, and settle for fewer
  // ports as the search goes on, because cmd is rarely mid-packet once blocks run.
  task automatic wait_mid_packet(input logic [31:0] draw);
    int wanted, busy, searched;
    while (blocks == 0) @(negedge clk);
    repeat (10 + int'(draw % 200)) @(negedge clk);
    searched = 0;
    forever begin
      wanted = 4 - searched / 100;
      busy = int'(cmd_valid && !cmd_at_boundary) + int'(src_valid && !src_at_boundary)
           + int'(inter_valid && !inter_at_boundary) + int'(wb_valid && !wb_at_boundary);
      if (busy >= wanted && busy > 0) break;
      if (cmd_done && src_done && inter_done && wb_done) fail("reset_a ended before a mid-packet reset");
      @(negedge clk);
      searched++;
    end
    $display("cycle %0d: reset with cmd %0s, src %0s, inter %0s, wb %0s", cycle,
             (cmd_valid && !cmd_at_boundary) ? "mid-packet" : "at a boundary",
             (src_valid && !src_at_boundary) ? "mid-packet" : "at a boundary",
             (inter_valid && !inter_at_boundary) ? "mid-packet" : "at a boundary",
             (wb_valid && !wb_at_boundary) ? "mid-packet" : "at a boundary");
  endtask

  // Reset in mid-traffic, then restart with reset_b
  task automatic run_reset();
    logic [31:0] draw;
    draw = next_random(next_random(seed + 32'h5eed));
    start("reset_a");
    wait_mid_packet(draw);

    // Hold the beats through a reset of a few cycles
    rst_n = 1'b0;
    repeat (2 + int'(draw[9:8])) @(negedge clk);
    rst_n = 1'b1;
    drivers_on = 1'b0;
    monitor_on = 1'b0;
    restart = 1'b1;
    $display("cycle %0d: reset released, %0d records of reset_a matched", cycle, res_records);
    repeat (4) @(negedge clk);

    // Offer the first beats of reset_b through a one-cycle reset
    load_case("reset_b");
    @(negedge clk);
    restart = 1'b0;
    drivers_on = 1'b1;
    monitor_on = 1'b1;
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    $display("cycle %0d: one-cycle reset with cmd %b src %b inter %b wb %b offered",
             cycle, cmd_valid, src_valid, inter_valid, wb_valid);
    @(negedge clk);
    if (cmd_sent + src_sent + inter_sent + wb_sent != 0)
      fail("a beat was taken in the one-cycle reset or the cycle after it");
    finish_streams();
  endtask

  // Cut reset_a with a one-cycle reset and offer reset_b at once
  // The partners restart in the first cycle after the release, so that a port which
  // shows ready too early takes a beat that the parsers reject.
  task automatic run_reset_pulse();
    logic [31:0] draw;
    draw = next_random(next_random(seed + 32'h5eed));
    start("reset_a");
    wait_mid_packet(draw);

    $display("cycle %0d: one-cycle reset, %0d records of reset_a matched", cycle, res_records);
    rst_n = 1'b0;
    drivers_on = 1'b0;
    monitor_on = 1'b0;
    restart = 1'b1;
    load_case("reset_b");
    @(negedge clk);
    rst_n = 1'b1;
    restart = 1'b0;
    drivers_on = 1'b1;
    monitor_on = 1'b1;
    @(negedge clk);
    if (cmd_sent + src_sent + inter_sent + wb_sent != 0)
      fail("a beat was taken in the one-cycle reset or the cycle after it");
    finish_streams();
  endtask

  // Two blocks, an idle window, then two more blocks
  task automatic run_idle();
    int moved;
    idle_phase = 0;
    start("idle");
    while (res_records < 2) @(negedge clk);
    idle_phase = 1;
    while (cmd_valid || src_valid || inter_valid || wb_valid) @(negedge clk);
    repeat (20) @(negedge clk);
    if (res_valid === 1'b1) fail("res_valid is high at the start of the idle window");
    moved = cmd_sent + src_sent + inter_sent + wb_sent;
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    watch_gates(1'b1);
    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      if (res_valid !== 1'b0) fail($sformatf("res_valid is %b in the idle window", res_valid));
    end
    watch_gates(1'b0);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    if (cmd_sent + src_sent + inter_sent + wb_sent != moved) fail("a beat was taken in the idle window");
    last_transfer = cycle;
    idle_phase = 2;
    finish_streams();
  endtask

  // Hold the gated clocks to the idle rule, or release them
  // With +watch_gates the run fails unless the clock-gate monitors are bound.
  task automatic watch_gates(input bit on);
    if (on && $test$plusargs("watch_gates") && gate_monitors == 0)
      fail("+watch_gates is set, but no clock-gate monitor is bound");
    if (on) $display("cycle %0d: unit idle, %0d clock gates watched", cycle, gate_monitors);
    gates_quiet = on;
  endtask

  // Cut a wedge pass with one-cycle resets and check that the gates close after each
  // A first full run of the case times its first record. Each later run is cut at a cycle
  // halfway through the block's passes, one cycle later each time, so that the four cuts
  // fall on every row of a tile.
  task automatic run_reset_gates();
    longint released, offset;
    start("reset_gates");
    released = cycle;
    finish_streams();
    offset = block_result_cycle[0] - released - F_32 / 2;
    $display("cycle %0d: first record %0d cycles after the release, cuts from %0d",
             cycle, block_result_cycle[0] - released, offset);

    for (int cut = 0; cut < 4; cut++) begin
      start("reset_gates");
      released = cycle;
      while (cycle < released + offset + cut) @(negedge clk);
      $display("cycle %0d: one-cycle reset with %0d records taken", cycle, res_records);
      rst_n = 1'b0;
      drivers_on = 1'b0;
      monitor_on = 1'b0;
      restart = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      restart = 1'b0;

      // Let the reset edge pass, then hold the unit idle
      @(negedge clk);
      watch_gates(1'b1);
      repeat (QUIET_CYCLES) @(negedge clk);
      watch_gates(1'b0);
    end

    // Run the case once more after the cuts
    start("reset_gates");
    finish_streams();
  endtask

  // Main sequence
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("stall=%d", stall_option)) stall = (stall_option != 0);
    else stall = (test_name == "backpressure");
    if ($value$plusargs("hold_records=%d", hold_option)) hold_records = (hold_option != 0);
    else hold_records = (test_name == "backpressure");
    $display("test %s, seed %0d, stalls %0s, records held %0s, period %0.3f ns", test_name, seed,
             stall ? "on" : "off", hold_records ? "on" : "off", period_ns);

    case (test_name)
      "reset": run_reset();
      "reset_pulse": run_reset_pulse();
      "idle": run_idle();
      "reset_gates": run_reset_gates();
      default: begin
        start(test_name);
        finish_streams();
        if (test_name == "workload") report_workload();
      end
    endcase

    $display("cycle %0d: %0d blocks done", cycle, blocks);

    // Fail a run that held records if no header waited for its half
    if (port_checker.report_binding() == 0 && hold_records)
      fail("the run holds records, but no src or inter header was taken last after the record that frees its half");
    $display("BENCH PASS");
    $finish;
  end

endmodule
