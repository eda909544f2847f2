// Fixed-priority merge into an output buffer

module tre_lane_outarb #(
  parameter int SOURCES = 4,
  parameter int WIDTH = 128
) (
  input  logic [SOURCES-1:0]            req,
  input  logic [SOURCES-1:0]            valid,
  input  logic [SOURCES-1:0][WIDTH-1:0] data,
  input  logic                          can_push,
  output logic [SOURCES-1:0]            grant,
  output logic                          push,
  output logic [WIDTH-1:0]              push_data
);

  // A request claims the output and selects its data. It is pushed only when
  // valid, which may settle later than the request.
  logic claimed;

  always_comb begin
    grant = '0;
    push = 1'b0;
    claimed = 1'b0;
    push_data = data[0];
    for (int s = SOURCES - 1; s >= 0; s--) begin
      if (req[s]) begin
        push_data = data[s];
      end
    end
    for (int s = 0; s < SOURCES; s++) begin
      if (req[s] && !claimed) begin
        claimed = 1'b1;
        grant[s] = valid[s] && can_push;
        push = valid[s] && can_push;
      end
    end
  end

endmodule
