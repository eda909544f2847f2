// Event counter

module tre_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        event_in,
  output logic [31:0] count
);

  logic event_q;
  logic count_enable;
  logic count_clk;

  // register the pulse from its partition
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= 1'b0;
    end else begin
      event_q <= event_in;
    end
  end

  // clock the count only on an event or in reset
  assign count_enable = event_q | ~rst_n;

  tre_clkgate u_gate (
    .clk         (clk),
    .enable      (count_enable),
    .test_enable (test_enable),
    .gclk        (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
