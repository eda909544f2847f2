// Neighbor return buffer

module tre_cellmgr_nbrq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,

  input  logic [1:0]  in_valid,
  output logic        in_ready,
  input  logic [25:0] in_ptr,

  output logic [1:0]  head_count,
  output logic [25:0] head_pair,
  input  logic [1:0]  pop_count
);

  logic [1:0]  valid0;
  logic [1:0]  valid1;
  logic [25:0] ptr0;
  logic [25:0] ptr1;
  logic [1:0]  valid0_next;
  logic [1:0]  valid1_next;
  logic [25:0] ptr0_next;
  logic [25:0] ptr1_next;
  logic        ready;
  logic        push;
  logic        leave;
  logic        partial;
  logic        data_clk;

  assign push = (in_valid != 2'b00) & ready;

  // Present the head entry with its first valid pointer in the low half
  assign head_count = {valid0[1] & valid0[0], valid0[1] ^ valid0[0]};
  assign head_pair = valid0[0] ? ptr0 : {ptr0[25:13], ptr0[25:13]};

  // A move of one pointer from a full pair leaves the upper pointer behind.
  assign leave = (pop_count != 2'd0) & (pop_count == head_count);
  assign partial = (pop_count == 2'd1) & (head_count == 2'd2);

  always_comb begin
    valid0_next = valid0;
    valid1_next = valid1;
    ptr0_next = ptr0;
    ptr1_next = ptr1;
    if (leave) begin
      valid0_next = valid1;
      ptr0_next = ptr1;
      valid1_next = 2'b00;
    end else if (partial) begin
      valid0_next = 2'b10;
    end
    if (push) begin
      if (valid0_next == 2'b00) begin
        valid0_next = in_valid;
        ptr0_next = in_ptr;
      end else begin
        valid1_next = in_valid;
        ptr1_next = in_ptr;
      end
    end
  end

  // Update entry state and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid0 <= 2'b00;
      valid1 <= 2'b00;
      ready  <= 1'b0;
    end else begin
      valid0 <= valid0_next;
      valid1 <= valid1_next;
      ready  <= open & (valid1_next == 2'b00);
    end
  end

  tre_clkgate u_data_gate (
    .clk         (clk),
    .enable      (push | leave),
    .test_enable (test_enable),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    ptr0 <= ptr0_next;
    ptr1 <= ptr1_next;
  end

  assign in_ready = ready;

endmodule
