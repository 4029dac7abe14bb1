// ============================================================================
// lbist_secded_enc.sv  Hsiao (72,64) check bit encoder
// ============================================================================

module lbist_secded_enc (
  input  logic [63:0] data,
  output logic [7:0]  check
);

  // --------------------------------------------------------------------------
  // Code columns
  // --------------------------------------------------------------------------

  // Data bits 0 to 55 take the weight-3 bytes and bits 56 to 63 the first
  // eight weight-5 bytes, each in increasing numeric order.
  function automatic logic [511:0] column_table();
    logic [511:0] table_bits;
    int           index;
    int           weight;
    table_bits = '0;
    index      = 0;
    for (int target = 3; target <= 5; target += 2) begin
      for (int value = 1; value < 256; value++) begin
        weight = 0;
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          weight += (value >> bit_index) & 1;
        end
        if (weight == target && index < 64) begin
          table_bits[8*index +: 8] = 8'(value);
          index++;
        end
      end
    end
    return table_bits;
  endfunction

  localparam logic [511:0] COLUMNS = column_table();

  // --------------------------------------------------------------------------
  // Check bits
  // --------------------------------------------------------------------------

  always_comb begin
    for (int row = 0; row < 8; row++) begin
      check[row] = 1'b0;
      for (int column = 0; column < 64; column++) begin
        if (COLUMNS[8*column + row]) begin
          check[row] = check[row] ^ data[column];
        end
      end
    end
  end

endmodule
