// Command packet decoder

module msu_decoder (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cmd_valid,
  output logic              cmd_ready,
  input  logic [63:0]       cmd_data,
  input  logic              cmd_pending,
  input  logic              res_fire,
  input  logic              block_done,
  input  logic              block_done_slot,
  output logic [1:0]        slot_valid,
  output logic [1:0][15:0]  slot_tag,
  output logic [1:0][11:3]  slot_x,
  output logic [1:0][5:3]   slot_y,
  output logic [1:0][7:0]   slot_wait_seq,
  output logic [1:0]        slot_wait,
  output logic [1:0]        slot_have_left,
  output logic [1:0]        slot_have_above,
  output logic [1:0][1:0]   slot_size,
  output logic [1:0][15:0]  slot_lambda,
  output logic [1:0][239:0] slot_rates,
  output logic              record_set,
  output logic [7:0]        record_value,
  output logic              mask_wr_valid,
  output logic [9:0]        mask_wr_addr,
  output logic [223:0]      mask_wr_data
);

  localparam logic [3:0] TYPE_BLOCK  = 4'd1;
  localparam logic [3:0] TYPE_LAMBDA = 4'd2;
  localparam logic [3:0] TYPE_RATES  = 4'd3;
  localparam logic [3:0] TYPE_MASK   = 4'd4;
  localparam logic [3:0] TYPE_RECORD = 4'd5;

  typedef enum logic [1:0] {
    STATE_HEADER,
    STATE_RATES,
    STATE_MASK
  } state_t;

  state_t      state_q;
  logic [1:0]  beat_q;
  logic [1:0]  rate_size_q;
  logic [9:0]  mask_address_q;
  logic [9:0]  mask_words_q;
  logic        command_pointer_q;
  logic [3:0]  outstanding_q;
  logic        result_second_q;
  logic [3:0]  packet_type;
  logic        take_block;
  logic        record_delivered;
  logic        pop;
  logic        last_mask_beat;

  assign packet_type = cmd_data[63:60];

  // Hold a block command while its slot still holds the block two back
  assign take_block = (state_q == STATE_HEADER) & (packet_type == TYPE_BLOCK)
                    & (cmd_data[52:51] != 2'd3) & ~slot_valid[command_pointer_q];

  // Hold mask data until every earlier block has delivered its record
  always_comb begin
    case (state_q)
      STATE_HEADER: cmd_ready = (packet_type != TYPE_BLOCK) | (cmd_data[52:51] == 2'd3) | take_block;
      STATE_RATES:  cmd_ready = 1'b1;
      default:      cmd_ready = (outstanding_q == 4'd0);
    endcase
  end

  assign pop            = cmd_valid & cmd_ready;
  assign last_mask_beat = (state_q == STATE_MASK) & (beat_q == 2'd3);

  // Track the packet
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q        <= STATE_HEADER;
      beat_q         <= 2'd0;
      rate_size_q    <= 2'd0;
      mask_address_q <= 10'd0;
      mask_words_q   <= 10'd0;
    end else if (pop) begin
      case (state_q)
        STATE_HEADER: begin
          beat_q <= 2'd0;
          if (packet_type == TYPE_RATES) begin
            state_q     <= STATE_RATES;
            rate_size_q <= cmd_data[52:51];
          end
          if (packet_type == TYPE_MASK && cmd_data[19:10] != 10'd0) begin
            state_q        <= STATE_MASK;
            mask_address_q <= cmd_data[9:0];
            mask_words_q   <= cmd_data[19:10];
          end
        end
        STATE_RATES: begin
          beat_q <= beat_q + 2'd1;
          if (beat_q == 2'd3) begin
            state_q <= STATE_HEADER;
          end
        end
        default: begin
          beat_q <= beat_q + 2'd1;
          if (beat_q == 2'd3) begin
            mask_address_q <= mask_address_q + 10'd1;
            mask_words_q   <= mask_words_q - 10'd1;
            if (mask_words_q == 10'd1) begin
              state_q <= STATE_HEADER;
            end
          end
        end
      endcase
    end
  end

  // Fill and free the block slots
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid        <= 2'b00;
      command_pointer_q <= 1'b0;
    end else begin
      for (int slot = 0; slot < 2; slot++) begin
        if (block_done && block_done_slot == 1'(slot)) begin
          slot_valid[slot] <= 1'b0;
        end
      end
      if (pop && take_block) begin
        slot_valid[command_pointer_q] <= 1'b1;
        command_pointer_q             <= ~command_pointer_q;
      end
    end
  end

  // Count blocks whose record has not left
  assign record_delivered = res_fire & result_second_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q   <= 4'd0;
      result_second_q <= 1'b0;
    end else begin
      if (res_fire) begin
        result_second_q <= ~result_second_q;
      end
      if (pop && take_block && !record_delivered) begin
        outstanding_q <= outstanding_q + 4'd1;
      end else if (record_delivered && !(pop && take_block)) begin
        outstanding_q <= outstanding_q - 4'd1;
      end
    end
  end

  // Strobe the record and the mask write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_set    <= 1'b0;
      mask_wr_valid <= 1'b0;
    end else begin
      record_set    <= pop & (state_q == STATE_HEADER) & (packet_type == TYPE_RECORD);
      mask_wr_valid <= pop & last_mask_beat;
    end
  end

  // Gate the configuration clock
  logic enable_q;
  logic gate_enable;
  logic gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= cmd_pending;
    end
  end

  assign gate_enable = enable_q | ~rst_n;

  msu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // Store lambda and the rate table
  logic [15:0]            lambda_q;
  logic [2:0][19:0][11:0] rate_table_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lambda_q     <= 16'd0;
      rate_table_q <= '0;
    end else if (pop) begin
      if (state_q == STATE_HEADER && packet_type == TYPE_LAMBDA) begin
        lambda_q <= cmd_data[15:0];
      end
      if (state_q == STATE_RATES && rate_size_q != 2'd3) begin
        for (int rate = 0; rate < 20; rate++) begin
          if (rate / 5 == int'(beat_q)) begin
            rate_table_q[rate_size_q][rate] <= cmd_data[12 * (rate % 5) +: 12];
          end
        end
      end
    end
  end

  // Bind the block and its configuration to the slot
  always_ff @(posedge gclk) begin
    if (pop && take_block) begin
      slot_tag[command_pointer_q]        <= cmd_data[15:0];
      slot_x[command_pointer_q]          <= cmd_data[27:19];
      slot_y[command_pointer_q]          <= cmd_data[33:31];
      slot_wait_seq[command_pointer_q]   <= cmd_data[47:40];
      slot_wait[command_pointer_q]       <= cmd_data[48];
      slot_have_left[command_pointer_q]  <= cmd_data[49];
      slot_have_above[command_pointer_q] <= cmd_data[50];
      slot_size[command_pointer_q]       <= cmd_data[52:51];
      slot_lambda[command_pointer_q]     <= lambda_q;
      slot_rates[command_pointer_q]      <= cmd_data[52] ? rate_table_q[2] : rate_table_q[cmd_data[51]];
    end
  end

  // Capture the record value
  always_ff @(posedge gclk) begin
    if (pop && state_q == STATE_HEADER && packet_type == TYPE_RECORD) begin
      record_value <= cmd_data[7:0];
    end
  end

  // Assemble the mask word, slot b from beat b
  // The word is written from the slot registers in the cycle after its last beat, and a beat
  // taken in that cycle lands in slot 0 only at the end of the write.
  logic [3:0][55:0] mask_slot_q;

  always_ff @(posedge gclk) begin
    if (pop && state_q == STATE_MASK) begin
      mask_slot_q[beat_q] <= cmd_data[55:0];
    end
    if (pop && last_mask_beat) begin
      mask_wr_addr <= mask_address_q;
    end
  end

  assign mask_wr_data = mask_slot_q;

endmodule
