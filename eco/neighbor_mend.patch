--- a/rtl/currant_msu.sv
+++ b/rtl/currant_msu.sv
@@ -43,6 +43,8 @@
   logic        cmd_beat_ready;
   logic [63:0] cmd_beat;
   logic        cmd_pending;
+  logic        cmd_held_valid;
+  logic [63:0] cmd_held;
   logic        src_take;
   logic        src_allow;
   logic        inter_take;
@@ -70,7 +72,9 @@
     .out_ready(cmd_beat_ready),
     .out_data (cmd_beat),
     .pending  (cmd_pending),
-    .port_take()
+    .port_take(),
+    .held_valid(cmd_held_valid),
+    .held_data(cmd_held)
   );
 
   /* verilator lint_off PINCONNECTEMPTY */
@@ -86,7 +90,9 @@
     .out_ready(src_beat_ready),
     .out_data (src_beat),
     .pending  (),
-    .port_take(src_take)
+    .port_take(src_take),
+    .held_valid(),
+    .held_data()
   );
 
   msu_skid u_inter_skid (
@@ -101,7 +107,9 @@
     .out_ready(inter_beat_ready),
     .out_data (inter_beat),
     .pending  (),
-    .port_take(inter_take)
+    .port_take(inter_take),
+    .held_valid(),
+    .held_data()
   );
   /* verilator lint_on PINCONNECTEMPTY */
 
@@ -117,7 +125,9 @@
     .out_ready(wb_beat_ready),
     .out_data (wb_beat),
     .pending  (wb_pending),
-    .port_take()
+    .port_take(),
+    .held_valid(),
+    .held_data()
   );
 
   // Decode command packets
@@ -293,6 +303,11 @@
     .wb_pending     (wb_pending),
     .record_set     (record_set),
     .record_value   (record_value),
+    .cmd_beat_valid (cmd_beat_valid),
+    .cmd_beat_ready (cmd_beat_ready),
+    .cmd_beat_seq   (cmd_beat[47:40]),
+    .cmd_held_valid (cmd_held_valid),
+    .cmd_held_seq   (cmd_held[47:40]),
     .slot_valid     (slot_valid),
     .slot_x         (slot_x),
     .slot_y         (slot_y),
--- a/rtl/msu_neighbor.sv
+++ b/rtl/msu_neighbor.sv
@@ -10,6 +10,11 @@
   input  logic             wb_pending,
   input  logic             record_set,
   input  logic [7:0]       record_value,
+  input  logic             cmd_beat_valid,
+  input  logic             cmd_beat_ready,
+  input  logic [7:0]       cmd_beat_seq,
+  input  logic             cmd_held_valid,
+  input  logic [7:0]       cmd_held_seq,
   input  logic [1:0]       slot_valid,
   input  logic [1:0][11:3] slot_x,
   input  logic [1:0][5:3]  slot_y,
@@ -101,10 +106,8 @@
   logic wb_gate_enable;
   logic wclk;
   read_kind_t read_kind_q;
-  logic       prefetch_q;
 
-  assign wb_gate_enable = wb_valid | (wb_state_q != WB_HEADER) | prefetch_q | (read_kind_q == READ_PREFETCH)
-                        | ~rst_n;
+  assign wb_gate_enable = wb_valid | (wb_state_q != WB_HEADER) | (read_kind_q == READ_PREFETCH) | ~rst_n;
 
   msu_clock_gate u_gate_wb (
     .clk        (clk),
@@ -192,14 +195,17 @@
   end
 
   // Prefetch the other half of the word that an 8x8 bottom row lands in
+  // The read goes out with the header, so that the two cycles after it are free for a waiting
+  // block's reads. The header never pops while a drain writes.
   logic [63:0] merge_half_q;
+  logic        prefetch;
+
+  assign prefetch = header_pop & (wb_data[33:32] == 2'd0);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      prefetch_q   <= 1'b0;
       drain_busy_q <= 1'b0;
     end else begin
-      prefetch_q   <= header_pop & (wb_data[33:32] == 2'd0);
       drain_busy_q <= complete & (wb_size_q != 2'd1);
     end
   end
@@ -271,21 +277,85 @@
     endcase
   end
 
-  // Order the reads after the writebacks
-  // Reads may start once every writeback before the awaited one is in the stores, which is
-  // known from the record or from the awaited writeback being the one in progress.
+  // Hold whether each slot's awaited writeback is in
+  // The record is compared with a block's wait_seq from the edge at which cmd takes its command
+  // and at every record change after it, and the result is held until its slot empties, because
+  // a record that runs 128 or more past wait_seq reads as not reached again.
   function automatic logic reached(input logic [7:0] record, input logic [7:0] awaited);
     return 8'(record - awaited) < 8'd128;
   endfunction
 
-  logic order_ok;
-  logic drained;
+  // Follow the command beats in the input stage of cmd
+  // A block command may wait there for a slot, at the head and in the skid entry behind it. Each
+  // beat's flag starts at the edge at which cmd takes it and follows the beat as the skid moves
+  // it. The head's flag of the cycle in which the decoder takes a block command goes into its slot.
+  logic cmd_head_free;
+  logic cmd_head_reached;
+  logic cmd_head_reached_q;
+  logic cmd_held_reached;
+  logic cmd_held_reached_q;
+  logic cmd_taken_reached_q;
+
+  assign cmd_head_free    = ~cmd_beat_valid | cmd_beat_ready;
+  assign cmd_head_reached = cmd_head_reached_q | (record_valid_d & reached(record_d, cmd_beat_seq));
+  assign cmd_held_reached = cmd_held_reached_q | (record_valid_d & reached(record_d, cmd_held_seq));
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cmd_head_reached_q  <= 1'b0;
+      cmd_held_reached_q  <= 1'b0;
+      cmd_taken_reached_q <= 1'b0;
+    end else begin
+      cmd_head_reached_q  <= cmd_head_free ? (cmd_held_valid & cmd_held_reached) : cmd_head_reached;
+      cmd_held_reached_q  <= ~cmd_head_free & cmd_held_valid & cmd_held_reached;
+      cmd_taken_reached_q <= cmd_beat_valid & cmd_head_reached;
+    end
+  end
 
-  assign drained  = ~complete & ~drain_busy_q;
-  assign order_ok = ~owner_wait
-                  | (record_valid_q & reached(record_q, owner_wait_seq))
-                  | (record_valid_q & (record_q == owner_wait_seq - 8'd1))
-                  | ((wb_state_q != WB_HEADER) & (wb_seq_q == owner_wait_seq));
+  logic [1:0] slot_seen_q;
+  logic [1:0] reached_q;
+  logic [1:0] reached_now;
+  logic [1:0] reached_d;
+
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      reached_now[slot] = reached_q[slot]
+                        | (~slot_seen_q[slot] & cmd_taken_reached_q)
+                        | (record_valid_q & reached(record_q, slot_wait_seq[slot]));
+      reached_d[slot]   = slot_valid[slot]
+                        & (reached_now[slot] | (record_valid_d & reached(record_d, slot_wait_seq[slot])));
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slot_seen_q <= 2'b00;
+      reached_q   <= 2'b00;
+    end else begin
+      slot_seen_q <= slot_valid;
+      reached_q   <= reached_d;
+    end
+  end
+
+  // Order the reads after the writebacks
+  // A waiting block reads once every writeback before the awaited one is complete, which is known
+  // from the record or from the awaited writeback being the one in progress. The drain of the
+  // writeback before it takes the RAM port first, so its reads see it. A block that does not wait
+  // reads once no writeback is completing or draining.
+  logic [1:0] order_ok;
+  logic       drained;
+
+  assign drained = ~complete & ~drain_busy_q;
+
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      order_ok[slot] = slot_wait[slot]
+                     ? (reached_now[slot]
+                        | (record_valid_q & (record_q == slot_wait_seq[slot] - 8'd1))
+                        | ((wb_state_q != WB_HEADER) & (wb_seq_q == slot_wait_seq[slot])))
+                     : drained;
+    end
+  end
 
   // Forward the awaited writeback straight into the neighbor registers
   logic forward;
@@ -293,15 +363,77 @@
   assign forward      = complete & own_q & owner_wait & (wb_seq_q == owner_wait_seq);
   assign loop_forward = forward;
 
-  // Load the resident neighbors
-  logic       load_started_q;
-  logic [1:0] load_reads_q;
-  logic       load_word_q;
-  logic       load_go;
+  // Retire the slot that leaves the lanes
+  // It stays valid until its buffers are read, and must not be read for again.
+  logic [1:0] retired_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      retired_q <= 2'b00;
+    end else begin
+      for (int slot = 0; slot < 2; slot++) begin
+        retired_q[slot] <= (retired_q[slot] & slot_valid[slot]) | (drop_owner & (owner_slot_q == 1'(slot)));
+      end
+    end
+  end
+
+  // Drop the reads of a waiting slot whose writeback completes before it owns the registers
+  // Its forward went to the RAM instead, so the slot reads again once the drain is in.
+  logic [1:0] kill;
+  logic [1:0] kill_q;
 
-  assign load_go = own_q & ~load_started_q & drained & order_ok;
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      kill[slot] = complete & slot_wait[slot] & (wb_seq_q == slot_wait_seq[slot])
+                 & ~(own_q & (owner_slot_q == 1'(slot)));
+    end
+  end
 
-  // Give the above line RAM to the drain first, then the prefetch, then the owner's reads
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      kill_q <= 2'b00;
+    end else begin
+      kill_q <= kill;
+    end
+  end
+
+  // Load the owner's left neighbors
+  logic load_started_q;
+  logic load_go;
+
+  assign load_go = own_q & ~load_started_q & order_ok[owner_slot_q];
+
+  // Pick the next above line read
+  // The owner reads first. The block after it reads while it waits, so that its neighbors are in
+  // when it takes the registers, whatever the writebacks do to the RAM port by then.
+  logic [1:0][1:0] word_done_q;
+  logic [1:0][1:0] word_done_d;
+  logic [1:0][1:0] word_need;
+  logic            owner_read;
+  logic            next_read;
+  logic            read_slot;
+  logic            read_word;
+  logic            read_valid_q;
+  logic            read_slot_q;
+  logic            read_word_q;
+  logic            read_upper_q;
+
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      word_need[slot][0] = ~word_done_q[slot][0]
+                         & ~(read_valid_q & (read_slot_q == 1'(slot)) & ~read_word_q);
+      word_need[slot][1] = (slot_size[slot] == 2'd2) & ~word_done_q[slot][1]
+                         & ~(read_valid_q & (read_slot_q == 1'(slot)) & read_word_q);
+    end
+  end
+
+  assign owner_read = own_q & ~drop_owner & order_ok[owner_slot_q] & (word_need[owner_slot_q] != 2'b00);
+  assign next_read  = own_q & slot_valid[~owner_slot_q] & ~retired_q[~owner_slot_q] & order_ok[~owner_slot_q]
+                    & (word_need[~owner_slot_q] != 2'b00);
+  assign read_slot  = owner_read ? owner_slot_q : ~owner_slot_q;
+  assign read_word  = ~word_need[read_slot][0];
+
+  // Give the above line RAM to the drain first, then the prefetch, then the reads
   logic         write_first;
   logic         ram_write;
   logic         ram_read_prefetch;
@@ -312,15 +444,18 @@
 
   assign write_first       = complete & (wb_size_q != 2'd0);
   assign ram_write         = write_first | drain_busy_q;
-  assign ram_read_prefetch = prefetch_q & ~ram_write;
-  assign ram_read_load     = (load_reads_q != 2'd0) & ~ram_write & ~prefetch_q;
+  assign ram_read_prefetch = prefetch & ~ram_write;
+  assign ram_read_load     = (owner_read | next_read) & ~ram_write & ~prefetch;
 
   always_comb begin
-    ram_addr  = owner_x[11:4] + 8'(load_word_q);
+    ram_addr  = slot_x[read_slot][11:4] + 8'(read_word);
     ram_wdata = {bottom_q[1], bottom_q[0]};
-    if (ram_write || ram_read_prefetch) begin
+    if (ram_write) begin
       ram_addr = wb_x_q[11:4];
     end
+    if (ram_read_prefetch) begin
+      ram_addr = wb_data[19:12];
+    end
     if (drain_busy_q && wb_size_q == 2'd2) begin
       ram_addr  = wb_x_q[11:4] + 8'd1;
       ram_wdata = {bottom_q[3], bottom_q[2]};
@@ -342,53 +477,78 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       read_kind_q    <= READ_NONE;
+      read_valid_q   <= 1'b0;
       load_started_q <= 1'b0;
-      load_reads_q   <= 2'd0;
-      load_word_q    <= 1'b0;
     end else begin
-      read_kind_q <= READ_NONE;
+      read_kind_q  <= READ_NONE;
+      read_valid_q <= ram_read_load;
       if (ram_read_prefetch) begin
         read_kind_q <= READ_PREFETCH;
       end
       if (ram_read_load) begin
-        read_kind_q  <= load_word_q ? READ_WORD1 : READ_WORD0;
-        load_reads_q <= load_reads_q - 2'd1;
-        load_word_q  <= 1'b1;
+        read_kind_q <= read_word ? READ_WORD1 : READ_WORD0;
       end
       if (load_go) begin
         load_started_q <= 1'b1;
-        load_reads_q   <= (owner_size == 2'd2) ? 2'd2 : 2'd1;
-        load_word_q    <= 1'b0;
       end
       if (drop_owner) begin
         load_started_q <= 1'b0;
-        load_reads_q   <= 2'd0;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (ram_read_load) begin
+      read_slot_q  <= read_slot;
+      read_word_q  <= read_word;
+      read_upper_q <= (slot_size[read_slot] == 2'd0) & slot_x[read_slot][3];
+    end
+  end
+
   always_ff @(posedge wclk) begin
     if (read_kind_q == READ_PREFETCH) begin
       merge_half_q <= wb_x_q[3] ? ram_rdata[63:0] : ram_rdata[127:64];
     end
   end
 
-  // Track groups of eight neighbors, above in bits 3:0 and left in bits 7:4
+  // Track the words read for each slot
+  logic read_lands;
+
+  assign read_lands = read_valid_q & ~kill_q[read_slot_q];
+
+  always_comb begin
+    for (int slot = 0; slot < 2; slot++) begin
+      word_done_d[slot] = word_done_q[slot];
+      if (read_lands && read_slot_q == 1'(slot)) begin
+        word_done_d[slot][read_word_q] = 1'b1;
+      end
+      if (kill[slot] || !slot_valid[slot] || (drop_owner && owner_slot_q == 1'(slot))) begin
+        word_done_d[slot] = 2'b00;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      word_done_q <= '0;
+    end else begin
+      word_done_q <= word_done_d;
+    end
+  end
+
+  // Track the owner's groups of eight neighbors, above in bits 3:0 and left in bits 7:4
   logic [7:0] group_done_q;
   logic [7:0] group_final_q;
   logic [7:0] group_done_d;
   logic [7:0] group_final_d;
   logic [7:0] cover_q;
+  logic [1:0] owner_words_d;
+
+  assign owner_words_d = word_done_d[owner_slot_q];
 
   always_comb begin
     group_done_d  = group_done_q;
     group_final_d = group_final_q;
-    if (read_kind_q == READ_WORD0) begin
-      group_done_d[1:0] = 2'b11;
-    end
-    if (read_kind_q == READ_WORD1) begin
-      group_done_d[3:2] = 2'b11;
-    end
     if (load_go) begin
       group_done_d[7:4] = 4'b1111;
     end
@@ -400,6 +560,8 @@
       group_done_d  = 8'd0;
       group_final_d = 8'd0;
     end
+    group_done_d[3:0] = group_final_d[3:0]
+                      | ({{2{owner_words_d[1]}}, {2{owner_words_d[0]}}} & {4{own_q & ~drop_owner}});
   end
 
   always_ff @(posedge clk) begin
@@ -418,7 +580,7 @@
 
   assign ready_next = own_q & ~drop_owner
                     & ((group_done_d | ~{owner_groups, owner_groups}) == 8'hff)
-                    & (~owner_wait | (record_valid_d & reached(record_d, owner_wait_seq)));
+                    & (~owner_wait | reached_d[owner_slot_q]);
   assign settle_d   = !ready_next ? 2'd0 : (settle_q == 2'd3) ? 2'd3 : settle_q + 2'd1;
 
   always_ff @(posedge clk) begin
@@ -431,7 +593,8 @@
 
   // Gate the neighbor clock
   // The gate stays open while a block loads or waits, for the two cycles that the DC sum
-  // takes to settle, and while a writeback is in progress so that its cover stays current.
+  // takes to settle, while a writeback is in progress so that its cover stays current, and in
+  // the cycle after each read so that the word lands.
   logic enable_q;
   logic gate_enable;
   logic gclk;
@@ -440,7 +603,7 @@
     if (!rst_n) begin
       enable_q <= 1'b0;
     end else begin
-      enable_q <= (own_d & (settle_d != 2'd3)) | wb_pending | (wb_state_q != WB_HEADER);
+      enable_q <= (own_d & (settle_d != 2'd3)) | wb_pending | (wb_state_q != WB_HEADER) | ram_read_load;
     end
   end
 
@@ -480,25 +643,31 @@
     end
   end
 
-  // Load or forward the above neighbors
-  // An 8x8 block at an odd multiple of 8 takes the upper half of its word.
-  logic [3:0][63:0] above_q;
-  logic [3:0][63:0] left_q;
+  // Load or forward the above neighbors of each slot
+  // Each slot has its own above registers, so the block after the owner loads while the owner
+  // is still in the lanes. An 8x8 block at an odd multiple of 8 takes the upper half of its word.
+  logic [1:0][3:0][63:0] above_slot_q;
+  logic [3:0][63:0]      above_q;
+  logic [3:0][63:0]      left_q;
 
   always_ff @(posedge gclk) begin
-    for (int group = 0; group < 4; group++) begin
-      logic        arrives;
-      logic [63:0] resident;
-      arrives  = (group < 2) ? (read_kind_q == READ_WORD0) : (read_kind_q == READ_WORD1);
-      resident = (group % 2 == 1 || (owner_size == 2'd0 && owner_x[3])) ? ram_rdata[127:64] : ram_rdata[63:0];
-      if (forward && cover_q[group]) begin
-        above_q[group] <= bottom_q[above_select_q[group]];
-      end else if (arrives && !group_final_q[group]) begin
-        above_q[group] <= resident;
+    for (int slot = 0; slot < 2; slot++) begin
+      for (int group = 0; group < 4; group++) begin
+        logic owned;
+        logic arrives;
+        owned   = own_q & (owner_slot_q == 1'(slot));
+        arrives = read_lands & (read_slot_q == 1'(slot)) & (read_word_q == 1'(group / 2));
+        if (forward && owned && cover_q[group]) begin
+          above_slot_q[slot][group] <= bottom_q[above_select_q[group]];
+        end else if (arrives && !(owned && group_final_q[group])) begin
+          above_slot_q[slot][group] <= (group % 2 == 1 || read_upper_q) ? ram_rdata[127:64] : ram_rdata[63:0];
+        end
       end
     end
   end
 
+  assign above_q = above_slot_q[owner_slot_q];
+
   // Load or forward the left neighbors
   // The block's row groups are aligned to its size, so group g adds g to the low bits only.
   always_ff @(posedge gclk) begin
@@ -582,7 +751,7 @@
   assign dc_value = dc_value_q;
 
   // Check the RAM port
-  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(ram_write && prefetch_q))
+  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(ram_write && prefetch))
     else $error("msu_neighbor: prefetch collides with a drain write");
 
 endmodule
--- a/rtl/msu_skid.sv
+++ b/rtl/msu_skid.sv
@@ -14,7 +14,9 @@
   input  logic             out_ready,
   output logic [WIDTH-1:0] out_data,
   output logic             pending,
-  output logic             port_take
+  output logic             port_take,
+  output logic             held_valid,
+  output logic [WIDTH-1:0] held_data
 );
 
   logic             main_valid_q;
@@ -77,4 +79,8 @@
   assign pending   = main_valid_q | take;
   assign port_take = take;
 
+  // Show the beat in the skid entry, which is next behind the one at the output
+  assign held_valid = skid_valid_q;
+  assign held_data  = skid_data_q;
+
 endmodule
