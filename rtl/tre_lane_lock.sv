// Slot lock table

module tre_lane_lock #(
  parameter int OWNERS = 5,
  parameter int QUERIES = 6
) (
  input  logic [OWNERS-1:0]      owner_valid,
  input  logic [OWNERS-1:0][7:0] owner_slot,
  input  logic [QUERIES-1:0][7:0] query_slot,
  output logic [QUERIES-1:0]     query_hit
);

  // compare every query with every owner
  always_comb begin
    for (int q = 0; q < QUERIES; q++) begin
      query_hit[q] = 1'b0;
      for (int o = 0; o < OWNERS; o++) begin
        if (owner_valid[o] && owner_slot[o] == query_slot[q]) begin
          query_hit[q] = 1'b1;
        end
      end
    end
  end

endmodule
