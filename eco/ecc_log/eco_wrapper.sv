// ============================================================================
// eco_wrapper.sv  Logic that the release 1.1 ECO adds
// ============================================================================
// Every input is a net of the release 1.0 netlist: a flop's QN where a
// register is read (the scan flops have no Q), the old next value of the
// fetch response and failing-slice registers, or a named net. The outputs
// replace the D nets of the changed bits of those registers.

module ecc_log_eco (
  input  logic        clk,
  input  logic        rst,

  input  logic [7:0]  corrected_qn,
  input  logic [7:0]  uncorrectable_qn,
  input  logic [63:0] syndrome_qn,
  input  logic [7:0]  read_row_qn,

  input  logic        clk_half_rst,
  input  logic        head_settled_qn,
  input  logic        fetch_pending_qn,
  input  logic        req_fetch_qn,
  input  logic        req_space_qn,
  input  logic [7:0]  req_index_qn,
  input  logic        seg_running_qn,

  input  logic        register_fetch_1_qn,
  input  logic        row_fetch_2_qn,
  input  logic [7:0]  register_index_qn,
  input  logic [39:0] response_in,
  output logic [39:0] response_out,

  input  logic        segment_completed_d,
  input  logic [7:0]  fail_slices_qn,
  input  logic [7:0]  fail_slices_in,
  output logic [7:0]  fail_slices_out
);

  localparam logic [7:0] REG_ECC_LOG = 8'h05;

  // Bits of the register that the log drives, in response_in order
  localparam int BITS [40] = '{0, 4, 5, 6, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23,
                               32, 36, 37, 38, 40, 41, 42, 43, 44, 45, 46, 47, 48, 49, 50, 51, 52, 53, 54, 55};

  // ==========================================================================
  // Clearing write
  // ==========================================================================

  // A register-space head is taken as soon as it is valid, since only row
  // accesses wait for the SRAM port.
  logic req_valid;
  logic take_register_write;
  logic clear;

  assign req_valid           = !clk_half_rst && !head_settled_qn && fetch_pending_qn;
  assign take_register_write = req_valid && req_fetch_qn && !req_space_qn && seg_running_qn;
  assign clear               = take_register_write && ~req_index_qn == REG_ECC_LOG;

  // ==========================================================================
  // Log
  // ==========================================================================

  logic [127:0] value;

  lbist_ecc_log #(
    .NUM_SLICES (8)
  ) u_ecc_log (
    .clk           (clk),
    .rst           (rst),
    .corrected     (~corrected_qn),
    .uncorrectable (~uncorrectable_qn),
    .syndromes     (~syndrome_qn),
    .read_row      (~read_row_qn),
    .clear         (clear),
    .value         (value)
  );

  // ==========================================================================
  // Fetch response
  // ==========================================================================

  // Index 0x05 read 0 in release 1.0, so the log is ORed into the old next
  // value of a register fetch that no row fetch overrides.
  logic select;

  assign select = !register_fetch_1_qn && row_fetch_2_qn && ~register_index_qn == REG_ECC_LOG;

  always_comb begin
    for (int index = 0; index < 40; index++) begin
      response_out[index] = response_in[index] || (select && value[BITS[index]]);
    end
  end

  // ==========================================================================
  // Failing slices
  // ==========================================================================

  // Release 1.0 clears the failing slices at a not-armed report as well.
  // The register's own value is ORed into its old next value wherever the
  // next value of segment_completed (!rst && report_armed) is 0, which
  // gives the patched RTL's hold in every state, reachable or not.
  logic hold;

  assign hold            = !rst && !segment_completed_d;
  assign fail_slices_out = fail_slices_in | ({8{hold}} & ~fail_slices_qn);

endmodule
