// Wedge mask store

module msu_masks #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   wr_valid,
  input  logic [9:0]             wr_addr,
  input  logic [4*LANES*7-1:0]   wr_data,
  input  logic                   rd_valid,
  input  logic [9:0]             rd_addr,
  output logic [4*LANES*7-1:0]   rd_data
);

  localparam int WORD_BITS  = 4 * LANES * 7;
  localparam int SPARE_BITS = 256 - WORD_BITS;
  localparam int LAST_WORD  = 671;

  // Decode the RAM of each access
  logic [2:0] write_select;
  logic [2:0] read_select;

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      write_select[i] = wr_valid & (wr_addr[9:8] == 2'(i));
      read_select[i]  = rd_valid & (rd_addr[9:8] == 2'(i));
    end
  end

  // RAM pins
  // Addresses are forced to 0 on idle RAMs so that their pins never carry an unknown value.
  logic [7:0]   ram_address [3];
  logic [255:0] ram_write_data;

  // The spare read bits above the word are left open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [255:0] ram0_read_data;
  logic [255:0] ram1_read_data;
  logic [255:0] ram2_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      ram_address[i] = ({8{write_select[i]}} & wr_addr[7:0]) | ({8{read_select[i]}} & rd_addr[7:0]);
    end
  end

  assign ram_write_data = {{SPARE_BITS{1'b0}}, wr_data};

  msu_sram_256x256 u_ram0 (
    .clk  (clk),
    .ce   (write_select[0] | read_select[0]),
    .we   (write_select[0]),
    .addr (ram_address[0]),
    .wdata(ram_write_data),
    .rdata(ram0_read_data)
  );

  msu_sram_256x256 u_ram1 (
    .clk  (clk),
    .ce   (write_select[1] | read_select[1]),
    .we   (write_select[1]),
    .addr (ram_address[1]),
    .wdata(ram_write_data),
    .rdata(ram1_read_data)
  );

  msu_sram_256x256 u_ram2 (
    .clk  (clk),
    .ce   (write_select[2] | read_select[2]),
    .we   (write_select[2]),
    .addr (ram_address[2]),
    .wdata(ram_write_data),
    .rdata(ram2_read_data)
  );

  // Gate enables
  // Each flop below marks data due at a register in the next cycle, and doubles as the word select.
  logic [2:0] pin_enable_q;
  logic [2:0] select_q;
  logic [2:0] pin_gate_enable;
  logic       select_gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_enable_q <= 3'd0;
      select_q     <= 3'd0;
    end else begin
      pin_enable_q <= read_select;
      select_q     <= pin_enable_q;
    end
  end

  assign pin_gate_enable    = pin_enable_q | {3{~rst_n}};
  assign select_gate_enable = (|select_q) | ~rst_n;

  // Registers at the RAM pins
  logic                 pin0_clock;
  logic                 pin1_clock;
  logic                 pin2_clock;
  logic [WORD_BITS-1:0] pin0_word_q;
  logic [WORD_BITS-1:0] pin1_word_q;
  logic [WORD_BITS-1:0] pin2_word_q;

  msu_clock_gate u_gate_pin0 (
    .clk        (clk),
    .enable     (pin_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (pin0_clock)
  );

  msu_clock_gate u_gate_pin1 (
    .clk        (clk),
    .enable     (pin_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (pin1_clock)
  );

  msu_clock_gate u_gate_pin2 (
    .clk        (clk),
    .enable     (pin_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (pin2_clock)
  );

  always_ff @(posedge pin0_clock) begin
    pin0_word_q <= ram0_read_data[WORD_BITS-1:0];
  end

  always_ff @(posedge pin1_clock) begin
    pin1_word_q <= ram1_read_data[WORD_BITS-1:0];
  end

  always_ff @(posedge pin2_clock) begin
    pin2_word_q <= ram2_read_data[WORD_BITS-1:0];
  end

  // Selected word at the lanes
  logic                 select_clock;
  logic [WORD_BITS-1:0] word_q;

  msu_clock_gate u_gate_select (
    .clk        (clk),
    .enable     (select_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (select_clock)
  );

  // Select with a one-hot AND-OR, which gives 0 while the gate is held open in reset
  always_ff @(posedge select_clock) begin
    word_q <= ({WORD_BITS{select_q[0]}} & pin0_word_q)
            | ({WORD_BITS{select_q[1]}} & pin1_word_q)
            | ({WORD_BITS{select_q[2]}} & pin2_word_q);
  end

  assign rd_data = word_q;

  // Checks
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !(rd_valid && wr_valid))
    else $error("msu_masks: read and write in the same cycle");
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !wr_valid || wr_addr <= 10'(LAST_WORD))
    else $error("msu_masks: write address %0d out of range", wr_addr);
  assert property (@(posedge clk) disable iff ($sampled(rst_n) !== 1'b1) !rd_valid || rd_addr <= 10'(LAST_WORD))
    else $error("msu_masks: read address %0d out of range", rd_addr);

endmodule
