// ============================================================================
// lbist_secded_dec.sv  Hsiao (72,64) single correct, double detect
// ============================================================================

module lbist_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic        corrected,
  output logic        uncorrectable
);

  // --------------------------------------------------------------------------
  // Code columns
  // --------------------------------------------------------------------------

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
  // Syndrome
  // --------------------------------------------------------------------------

  logic [7:0]  recomputed;
  logic [7:0]  syndrome;
  logic [63:0] data_flip;
  logic        check_error;

  lbist_secded_enc u_encode (
    .data  (data),
    .check (recomputed)
  );

  assign syndrome = recomputed ^ check;

  // --------------------------------------------------------------------------
  // Correction and classification
  // --------------------------------------------------------------------------

  always_comb begin
    for (int column = 0; column < 64; column++) begin
      data_flip[column] = (syndrome == COLUMNS[8*column +: 8]);
    end
  end

  always_comb begin
    check_error = 1'b0;
    for (int row = 0; row < 8; row++) begin
      if (syndrome == 8'(1 << row)) begin
        check_error = 1'b1;
      end
    end
  end

  assign corrected_data = data ^ data_flip;
  assign corrected      = (|data_flip) | check_error;
  assign uncorrectable  = (|syndrome) & !corrected;

endmodule
