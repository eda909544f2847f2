// Two-entry skid buffer

module tre_skid #(
  parameter int WIDTH       = 128,
  parameter int VALID_WIDTH = 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  // unused below 32 bits, where the data registers keep their enables
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   test_enable,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   enable,

  input  logic [VALID_WIDTH-1:0] in_valid,
  output logic                   in_ready,
  input  logic [WIDTH-1:0]       in_data,

  output logic [VALID_WIDTH-1:0] out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data
);

  logic [VALID_WIDTH-1:0] main_valid;
  logic [VALID_WIDTH-1:0] spare_valid;
  logic [VALID_WIDTH-1:0] main_valid_next;
  logic [VALID_WIDTH-1:0] spare_valid_next;
  logic [WIDTH-1:0]       main_data;
  logic [WIDTH-1:0]       spare_data;
  logic                   ready_q;
  logic                   in_take;
  logic                   main_busy;
  logic                   spare_busy;
  logic                   main_free;
  logic                   main_load;
  logic                   spare_load;

  // decide where an accepted word goes
  assign in_take    = |in_valid & ready_q;
  assign main_busy  = |main_valid;
  assign spare_busy = |spare_valid;
  assign main_free  = ~main_busy | out_ready;
  assign main_load  = main_free & (spare_busy | in_take);
  assign spare_load = in_take & ~main_free;

  always_comb begin
    main_valid_next  = main_valid;
    spare_valid_next = spare_valid;
    if (main_free) begin
      main_valid_next  = '0;
      spare_valid_next = '0;
      if (spare_busy) begin
        main_valid_next = spare_valid;
      end else if (in_take) begin
        main_valid_next = in_valid;
      end
    end else if (in_take) begin
      spare_valid_next = in_valid;
    end
  end

  // update valids and the registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid  <= '0;
      spare_valid <= '0;
      ready_q     <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      spare_valid <= spare_valid_next;
      ready_q     <= enable & ~|spare_valid_next;
    end
  end

  // load the data registers
  if (WIDTH >= 32) begin : g_gated
    logic main_clk;
    logic spare_clk;

    tre_clkgate u_main_gate (
      .clk         (clk),
      .enable      (main_load),
      .test_enable (test_enable),
      .gclk        (main_clk)
    );

    tre_clkgate u_spare_gate (
      .clk         (clk),
      .enable      (spare_load),
      .test_enable (test_enable),
      .gclk        (spare_clk)
    );

    always_ff @(posedge main_clk) begin
      main_data <= spare_busy ? spare_data : in_data;
    end

    always_ff @(posedge spare_clk) begin
      spare_data <= in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (main_load) begin
        main_data <= spare_busy ? spare_data : in_data;
      end
    end

    always_ff @(posedge clk) begin
      if (spare_load) begin
        spare_data <= in_data;
      end
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

endmodule
