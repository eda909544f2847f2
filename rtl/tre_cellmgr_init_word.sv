// Initial free-list word

module tre_cellmgr_init_word #(
  parameter int BANK = 0
) (
  input  logic [7:0]   index,
  output logic [111:0] codeword
);

  // Place data bits at the Hamming positions that are not powers of two
  function automatic logic [6:0] data_position(int position_index);
    int count;
    data_position = '0;
    count = 0;
    for (int position = 3; position < 112; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == position_index) begin
          data_position = 7'(position);
        end
        count++;
      end
    end
  endfunction

  function automatic logic [7:0][103:0] check_masks();
    logic [6:0] position;
    check_masks = '0;
    for (int bit_index = 0; bit_index < 104; bit_index++) begin
      position = data_position(bit_index);
      for (int row = 0; row < 7; row++) begin
        check_masks[row + 1][bit_index] = position[row];
      end
      check_masks[0][bit_index] = ~^position;
    end
  endfunction

  // Form the word for index zero: pointer k holds {index, bank, k}
  function automatic logic [103:0] base_data();
    for (int pointer = 0; pointer < 8; pointer++) begin
      base_data[pointer * 13 +: 13] = {8'd0, 2'(BANK), 3'(pointer)};
    end
  endfunction

  function automatic logic [7:0] base_check();
    logic [7:0][103:0] masks;
    masks = check_masks();
    for (int row = 0; row < 8; row++) begin
      base_check[row] = ^(base_data() & masks[row]);
    end
  endfunction

  // Collect, for each check bit, the index bits that reach it an odd number of times
  function automatic logic [7:0][7:0] index_masks();
    logic [7:0][103:0] masks;
    masks = check_masks();
    index_masks = '0;
    for (int row = 0; row < 8; row++) begin
      for (int index_bit = 0; index_bit < 8; index_bit++) begin
        for (int pointer = 0; pointer < 8; pointer++) begin
          index_masks[row][index_bit] ^= masks[row][pointer * 13 + 5 + index_bit];
        end
      end
    end
  endfunction

  localparam logic [7:0]      BASE_CHECK = base_check();
  localparam logic [7:0][7:0] INDEX_MASK = index_masks();

  // Check bits are linear in the index, so only the index bits need XOR gates.
  always_comb begin
    for (int pointer = 0; pointer < 8; pointer++) begin
      codeword[8 + pointer * 13 +: 13] = {index, 2'(BANK), 3'(pointer)};
    end
    for (int row = 0; row < 8; row++) begin
      codeword[row] = BASE_CHECK[row] ^ (^(index & INDEX_MASK[row]));
    end
  end

endmodule
