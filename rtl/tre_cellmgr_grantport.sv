// Grant port stage

module tre_cellmgr_grantport (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,

  input  logic        push,
  input  logic [1:0]  push_valid,
  input  logic [25:0] push_ptr,
  output logic        can_push,
  output logic [1:0]  taken_count,

  output logic [1:0]  port_valid,
  input  logic        port_ready,
  output logic [25:0] port_ptr
);

  logic [1:0]  head_valid;
  logic [25:0] head_ptr;
  logic [1:0]  next_valid;
  logic [25:0] next_ptr;
  logic        ready_q;
  logic        shown_q;
  logic        taken;
  logic [1:0]  front_valid;
  logic [25:0] front_ptr;
  logic [1:0]  back_valid;
  logic        front_busy;
  logic        data_clk;

  // The port's ready goes to this one flop alone. A transfer is applied in
  // the next cycle, when the port already shows the entry behind the one
  // taken, so the port still moves a pair in every cycle.
  always_ff @(posedge clk) begin
    ready_q <= port_ready;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shown_q <= 1'b0;
    end else begin
      shown_q <= front_busy;
    end
  end

  // drop the entry taken in the last cycle
  assign taken = ready_q & shown_q;
  assign taken_count = taken ? {head_valid[1] & head_valid[0], head_valid[1] ^ head_valid[0]} : 2'd0;

  assign front_valid = taken ? next_valid : head_valid;
  assign front_ptr = taken ? next_ptr : head_ptr;
  assign back_valid = taken ? 2'b00 : next_valid;
  assign front_busy = (front_valid != 2'b00);

  // Pushes are taken only while the back entry is empty.
  assign can_push = (back_valid == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 2'b00;
      next_valid <= 2'b00;
    end else if (front_busy) begin
      head_valid <= front_valid;
      next_valid <= push ? push_valid : back_valid;
    end else begin
      head_valid <= push ? push_valid : 2'b00;
      next_valid <= 2'b00;
    end
  end

  tre_clkgate u_data_gate (
    .clk         (clk),
    .enable      (taken | push),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    head_ptr <= front_busy ? front_ptr : push_ptr;
    if (push) begin
      next_ptr <= push_ptr;
    end
  end

  assign port_valid = front_valid;
  assign port_ptr = front_ptr;

endmodule
