// Return assembly buffer

module tre_cellmgr_assembly (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  input  logic [1:0]   in_count,
  input  logic [25:0]  in_pair,
  input  logic [1:0]   drain_count,
  output logic [2:0]   count,
  output logic [25:0]  head_pair,

  output logic         word_valid,
  output logic [103:0] word_data,
  input  logic         word_taken
);

  logic [7:0][12:0] slot;
  logic [7:0][12:0] shifted;
  logic [8:0][12:0] ordered;
  logic [7:0][12:0] slot_next;
  logic [2:0]       fill;
  logic [2:0]       remain;
  logic [3:0]       total;
  logic             flush;
  logic             word_loaded;
  logic             slot_clk;
  logic             word_clk;

  assign remain = fill - {1'b0, drain_count};
  assign total = {1'b0, remain} + {2'd0, in_count};

  // Close a word once eight pointers are present
  assign flush = total[3];

  // Drop the drained pointers from the front
  always_comb begin
    for (int index = 0; index < 8; index++) begin
      shifted[index] = slot[index];
      if (drain_count == 2'd1 && index < 7) begin
        shifted[index] = slot[index + 1];
      end
      if (drain_count == 2'd2 && index < 6) begin
        shifted[index] = slot[index + 2];
      end
    end
  end

  // Append the incoming pointers behind the remaining ones
  always_comb begin
    for (int index = 0; index < 9; index++) begin
      if (index < 8 && 4'(index) < {1'b0, remain}) begin
        ordered[index] = shifted[index % 8];
      end else if (4'(index) == {1'b0, remain}) begin
        ordered[index] = in_pair[12:0];
      end else begin
        ordered[index] = in_pair[25:13];
      end
    end
  end

  always_comb begin
    slot_next = ordered[7:0];
    if (flush) begin
      slot_next[0] = ordered[8];
    end
  end

  // Track fill and the word register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill        <= 3'd0;
      word_loaded <= 1'b0;
    end else begin
      fill <= flush ? 3'(total - 4'd8) : total[2:0];
      if (flush) begin
        word_loaded <= 1'b1;
      end else if (word_taken) begin
        word_loaded <= 1'b0;
      end
    end
  end

  // Store slots and the closed word
  tre_clkgate u_slot_gate (
    .clk         (clk),
    .enable      ((in_count != 2'd0) | (drain_count != 2'd0)),
    .test_enable (test_enable),
    .gclk        (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slot <= slot_next;
  end

  tre_clkgate u_word_gate (
    .clk         (clk),
    .enable      (flush),
    .test_enable (test_enable),
    .gclk        (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_data <= ordered[7:0];
  end

  assign count = fill;
  assign head_pair = {slot[1], slot[0]};
  assign word_valid = word_loaded;

endmodule
