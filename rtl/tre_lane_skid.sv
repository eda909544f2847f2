// Two-entry output buffer

module tre_lane_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             can_push,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic [1:0]       fill;
  logic [WIDTH-1:0] first;
  logic [WIDTH-1:0] second;
  logic             pop;
  logic             load_first;
  logic             load_second;
  logic             first_from_push;

  assign pop = out_valid & out_ready;
  assign out_valid = fill != 2'd0;
  assign can_push = fill != 2'd2;
  assign out_data = first;

  // Choose what each place loads. The first place takes the second's data
  // whenever both are full, so its select does not wait for push or pop.
  assign first_from_push = fill != 2'd2;

  always_comb begin
    load_first = 1'b0;
    load_second = 1'b0;
    if (push & !pop) begin
      load_first = fill == 2'd0;
      load_second = fill == 2'd1;
    end else if (pop & !push) begin
      load_first = fill == 2'd2;
    end else if (pop & push) begin
      load_first = 1'b1;
      load_second = fill == 2'd2;
    end
  end

  // count the places in use
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 2'd0;
    end else if (push & !pop) begin
      fill <= fill + 2'd1;
    end else if (pop & !push) begin
      fill <= fill - 2'd1;
    end
  end

  // hold the data behind clock gates
  logic first_clk;
  logic second_clk;

  tre_clkgate u_first_gate (
    .clk         (clk),
    .enable      (load_first),
    .test_enable (test_enable),
    .gclk        (first_clk)
  );

  tre_clkgate u_second_gate (
    .clk         (clk),
    .enable      (load_second),
    .test_enable (test_enable),
    .gclk        (second_clk)
  );

  always_ff @(posedge first_clk) begin
    first <= first_from_push ? push_data : second;
  end

  always_ff @(posedge second_clk) begin
    second <= push_data;
  end

endmodule
