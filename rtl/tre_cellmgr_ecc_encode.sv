// Free-list check-bit encoder

module tre_cellmgr_ecc_encode (
  input  logic [103:0] data,
  output logic [7:0]   check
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

  // Build one data mask per check bit
  function automatic logic [7:0][103:0] check_masks();
    logic [6:0] position;
    check_masks = '0;
    for (int index = 0; index < 104; index++) begin
      position = data_position(index);
      for (int row = 0; row < 7; row++) begin
        check_masks[row + 1][index] = position[row];
      end
      // Fold the Hamming bits into the overall parity, so it needs no second tree level.
      check_masks[0][index] = ~^position;
    end
  endfunction

  localparam logic [7:0][103:0] CHECK_MASK = check_masks();

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = ^(data & CHECK_MASK[row]);
    end
  end

endmodule
