// Blend and SATD lane

module msu_lane #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               wake,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_use_mask,
  input  logic [LANES*8-1:0] in_intra,
  input  logic [LANES*7-1:0] in_ii_weight,
  input  logic [LANES*7-1:0] in_mask_weight,
  input  logic [LANES*8-1:0] in_inter,
  input  logic [LANES*8-1:0] in_src,
  output logic               blend_valid,
  output logic               satd_valid,
  output logic [23:0]        satd
);

  localparam int GROUPS = LANES / 4;

  // Rows of the 4x4 Hadamard matrix in sequency order, bit r set where row r is negated
  localparam logic [3:0] NEGATE_ROW [4] = '{4'b0000, 4'b1100, 4'b0110, 4'b1010};

  // Clock gate
  logic enable_q;
  logic gate_enable;
  logic gclk;
  logic pipeline_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= wake | in_valid | pipeline_busy;
    end
  end

  assign gate_enable = enable_q | ~rst_n;

  msu_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_enable),
    .test_enable(scan_en),
    .gated_clk  (gclk)
  );

  // Input stage
  logic              input_valid_q;
  logic              input_first_q;
  logic              input_last_q;
  logic [1:0]        input_row_q;
  logic signed [8:0] difference_q [LANES];
  logic [7:0]        inter_q [LANES];
  logic [6:0]        weight_q [LANES];
  logic [7:0]        source_q [LANES];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      input_valid_q <= 1'b0;
      input_first_q <= 1'b0;
      input_last_q  <= 1'b0;
      input_row_q   <= 2'd0;
    end else begin
      input_valid_q <= in_valid;
      input_first_q <= in_valid & in_first;
      input_last_q  <= in_valid & in_last;
      if (in_valid) begin
        input_row_q <= in_first ? 2'd0 : input_row_q + 2'd1;
      end
    end
  end

  // Take the predictor difference and the weight ahead of the register
  always_ff @(posedge gclk) begin
    if (in_valid) begin
      for (int k = 0; k < LANES; k++) begin
        difference_q[k] <= signed'({1'b0, in_intra[8*k +: 8]}) - signed'({1'b0, in_inter[8*k +: 8]});
        inter_q[k]      <= in_inter[8*k +: 8];
        weight_q[k]     <= in_use_mask ? in_mask_weight[7*k +: 7] : in_ii_weight[7*k +: 7];
        source_q[k]     <= in_src[8*k +: 8];
      end
    end
  end

  // Blend stage
  logic              blend_valid_q;
  logic              blend_first_q;
  logic              blend_last_q;
  logic [1:0]        blend_row_q;
  logic [7:0]        blend_q [LANES];
  logic [7:0]        blend_source_q [LANES];
  logic signed [15:0] blend_sum [LANES];

  // Form 64 x inter + m x (intra - inter) + 32, the blend before its shift
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      blend_sum[k] = signed'({2'b00, inter_q[k], 6'd0})
                   + signed'({9'd0, weight_q[k]}) * signed'({{7{difference_q[k][8]}}, difference_q[k]})
                   + 16'sd32;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      blend_valid_q <= 1'b0;
      blend_first_q <= 1'b0;
      blend_last_q  <= 1'b0;
      blend_row_q   <= 2'd0;
    end else begin
      blend_valid_q <= input_valid_q;
      blend_first_q <= input_first_q;
      blend_last_q  <= input_last_q;
      blend_row_q   <= input_row_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (input_valid_q) begin
      for (int k = 0; k < LANES; k++) begin
        blend_q[k]        <= 8'(blend_sum[k] >>> 6);
        blend_source_q[k] <= source_q[k];
      end
    end
  end

  assign blend_valid = blend_first_q;

  // Residual and horizontal transform
  logic               horizontal_valid_q;
  logic               horizontal_first_q;
  logic               horizontal_last_q;
  logic [1:0]         horizontal_row_q;
  logic signed [10:0] horizontal_q [GROUPS][4];
  logic signed [10:0] residual [LANES];
  logic signed [10:0] horizontal [GROUPS][4];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      residual[k] = signed'({3'b000, blend_source_q[k]}) - signed'({3'b000, blend_q[k]});
    end
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [10:0] sum01;
      logic signed [10:0] difference01;
      logic signed [10:0] sum23;
      logic signed [10:0] difference23;
      sum01         = residual[4*g] + residual[4*g+1];
      difference01  = residual[4*g] - residual[4*g+1];
      sum23         = residual[4*g+2] + residual[4*g+3];
      difference23  = residual[4*g+2] - residual[4*g+3];
      horizontal[g][0] = sum01 + sum23;
      horizontal[g][1] = sum01 - sum23;
      horizontal[g][2] = difference01 - difference23;
      horizontal[g][3] = difference01 + difference23;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      horizontal_valid_q <= 1'b0;
      horizontal_first_q <= 1'b0;
      horizontal_last_q  <= 1'b0;
      horizontal_row_q   <= 2'd0;
    end else begin
      horizontal_valid_q <= blend_valid_q;
      horizontal_first_q <= blend_first_q;
      horizontal_last_q  <= blend_last_q;
      horizontal_row_q   <= blend_row_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (blend_valid_q) begin
      horizontal_q <= horizontal;
    end
  end

  // Vertical transform, accumulated over the four rows of a tile
  logic               tile_done_q;
  logic               tile_first_q;
  logic               tile_last_q;
  logic signed [12:0] coefficient_q [GROUPS][4][4];
  logic signed [12:0] coefficient [GROUPS][4][4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int v = 0; v < 4; v++) begin
        for (int h = 0; h < 4; h++) begin
          logic signed [12:0] base;
          logic signed [12:0] term;
          base = (horizontal_row_q == 2'd0) ? 13'sd0 : coefficient_q[g][v][h];
          term = 13'(horizontal_q[g][h]);
          if (NEGATE_ROW[v][horizontal_row_q]) begin
            coefficient[g][v][h] = base - term;
          end else begin
            coefficient[g][v][h] = base + term;
          end
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tile_done_q  <= 1'b0;
      tile_first_q <= 1'b0;
      tile_last_q  <= 1'b0;
    end else begin
      tile_done_q <= horizontal_valid_q & (horizontal_row_q == 2'd3);
      tile_last_q <= horizontal_last_q;
      if (horizontal_valid_q && horizontal_row_q == 2'd0) begin
        tile_first_q <= horizontal_first_q;
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (horizontal_valid_q) begin
      coefficient_q <= coefficient;
    end
  end

  // Absolute values, summed in groups of four
  logic              group_valid_q;
  logic              group_first_q;
  logic              group_last_q;
  logic [13:0]       group_sum_q [GROUPS*4];
  logic [13:0]       group_sum [GROUPS*4];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int v = 0; v < 4; v++) begin
        group_sum[4*g+v] = 14'd0;
        for (int h = 0; h < 4; h++) begin
          logic signed [12:0] value;
          value = coefficient_q[g][v][h];
          group_sum[4*g+v] = group_sum[4*g+v] + 14'(value[12] ? -value : value);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      group_valid_q <= 1'b0;
      group_first_q <= 1'b0;
      group_last_q  <= 1'b0;
    end else begin
      group_valid_q <= tile_done_q;
      group_first_q <= tile_first_q;
      group_last_q  <= tile_done_q & tile_last_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (tile_done_q) begin
      group_sum_q <= group_sum;
    end
  end

  // Pass sum and result
  logic        satd_valid_q;
  logic [23:0] satd_q;
  logic [23:0] pass_sum_q;
  logic [23:0] pass_sum;

  always_comb begin
    pass_sum = group_first_q ? 24'd0 : pass_sum_q;
    for (int i = 0; i < GROUPS * 4; i++) begin
      pass_sum = pass_sum + 24'(group_sum_q[i]);
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      satd_valid_q <= 1'b0;
    end else begin
      satd_valid_q <= group_valid_q & group_last_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (group_valid_q) begin
      pass_sum_q <= pass_sum;
    end
    if (group_valid_q && group_last_q) begin
      satd_q <= pass_sum;
    end
  end

  assign pipeline_busy = input_valid_q | blend_valid_q | horizontal_valid_q | tile_done_q | group_valid_q;
  assign satd_valid    = satd_valid_q;
  assign satd          = satd_q;

endmodule
