// Lane return queue

module tre_cellmgr_retq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [12:0] in_ptr,

  output logic [3:0]  fill,
  output logic [25:0] head_pair,
  input  logic [1:0]  pop_count
);

  logic [7:0][12:0] entry;
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [3:0]       fill_count;
  logic [3:0]       fill_next;
  logic [3:0]       fill_landed;
  logic             ready;
  logic             port_valid;
  logic [12:0]      port_ptr;
  logic             storage_clk;

  // capture the port at its pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= in_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    port_ptr <= in_ptr;
  end

  // Raise ready only while the queue has room for the pointer in the port
  // register and for one more taken in this cycle. Pops are left out, so that
  // ready depends on registered state alone and not on the arbiter.
  assign fill_landed = fill_count + {3'd0, port_valid};
  assign fill_next = fill_landed - {2'd0, pop_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index  <= '0;
      write_index <= '0;
      fill_count  <= '0;
      ready       <= 1'b0;
    end else begin
      read_index  <= read_index + {1'b0, pop_count};
      write_index <= write_index + {2'd0, port_valid};
      fill_count  <= fill_next;
      ready       <= open & (fill_landed <= 4'd6);
    end
  end

  // store returned pointers
  tre_clkgate u_storage_gate (
    .clk         (clk),
    .enable      (port_valid),
    .test_enable (test_enable),
    .gclk        (storage_clk)
  );

  always_ff @(posedge storage_clk) begin
    entry[write_index] <= port_ptr;
  end

  assign in_ready = ready;
  assign fill = fill_count;
  assign head_pair = {entry[read_index + 3'd1], entry[read_index]};

endmodule
