// Free-list syndrome and corrector

module tre_cellmgr_ecc_decode (
  input  logic [111:0] codeword,
  output logic [6:0]   syndrome,
  output logic         parity_error,

  input  logic [103:0] data,
  input  logic [6:0]   syndrome_held,
  input  logic         parity_error_held,
  output logic [103:0] corrected,
  output logic         single_error,
  output logic         double_error
);

  // Place data bits at the Hamming positions that are not powers of two
  function automatic logic [6:0] data_position(int index);
    int count;
    data_position = '0;
    count = 0;
    for (int position = 3; position < 112; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          data_position = 7'(position);
        end
        count++;
      end
    end
  endfunction

  // Build one codeword mask per syndrome bit
  function automatic logic [6:0][111:0] syndrome_masks();
    logic [6:0] position;
    syndrome_masks = '0;
    for (int row = 0; row < 7; row++) begin
      syndrome_masks[row][row + 1] = 1'b1;
    end
    for (int index = 0; index < 104; index++) begin
      position = data_position(index);
      for (int row = 0; row < 7; row++) begin
        syndrome_masks[row][index + 8] = position[row];
      end
    end
  endfunction

  function automatic logic [103:0][6:0] data_positions();
    for (int index = 0; index < 104; index++) begin
      data_positions[index] = data_position(index);
    end
  endfunction

  localparam logic [6:0][111:0] SYNDROME_MASK = syndrome_masks();
  localparam logic [103:0][6:0] DATA_POSITION = data_positions();

  // Compute syndrome and overall parity
  always_comb begin
    for (int row = 0; row < 7; row++) begin
      syndrome[row] = ^(codeword & SYNDROME_MASK[row]);
    end
  end

  assign parity_error = ^codeword;

  // Classify from the held syndrome
  assign single_error = parity_error_held & (syndrome_held < 7'd112);
  assign double_error = parity_error_held ? (syndrome_held >= 7'd112) : (syndrome_held != 7'd0);

  // Flip the data bit that the syndrome names
  always_comb begin
    for (int index = 0; index < 104; index++) begin
      corrected[index] = data[index] ^ (parity_error_held & (syndrome_held == DATA_POSITION[index]));
    end
  end

endmodule
