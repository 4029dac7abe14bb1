// ============================================================================
// four_state_unreset.v  top whose status and ring valid lack a reset
// ============================================================================
module sisteron_lbist (
  input          clk,
  input          rst_n,
  input  [511:0] chain_so,
  output [511:0] chain_si,
  output         chain_se,
  output [2:0]   cg_en,
  input          hs_req_valid,
  output         hs_req_ready,
  output         hs_quiesce_valid,
  input          hs_quiesce_ready,
  output         hs_done_valid,
  input          hs_done_ready,
  output [3:0]   hs_done_status,
  input          ring_clk,
  input          ring_rst_n,
  input          ring_in_valid,
  input  [15:0]  ring_in_data,
  output         ring_out_valid,
  output [15:0]  ring_out_data,
  input          scan_mode,
  input          scan_en,
  input  [31:0]  scan_in,
  output [31:0]  scan_out
);
  reg       ready;
  reg [3:0] status;
  reg       ring_valid;

  always @(posedge clk)
    if (!rst_n) ready <= 1'b0;
    else ready <= 1'b1;

  always @(posedge clk)
    if (hs_done_ready) status <= 4'd0;

  always @(posedge ring_clk)
    ring_valid <= ring_in_valid;

  assign chain_si         = 512'd0;
  assign chain_se         = 1'b0;
  assign cg_en            = 3'd0;
  assign hs_req_ready     = ready & rst_n;
  assign hs_quiesce_valid = 1'b0;
  assign hs_done_valid    = 1'b0;
  assign hs_done_status   = status;
  assign ring_out_valid   = ring_valid;
  assign ring_out_data    = 16'd0;
  assign scan_out         = 32'd0;
endmodule
