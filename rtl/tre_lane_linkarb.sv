// Link bank arbiter

module tre_lane_linkarb #(
  parameter int WALKERS = 2
) (
  input  logic                        init_active,
  input  logic [7:0]                  init_index,

  input  logic [WALKERS-1:0]          walk_req,
  input  logic [WALKERS-1:0][9:0]     walk_entry,
  input  logic [WALKERS-1:0]          walk_go,
  output logic [WALKERS-1:0]          walk_grant,

  input  logic                        release_req,
  input  logic [9:0]                  release_entry,
  output logic                        release_grant,

  input  logic [1:0]                  intake_req,
  input  logic [1:0][9:0]             intake_entry,
  input  logic [1:0][63:0]            intake_data,
  output logic [1:0]                  intake_grant,

  input  logic [2*WALKERS-1:0]        trim_req,
  input  logic [2*WALKERS-1:0][9:0]   trim_entry,
  input  logic [2*WALKERS-1:0][63:0]  trim_data,
  output logic [2*WALKERS-1:0]        trim_grant,

  input  logic                        free_req,
  input  logic                        free_we,
  input  logic [9:0]                  free_entry,
  input  logic [63:0]                 free_data,
  output logic                        free_grant,

  output logic [3:0]                  bank_ce,
  output logic [3:0]                  bank_we,
  output logic [3:0][7:0]             bank_addr,
  output logic [3:0][63:0]            bank_wdata
);

  logic [3:0]               walk_owned;
  logic [3:0][WALKERS-1:0]  walk_owner;
  logic [3:0]               other_ce;
  logic [3:0]               other_we;
  logic [3:0][7:0]          other_addr;
  logic [3:0][63:0]         other_wdata;
  logic [3:0][7:0]          walk_addr;

  // give each bank to the first walker that asks for it
  always_comb begin
    walk_grant = '0;
    for (int b = 0; b < 4; b++) begin
      walk_owned[b] = 1'b0;
      walk_owner[b] = '0;
      walk_addr[b] = 8'd0;
      for (int c = 0; c < WALKERS; c++) begin
        if (!walk_owned[b] && walk_req[c] && walk_entry[c][9:8] == b[1:0]) begin
          walk_owned[b] = 1'b1;
          walk_owner[b][c] = 1'b1;
          walk_addr[b] = walk_entry[c][7:0];
          walk_grant[c] = !init_active;
        end
      end
    end
  end

  // Serve the rest in order: release, intake writes, trimmer writes, free
  // list. The order among them leaves out the walker claims, so that address
  // and data do not wait for the claims, and a claim only withholds the grant.
  logic [3:0] other_release;
  logic [3:0][1:0] other_intake;
  logic [3:0][2*WALKERS-1:0] other_trim;
  logic [3:0] other_free;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      other_ce[b] = 1'b0;
      other_we[b] = 1'b0;
      other_addr[b] = 8'd0;
      other_wdata[b] = 64'd0;
      other_release[b] = 1'b0;
      other_intake[b] = '0;
      other_trim[b] = '0;
      other_free[b] = 1'b0;

      if (release_req && release_entry[9:8] == b[1:0]) begin
        other_ce[b] = 1'b1;
        other_addr[b] = release_entry[7:0];
        other_release[b] = 1'b1;
      end

      for (int p = 0; p < 2; p++) begin
        if (!other_ce[b] && intake_req[p] && intake_entry[p][9:8] == b[1:0]) begin
          other_ce[b] = 1'b1;
          other_we[b] = 1'b1;
          other_addr[b] = intake_entry[p][7:0];
          other_wdata[b] = intake_data[p];
          other_intake[b][p] = 1'b1;
        end
      end

      for (int p = 0; p < 2 * WALKERS; p++) begin
        if (!other_ce[b] && trim_req[p] && trim_entry[p][9:8] == b[1:0]) begin
          other_ce[b] = 1'b1;
          other_we[b] = 1'b1;
          other_addr[b] = trim_entry[p][7:0];
          other_wdata[b] = trim_data[p];
          other_trim[b][p] = 1'b1;
        end
      end

      if (!other_ce[b] && free_req && free_entry[9:8] == b[1:0]) begin
        other_ce[b] = 1'b1;
        other_we[b] = free_we;
        other_addr[b] = free_entry[7:0];
        other_wdata[b] = free_data;
        other_free[b] = 1'b1;
      end
    end
  end

  always_comb begin
    release_grant = 1'b0;
    intake_grant = '0;
    trim_grant = '0;
    free_grant = 1'b0;
    for (int b = 0; b < 4; b++) begin
      if (!init_active && !walk_owned[b]) begin
        release_grant = release_grant | other_release[b];
        intake_grant = intake_grant | other_intake[b];
        trim_grant = trim_grant | other_trim[b];
        free_grant = free_grant | other_free[b];
      end
    end
  end

  // Drive the bank pins. Only the chip enable waits for a walker's entry token,
  // which settles late in the cycle.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (init_active) begin
        bank_ce[b] = 1'b1;
        bank_we[b] = 1'b1;
        bank_addr[b] = init_index;
        bank_wdata[b] = {10'd0, 2'b00, 10'({b[1:0], init_index} + 10'd1), 42'd0};
      end else if (walk_owned[b]) begin
        bank_ce[b] = |(walk_owner[b] & walk_go);
        bank_we[b] = 1'b0;
        bank_addr[b] = walk_addr[b];
        bank_wdata[b] = other_wdata[b];
      end else begin
        bank_ce[b] = other_ce[b];
        bank_we[b] = other_we[b];
        bank_addr[b] = other_addr[b];
        bank_wdata[b] = other_wdata[b];
      end
    end
  end

endmodule
