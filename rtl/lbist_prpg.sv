// ============================================================================
// lbist_prpg.sv  128-bit reseedable pattern generator
// ============================================================================

module lbist_prpg #(
  parameter int NUM_SLICES = 8,
  parameter int NUM_COPIES = (NUM_SLICES + 1) / 2
) (
  input  logic                      clk,
  input  logic                      load,
  input  logic [127:0]              seed,
  input  logic                      advance,
  input  logic [NUM_COPIES-1:0]     copy_advance,
  output logic [128*NUM_COPIES-1:0] state_copy
);

  // ==========================================================================
  // Generator
  // ==========================================================================

  // Taps 128, 126, 101 and 99
  logic [127:0] state;
  logic         feedback;

  assign feedback = state[127] ^ state[125] ^ state[100] ^ state[98];

  always_ff @(posedge clk) begin
    if (load) begin
      state <= seed;
    end else if (advance) begin
      state <= {state[126:0], feedback};
    end
  end

  // ==========================================================================
  // Copies for the phase shifters
  // ==========================================================================

  // One copy per pair of slices, placed beside that pair, so the generator
  // loop drives only these four loads.
  for (genvar copy = 0; copy < NUM_COPIES; copy++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (copy_advance[copy]) begin
        state_copy[128*copy +: 128] <= state;
      end
    end
  end

endmodule
