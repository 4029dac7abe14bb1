// ============================================================================
// lbist_chain_io.sv  Chain pin registers and scan-in source select
// ============================================================================

module lbist_chain_io (
  input  logic        clk,
  input  logic        rst,

  // Chain pins
  input  logic [63:0] chain_so,
  output logic [63:0] chain_si,

  // Sampled word
  output logic [63:0] captured,

  // Scan-in sources
  input  logic        drive_pattern,
  input  logic        drive_restore,
  input  logic [63:0] pattern,
  input  logic [63:0] restore_data
);

  // ==========================================================================
  // Capture register
  // ==========================================================================

  always_ff @(posedge clk) begin
    captured <= chain_so;
  end

  // ==========================================================================
  // Source select
  // ==========================================================================

  logic drive_pattern_q;
  logic drive_restore_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      drive_pattern_q <= 1'b0;
      drive_restore_q <= 1'b0;
    end else begin
      drive_pattern_q <= drive_pattern;
      drive_restore_q <= drive_restore;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_si <= '0;
    end else begin
      chain_si <= (pattern & {64{drive_pattern_q}})
                | (restore_data & {64{drive_restore_q}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(drive_pattern_q && drive_restore_q));
    end
  end

endmodule
