// Port input skid buffer

module msu_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_reset_n,
  input  logic             allow,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             pending,
  output logic             port_take,
  output logic             held_valid,
  output logic [WIDTH-1:0] held_data
);

  logic             main_valid_q;
  logic             skid_valid_q;
  logic             ready_q;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] skid_data_q;
  logic             take;
  logic             main_free;

  // Show ready while the skid entry is empty and the logic behind is out of reset
  // The ready flop registers the port reset itself, which keeps ready low in the first cycle
  // after the release and leaves a single gate between the flop and the pin. It registers the
  // logic's reset too: in the last cycle of that reset, allow still comes from the state before
  // it, and a one-cycle reset would otherwise open the port for a packet with no command.
  assign in_ready  = ready_q & port_reset_n;
  assign take      = in_valid & in_ready;
  assign main_free = ~main_valid_q | out_ready;

  // Track occupancy
  logic skid_valid_d;

  always_comb begin
    skid_valid_d = skid_valid_q;
    if (main_free) begin
      skid_valid_d = 1'b0;
    end else if (take) begin
      skid_valid_d = 1'b1;
    end
    if (!rst_n) begin
      skid_valid_d = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= skid_valid_q | take;
    end
  end

  always_ff @(posedge clk) begin
    skid_valid_q <= skid_valid_d;
    ready_q      <= ~skid_valid_d & port_reset_n & rst_n & allow;
  end

  // Capture data
  always_ff @(posedge clk) begin
    if (main_free && (skid_valid_q || take)) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (!main_free && take) begin
      skid_data_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data  = main_data_q;
  assign pending   = main_valid_q | take;
  assign port_take = take;

  // Show the beat in the skid entry, which is next behind the one at the output
  assign held_valid = skid_valid_q;
  assign held_data  = skid_data_q;

endmodule
