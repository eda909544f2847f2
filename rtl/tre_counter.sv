// Event counter

module tre_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        event_in,
  output logic [31:0] count
);

  logic        event_q;
  logic        count_enable;
  logic        count_clk;
  logic [15:0] count_low;
  logic [15:0] count_high;
  logic        low_full;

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

  // Count in two 16-bit halves. The carry into the upper half is registered
  // one event ahead, when the lower half reaches 0xFFFE, so the count stays
  // exact and neither half needs a 32-bit carry chain.
  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      count_low  <= '0;
      count_high <= '0;
      low_full   <= 1'b0;
    end else begin
      count_low <= count_low + 16'd1;
      low_full  <= (count_low == 16'hFFFE);
      if (low_full) begin
        count_high <= count_high + 16'd1;
      end
    end
  end

  assign count = {count_high, count_low};

endmodule
