// Ping-pong pixel buffer

module msu_pixel_buffer (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            in_valid,
  output logic            in_ready,
  input  logic [63:0]     in_data,
  input  logic            port_take,
  output logic            port_allow,
  input  logic [1:0]      slot_valid,
  input  logic [1:0][1:0] slot_size,
  input  logic            block_done,
  input  logic            block_done_slot,
  input  logic            rd_valid,
  input  logic            rd_half,
  input  logic [6:0]      rd_addr,
  output logic [63:0]     rd_data,
  output logic [1:0]      full
);

  logic       fill_half_q;
  logic       filling_q;
  logic [6:0] beat_q;
  logic [6:0] last_beat_q;
  logic       write;
  logic       header_ready;

  // Take a header once the block's command is in and its half is free
  assign header_ready = slot_valid[fill_half_q] & ~full[fill_half_q];
  assign in_ready     = filling_q | header_ready;
  assign write        = filling_q & in_valid;

  // Fill in raster order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_half_q <= 1'b0;
      filling_q   <= 1'b0;
      beat_q      <= 7'd0;
      last_beat_q <= 7'd0;
    end else if (in_valid) begin
      if (!filling_q && header_ready) begin
        filling_q <= 1'b1;
        beat_q    <= 7'd0;
        case (slot_size[fill_half_q])
          2'd0:    last_beat_q <= 7'd7;
          2'd1:    last_beat_q <= 7'd31;
          default: last_beat_q <= 7'd127;
        endcase
      end
      if (write) begin
        beat_q <= beat_q + 7'd1;
        if (beat_q == last_beat_q) begin
          filling_q   <= 1'b0;
          fill_half_q <= ~fill_half_q;
        end
      end
    end
  end

  // Mark halves full and free
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= 2'b00;
    end else begin
      for (int half = 0; half < 2; half++) begin
        if (block_done && block_done_slot == 1'(half)) begin
          full[half] <= 1'b0;
        end
        if (write && beat_q == last_beat_q && fill_half_q == 1'(half)) begin
          full[half] <= 1'b1;
        end
      end
    end
  end

  // Grant port beats packet by packet
  // The port may take a packet's beats only once its block command is in and its half is free,
  // so the skid in front of the buffer is allowed exactly the granted beats and no more.
  logic       grant_half_q;
  logic [1:0] granted_q;
  logic [8:0] credit_q;
  logic       grant;
  logic [8:0] grant_beats;
  logic [8:0] credit_next;

  assign grant = slot_valid[grant_half_q] & ~full[grant_half_q] & ~granted_q[grant_half_q];

  always_comb begin
    case (slot_size[grant_half_q])
      2'd0:    grant_beats = 9'd9;
      2'd1:    grant_beats = 9'd33;
      default: grant_beats = 9'd129;
    endcase
  end

  assign credit_next = credit_q + (grant ? grant_beats : 9'd0) - {8'd0, port_take};
  assign port_allow  = credit_next != 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_half_q <= 1'b0;
      granted_q    <= 2'b00;
      credit_q     <= 9'd0;
    end else begin
      credit_q <= credit_next;
      if (grant) begin
        grant_half_q <= ~grant_half_q;
      end
      for (int half = 0; half < 2; half++) begin
        if (grant && grant_half_q == 1'(half)) begin
          granted_q[half] <= 1'b1;
        end
        if (write && beat_q == last_beat_q && fill_half_q == 1'(half)) begin
          granted_q[half] <= 1'b0;
        end
      end
    end
  end

  // Address the RAM halves
  logic [1:0]  ram_ce;
  logic [1:0]  ram_we;
  logic [6:0]  ram_addr [2];
  logic [63:0] ram_rdata [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      ram_we[half]   = write & (fill_half_q == 1'(half));
      ram_ce[half]   = ram_we[half] | (rd_valid & (rd_half == 1'(half)));
      ram_addr[half] = ram_we[half] ? beat_q : rd_addr;
    end
  end

  msu_sram_128x64 u_ram0 (
    .clk  (clk),
    .ce   (ram_ce[0]),
    .we   (ram_we[0]),
    .addr (ram_addr[0]),
    .wdata(in_data),
    .rdata(ram_rdata[0])
  );

  msu_sram_128x64 u_ram1 (
    .clk  (clk),
    .ce   (ram_ce[1]),
    .we   (ram_we[1]),
    .addr (ram_addr[1]),
    .wdata(in_data),
    .rdata(ram_rdata[1])
  );

  // Register the macro output
  logic        read_valid_q;
  logic        read_half_q;
  logic [63:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      read_half_q <= rd_half;
    end
  end

  // Gate the output register
  // It loads only in the cycle after a read, so it stops between blocks.
  logic rclk;

  msu_clock_gate u_gate_read (
    .clk        (clk),
    .enable     (read_valid_q | ~rst_n),
    .test_enable(scan_en),
    .gated_clk  (rclk)
  );

  always_ff @(posedge rclk) begin
    if (read_valid_q) begin
      read_data_q <= ram_rdata[read_half_q];
    end
  end

  assign rd_data = read_data_q;

  // Check the halves
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(write && rd_valid && rd_half == fill_half_q))
    else $error("msu_pixel_buffer: read and write on one half");

endmodule
