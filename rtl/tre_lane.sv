// Reassembly lane

module tre_lane #(
  parameter int WALK_CONTEXTS = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  time_now,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,

  output logic         rel_valid,
  input  logic         rel_ready,
  output logic [127:0] rel_data,

  input  logic         cfg_enable,
  input  logic [15:0]  cfg_timeout,
  input  logic [15:0]  cfg_scan_interval,
  input  logic [10:0]  cfg_entry_limit,

  output logic         evt_accepted,
  output logic         evt_held,
  output logic         evt_duplicate,
  output logic         evt_passed,
  output logic         evt_timeout,
  output logic         init_done,

  output logic         ret_valid,
  input  logic         ret_ready,
  output logic [12:0]  ret_ptr
);

endmodule
