// Cell manager

module tre_cellmgr (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  output logic [1:0]   grant_valid,
  input  logic         grant_ready,
  output logic [25:0]  grant_ptr,

  input  logic [1:0]   nbr_ret_valid,
  output logic         nbr_ret_ready,
  input  logic [25:0]  nbr_ret_ptr,

  input  logic         lane0_ret_valid,
  output logic         lane0_ret_ready,
  input  logic [12:0]  lane0_ret_ptr,
  input  logic         lane1_ret_valid,
  output logic         lane1_ret_ready,
  input  logic [12:0]  lane1_ret_ptr,
  input  logic         lane2_ret_valid,
  output logic         lane2_ret_ready,
  input  logic [12:0]  lane2_ret_ptr,
  input  logic         lane3_ret_valid,
  output logic         lane3_ret_ready,
  input  logic [12:0]  lane3_ret_ptr,

  input  logic         cfg_inject_write,
  input  logic [15:0]  cfg_inject_data,
  output logic [15:0]  inject_state,

  output logic [13:0]  free_count,
  output logic         evt_corrected,
  output logic         evt_uncorrectable,
  output logic         evt_stale,
  output logic         init_done
);

endmodule
