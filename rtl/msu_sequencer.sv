// Block sequencer

module msu_sequencer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [1:0]      slot_valid,
  input  logic [1:0][1:0] slot_size,
  input  logic [1:0]      src_full,
  input  logic [1:0]      inter_full,
  input  logic            nbr_ready_next,
  input  logic            result_space,
  input  logic            best_mode_valid,
  input  logic [1:0]      best_mode,
  input  logic            satd_valid,
  output logic            row_valid,
  output logic            row_valid_next,
  output logic [4:0]      row_index,
  output logic [1:0]      row_column,
  output logic            row_first,
  output logic            row_last,
  output logic            row_wedge,
  output logic [1:0]      block_size,
  output logic [1:0]      block_best_mode,
  output logic            buf_rd_valid,
  output logic            buf_rd_half,
  output logic [6:0]      buf_rd_addr,
  output logic            mask_rd_valid,
  output logic [9:0]      mask_rd_addr,
  output logic            nbr_release,
  output logic            block_done,
  output logic            block_done_slot,
  output logic            block_start,
  output logic            block_start_slot,
  output logic            waiting_for_neighbors
);

  typedef enum logic [1:0] {
    SEQ_IDLE,
    SEQ_SMOOTH,
    SEQ_RANK,
    SEQ_WEDGE
  } state_t;

  state_t     state_q;
  logic       slot_q;
  logic [1:0] size_q;
  logic [1:0] best_mode_q;
  logic       row_valid_q;
  logic [1:0] row_q;
  logic [1:0] tile_column_q;
  logic [2:0] tile_row_q;
  logic [1:0] wedge_pass_q;
  logic [9:0] mask_addr_q;
  logic       start_pending_q;
  logic       start_slot_q;
  logic [2:0] satd_count_q;

  // Size the tile walk
  logic [1:0] last_tile_column;
  logic [2:0] last_tile_row;
  logic [9:0] mask_base;
  logic       pass_end;

  always_comb begin
    case (size_q)
      2'd0: begin
        last_tile_column = 2'd0;
        last_tile_row    = 3'd1;
        mask_base        = 10'd640;
      end
      2'd1: begin
        last_tile_column = 2'd1;
        last_tile_row    = 3'd3;
        mask_base        = 10'd512;
      end
      default: begin
        last_tile_column = 2'd3;
        last_tile_row    = 3'd7;
        mask_base        = 10'd0;
      end
    endcase
  end

  assign pass_end = (row_q == 2'd3) & (tile_column_q == last_tile_column) & (tile_row_q == last_tile_row);

  // Start a block once everything it needs is in place
  logic start_other;
  logic start;
  logic block_end;

  assign start_other = (state_q == SEQ_IDLE) & slot_valid[slot_q] & src_full[slot_q] & inter_full[slot_q]
                     & result_space & ~start_pending_q;
  assign start       = start_other & nbr_ready_next;
  assign block_end   = (state_q == SEQ_WEDGE) & pass_end & (wedge_pass_q == 2'd3);

  // Walk the passes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q       <= SEQ_IDLE;
      slot_q        <= 1'b0;
      size_q        <= 2'd0;
      best_mode_q   <= 2'd0;
      row_valid_q   <= 1'b0;
      row_q         <= 2'd0;
      tile_column_q <= 2'd0;
      tile_row_q    <= 3'd0;
      wedge_pass_q  <= 2'd0;
      mask_addr_q   <= 10'd0;
    end else begin
      case (state_q)
        SEQ_IDLE: begin
          if (start) begin
            state_q     <= SEQ_SMOOTH;
            size_q      <= slot_size[slot_q];
            row_valid_q <= 1'b1;
          end
        end
        SEQ_RANK: begin
          if (best_mode_valid) begin
            state_q      <= SEQ_WEDGE;
            best_mode_q  <= best_mode;
            row_valid_q  <= 1'b1;
            wedge_pass_q <= 2'd0;
            mask_addr_q  <= mask_base;
          end
        end
        default: begin
          row_q <= row_q + 2'd1;
          if (row_q == 2'd3) begin
            tile_column_q <= (tile_column_q == last_tile_column) ? 2'd0 : tile_column_q + 2'd1;
            if (tile_column_q == last_tile_column) begin
              tile_row_q <= (tile_row_q == last_tile_row) ? 3'd0 : tile_row_q + 3'd1;
            end
          end
          if (state_q == SEQ_WEDGE) begin
            mask_addr_q <= mask_addr_q + 10'd1;
          end
          if (pass_end) begin
            wedge_pass_q <= wedge_pass_q + 2'd1;
          end
          if (pass_end && state_q == SEQ_SMOOTH) begin
            state_q     <= SEQ_RANK;
            row_valid_q <= 1'b0;
          end
          if (block_end) begin
            state_q     <= SEQ_IDLE;
            row_valid_q <= 1'b0;
            slot_q      <= ~slot_q;
          end
        end
      endcase
    end
  end

  // Issue rows to the predictor
  assign row_valid       = row_valid_q;
  assign row_valid_next  = start | ((state_q == SEQ_RANK) & best_mode_valid)
                         | (row_valid_q & ~(pass_end & (state_q == SEQ_SMOOTH)) & ~block_end);
  assign row_index       = {tile_row_q, row_q};
  assign row_column      = tile_column_q;
  assign row_first       = (row_q == 2'd0) & (tile_column_q == 2'd0) & (tile_row_q == 3'd0);
  assign row_last        = pass_end;
  assign row_wedge       = (state_q == SEQ_WEDGE);
  assign block_size      = size_q;
  assign block_best_mode = best_mode_q;

  // Read masks three cycles ahead of the lanes
  assign mask_rd_valid = row_valid_q & (state_q == SEQ_WEDGE);
  assign mask_rd_addr  = mask_addr_q;

  // Read the buffers a cycle behind the row
  logic       buf_rd_valid_q;
  logic       buf_rd_half_q;
  logic [6:0] buf_rd_addr_q;
  logic [6:0] buf_word;

  always_comb begin
    case (size_q)
      2'd0:    buf_word = {2'd0, tile_row_q, row_q};
      2'd1:    buf_word = {1'b0, tile_row_q, row_q, tile_column_q[0]};
      default: buf_word = {tile_row_q, row_q, tile_column_q};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buf_rd_valid_q <= 1'b0;
      buf_rd_half_q  <= 1'b0;
      buf_rd_addr_q  <= 7'd0;
    end else begin
      buf_rd_valid_q <= row_valid_q;
      if (row_valid_q) begin
        buf_rd_half_q <= slot_q;
        buf_rd_addr_q <= buf_word;
      end
    end
  end

  assign buf_rd_valid = buf_rd_valid_q;
  assign buf_rd_half  = buf_rd_half_q;
  assign buf_rd_addr  = buf_rd_addr_q;

  // Free the neighbor registers after the last row, and the slot once its buffers are read
  logic [1:0] done_delay_q;
  logic [1:0] done_slot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_delay_q <= 2'b00;
      done_slot_q  <= 2'b00;
    end else begin
      done_delay_q <= {done_delay_q[0], block_end};
      done_slot_q  <= {done_slot_q[0], slot_q};
    end
  end

  assign nbr_release     = block_end;
  assign block_done      = done_delay_q[1];
  assign block_done_slot = done_slot_q[1];

  // Start ranking once the previous block's five passes are scored
  logic issue;
  logic block_start_q;
  logic block_start_slot_q;

  assign issue = start_pending_q & (satd_count_q == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q    <= 1'b0;
      start_slot_q       <= 1'b0;
      satd_count_q       <= 3'd0;
      block_start_q      <= 1'b0;
      block_start_slot_q <= 1'b0;
    end else begin
      if (start) begin
        start_pending_q <= 1'b1;
        start_slot_q    <= slot_q;
      end else if (issue) begin
        start_pending_q <= 1'b0;
      end
      satd_count_q       <= satd_count_q - 3'(satd_valid) + (issue ? 3'd5 : 3'd0);
      block_start_q      <= issue;
      block_start_slot_q <= start_slot_q;
    end
  end

  assign block_start           = block_start_q;
  assign block_start_slot      = block_start_slot_q;
  assign waiting_for_neighbors = start_other;

endmodule
