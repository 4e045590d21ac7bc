// Intra predictor

module msu_predictor (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            row_valid,
  input  logic            row_valid_next,
  input  logic [4:0]      row_index,
  input  logic [1:0]      row_column,
  input  logic            row_first,
  input  logic            row_last,
  input  logic            row_wedge,
  input  logic [1:0]      block_size,
  input  logic [1:0]      block_best_mode,
  input  logic [255:0]    above,
  input  logic [255:0]    left,
  input  logic [7:0]      dc_value,
  output logic            lane_wake,
  output logic            lane_valid,
  output logic            lane_first,
  output logic            lane_last,
  output logic            lane_use_mask,
  output logic [3:0][63:0] lane_intra,
  output logic [3:0][55:0] lane_weight
);

  localparam logic [1:0] MODE_DC = 2'd0;
  localparam logic [1:0] MODE_V  = 2'd1;
  localparam logic [1:0] MODE_H  = 2'd2;

  // AV1 Bitstream & Decoding Process Specification, intra prediction (Sm_Weights_Tx_8x8 to 32x32)
  localparam logic [7:0] SMOOTH_WEIGHT_8 [8] = '{255, 197, 146, 105, 73, 50, 37, 32};
  localparam logic [7:0] SMOOTH_WEIGHT_16 [16] = '{
    255, 225, 196, 170, 145, 123, 102, 84, 68, 54, 43, 33, 26, 20, 17, 16
  };
  localparam logic [7:0] SMOOTH_WEIGHT_32 [32] = '{
    255, 240, 225, 210, 196, 182, 169, 157, 145, 133, 122, 111, 101, 92, 83, 74,
    66, 59, 52, 45, 39, 34, 29, 25, 21, 17, 14, 12, 10, 9, 8, 8
  };

  // AV1 Bitstream & Decoding Process Specification, interintra (Ii_Weights_1d)
  localparam logic [5:0] II_WEIGHT [128] = '{
    60, 58, 56, 54, 52, 50, 48, 47, 45, 44, 42, 41, 39, 38, 37, 35,
    34, 33, 32, 31, 30, 29, 28, 27, 26, 25, 24, 23, 22, 22, 21, 20,
    19, 19, 18, 18, 17, 16, 16, 15, 15, 14, 14, 13, 13, 12, 12, 12,
    11, 11, 10, 10, 10, 9, 9, 9, 8, 8, 8, 8, 7, 7, 7, 7,
    6, 6, 6, 6, 6, 5, 5, 5, 5, 5, 4, 4, 4, 4, 4, 4,
    4, 4, 3, 3, 3, 3, 3, 3, 3, 3, 3, 2, 2, 2, 2, 2,
    2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 2, 1, 1, 1, 1, 1,
    1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1, 1
  };

  function automatic logic [7:0] smooth_weight(input logic [1:0] size, input logic [4:0] index);
    case (size)
      2'd0:    return SMOOTH_WEIGHT_8[index[2:0]];
      2'd1:    return SMOOTH_WEIGHT_16[index[3:0]];
      default: return SMOOTH_WEIGHT_32[index];
    endcase
  endfunction

  // Look up the weight at i x 128 / size
  function automatic logic [6:0] ii_weight(input logic [1:0] size, input logic [4:0] index);
    logic [6:0] position;
    case (size)
      2'd0:    position = {index[2:0], 4'd0};
      2'd1:    position = {index[3:0], 3'd0};
      default: position = {index, 2'd0};
    endcase
    return {1'b0, II_WEIGHT[position]};
  endfunction

  // Gate the predictor clock
  logic               enable_q;
  logic               gate_enable;
  logic               gclk;
  logic               operand_valid_q;
  logic               product_valid_q;
  logic               predict_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= row_valid_next | row_valid | operand_valid_q | product_valid_q;
    end
  end

  assign gate_enable = enable_q | ~rst_n;

  msu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // Select the operands
  logic               operand_first_q;
  logic               operand_last_q;
  logic               operand_wedge_q;
  logic [4:0]         operand_row_q;
  logic [1:0]         operand_column_q;
  logic [1:0]         operand_size_q;
  logic [7:0][7:0]    operand_above_q;
  logic [7:0]         operand_left_q;
  logic [8:0]         operand_corner_sum_q;
  logic signed [8:0]  operand_vertical_q [8];
  logic signed [8:0]  operand_horizontal_q;
  logic [7:0]         operand_weight_y_q;
  logic [7:0][7:0]    operand_weight_x_q;
  logic [4:0]         last_index;
  logic [7:0][7:0]    row_above;
  logic [7:0]         row_left;
  logic [7:0]         above_last;
  logic [7:0]         left_last;

  assign last_index = (block_size == 2'd0) ? 5'd7 : (block_size == 2'd1) ? 5'd15 : 5'd31;
  assign row_above  = above[64 * row_column +: 64];
  assign row_left   = left[8 * row_index +: 8];
  assign above_last = above[8 * last_index +: 8];
  assign left_last  = left[8 * last_index +: 8];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      operand_valid_q <= 1'b0;
      operand_first_q <= 1'b0;
      operand_last_q  <= 1'b0;
      operand_wedge_q <= 1'b0;
    end else begin
      operand_valid_q <= row_valid;
      operand_first_q <= row_valid & row_first;
      operand_last_q  <= row_valid & row_last;
      operand_wedge_q <= row_wedge;
    end
  end

  always_ff @(posedge gclk) begin
    if (row_valid) begin
      operand_row_q        <= row_index;
      operand_column_q     <= row_column;
      operand_size_q       <= block_size;
      operand_above_q      <= row_above;
      operand_left_q       <= row_left;
      operand_corner_sum_q <= 9'(left_last) + 9'(above_last) + 9'd1;
      operand_horizontal_q <= signed'({1'b0, row_left}) - signed'({1'b0, above_last});
      operand_weight_y_q   <= smooth_weight(block_size, row_index);
      for (int pixel = 0; pixel < 8; pixel++) begin
        operand_vertical_q[pixel] <= signed'({1'b0, row_above[pixel]}) - signed'({1'b0, left_last});
        operand_weight_x_q[pixel] <= smooth_weight(block_size, {row_column, 3'(pixel)});
      end
    end
  end

  // Multiply
  // SMOOTH is taken as wY x (A - L[s-1]) + wX x (L - A[s-1]) + 256 x (L[s-1] + A[s-1] + 1),
  // which equals the specification's four-product sum and needs two multipliers a pixel.
  // The differences are formed in the operand stage to leave this stage to the multipliers, and
  // each product (at most 255 x 255 in size) fits 17 signed bits.
  logic               product_first_q;
  logic               product_last_q;
  logic               product_wedge_q;
  logic signed [16:0] product_vertical_q [8];
  logic signed [16:0] product_horizontal_q [8];
  logic [16:0]        product_base_q;
  logic [7:0][7:0]    product_above_q;
  logic [7:0]         product_left_q;
  logic [6:0]         product_weight_v_q;
  logic [7:0][6:0]    product_weight_h_q;
  logic [7:0][6:0]    product_weight_s_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_last_q  <= 1'b0;
      product_wedge_q <= 1'b0;
    end else begin
      product_valid_q <= operand_valid_q;
      product_first_q <= operand_first_q;
      product_last_q  <= operand_last_q;
      product_wedge_q <= operand_wedge_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (operand_valid_q) begin
      product_base_q     <= {operand_corner_sum_q, 8'd0};
      product_above_q    <= operand_above_q;
      product_left_q     <= operand_left_q;
      product_weight_v_q <= ii_weight(operand_size_q, operand_row_q);
      for (int pixel = 0; pixel < 8; pixel++) begin
        logic [4:0] column;
        logic [4:0] nearest;
        column  = {operand_column_q, 3'(pixel)};
        nearest = (column < operand_row_q) ? column : operand_row_q;
        product_vertical_q[pixel]   <= 17'(signed'({1'b0, operand_weight_y_q})) * 17'(operand_vertical_q[pixel]);
        product_horizontal_q[pixel] <= 17'(signed'({1'b0, operand_weight_x_q[pixel]})) * 17'(operand_horizontal_q);
        product_weight_h_q[pixel]   <= ii_weight(operand_size_q, column);
        product_weight_s_q[pixel]   <= ii_weight(operand_size_q, nearest);
      end
    end
  end

  // Sum and select the predictors
  // The sum is known to lie in 0 to 2^17 - 1, so it is formed modulo 2^17.
  logic [7:0][7:0]    smooth;
  logic [3:0][63:0]   intra;
  logic [3:0][55:0]   weight;

  always_comb begin
    for (int pixel = 0; pixel < 8; pixel++) begin
      logic [16:0] sum;
      sum           = 17'(product_base_q) + 17'(product_vertical_q[pixel]) + 17'(product_horizontal_q[pixel]);
      smooth[pixel] = 8'(sum >> 9);
    end
  end

  always_comb begin
    intra[0] = {8{dc_value}};
    intra[1] = product_above_q;
    intra[2] = {8{product_left_q}};
    intra[3] = smooth;
    weight[0] = {8{7'd32}};
    weight[1] = {8{product_weight_v_q}};
    weight[2] = product_weight_h_q;
    weight[3] = product_weight_s_q;
    if (product_wedge_q) begin
      for (int candidate = 0; candidate < 4; candidate++) begin
        case (block_best_mode)
          MODE_DC: intra[candidate] = {8{dc_value}};
          MODE_V:  intra[candidate] = product_above_q;
          MODE_H:  intra[candidate] = {8{product_left_q}};
          default: intra[candidate] = smooth;
        endcase
        weight[candidate] = 56'd0;
      end
    end
  end

  logic               predict_first_q;
  logic               predict_last_q;
  logic               predict_wedge_q;
  logic [3:0][63:0]   predict_intra_q;
  logic [3:0][55:0]   predict_weight_q;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      predict_valid_q <= 1'b0;
      predict_first_q <= 1'b0;
      predict_last_q  <= 1'b0;
      predict_wedge_q <= 1'b0;
    end else begin
      predict_valid_q <= product_valid_q;
      predict_first_q <= product_first_q;
      predict_last_q  <= product_last_q;
      predict_wedge_q <= product_wedge_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (product_valid_q) begin
      predict_intra_q  <= intra;
      predict_weight_q <= weight;
    end
  end

  assign lane_wake     = operand_valid_q | product_valid_q | predict_valid_q;
  assign lane_valid    = predict_valid_q;
  assign lane_first    = predict_first_q;
  assign lane_last     = predict_last_q;
  assign lane_use_mask = predict_wedge_q;
  assign lane_intra    = predict_intra_q;
  assign lane_weight   = predict_weight_q;

endmodule
