// Cost, ranking and result queue

module msu_rank (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          block_start,
  input  logic [15:0]   tag,
  input  logic [1:0]    size,
  input  logic [15:0]   lambda,
  input  logic [239:0]  rates,
  input  logic          satd_valid,
  input  logic [23:0]   satd0,
  input  logic [23:0]   satd1,
  input  logic [23:0]   satd2,
  input  logic [23:0]   satd3,
  input  logic          res_ready,
  output logic          best_mode_valid,
  output logic [1:0]    best_mode,
  output logic          res_valid,
  output logic [63:0]   res_data,
  output logic          result_space,
  output logic          busy
);

  localparam logic [3:0] RESULT_TYPE = 4'd9;
  localparam logic [2:0] LAST_PASS   = 3'd4;
  localparam logic [3:0] REVISION    = 4'd1;

  typedef struct packed {
    logic [15:0] tag;
    logic [1:0]  size;
    logic [1:0]  mode;
    logic [3:0]  wedge;
    logic [24:0] mode_cost;
    logic [24:0] wedge_cost;
  } record_t;

  // Block parameters
  // These registers run on the free clock because block_start gives no warning to open the gate.
  logic          start_q;
  logic [15:0]   block_tag_q;
  logic [1:0]    block_size_q;
  logic [15:0]   lambda_q;
  logic [239:0]  rates_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= block_start;
    end
  end

  // Gate the block registers
  // They load only as a block starts, a cycle before the unit's own gate opens.
  logic bclk;

  msu_clock_gate u_gate_block (
    .clk        (clk),
    .enable     (block_start | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (bclk)
  );

  always_ff @(posedge bclk) begin
    if (block_start) begin
      block_tag_q  <= tag;
      block_size_q <= size;
      lambda_q     <= lambda;
      rates_q      <= rates;
    end
  end

  // Clock gate
  logic       enable_q;
  logic       gate_enable;
  logic       gclk;
  logic [1:0] pending_q;
  logic [1:0] record_count_q;
  logic       res_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= block_start | start_q | (pending_q != 2'd0) | (record_count_q != 2'd0) | res_valid_q;
    end
  end

  assign gate_enable = enable_q | ~rst_n;

  msu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // Pass count
  logic [2:0] pass_q;
  logic       push;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pass_q <= 3'd0;
    end else if (satd_valid) begin
      pass_q <= (pass_q == LAST_PASS) ? 3'd0 : pass_q + 3'd1;
    end
  end

  // Count blocks started and not yet queued
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pending_q <= 2'd0;
    end else if (start_q && !push) begin
      pending_q <= pending_q + 2'd1;
    end else if (push && !start_q) begin
      pending_q <= pending_q - 2'd1;
    end
  end

  // Rate products
  // The mode costs of a block are taken as soon as it starts, while the previous block may still
  // be scoring its last wedge pass, so modes and wedges have separate cost registers.
  logic          wedge_launch;
  logic          product_valid_q;
  logic          product_mode_q;
  logic [21:0]   product_low_q [4];
  logic [21:0]   product_high_q [4];
  logic [19:0]   mode_rate_cost_q [4];
  logic [19:0]   wedge_rate_cost_q [4];
  logic [47:0]   group_rates;
  logic [11:0]   product_rate [4];
  logic [27:0]   product_sum [4];

  assign wedge_launch = satd_valid & (pass_q != LAST_PASS);

  // Select the modes at a start, else the wedges of the pass after the one just scored
  always_comb begin
    if (start_q) begin
      group_rates = rates_q[47:0];
    end else begin
      case (pass_q)
        3'd0:    group_rates = rates_q[95:48];
        3'd1:    group_rates = rates_q[143:96];
        3'd2:    group_rates = rates_q[191:144];
        default: group_rates = rates_q[239:192];
      endcase
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      product_rate[c] = group_rates[12*c +: 12];
      product_sum[c]  = {product_high_q[c], 6'd0} + 28'(product_low_q[c]) + 28'd128;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_mode_q  <= 1'b0;
    end else begin
      product_valid_q <= start_q | wedge_launch;
      product_mode_q  <= start_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (start_q || wedge_launch) begin
      for (int c = 0; c < 4; c++) begin
        product_low_q[c]  <= 22'(lambda_q) * 22'(product_rate[c][5:0]);
        product_high_q[c] <= 22'(lambda_q) * 22'(product_rate[c][11:6]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int c = 0; c < 4; c++) begin
      if (product_valid_q && product_mode_q) begin
        mode_rate_cost_q[c] <= product_sum[c][27:8];
      end
      if (product_valid_q && !product_mode_q) begin
        wedge_rate_cost_q[c] <= product_sum[c][27:8];
      end
    end
  end

  // Costs and the lower of each pair
  logic          ranked_valid_q;
  logic [2:0]    ranked_pass_q;
  logic [24:0]   pair_cost_q [2];
  logic          pair_upper_q [2];
  logic [24:0]   cost [4];
  logic [23:0]   satd [4];

  assign satd[0] = satd0;
  assign satd[1] = satd1;
  assign satd[2] = satd2;
  assign satd[3] = satd3;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (pass_q == 3'd0) begin
        cost[c] = 25'(satd[c]) + 25'(mode_rate_cost_q[c]);
      end else begin
        cost[c] = 25'(satd[c]) + 25'(wedge_rate_cost_q[c]);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      ranked_valid_q <= 1'b0;
      ranked_pass_q  <= 3'd0;
    end else begin
      ranked_valid_q <= satd_valid;
      ranked_pass_q  <= pass_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (satd_valid) begin
      for (int p = 0; p < 2; p++) begin
        pair_upper_q[p] <= cost[2*p+1] < cost[2*p];
        pair_cost_q[p]  <= (cost[2*p+1] < cost[2*p]) ? cost[2*p+1] : cost[2*p];
      end
    end
  end

  // Best of the pass, and of the wedges so far
  logic          best_mode_valid_q;
  logic [1:0]    best_mode_q;
  logic [24:0]   mode_cost_q;
  logic [3:0]    best_wedge_q;
  logic [24:0]   wedge_cost_q;
  logic [15:0]   record_tag_q;
  logic [1:0]    record_size_q;
  logic          upper_pair_wins;
  logic [1:0]    pass_best;
  logic [24:0]   pass_best_cost;
  logic          keep_wedge;
  logic [3:0]    wedge_next;
  logic [24:0]   wedge_cost_next;

  assign upper_pair_wins = pair_cost_q[1] < pair_cost_q[0];
  assign pass_best       = upper_pair_wins ? {1'b1, pair_upper_q[1]} : {1'b0, pair_upper_q[0]};
  assign pass_best_cost  = upper_pair_wins ? pair_cost_q[1] : pair_cost_q[0];

  // Compare the earlier wedge with both pairs at once, and keep it on a tie because its index is lower
  assign keep_wedge      = (ranked_pass_q != 3'd1)
                         & (upper_pair_wins ? (wedge_cost_q <= pair_cost_q[1]) : (wedge_cost_q <= pair_cost_q[0]));
  assign wedge_next      = keep_wedge ? best_wedge_q : {ranked_pass_q[1:0] - 2'd1, pass_best};
  assign wedge_cost_next = keep_wedge ? wedge_cost_q : pass_best_cost;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      best_mode_valid_q <= 1'b0;
    end else begin
      best_mode_valid_q <= ranked_valid_q & (ranked_pass_q == 3'd0);
    end
  end

  always_ff @(posedge gclk) begin
    if (ranked_valid_q && ranked_pass_q == 3'd0) begin
      best_mode_q   <= pass_best;
      mode_cost_q   <= pass_best_cost;
      record_tag_q  <= block_tag_q;
      record_size_q <= block_size_q;
    end
    if (ranked_valid_q && ranked_pass_q != 3'd0) begin
      best_wedge_q <= wedge_next;
      wedge_cost_q <= wedge_cost_next;
    end
  end

  assign push = ranked_valid_q & (ranked_pass_q == LAST_PASS);

  // Result queue
  record_t       record_q [2];
  logic          write_pointer_q;
  logic          read_pointer_q;
  logic          res_second_q;
  logic [63:0]   res_data_q;
  logic          port_free;
  logic          pop;
  logic          load_first;
  record_t       head;
  record_t       new_record;

  assign new_record.tag        = record_tag_q;
  assign new_record.size       = record_size_q;
  assign new_record.mode       = best_mode_q;
  assign new_record.wedge      = wedge_next;
  assign new_record.mode_cost  = mode_cost_q;
  assign new_record.wedge_cost = wedge_cost_next;

  assign head       = record_q[read_pointer_q];
  assign port_free  = ~res_valid_q | res_ready;
  assign pop        = port_free & res_valid_q & ~res_second_q;
  assign load_first = port_free & ~pop & (record_count_q != 2'd0);

  always_ff @(posedge gclk) begin
    if (push) begin
      record_q[write_pointer_q] <= new_record;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      write_pointer_q <= 1'b0;
      read_pointer_q  <= 1'b0;
      record_count_q  <= 2'd0;
    end else begin
      if (push) begin
        write_pointer_q <= ~write_pointer_q;
      end
      if (pop) begin
        read_pointer_q <= ~read_pointer_q;
      end
      if (push && !pop) begin
        record_count_q <= record_count_q + 2'd1;
      end else if (pop && !push) begin
        record_count_q <= record_count_q - 2'd1;
      end
    end
  end

  // Output register, beat 0 and then beat 1 of the head record
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      res_valid_q  <= 1'b0;
      res_second_q <= 1'b0;
    end else if (port_free) begin
      res_valid_q  <= pop | load_first;
      res_second_q <= pop;
    end
  end

  always_ff @(posedge gclk) begin
    if (pop) begin
      res_data_q <= {7'd0, head.wedge_cost, 7'd0, head.mode_cost};
    end else if (load_first) begin
      res_data_q <= {RESULT_TYPE, 32'd0, REVISION, head.wedge, head.mode, head.size, head.tag};
    end
  end

  assign best_mode_valid = best_mode_valid_q;
  assign best_mode       = best_mode_q;
  assign res_valid       = res_valid_q;
  assign res_data        = res_data_q;
  assign result_space    = (3'(record_count_q) + 3'(pending_q) + 3'(start_q)) <= 3'd1;
  assign busy            = start_q | (pending_q != 2'd0);

  // Checks
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !push || pop || record_count_q != 2'd2)
    else $error("msu_rank: result queue overflow");
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !block_start || result_space)
    else $error("msu_rank: block started without result space");
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !satd_valid || pending_q != 2'd0)
    else $error("msu_rank: SATD with no block started");
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(start_q && wedge_launch))
    else $error("msu_rank: block started while a wedge pass is still scored");

endmodule
