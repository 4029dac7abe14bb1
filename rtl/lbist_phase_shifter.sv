// ============================================================================
// lbist_phase_shifter.sv  Phase shifter and weights for one slice
// ============================================================================

module lbist_phase_shifter #(
  parameter int SLICE_INDEX = 0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] state,
  input  logic         weight_load,
  input  logic [127:0] weight_row,
  output logic [63:0]  pattern
);

  // ==========================================================================
  // Weight registers
  // ==========================================================================

  logic         weight_load_q;
  logic [127:0] weight;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      weight_load_q <= 1'b0;
    end else begin
      weight_load_q <= weight_load;
    end
  end

  always_ff @(posedge clk) begin
    if (weight_load_q) begin
      weight <= weight_row;
    end
  end

  // ==========================================================================
  // Phase shifter outputs
  // ==========================================================================

  // Output j = 3c + n of chain c XORs generator bits a, a + d1 and a + d2.
  // Each output has its own pair of distances, so no two outputs carry
  // shifted copies of one sequence.
  function automatic int tap(input int chain, input int output_index, input int which);
    int j;
    int d1;
    int d2;
    int a;
    j    = 3 * chain + output_index;
    d1   = 1 + j % 64;
    d2   = d1 + 1 + j / 64;
    a    = (29 * j) % (128 - d2);
    case (which)
      0:       return a;
      1:       return a + d1;
      default: return a + d2;
    endcase
  endfunction

  for (genvar i = 0; i < 64; i++) begin : g_chain
    localparam int CHAIN = 64 * SLICE_INDEX + i;

    logic [2:0] x;

    for (genvar n = 0; n < 3; n++) begin : g_output
      assign x[n] = state[tap(CHAIN, n, 0)]
                  ^ state[tap(CHAIN, n, 1)]
                  ^ state[tap(CHAIN, n, 2)];
    end

    // Weights 00, 01, 10, 11 give one-probabilities 1/2, 1/4, 3/4, 1/8
    always_comb begin
      case (weight[2*i +: 2])
        2'b00:   pattern[i] = x[0];
        2'b01:   pattern[i] = x[0] & x[1];
        2'b10:   pattern[i] = x[0] | x[1];
        default: pattern[i] = x[0] & x[1] & x[2];
      endcase
    end
  end

endmodule
