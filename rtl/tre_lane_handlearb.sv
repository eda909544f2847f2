// Handle bank arbiter

module tre_lane_handlearb #(
  parameter int WALKERS = 2
) (
  input  logic                      release_req,
  input  logic [9:0]                release_entry,

  input  logic                      intake_req,
  input  logic [9:0]                intake_entry,
  input  logic [31:0]               intake_data,
  output logic                      intake_grant,

  input  logic [WALKERS-1:0]        trim_req,
  input  logic [WALKERS-1:0][9:0]   trim_entry,
  input  logic [WALKERS-1:0][31:0]  trim_data,
  output logic [WALKERS-1:0]        trim_grant,

  output logic [3:0]                bank_ce,
  output logic [3:0]                bank_we,
  output logic [3:0][7:0]           bank_addr,
  output logic [3:0][31:0]          bank_wdata
);

  // serve the release read first, then the intake and trimmer writes
  always_comb begin
    intake_grant = 1'b0;
    trim_grant = '0;
    for (int b = 0; b < 4; b++) begin
      bank_ce[b] = 1'b0;
      bank_we[b] = 1'b0;
      bank_addr[b] = 8'd0;
      bank_wdata[b] = 32'd0;

      if (release_req && release_entry[9:8] == b[1:0]) begin
        bank_ce[b] = 1'b1;
        bank_addr[b] = release_entry[7:0];
      end

      if (!bank_ce[b] && intake_req && intake_entry[9:8] == b[1:0]) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = intake_entry[7:0];
        bank_wdata[b] = intake_data;
        intake_grant = 1'b1;
      end

      for (int c = 0; c < WALKERS; c++) begin
        if (!bank_ce[b] && trim_req[c] && trim_entry[c][9:8] == b[1:0]) begin
          bank_ce[b] = 1'b1;
          bank_we[b] = 1'b1;
          bank_addr[b] = trim_entry[c][7:0];
          bank_wdata[b] = trim_data[c];
          trim_grant[c] = 1'b1;
        end
      end
    end
  end

endmodule
