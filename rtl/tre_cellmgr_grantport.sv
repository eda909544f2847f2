// Grant port stage

module tre_cellmgr_grantport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [1:0]  push_valid,
  input  logic [25:0] push_ptr,
  output logic        can_push,

  output logic [1:0]  port_valid,
  input  logic        port_ready,
  output logic [25:0] port_ptr
);

  logic [1:0]  out_valid;
  logic [25:0] out_ptr;
  logic [1:0]  spare_valid;
  logic [25:0] spare_ptr;
  logic        advance;
  logic        data_clk;

  // The output register moves on a transfer or when empty. Pushes are taken
  // only while the spare entry is empty, so the internal ready needs no port input.
  assign advance = (out_valid == 2'b00) | port_ready;
  assign can_push = (spare_valid == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 2'b00;
      spare_valid <= 2'b00;
    end else if (advance) begin
      if (spare_valid != 2'b00) begin
        out_valid <= spare_valid;
      end else begin
        out_valid <= push ? push_valid : 2'b00;
      end
      spare_valid <= 2'b00;
    end else if (push) begin
      spare_valid <= push_valid;
    end
  end

  tre_clkgate u_data_gate (
    .clk         (clk),
    .enable      (advance | push),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (advance) begin
      out_ptr <= (spare_valid != 2'b00) ? spare_ptr : push_ptr;
    end else begin
      spare_ptr <= push_ptr;
    end
  end

  assign port_valid = out_valid;
  assign port_ptr = out_ptr;

endmodule
