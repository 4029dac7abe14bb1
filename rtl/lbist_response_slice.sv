// ============================================================================
// lbist_response_slice.sv  Unknown mask, MISR and compare for one slice
// ============================================================================

module lbist_response_slice (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] captured,
  input  logic [63:0] config_word,
  input  logic        mask_load,
  input  logic        misr_clear,
  input  logic        compact,
  input  logic        compare,
  output logic [63:0] signature,
  output logic        fail
);

  // ==========================================================================
  // Local control copies
  // ==========================================================================

  logic mask_load_q;
  logic misr_clear_q;
  logic compact_q;
  logic compare_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      mask_load_q  <= 1'b0;
      misr_clear_q <= 1'b0;
      compact_q    <= 1'b0;
      compare_q    <= 1'b0;
    end else begin
      mask_load_q  <= mask_load;
      misr_clear_q <= misr_clear;
      compact_q    <= compact;
      compare_q    <= compare;
    end
  end

  // ==========================================================================
  // Unknown mask
  // ==========================================================================

  logic [63:0] mask;

  always_ff @(posedge clk) begin
    if (mask_load_q) begin
      mask <= config_word;
    end
  end

  // ==========================================================================
  // MISR
  // ==========================================================================

  // Polynomial x^64 + x^4 + x^3 + x + 1
  localparam logic [63:0] POLYNOMIAL = 64'h1B;

  logic [63:0] compacted;

  assign compacted = {signature[62:0], 1'b0}
                   ^ (POLYNOMIAL & {64{signature[63]}})
                   ^ (captured & ~mask);

  always_ff @(posedge clk) begin
    if (rst || misr_clear_q) begin
      signature <= '0;
    end else if (compact_q) begin
      signature <= compacted;
    end
  end

  // ==========================================================================
  // Compare
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst || misr_clear_q) begin
      fail <= 1'b0;
    end else if (compare_q) begin
      fail <= (signature != config_word);
    end
  end

endmodule
