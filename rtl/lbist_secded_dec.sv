// ============================================================================
// lbist_secded_dec.sv  Hsiao (72,64) single correct, double detect
// ============================================================================

module lbist_secded_dec (
  input  logic [63:0] data,
  input  logic [7:0]  check,
  output logic [63:0] corrected_data,
  output logic [7:0]  syndrome,
  input  logic [7:0]  outcome_syndrome,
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
  logic [63:0] data_flip;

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

  // The outcome is classified from a syndrome that the caller has
  // registered, one stage after the correction, because the syndrome tree
  // and the classification together are too deep for one cycle.
  logic known_syndrome;

  always_comb begin
    known_syndrome = 1'b0;
    for (int column = 0; column < 64; column++) begin
      if (outcome_syndrome == COLUMNS[8*column +: 8]) begin
        known_syndrome = 1'b1;
      end
    end
    for (int row = 0; row < 8; row++) begin
      if (outcome_syndrome == 8'(1 << row)) begin
        known_syndrome = 1'b1;
      end
    end
  end

  assign corrected_data = data ^ data_flip;
  assign corrected      = known_syndrome;
  assign uncorrectable  = (|outcome_syndrome) & !known_syndrome;

endmodule
