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
  input  logic [1:0]   grant_taken,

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

  // Register the reset at the pin, since it fans out to every control flop
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end


  // Test enable for the clock gates
  logic test_enable;

  assign test_enable = scan_en | test_mode;

  // Scan chains are stitched after synthesis, so the ports only reserve them.
  logic unused_scan;

  assign scan_out = '0;
  assign unused_scan = ^scan_in;

  // Initialization
  logic       init_busy;
  logic [7:0] init_index;
  logic       init_finished;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_busy     <= 1'b1;
      init_index    <= 8'd0;
      init_finished <= 1'b0;
    end else begin
      if (init_busy) begin
        init_index <= init_index + 8'd1;
        init_busy  <= (init_index != 8'd255);
      end
      init_finished <= ~init_busy;
    end
  end

  assign init_done = init_finished;

  // Neighbor slot parity
  logic neighbor_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      neighbor_slot <= 1'b0;
    end else begin
      neighbor_slot <= ~neighbor_slot;
    end
  end

  // Free-list FIFO pointers
  logic [9:0]  head_word;
  logic [9:0]  tail_word;
  logic [10:0] fifo_words;
  logic [1:0]  head_bank;
  logic [1:0]  tail_bank;
  logic        read_go;
  logic        write_go;

  assign head_bank = head_word[1:0];
  assign tail_bank = tail_word[1:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_word  <= 10'd0;
      tail_word  <= 10'd0;
      fifo_words <= 11'd1024;
    end else begin
      head_word  <= head_word + {9'd0, read_go};
      tail_word  <= tail_word + {9'd0, write_go};
      fifo_words <= fifo_words + {10'd0, write_go} - {10'd0, read_go};
    end
  end

  // Head read pipeline state
  logic         read_issue;
  logic [1:0]   read_issue_bank;
  logic         read_expect;
  logic [1:0]   read_expect_bank;
  logic         raw_valid;
  logic         raw_checked;
  logic [111:0] raw_word;
  logic [6:0]   syndrome_held;
  logic         parity_error_held;
  logic [1:0]   grant_words;
  logic [2:0]   words_ahead;

  // Assembly and word register
  logic [2:0]   assembly_count;
  logic [25:0]  assembly_head_pair;
  logic         word_valid;
  logic [103:0] word_data;

  // Issue a head read when at most two words are ahead of it, and never in two
  // cycles running, so the raw register always has room when the data arrives.
  assign words_ahead = {2'd0, read_expect} + {2'd0, raw_valid} + {1'b0, grant_words};
  assign read_go = init_finished & (fifo_words != 11'd0) & ~read_issue & (words_ahead <= 3'd2);

  // A tail write yields to a head read on the same bank and goes in the next
  // cycle, because reads are never issued in two cycles running.
  assign write_go = word_valid & ~(read_go & (head_bank == tail_bank));

  // Bank controls
  logic [3:0]      bank_ce;
  logic [3:0]      bank_we;
  logic [3:0][7:0] bank_addr;
  logic            bank_init;
  logic            bank_tail;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_ce   <= 4'd0;
      bank_we   <= 4'd0;
      bank_init <= 1'b0;
      bank_tail <= 1'b0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_ce[bank] <= init_busy | (read_go & (head_bank == 2'(bank))) | (write_go & (tail_bank == 2'(bank)));
        bank_we[bank] <= init_busy | (write_go & (tail_bank == 2'(bank)));
      end
      bank_init <= init_busy;
      bank_tail <= write_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (init_busy) begin
        bank_addr[bank] <= init_index;
      end else if (read_go && head_bank == 2'(bank)) begin
        bank_addr[bank] <= head_word[9:2];
      end else begin
        bank_addr[bank] <= tail_word[9:2];
      end
    end
  end

  // Tail word encoding and error injection
  logic [7:0]   tail_check;
  logic [7:0]   tail_check_held;
  logic [111:0] inject_mask;
  logic [111:0] tail_codeword;
  logic [15:0]  inject_armed;

  tre_cellmgr_ecc_encode u_encode (
    .data  (word_data),
    .check (tail_check)
  );

  // Register the check bits in the write decision cycle to keep the encoder off
  // the bank write-data path. The word register holds until its write is done.
  always_ff @(posedge clk) begin
    tail_check_held <= tail_check;
  end

  always_comb begin
    for (int position = 0; position < 112; position++) begin
      inject_mask[position] = (inject_armed[7] & (inject_armed[6:0] == 7'(position)))
                            ^ (inject_armed[15] & (inject_armed[14:8] == 7'(position)));
    end
  end

  assign tail_codeword = {word_data, tail_check_held} ^ inject_mask;

  // A write from the cfg port wins over clearing the enables in the same cycle.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      inject_armed <= 16'd0;
    end else if (cfg_inject_write) begin
      inject_armed <= cfg_inject_data;
    end else if (bank_tail) begin
      inject_armed[7]  <= 1'b0;
      inject_armed[15] <= 1'b0;
    end
  end

  assign inject_state = inject_armed;

  // Free-list banks
  logic [3:0][127:0] bank_rdata;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [111:0] init_codeword;
    logic [111:0] write_codeword;

    tre_cellmgr_init_word #(
      .BANK (bank)
    ) u_init_word (
      .index    (bank_addr[bank]),
      .codeword (init_codeword)
    );

    // Select the write data from its own flop, so that the init_done flop does
    // not also drive the 448 select inputs and can stay at its port.
    assign write_codeword = bank_init ? init_codeword : tail_codeword;

    tre_sram_256x128 u_sram (
      .clk       (clk),
      .test_mode (test_mode),
      .ce        (bank_ce[bank]),
      .we        (bank_we[bank]),
      .addr      (bank_addr[bank]),
      .wdata     ({16'd0, write_codeword}),
      .rdata     (bank_rdata[bank])
    );
  end

  // Head read tracking
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_issue  <= 1'b0;
      read_expect <= 1'b0;
    end else begin
      read_issue  <= read_go;
      read_expect <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    read_issue_bank  <= head_bank;
    read_expect_bank <= read_issue_bank;
  end

  // Capture the raw word in the cycle its read data is valid
  logic [111:0] read_word;
  logic         raw_clk;
  logic [63:0]  unused_rdata;

  assign read_word = bank_rdata[read_expect_bank][111:0];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      unused_rdata[bank * 16 +: 16] = bank_rdata[bank][127:112];
    end
  end

  tre_clkgate u_raw_gate (
    .clk         (clk),
    .enable      (read_expect),
    .test_enable (test_enable),
    .gclk        (raw_clk)
  );

  always_ff @(posedge raw_clk) begin
    raw_word <= read_word;
  end

  // Decode the raw word over two cycles
  logic [6:0]   syndrome;
  logic         parity_error;
  logic [103:0] corrected;
  logic         single_error;
  logic         double_error;
  logic         grant_can_load;
  logic         grant_load;
  logic         word_drop;
  logic         raw_leave;

  tre_cellmgr_ecc_decode u_decode (
    .codeword          (raw_word),
    .syndrome          (syndrome),
    .parity_error      (parity_error),
    .data              (raw_word[111:8]),
    .syndrome_held     (syndrome_held),
    .parity_error_held (parity_error_held),
    .corrected         (corrected),
    .single_error      (single_error),
    .double_error      (double_error)
  );

  assign word_drop = raw_valid & raw_checked & double_error;
  assign grant_load = raw_valid & raw_checked & ~double_error & grant_can_load;
  assign raw_leave = word_drop | grant_load;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      raw_valid   <= 1'b0;
      raw_checked <= 1'b0;
    end else if (read_expect) begin
      raw_valid   <= 1'b1;
      raw_checked <= 1'b0;
    end else if (raw_leave) begin
      raw_valid   <= 1'b0;
    end else if (raw_valid) begin
      raw_checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (raw_valid && !raw_checked) begin
      syndrome_held     <= syndrome;
      parity_error_held <= parity_error;
    end
  end

  // Grant buffer
  logic        grant_pop;
  logic        grant_head_valid;
  logic [25:0] grant_head_pair;

  tre_cellmgr_grantbuf u_grantbuf (
    .clk         (clk),
    .rst_n         (reset_n),
    .test_enable (test_enable),
    .load        (grant_load),
    .load_data   (corrected),
    .can_load    (grant_can_load),
    .words       (grant_words),
    .pop         (grant_pop),
    .head_valid  (grant_head_valid),
    .head_pair   (grant_head_pair)
  );

  // Grant from the assembly buffer only when nothing older is left to grant
  logic        drain_open;
  logic        drain_push;
  logic [1:0]  drain_count;
  logic        port_can_push;
  logic        port_push;
  logic [1:0]  port_push_valid;
  logic [25:0] port_push_ptr;
  logic [1:0]  granted;

  assign drain_open = (fifo_words == 11'd0) & ~read_issue & ~read_expect & ~raw_valid
                    & (grant_words == 2'd0) & ~word_valid;
  assign grant_pop = port_can_push & grant_head_valid;
  assign drain_push = port_can_push & ~grant_head_valid & drain_open & (assembly_count != 3'd0);
  assign drain_count = drain_push ? ((assembly_count == 3'd1) ? 2'd1 : 2'd2) : 2'd0;
  assign port_push = grant_pop | drain_push;
  assign port_push_valid = (drain_push && assembly_count == 3'd1) ? 2'b01 : 2'b11;
  assign port_push_ptr = grant_pop ? grant_head_pair : assembly_head_pair;

  tre_cellmgr_grantport u_grantport (
    .clk         (clk),
    .rst_n         (reset_n),
    .test_enable (test_enable),
    .push        (port_push),
    .push_valid  (port_push_valid),
    .push_ptr    (port_push_ptr),
    .can_push    (port_can_push),
    .taken_count (granted),
    .port_valid  (grant_valid),
    .port_ready  (grant_ready),
    .port_ptr    (grant_ptr)
  );

  // Return requesters
  logic [3:0]       lane_in_valid;
  logic [3:0]       lane_in_ready;
  logic [3:0][12:0] lane_in_ptr;
  logic [3:0][3:0]  lane_fill;
  logic [3:0][25:0] lane_head_pair;
  logic [3:0][1:0]  lane_pop;
  logic [1:0]       neighbor_count;
  logic [25:0]      neighbor_pair;
  logic [1:0]       neighbor_pop;

  assign lane_in_valid = {lane3_ret_valid, lane2_ret_valid, lane1_ret_valid, lane0_ret_valid};
  assign lane_in_ptr = {lane3_ret_ptr, lane2_ret_ptr, lane1_ret_ptr, lane0_ret_ptr};
  assign lane0_ret_ready = lane_in_ready[0];
  assign lane1_ret_ready = lane_in_ready[1];
  assign lane2_ret_ready = lane_in_ready[2];
  assign lane3_ret_ready = lane_in_ready[3];

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    tre_cellmgr_retq u_retq (
      .clk         (clk),
      .rst_n         (reset_n),
      .test_enable (test_enable),
      .open        (init_finished),
      .in_valid    (lane_in_valid[lane]),
      .in_ready    (lane_in_ready[lane]),
      .in_ptr      (lane_in_ptr[lane]),
      .fill        (lane_fill[lane]),
      .head_pair   (lane_head_pair[lane]),
      .pop_count   (lane_pop[lane])
    );
  end

  tre_cellmgr_nbrq u_nbrq (
    .clk         (clk),
    .rst_n         (reset_n),
    .test_enable (test_enable),
    .open        (init_finished),
    .in_valid    (nbr_ret_valid),
    .in_ready    (nbr_ret_ready),
    .in_ptr      (nbr_ret_ptr),
    .head_count  (neighbor_count),
    .head_pair   (neighbor_pair),
    .pop_count   (neighbor_pop)
  );

  // Return arbitration
  logic [3:0] lane_grant;
  logic       neighbor_grant;

  // The assembly never refuses a move. A closed word waits at most one cycle for
  // its bank, and the assembly cannot reach eight pointers again in that time.
  tre_cellmgr_retarb u_retarb (
    .clk              (clk),
    .rst_n              (reset_n),
    .neighbor_slot    (neighbor_slot),
    .neighbor_request (neighbor_count != 2'd0),
    .lane_fill        (lane_fill),
    .lane_grant       (lane_grant),
    .neighbor_grant   (neighbor_grant)
  );

  // Select the granted pointers
  logic [1:0]  offer_count;
  logic [25:0] offer_pair;
  logic [1:0]  move_count;
  logic [1:0]  accept_count;
  logic        near_full;
  logic        full;
  logic        stale;
  logic [13:0] held_count;

  always_comb begin
    offer_count = neighbor_grant ? neighbor_count : 2'd0;
    offer_pair = neighbor_pair;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_grant[lane]) begin
        offer_count = (lane_fill[lane] >= 4'd2) ? 2'd2 : lane_fill[lane][1:0];
        offer_pair = lane_head_pair[lane];
      end
    end
  end

  // Move one pointer at a time at 8,191 or more held, so that at most one
  // return is dropped in a cycle and each drop gets its own event.
  assign full = held_count[13];
  assign near_full = full | (&held_count[12:0]);
  assign move_count = (near_full && offer_count != 2'd0) ? 2'd1 : offer_count;
  assign stale = full & (move_count != 2'd0);
  assign accept_count = stale ? 2'd0 : move_count;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_pop[lane] = lane_grant[lane] ? move_count : 2'd0;
    end
  end

  assign neighbor_pop = neighbor_grant ? move_count : 2'd0;

  tre_cellmgr_assembly u_assembly (
    .clk         (clk),
    .rst_n         (reset_n),
    .test_enable (test_enable),
    .in_count    (accept_count),
    .in_pair     (offer_pair),
    .drain_count (drain_count),
    .count       (assembly_count),
    .head_pair   (assembly_head_pair),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_taken  (write_go)
  );

  // Held-pointer count
  // A grant counts once it has left the engine's own grant port, which the
  // top reports a cycle after the transfer. Pointers between this port and
  // the engine's pins are still held, so that a stale return of one of them
  // after a reset is dropped. Queued returns count once they reach the
  // assembly.
  logic [1:0] taken_at_pins;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      taken_at_pins <= 2'd0;
      held_count <= 14'd8192;
    end else begin
      taken_at_pins <= grant_taken;
      held_count <= held_count + {12'd0, accept_count} - {12'd0, taken_at_pins} - (word_drop ? 14'd8 : 14'd0);
    end
  end

  assign free_count = held_count;

  // Events
  logic corrected_event;
  logic uncorrectable_event;
  logic stale_event;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      corrected_event     <= 1'b0;
      uncorrectable_event <= 1'b0;
      stale_event         <= 1'b0;
    end else begin
      corrected_event     <= grant_load & single_error;
      uncorrectable_event <= word_drop;
      stale_event         <= stale;
    end
  end

  assign evt_corrected = corrected_event;
  assign evt_uncorrectable = uncorrectable_event;
  assign evt_stale = stale_event;

endmodule
