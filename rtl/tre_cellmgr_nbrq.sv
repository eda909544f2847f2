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

  logic [1:0][1:0]  slot_valid;
  logic [25:0]      slot0_ptr;
  logic [25:0]      slot1_ptr;
  logic             slot0_clk;
  logic             slot1_clk;
  logic             read_slot;
  logic             write_slot;
  logic [1:0]       head_valid;
  logic [25:0]      head_ptr;
  logic [1:0]       occupied;
  logic             ready;
  logic             push;
  logic             leave;
  logic             partial;
  logic             room;

  assign push = (in_valid != 2'b00) & ready;

  // Present the head entry with its first valid pointer in the low half
  assign head_valid = slot_valid[read_slot];
  assign head_ptr = read_slot ? slot1_ptr : slot0_ptr;
  assign head_count = {head_valid[1] & head_valid[0], head_valid[1] ^ head_valid[0]};
  assign head_pair = head_valid[0] ? head_ptr : {head_ptr[25:13], head_ptr[25:13]};

  // A move of one pointer from a full pair leaves the upper pointer behind.
  assign leave = (pop_count != 2'd0) & (pop_count == head_count);
  assign partial = (pop_count == 2'd1) & (head_count == 2'd2);

  // Raise ready only if the slots can hold a pair taken in this cycle and
  // another in the next, so that ready depends on registered state alone.
  // While ready is high the write slot is free and loads the port each cycle.
  assign occupied = {1'b0, slot_valid[0] != 2'b00} + {1'b0, slot_valid[1] != 2'b00};
  assign room = (occupied == 2'd0) | ((occupied == 2'd1) & (leave | ~ready)) | ((occupied == 2'd2) & leave & ~ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      read_slot  <= 1'b0;
      write_slot <= 1'b0;
      ready      <= 1'b0;
    end else begin
      if (leave) begin
        slot_valid[read_slot] <= 2'b00;
        read_slot             <= ~read_slot;
      end else if (partial) begin
        slot_valid[read_slot] <= 2'b10;
      end
      if (ready) begin
        slot_valid[write_slot] <= in_valid;
      end
      if (push) begin
        write_slot <= ~write_slot;
      end
      ready <= open & room;
    end
  end

  // capture the port pointers in the write slot
  tre_clkgate u_slot0_gate (
    .clk         (clk),
    .enable      (ready & ~write_slot),
    .test_enable (test_enable),
    .gclk        (slot0_clk)
  );

  tre_clkgate u_slot1_gate (
    .clk         (clk),
    .enable      (ready & write_slot),
    .test_enable (test_enable),
    .gclk        (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_ptr <= in_ptr;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_ptr <= in_ptr;
  end

  assign in_ready = ready;

endmodule
