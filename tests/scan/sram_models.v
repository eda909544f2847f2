// SRAM macro models

`timescale 1ns/1ps

// Read data is registered on an enabled edge and shows the old word on a
// write, and a disabled edge leaves it unknown. A write replaces the word,
// where the kit's model ORs the new data into the old. An unknown enable,
// address or write enable on an edge makes the whole array unknown, which is
// stricter than the kit's model.
module tre_check_sram #(parameter int BITS = 64) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);
  logic [BITS-1:0] mem [0:255];

  always @(posedge clk) begin
    if ($isunknown(ce_in) || (ce_in && ($isunknown(we_in) || $isunknown(addr_in)))) begin
      for (int i = 0; i < 256; i++) mem[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) mem[addr_in] <= wd_in;
    end else begin
      rd_out <= 'x;
    end
  end
endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
  tre_check_sram #(.BITS(64)) ram (.*);
endmodule

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);
  tre_check_sram #(.BITS(32)) ram (.*);
endmodule

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);
  tre_check_sram #(.BITS(128)) ram (.*);
endmodule
