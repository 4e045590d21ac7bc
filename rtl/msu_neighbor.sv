// Neighbor unit

module msu_neighbor (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             wb_valid,
  output logic             wb_ready,
  input  logic [63:0]      wb_data,
  input  logic             wb_pending,
  input  logic             record_set,
  input  logic [7:0]       record_value,
  input  logic             cmd_beat_valid,
  input  logic             cmd_beat_ready,
  input  logic [7:0]       cmd_beat_seq,
  input  logic             cmd_held_valid,
  input  logic [7:0]       cmd_held_seq,
  input  logic [1:0]       slot_valid,
  input  logic [1:0][11:3] slot_x,
  input  logic [1:0][5:3]  slot_y,
  input  logic [1:0][1:0]  slot_size,
  input  logic [1:0]       slot_wait,
  input  logic [1:0][7:0]  slot_wait_seq,
  input  logic [1:0]       slot_have_above,
  input  logic [1:0]       slot_have_left,
  input  logic             release_block,
  output logic             ready_next,
  output logic [255:0]     above,
  output logic [255:0]     left,
  output logic [7:0]       dc_value,
  output logic             loop_forward
);

  typedef enum logic [1:0] {
    WB_HEADER,
    WB_BOTTOM,
    WB_RIGHT
  } wb_state_t;

  typedef enum logic [1:0] {
    READ_NONE,
    READ_PREFETCH,
    READ_WORD0,
    READ_WORD1
  } read_kind_t;

  // Track the writeback packet
  wb_state_t        wb_state_q;
  logic [1:0]       wb_beat_q;
  logic [7:0]       wb_seq_q;
  logic [11:3]      wb_x_q;
  logic [5:3]       wb_y_q;
  logic [1:0]       wb_size_q;
  logic [1:0]       wb_last_beat;
  logic [3:0][63:0] bottom_q;
  logic [2:0][63:0] right_q;
  logic             drain_busy_q;
  logic             wb_pop;
  logic             header_pop;
  logic             complete;

  always_comb begin
    case (wb_size_q)
      2'd0:    wb_last_beat = 2'd0;
      2'd1:    wb_last_beat = 2'd1;
      default: wb_last_beat = 2'd3;
    endcase
  end

  // Hold the next header until the above line is written
  assign wb_ready   = (wb_state_q != WB_HEADER) | ~drain_busy_q;
  assign wb_pop     = wb_valid & wb_ready;
  assign header_pop = wb_pop & (wb_state_q == WB_HEADER);
  assign complete   = wb_pop & (wb_state_q == WB_RIGHT) & (wb_beat_q == wb_last_beat);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_state_q <= WB_HEADER;
      wb_beat_q  <= 2'd0;
    end else if (wb_pop) begin
      case (wb_state_q)
        WB_HEADER: begin
          wb_state_q <= WB_BOTTOM;
          wb_beat_q  <= 2'd0;
        end
        WB_BOTTOM: begin
          wb_beat_q <= (wb_beat_q == wb_last_beat) ? 2'd0 : wb_beat_q + 2'd1;
          if (wb_beat_q == wb_last_beat) begin
            wb_state_q <= WB_RIGHT;
          end
        end
        default: begin
          wb_beat_q <= wb_beat_q + 2'd1;
          if (wb_beat_q == wb_last_beat) begin
            wb_state_q <= WB_HEADER;
          end
        end
      endcase
    end
  end

  // Gate the writeback clock
  // The staging registers, the left column store and the merge half change only while a
  // writeback beat waits or a packet is in progress, so they stop in idle. The enable comes
  // straight from registers, because a write follows in the same cycle.
  logic wb_gate_enable;
  logic wclk;
  read_kind_t read_kind_q;

  assign wb_gate_enable = wb_valid | (wb_state_q != WB_HEADER) | (read_kind_q == READ_PREFETCH) | ~rst_n;

  msu_clock_gate u_gate_wb (
    .clk        (clk),
    .enable     (wb_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (wclk)
  );

  // Stage the header and every beat until the packet completes
  always_ff @(posedge wclk) begin
    if (header_pop) begin
      wb_seq_q  <= wb_data[7:0];
      wb_x_q    <= wb_data[19:11];
      wb_y_q    <= wb_data[25:23];
      wb_size_q <= wb_data[33:32];
    end
    for (int beat = 0; beat < 4; beat++) begin
      if (wb_pop && wb_state_q == WB_BOTTOM && wb_beat_q == 2'(beat)) begin
        bottom_q[beat] <= wb_data;
      end
    end
    for (int beat = 0; beat < 3; beat++) begin
      if (wb_pop && wb_state_q == WB_RIGHT && wb_beat_q == 2'(beat) && wb_beat_q != wb_last_beat) begin
        right_q[beat] <= wb_data;
      end
    end
  end

  // Keep the writeback record
  logic [7:0] record_q;
  logic       record_valid_q;
  logic       completed_q;
  logic [7:0] record_d;
  logic       record_valid_d;

  always_comb begin
    record_d       = record_q;
    record_valid_d = record_valid_q;
    if (complete) begin
      record_d       = wb_seq_q;
      record_valid_d = 1'b1;
    end else if (record_set && !completed_q) begin
      record_d       = record_value;
      record_valid_d = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_q       <= 8'd0;
      record_valid_q <= 1'b0;
      completed_q    <= 1'b0;
    end else begin
      record_q       <= record_d;
      record_valid_q <= record_valid_d;
      if (complete) begin
        completed_q <= 1'b1;
      end
    end
  end

  // Pick a right column beat, the last one straight from the skid
  function automatic logic [63:0] right_beat(input logic [1:0] beat, input logic last);
    if (last) begin
      return wb_data;
    end
    case (beat)
      2'd0:    return right_q[0];
      2'd1:    return right_q[1];
      default: return right_q[2];
    endcase
  endfunction

  // Write the left column, row groups of eight modulo 64
  logic [7:0][63:0] left_column_q;

  always_ff @(posedge wclk) begin
    for (int group = 0; group < 8; group++) begin
      logic [1:0] beat;
      beat = 2'(group) & wb_last_beat;
      if (complete && ((3'(group) ^ wb_y_q) & {1'b1, ~wb_last_beat}) == 3'd0) begin
        left_column_q[group] <= right_beat(beat, beat == wb_last_beat);
      end
    end
  end

  // Prefetch the other half of the word that an 8x8 bottom row lands in
  // The read goes out with the header, so that the two cycles after it are free for a waiting
  // block's reads. The header never pops while a drain writes.
  logic [63:0] merge_half_q;
  logic        prefetch;

  assign prefetch = header_pop & (wb_data[33:32] == 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_busy_q <= 1'b0;
    end else begin
      drain_busy_q <= complete & (wb_size_q != 2'd1);
    end
  end

  // Hand the neighbor registers over
  logic       own_q;
  logic       owner_slot_q;
  logic       own_d;
  logic       owner_slot_d;
  logic       take_owner;
  logic       drop_owner;

  assign drop_owner   = release_block;
  assign owner_slot_d = drop_owner ? ~owner_slot_q : owner_slot_q;
  assign take_owner   = drop_owner ? slot_valid[~owner_slot_q] : (~own_q & slot_valid[owner_slot_q]);
  assign own_d        = take_owner | (own_q & ~drop_owner);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_q        <= 1'b0;
      owner_slot_q <= 1'b0;
    end else begin
      own_q        <= own_d;
      owner_slot_q <= owner_slot_d;
    end
  end

  // Copy the owner's command
  // The copy keeps the slot select off the DC, substitution and load paths, and the DC masks
  // are formed here for the same reason.
  logic [11:3] owner_x;
  logic [5:3]  owner_y;
  logic [1:0]  owner_size;
  logic        owner_wait;
  logic [7:0]  owner_wait_seq;
  logic        owner_have_above;
  logic        owner_have_left;
  logic [3:0]  owner_groups;
  logic [3:0]  next_groups;
  logic [7:0]  owner_dc_use;

  always_comb begin
    case (slot_size[owner_slot_d])
      2'd0:    next_groups = 4'b0001;
      2'd1:    next_groups = 4'b0011;
      default: next_groups = 4'b1111;
    endcase
  end

  always_ff @(posedge clk) begin
    if (take_owner) begin
      owner_x           <= slot_x[owner_slot_d];
      owner_y           <= slot_y[owner_slot_d];
      owner_size        <= slot_size[owner_slot_d];
      owner_wait        <= slot_wait[owner_slot_d];
      owner_wait_seq    <= slot_wait_seq[owner_slot_d];
      owner_have_above  <= slot_have_above[owner_slot_d];
      owner_have_left   <= slot_have_left[owner_slot_d];
      owner_dc_use[3:0] <= next_groups & {4{slot_have_above[owner_slot_d]}};
      owner_dc_use[7:4] <= next_groups & {4{slot_have_left[owner_slot_d]}};
    end
  end

  always_comb begin
    case (owner_size)
      2'd0:    owner_groups = 4'b0001;
      2'd1:    owner_groups = 4'b0011;
      default: owner_groups = 4'b1111;
    endcase
  end

  // Hold whether each slot's awaited writeback is in
  // The record is compared with a block's wait_seq from the edge at which cmd takes its command
  // and at every record change after it, and the result is held until its slot empties, because
  // a record that runs 128 or more past wait_seq reads as not reached again.
  function automatic logic reached(input logic [7:0] record, input logic [7:0] awaited);
    return 8'(record - awaited) < 8'd128;
  endfunction

  // Follow the command beats in the input stage of cmd
  // A block command may wait there for a slot, at the head and in the skid entry behind it. Each
  // beat's flag starts at the edge at which cmd takes it and follows the beat as the skid moves
  // it. The head's flag of the cycle in which the decoder takes a block command goes into its slot.
  logic cmd_head_free;
  logic cmd_head_reached;
  logic cmd_head_reached_q;
  logic cmd_held_reached;
  logic cmd_held_reached_q;
  logic cmd_taken_reached_q;

  assign cmd_head_free    = ~cmd_beat_valid | cmd_beat_ready;
  assign cmd_head_reached = cmd_head_reached_q | (record_valid_d & reached(record_d, cmd_beat_seq));
  assign cmd_held_reached = cmd_held_reached_q | (record_valid_d & reached(record_d, cmd_held_seq));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_head_reached_q  <= 1'b0;
      cmd_held_reached_q  <= 1'b0;
      cmd_taken_reached_q <= 1'b0;
    end else begin
      cmd_head_reached_q  <= cmd_head_free ? (cmd_held_valid & cmd_held_reached) : cmd_head_reached;
      cmd_held_reached_q  <= ~cmd_head_free & cmd_held_valid & cmd_held_reached;
      cmd_taken_reached_q <= cmd_beat_valid & cmd_head_reached;
    end
  end

  logic [1:0] slot_seen_q;
  logic [1:0] reached_q;
  logic [1:0] reached_now;
  logic [1:0] reached_d;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      reached_now[slot] = reached_q[slot]
                        | (~slot_seen_q[slot] & cmd_taken_reached_q)
                        | (record_valid_q & reached(record_q, slot_wait_seq[slot]));
      reached_d[slot]   = slot_valid[slot]
                        & (reached_now[slot] | (record_valid_d & reached(record_d, slot_wait_seq[slot])));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen_q <= 2'b00;
      reached_q   <= 2'b00;
    end else begin
      slot_seen_q <= slot_valid;
      reached_q   <= reached_d;
    end
  end

  // Order the reads after the writebacks
  // A waiting block reads once every writeback before the awaited one is complete, which is known
  // from the record or from the awaited writeback being the one in progress. The drain of the
  // writeback before it takes the RAM port first, so its reads see it. A block that does not wait
  // reads once no writeback is completing or draining.
  logic [1:0] order_ok;
  logic       drained;

  assign drained = ~complete & ~drain_busy_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      order_ok[slot] = slot_wait[slot]
                     ? (reached_now[slot]
                        | (record_valid_q & (record_q == slot_wait_seq[slot] - 8'd1))
                        | ((wb_state_q != WB_HEADER) & (wb_seq_q == slot_wait_seq[slot])))
                     : drained;
    end
  end

  // Forward the awaited writeback straight into the neighbor registers
  logic forward;

  assign forward      = complete & own_q & owner_wait & (wb_seq_q == owner_wait_seq);
  assign loop_forward = forward;

  // Retire the slot that leaves the lanes
  // It stays valid until its buffers are read, and must not be read for again.
  logic [1:0] retired_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retired_q <= 2'b00;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        retired_q[slot] <= (retired_q[slot] & slot_valid[slot]) | (drop_owner & (owner_slot_q == 1'(slot)));
      end
    end
  end

  // Drop the reads of a waiting slot whose writeback completes before it owns the registers
  // Its forward went to the RAM instead, so the slot reads again once the drain is in.
  logic [1:0] kill;
  logic [1:0] kill_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      kill[slot] = complete & slot_wait[slot] & (wb_seq_q == slot_wait_seq[slot])
                 & ~(own_q & (owner_slot_q == 1'(slot)));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kill_q <= 2'b00;
    end else begin
      kill_q <= kill;
    end
  end

  // Load the owner's left neighbors
  logic load_started_q;
  logic load_go;

  assign load_go = own_q & ~load_started_q & order_ok[owner_slot_q];

  // Pick the next above line read
  // The owner reads first. The block after it reads while it waits, so that its neighbors are in
  // when it takes the registers, whatever the writebacks do to the RAM port by then.
  logic [1:0][1:0] word_done_q;
  logic [1:0][1:0] word_done_d;
  logic [1:0][1:0] word_need;
  logic            owner_read;
  logic            next_read;
  logic            read_slot;
  logic            read_word;
  logic            read_valid_q;
  logic            read_slot_q;
  logic            read_word_q;
  logic            read_upper_q;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      word_need[slot][0] = ~word_done_q[slot][0]
                         & ~(read_valid_q & (read_slot_q == 1'(slot)) & ~read_word_q);
      word_need[slot][1] = (slot_size[slot] == 2'd2) & ~word_done_q[slot][1]
                         & ~(read_valid_q & (read_slot_q == 1'(slot)) & read_word_q);
    end
  end

  assign owner_read = own_q & ~drop_owner & order_ok[owner_slot_q] & (word_need[owner_slot_q] != 2'b00);
  assign next_read  = own_q & slot_valid[~owner_slot_q] & ~retired_q[~owner_slot_q] & order_ok[~owner_slot_q]
                    & (word_need[~owner_slot_q] != 2'b00);
  assign read_slot  = owner_read ? owner_slot_q : ~owner_slot_q;
  assign read_word  = ~word_need[read_slot][0];

  // Give the above line RAM to the drain first, then the prefetch, then the reads
  logic         write_first;
  logic         ram_write;
  logic         ram_read_prefetch;
  logic         ram_read_load;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  assign write_first       = complete & (wb_size_q != 2'd0);
  assign ram_write         = write_first | drain_busy_q;
  assign ram_read_prefetch = prefetch & ~ram_write;
  assign ram_read_load     = (owner_read | next_read) & ~ram_write & ~prefetch;

  always_comb begin
    ram_addr  = slot_x[read_slot][11:4] + 8'(read_word);
    ram_wdata = {bottom_q[1], bottom_q[0]};
    if (ram_write) begin
      ram_addr = wb_x_q[11:4];
    end
    if (ram_read_prefetch) begin
      ram_addr = wb_data[19:12];
    end
    if (drain_busy_q && wb_size_q == 2'd2) begin
      ram_addr  = wb_x_q[11:4] + 8'd1;
      ram_wdata = {bottom_q[3], bottom_q[2]};
    end
    if (drain_busy_q && wb_size_q == 2'd0) begin
      ram_wdata = wb_x_q[3] ? {bottom_q[0], merge_half_q} : {merge_half_q, bottom_q[0]};
    end
  end

  msu_sram_256x128 u_above (
    .clk  (clk),
    .ce   (ram_write | ram_read_prefetch | ram_read_load),
    .we   (ram_write),
    .addr (ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_kind_q    <= READ_NONE;
      read_valid_q   <= 1'b0;
      load_started_q <= 1'b0;
    end else begin
      read_kind_q  <= READ_NONE;
      read_valid_q <= ram_read_load;
      if (ram_read_prefetch) begin
        read_kind_q <= READ_PREFETCH;
      end
      if (ram_read_load) begin
        read_kind_q <= read_word ? READ_WORD1 : READ_WORD0;
      end
      if (load_go) begin
        load_started_q <= 1'b1;
      end
      if (drop_owner) begin
        load_started_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ram_read_load) begin
      read_slot_q  <= read_slot;
      read_word_q  <= read_word;
      read_upper_q <= (slot_size[read_slot] == 2'd0) & slot_x[read_slot][3];
    end
  end

  always_ff @(posedge wclk) begin
    if (read_kind_q == READ_PREFETCH) begin
      merge_half_q <= wb_x_q[3] ? ram_rdata[63:0] : ram_rdata[127:64];
    end
  end

  // Track the words read for each slot
  logic read_lands;

  assign read_lands = read_valid_q & ~kill_q[read_slot_q];

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      word_done_d[slot] = word_done_q[slot];
      if (read_lands && read_slot_q == 1'(slot)) begin
        word_done_d[slot][read_word_q] = 1'b1;
      end
      if (kill[slot] || !slot_valid[slot] || (drop_owner && owner_slot_q == 1'(slot))) begin
        word_done_d[slot] = 2'b00;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_done_q <= '0;
    end else begin
      word_done_q <= word_done_d;
    end
  end

  // Track the owner's groups of eight neighbors, above in bits 3:0 and left in bits 7:4
  logic [7:0] group_done_q;
  logic [7:0] group_final_q;
  logic [7:0] group_done_d;
  logic [7:0] group_final_d;
  logic [7:0] cover_q;
  logic [1:0] owner_words_d;

  assign owner_words_d = word_done_d[owner_slot_q];

  always_comb begin
    group_done_d  = group_done_q;
    group_final_d = group_final_q;
    if (load_go) begin
      group_done_d[7:4] = 4'b1111;
    end
    if (forward) begin
      group_done_d  = group_done_d | cover_q;
      group_final_d = group_final_q | cover_q;
    end
    if (drop_owner || !own_q) begin
      group_done_d  = 8'd0;
      group_final_d = 8'd0;
    end
    group_done_d[3:0] = group_final_d[3:0]
                      | ({{2{owner_words_d[1]}}, {2{owner_words_d[0]}}} & {4{own_q & ~drop_owner}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_done_q  <= 8'd0;
      group_final_q <= 8'd0;
    end else begin
      group_done_q  <= group_done_d;
      group_final_q <= group_final_d;
    end
  end

  // Report ready once every group is in and the awaited writeback is complete
  logic [1:0] settle_q;
  logic [1:0] settle_d;

  assign ready_next = own_q & ~drop_owner
                    & ((group_done_d | ~{owner_groups, owner_groups}) == 8'hff)
                    & (~owner_wait | reached_d[owner_slot_q]);
  assign settle_d   = !ready_next ? 2'd0 : (settle_q == 2'd3) ? 2'd3 : settle_q + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_q <= 2'd0;
    end else begin
      settle_q <= settle_d;
    end
  end

  // Gate the neighbor clock
  // The gate stays open while a block loads or waits, for the two cycles that the DC sum
  // takes to settle, while a writeback is in progress so that its cover stays current, and in
  // the cycle after each read so that the word lands.
  logic enable_q;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= (own_d & (settle_d != 2'd3)) | wb_pending | (wb_state_q != WB_HEADER) | ram_read_load;
    end
  end

  assign gate_enable = enable_q | ~rst_n;

  msu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // Find the owner's groups that the writeback in progress covers
  // Beat b of an edge carries column or row group (start / 8 + b), so a group is covered when
  // it matches the writeback's start above the beat bits, and its beat is in the low bits.
  // These registers follow the next owner, so that they are right in the owner's first cycle.
  logic [3:0][1:0] above_select_q;
  logic [3:0][1:0] left_select_q;
  logic [3:0]      left_from_port_q;
  logic [11:3]     next_x;
  logic [5:3]      next_y;

  assign next_x = slot_x[owner_slot_d];
  assign next_y = slot_y[owner_slot_d];

  always_ff @(posedge gclk) begin
    for (int group = 0; group < 4; group++) begin
      logic [8:0] column_group;
      logic [2:0] row_group;
      column_group             = next_x + 9'(group);
      row_group                = next_y + 3'(group);
      cover_q[group]          <= ((column_group ^ wb_x_q) & {7'h7f, ~wb_last_beat}) == 9'd0;
      cover_q[4 + group]      <= ((row_group ^ wb_y_q) & {1'b1, ~wb_last_beat}) == 3'd0;
      above_select_q[group]   <= column_group[1:0] & wb_last_beat;
      left_select_q[group]    <= row_group[1:0] & wb_last_beat;
      left_from_port_q[group] <= (row_group[1:0] & wb_last_beat) == wb_last_beat;
    end
  end

  // Load or forward the above neighbors of each slot
  // Each slot has its own above registers, so the block after the owner loads while the owner
  // is still in the lanes. An 8x8 block at an odd multiple of 8 takes the upper half of its word.
  logic [1:0][3:0][63:0] above_slot_q;
  logic [3:0][63:0]      above_q;
  logic [3:0][63:0]      left_q;

  always_ff @(posedge gclk) begin
    for (int slot = 0; slot < 2; slot++) begin
      for (int group = 0; group < 4; group++) begin
        logic owned;
        logic arrives;
        owned   = own_q & (owner_slot_q == 1'(slot));
        arrives = read_lands & (read_slot_q == 1'(slot)) & (read_word_q == 1'(group / 2));
        if (forward && owned && cover_q[group]) begin
          above_slot_q[slot][group] <= bottom_q[above_select_q[group]];
        end else if (arrives && !(owned && group_final_q[group])) begin
          above_slot_q[slot][group] <= (group % 2 == 1 || read_upper_q) ? ram_rdata[127:64] : ram_rdata[63:0];
        end
      end
    end
  end

  assign above_q = above_slot_q[owner_slot_q];

  // Load or forward the left neighbors
  // The block's row groups are aligned to its size, so group g adds g to the low bits only.
  always_ff @(posedge gclk) begin
    for (int group = 0; group < 4; group++) begin
      if (forward && cover_q[4 + group]) begin
        left_q[group] <= right_beat(left_select_q[group], left_from_port_q[group]);
      end else if (load_go && !group_final_q[4 + group]) begin
        left_q[group] <= left_column_q[owner_y | 3'(group)];
      end
    end
  end

  // Substitute unavailable edges
  always_comb begin
    for (int pixel = 0; pixel < 32; pixel++) begin
      if (owner_have_above) begin
        above[8 * pixel +: 8] = above_q[pixel / 8][8 * (pixel % 8) +: 8];
      end else if (owner_have_left) begin
        above[8 * pixel +: 8] = left_q[0][7:0];
      end else begin
        above[8 * pixel +: 8] = 8'd127;
      end
      if (owner_have_left) begin
        left[8 * pixel +: 8] = left_q[pixel / 8][8 * (pixel % 8) +: 8];
      end else if (owner_have_above) begin
        left[8 * pixel +: 8] = above_q[0][7:0];
      end else begin
        left[8 * pixel +: 8] = 8'd129;
      end
    end
  end

  // Sum the available edges for DC, eight groups of eight
  // The rounding is registered with the partial sums so that both stages follow one owner.
  logic [7:0][10:0] dc_part_q;
  logic [6:0]       dc_round_q;
  logic [2:0]       dc_shift_q;
  logic             dc_flat_q;

  always_ff @(posedge gclk) begin
    for (int group = 0; group < 8; group++) begin
      logic [7:0][7:0] pixels;
      logic [3:0][8:0] pairs;
      pixels = ((group < 4) ? above_q[group % 4] : left_q[group % 4]) & {64{owner_dc_use[group]}};
      for (int pair = 0; pair < 4; pair++) begin
        pairs[pair] = 9'(pixels[2 * pair]) + 9'(pixels[2 * pair + 1]);
      end
      dc_part_q[group] <= (11'(pairs[0]) + 11'(pairs[1])) + (11'(pairs[2]) + 11'(pairs[3]));
    end
  end

  always_ff @(posedge gclk) begin
    dc_flat_q <= ~owner_have_above & ~owner_have_left;
    if (owner_have_above && owner_have_left) begin
      dc_round_q <= 7'd8 << owner_size;
      dc_shift_q <= 3'd4 + 3'(owner_size);
    end else begin
      dc_round_q <= 7'd4 << owner_size;
      dc_shift_q <= 3'd3 + 3'(owner_size);
    end
  end

  // Round and scale the DC sum
  logic [13:0] dc_total;
  logic [7:0]  dc_value_q;

  always_comb begin
    dc_total = ((14'(dc_part_q[0]) + 14'(dc_part_q[1])) + (14'(dc_part_q[2]) + 14'(dc_part_q[3])))
             + ((14'(dc_part_q[4]) + 14'(dc_part_q[5])) + (14'(dc_part_q[6]) + 14'(dc_part_q[7])))
             + 14'(dc_round_q);
  end

  always_ff @(posedge gclk) begin
    if (dc_flat_q) begin
      dc_value_q <= 8'd128;
    end else begin
      dc_value_q <= 8'(dc_total >> dc_shift_q);
    end
  end

  assign dc_value = dc_value_q;

  // Check the RAM port
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(ram_write && prefetch))
    else $error("msu_neighbor: prefetch collides with a drain write");

endmodule
