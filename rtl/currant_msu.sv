// Currant-MSU top level

module currant_msu #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,
  input  logic        src_valid,
  output logic        src_ready,
  input  logic [63:0] src_data,
  input  logic        inter_valid,
  output logic        inter_ready,
  input  logic [63:0] inter_data,
  input  logic        wb_valid,
  output logic        wb_ready,
  input  logic [63:0] wb_data,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  // Register the reset
  // The ports close combinationally on rst_n as well, because rst_n_q reaches the logic a cycle late.
  logic rst_n_q;
  logic port_open;

  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign port_open = rst_n & rst_n_q;

  // Land every input port in a skid
  logic        cmd_beat_valid;
  logic        cmd_beat_ready;
  logic [63:0] cmd_beat;
  logic        cmd_pending;
  logic        cmd_held_valid;
  logic [63:0] cmd_held;
  logic        src_take;
  logic        src_allow;
  logic        inter_take;
  logic        inter_allow;
  logic        src_beat_valid;
  logic        src_beat_ready;
  logic [63:0] src_beat;
  logic        inter_beat_valid;
  logic        inter_beat_ready;
  logic [63:0] inter_beat;
  logic        wb_beat_valid;
  logic        wb_beat_ready;
  logic [63:0] wb_beat;
  logic        wb_pending;

  msu_skid u_cmd_skid (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .port_reset_n(rst_n),
    .allow    (1'b1),
    .in_valid (cmd_valid),
    .in_ready (cmd_ready),
    .in_data  (cmd_data),
    .out_valid(cmd_beat_valid),
    .out_ready(cmd_beat_ready),
    .out_data (cmd_beat),
    .pending  (cmd_pending),
    .port_take(),
    .held_valid(cmd_held_valid),
    .held_data(cmd_held)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  msu_skid u_src_skid (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .port_reset_n(rst_n),
    .allow    (src_allow),
    .in_valid (src_valid),
    .in_ready (src_ready),
    .in_data  (src_data),
    .out_valid(src_beat_valid),
    .out_ready(src_beat_ready),
    .out_data (src_beat),
    .pending  (),
    .port_take(src_take),
    .held_valid(),
    .held_data()
  );

  msu_skid u_inter_skid (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .port_reset_n(rst_n),
    .allow    (inter_allow),
    .in_valid (inter_valid),
    .in_ready (inter_ready),
    .in_data  (inter_data),
    .out_valid(inter_beat_valid),
    .out_ready(inter_beat_ready),
    .out_data (inter_beat),
    .pending  (),
    .port_take(inter_take),
    .held_valid(),
    .held_data()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  msu_skid u_wb_skid (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .port_reset_n(rst_n),
    .allow    (1'b1),
    .in_valid (wb_valid),
    .in_ready (wb_ready),
    .in_data  (wb_data),
    .out_valid(wb_beat_valid),
    .out_ready(wb_beat_ready),
    .out_data (wb_beat),
    .pending  (wb_pending),
    .port_take(),
    .held_valid(),
    .held_data()
  );

  // Decode command packets
  logic             res_fire;
  logic             block_done;
  logic             block_done_slot;
  logic [1:0]       slot_valid;
  logic [1:0][15:0] slot_tag;
  logic [1:0][11:3] slot_x;
  logic [1:0][5:3]  slot_y;
  logic [1:0][7:0]  slot_wait_seq;
  logic [1:0]       slot_wait;
  logic [1:0]       slot_have_left;
  logic [1:0]       slot_have_above;
  logic [1:0][1:0]  slot_size;
  logic [1:0][15:0] slot_lambda;
  logic [1:0][239:0] slot_rates;
  logic             record_set;
  logic [7:0]       record_value;
  logic             mask_wr_valid;
  logic [9:0]       mask_wr_addr;
  logic [4*LANES*7-1:0] mask_wr_data;

  assign res_fire = res_valid & res_ready;

  msu_decoder u_decoder (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .cmd_valid      (cmd_beat_valid),
    .cmd_ready      (cmd_beat_ready),
    .cmd_data       (cmd_beat),
    .cmd_pending    (cmd_pending),
    .res_fire       (res_fire),
    .block_done     (block_done),
    .block_done_slot(block_done_slot),
    .slot_valid     (slot_valid),
    .slot_tag       (slot_tag),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .slot_wait_seq  (slot_wait_seq),
    .slot_wait      (slot_wait),
    .slot_have_left (slot_have_left),
    .slot_have_above(slot_have_above),
    .slot_size      (slot_size),
    .slot_lambda    (slot_lambda),
    .slot_rates     (slot_rates),
    .record_set     (record_set),
    .record_value   (record_value),
    .mask_wr_valid  (mask_wr_valid),
    .mask_wr_addr   (mask_wr_addr),
    .mask_wr_data   (mask_wr_data)
  );

  // Sequence the blocks
  logic        nbr_ready_next;
  logic        result_space;
  logic        best_mode_valid;
  logic [1:0]  best_mode;
  logic [3:0]  lane_satd_valid;
  logic [1:0]  src_full;
  logic [1:0]  inter_full;
  logic        row_valid;
  logic        row_valid_next;
  logic [4:0]  row_index;
  logic [1:0]  row_column;
  logic        row_first;
  logic        row_last;
  logic        row_wedge;
  logic [1:0]  block_size;
  logic [1:0]  block_best_mode;
  logic        buf_rd_valid;
  logic        buf_rd_half;
  logic [6:0]  buf_rd_addr;
  logic        mask_rd_valid;
  logic [9:0]  mask_rd_addr;
  logic        nbr_release;
  logic        block_start;
  logic        block_start_slot;
  logic        waiting_for_neighbors;

  msu_sequencer u_sequencer (
    .clk                  (clk),
    .rst_n                (rst_n_q),
    .slot_valid           (slot_valid),
    .slot_size            (slot_size),
    .src_full             (src_full),
    .inter_full           (inter_full),
    .nbr_ready_next       (nbr_ready_next),
    .result_space         (result_space),
    .best_mode_valid      (best_mode_valid),
    .best_mode            (best_mode),
    .satd_valid           (lane_satd_valid[0]),
    .row_valid            (row_valid),
    .row_valid_next       (row_valid_next),
    .row_index            (row_index),
    .row_column           (row_column),
    .row_first            (row_first),
    .row_last             (row_last),
    .row_wedge            (row_wedge),
    .block_size           (block_size),
    .block_best_mode      (block_best_mode),
    .buf_rd_valid         (buf_rd_valid),
    .buf_rd_half          (buf_rd_half),
    .buf_rd_addr          (buf_rd_addr),
    .mask_rd_valid        (mask_rd_valid),
    .mask_rd_addr         (mask_rd_addr),
    .nbr_release          (nbr_release),
    .block_done           (block_done),
    .block_done_slot      (block_done_slot),
    .block_start          (block_start),
    .block_start_slot     (block_start_slot),
    .waiting_for_neighbors(waiting_for_neighbors)
  );

  // Buffer source and inter pixels
  logic [63:0] src_pixels;
  logic [63:0] inter_pixels;

  msu_pixel_buffer u_src_buf (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .in_valid       (src_beat_valid),
    .in_ready       (src_beat_ready),
    .in_data        (src_beat),
    .port_take      (src_take),
    .port_allow     (src_allow),
    .slot_valid     (slot_valid),
    .slot_size      (slot_size),
    .block_done     (block_done),
    .block_done_slot(block_done_slot),
    .rd_valid       (buf_rd_valid),
    .rd_half        (buf_rd_half),
    .rd_addr        (buf_rd_addr),
    .rd_data        (src_pixels),
    .full           (src_full)
  );

  msu_pixel_buffer u_inter_buf (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .in_valid       (inter_beat_valid),
    .in_ready       (inter_beat_ready),
    .in_data        (inter_beat),
    .port_take      (inter_take),
    .port_allow     (inter_allow),
    .slot_valid     (slot_valid),
    .slot_size      (slot_size),
    .block_done     (block_done),
    .block_done_slot(block_done_slot),
    .rd_valid       (buf_rd_valid),
    .rd_half        (buf_rd_half),
    .rd_addr        (buf_rd_addr),
    .rd_data        (inter_pixels),
    .full           (inter_full)
  );

  // Gather the neighbors
  logic [255:0] above_pixels;
  logic [255:0] left_pixels;
  logic [7:0]   dc_value;
  logic         neighbor_forward;

  msu_neighbor u_neighbor (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .wb_valid       (wb_beat_valid),
    .wb_ready       (wb_beat_ready),
    .wb_data        (wb_beat),
    .wb_pending     (wb_pending),
    .record_set     (record_set),
    .record_value   (record_value),
    .cmd_beat_valid (cmd_beat_valid),
    .cmd_beat_ready (cmd_beat_ready),
    .cmd_beat_seq   (cmd_beat[47:40]),
    .cmd_held_valid (cmd_held_valid),
    .cmd_held_seq   (cmd_held[47:40]),
    .slot_valid     (slot_valid),
    .slot_x         (slot_x),
    .slot_y         (slot_y),
    .slot_size      (slot_size),
    .slot_wait      (slot_wait),
    .slot_wait_seq  (slot_wait_seq),
    .slot_have_above(slot_have_above),
    .slot_have_left (slot_have_left),
    .release_block  (nbr_release),
    .ready_next     (nbr_ready_next),
    .above          (above_pixels),
    .left           (left_pixels),
    .dc_value       (dc_value),
    .loop_forward   (neighbor_forward)
  );

  // Predict the rows
  logic             lane_wake;
  logic             lane_valid;
  logic             lane_first;
  logic             lane_last;
  logic             lane_use_mask;
  logic [3:0][63:0] lane_intra;
  logic [3:0][55:0] lane_weight;

  msu_predictor u_predictor (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .row_valid      (row_valid),
    .row_valid_next (row_valid_next),
    .row_index      (row_index),
    .row_column     (row_column),
    .row_first      (row_first),
    .row_last       (row_last),
    .row_wedge      (row_wedge),
    .block_size     (block_size),
    .block_best_mode(block_best_mode),
    .above          (above_pixels),
    .left           (left_pixels),
    .dc_value       (dc_value),
    .lane_wake      (lane_wake),
    .lane_valid     (lane_valid),
    .lane_first     (lane_first),
    .lane_last      (lane_last),
    .lane_use_mask  (lane_use_mask),
    .lane_intra     (lane_intra),
    .lane_weight    (lane_weight)
  );

  // Store the wedge masks
  logic [4*LANES*7-1:0] mask_weights;

  msu_masks #(
    .LANES(LANES)
  ) u_masks (
    .clk     (clk),
    .rst_n   (rst_n_q),
    .scan_en (scan_en),
    .wr_valid(mask_wr_valid),
    .wr_addr (mask_wr_addr),
    .wr_data (mask_wr_data),
    .rd_valid(mask_rd_valid),
    .rd_addr (mask_rd_addr),
    .rd_data (mask_weights)
  );

  // Score each candidate in its lane
  logic [3:0]       lane_blend_valid;
  logic [3:0][23:0] lane_satd;

  msu_lane #(
    .LANES(LANES)
  ) u_lane0 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .wake          (lane_wake),
    .in_valid      (lane_valid),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .in_use_mask   (lane_use_mask),
    .in_intra      (lane_intra[0]),
    .in_ii_weight  (lane_weight[0]),
    .in_mask_weight(mask_weights[0 +: LANES*7]),
    .in_inter      (inter_pixels),
    .in_src        (src_pixels),
    .blend_valid   (lane_blend_valid[0]),
    .satd_valid    (lane_satd_valid[0]),
    .satd          (lane_satd[0])
  );

  msu_lane #(
    .LANES(LANES)
  ) u_lane1 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .wake          (lane_wake),
    .in_valid      (lane_valid),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .in_use_mask   (lane_use_mask),
    .in_intra      (lane_intra[1]),
    .in_ii_weight  (lane_weight[1]),
    .in_mask_weight(mask_weights[LANES*7 +: LANES*7]),
    .in_inter      (inter_pixels),
    .in_src        (src_pixels),
    .blend_valid   (lane_blend_valid[1]),
    .satd_valid    (lane_satd_valid[1]),
    .satd          (lane_satd[1])
  );

  msu_lane #(
    .LANES(LANES)
  ) u_lane2 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .wake          (lane_wake),
    .in_valid      (lane_valid),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .in_use_mask   (lane_use_mask),
    .in_intra      (lane_intra[2]),
    .in_ii_weight  (lane_weight[2]),
    .in_mask_weight(mask_weights[2*LANES*7 +: LANES*7]),
    .in_inter      (inter_pixels),
    .in_src        (src_pixels),
    .blend_valid   (lane_blend_valid[2]),
    .satd_valid    (lane_satd_valid[2]),
    .satd          (lane_satd[2])
  );

  msu_lane #(
    .LANES(LANES)
  ) u_lane3 (
    .clk           (clk),
    .rst_n         (rst_n_q),
    .scan_en       (scan_en),
    .wake          (lane_wake),
    .in_valid      (lane_valid),
    .in_first      (lane_first),
    .in_last       (lane_last),
    .in_use_mask   (lane_use_mask),
    .in_intra      (lane_intra[3]),
    .in_ii_weight  (lane_weight[3]),
    .in_mask_weight(mask_weights[3*LANES*7 +: LANES*7]),
    .in_inter      (inter_pixels),
    .in_src        (src_pixels),
    .blend_valid   (lane_blend_valid[3]),
    .satd_valid    (lane_satd_valid[3]),
    .satd          (lane_satd[3])
  );

  // Rank and send the records
  logic        rank_res_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        rank_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  msu_rank u_rank (
    .clk            (clk),
    .rst_n          (rst_n_q),
    .scan_en        (scan_en),
    .block_start    (block_start),
    .tag            (slot_tag[block_start_slot]),
    .size           (slot_size[block_start_slot]),
    .lambda         (slot_lambda[block_start_slot]),
    .rates          (slot_rates[block_start_slot]),
    .satd_valid     (lane_satd_valid[0]),
    .satd0          (lane_satd[0]),
    .satd1          (lane_satd[1]),
    .satd2          (lane_satd[2]),
    .satd3          (lane_satd[3]),
    .res_ready      (res_ready & port_open),
    .best_mode_valid(best_mode_valid),
    .best_mode      (best_mode),
    .res_valid      (rank_res_valid),
    .res_data       (res_data),
    .result_space   (result_space),
    .busy           (rank_busy)
  );

  assign res_valid = rank_res_valid & port_open;
  assign scan_out  = 8'd0;

  // Time the neighbor loop
  // The age counts cycles from the awaited writeback's last beat leaving the skid, which is one
  // cycle after the port takes it, to the first blended pixel. It feeds only the check below and
  // leaves no logic after synthesis.
  logic [3:0] loop_age_q;

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      loop_age_q <= 4'd0;
    end else if (neighbor_forward && waiting_for_neighbors) begin
      loop_age_q <= 4'd1;
    end else if (lane_blend_valid[0]) begin
      loop_age_q <= 4'd0;
    end else if (loop_age_q != 4'd0 && loop_age_q != 4'd15) begin
      loop_age_q <= loop_age_q + 4'd1;
    end
  end

  // Check the loop and the lanes
  assert property (@(posedge clk) disable iff ($sampled(rst_n_q) !== 1'b1) loop_age_q <= 4'd7)
    else $error("currant_msu: neighbor loop over 8 cycles");

  assert property (@(posedge clk) disable iff ($sampled(rst_n_q) !== 1'b1)
    (lane_satd_valid == 4'b0000) || (lane_satd_valid == 4'b1111))
    else $error("currant_msu: lanes out of step");

  assert property (@(posedge clk) disable iff ($sampled(rst_n_q) !== 1'b1)
    (lane_blend_valid == 4'b0000) || (lane_blend_valid == 4'b1111))
    else $error("currant_msu: lanes out of step");

endmodule
