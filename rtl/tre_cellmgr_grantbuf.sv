// Grant buffer

module tre_cellmgr_grantbuf (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic         load,
  input  logic [103:0] load_data,
  output logic         can_load,
  output logic [1:0]   words,

  input  logic         pop,
  output logic         head_valid,
  output logic [25:0]  head_pair
);

  logic [1:0][103:0] half_data;
  logic [1:0]        half_valid;
  logic              read_half;
  logic              write_half;
  logic [1:0]        pair_index;

  assign can_load = ~half_valid[write_half];
  assign words = {half_valid[1] & half_valid[0], half_valid[1] ^ half_valid[0]};
  assign head_valid = half_valid[read_half];
  assign head_pair = half_data[read_half][pair_index * 26 +: 26];

  // Fill halves in turn and read each one pair at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_valid <= 2'b00;
      read_half  <= 1'b0;
      write_half <= 1'b0;
      pair_index <= 2'd0;
    end else begin
      if (load) begin
        half_valid[write_half] <= 1'b1;
        write_half <= ~write_half;
      end
      if (pop) begin
        pair_index <= pair_index + 2'd1;
        if (pair_index == 2'd3) begin
          half_valid[read_half] <= 1'b0;
          read_half <= ~read_half;
        end
      end
    end
  end

  // Store corrected words
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic         half_clk;
    logic [103:0] stored;

    tre_clkgate u_half_gate (
      .clk         (clk),
      .enable      (load & (write_half == 1'(half))),
      .test_enable (test_enable),
      .gclk        (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= load_data;
    end

    assign half_data[half] = stored;
  end

endmodule
