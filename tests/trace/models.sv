// Behavioural models of the context and free-list SRAM and the clock-gate cell

// Read data is registered on an enabled edge, old data on a write, and a
// write replaces the whole word. A disabled edge leaves rd_out unknown.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  logic [127:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

// latch open while the clock is low
module ICGx1_ASAP7_75t_L (
  output wire  GCLK,
  input  wire  CLK,
  input  wire  ENA,
  input  wire  SE
);
  logic open_latch;

  always_latch
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;
endmodule
