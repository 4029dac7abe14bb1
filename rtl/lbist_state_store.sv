// ============================================================================
// lbist_state_store.sv  Save and restore pipeline for one store SRAM
// ============================================================================

module lbist_state_store #(
  parameter int STORE_INDEX   = 0,
  parameter bit CHECK_CONTROL = 1'b0
) (
  input  logic         clk,
  input  logic         rst,

  // Save
  input  logic         save,
  input  logic [7:0]   save_row,
  input  logic [127:0] captured,

  // Error injection
  input  logic         inj_enable,
  input  logic         inj_double,
  input  logic [7:0]   inj_row,
  input  logic [3:0]   inj_slice,
  input  logic [6:0]   inj_bit_a,
  input  logic [6:0]   inj_bit_b,

  // Restore
  input  logic         restore,
  input  logic [7:0]   restore_row,
  output logic [127:0] restore_data,
  output logic [1:0]   ecc_corrected,
  output logic [1:0]   ecc_uncorrectable,

  // Store SRAM
  output logic         ram_ce,
  output logic         ram_we,
  output logic [7:0]   ram_addr,
  output logic [127:0] ram_wdata,
  input  logic [127:0] ram_rdata,

  // Check SRAM lane and control
  output logic [15:0]  check_wdata,
  input  logic [15:0]  check_rdata,
  output logic         check_ce,
  output logic         check_we,
  output logic [7:0]   check_addr
);

  localparam int FIRST_SLICE = 2 * STORE_INDEX;

  // ==========================================================================
  // Local control copies
  // ==========================================================================

  logic       save_q;
  logic [7:0] save_row_q;
  logic [1:0] inject_hit_q;
  logic       inject_double_q;
  logic [6:0] inject_bit_a_q;
  logic [6:0] inject_bit_b_q;
  logic       restore_q;
  logic [7:0] restore_row_q;
  logic [1:0] inject_hit;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      inject_hit[half] = inj_enable
                       & save
                       & (save_row == inj_row)
                       & (inj_slice == 4'(FIRST_SLICE + half));
    end
  end

  // Kept apart from the other stores' copies so that each drives only its own
  // pipeline.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      save_q       <= 1'b0;
      restore_q    <= 1'b0;
      inject_hit_q <= '0;
    end else begin
      save_q       <= save;
      restore_q    <= restore;
      inject_hit_q <= inject_hit;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    save_row_q      <= save_row;
    restore_row_q   <= restore_row;
    inject_double_q <= inj_double;
    inject_bit_a_q  <= inj_bit_a;
    inject_bit_b_q  <= inj_bit_b;
  end

  // ==========================================================================
  // Encode stage
  // ==========================================================================

  logic [1:0][63:0] encode_data;
  logic [1:0][7:0]  encode_check;
  logic [1:0][71:0] inject_flip;
  logic [1:0][71:0] codeword_q;
  logic             encode_valid_q;
  logic [7:0]       encode_row_q;

  // Words outside a save are forced to zero to keep the encoders quiet.
  assign encode_data[0] = captured[63:0] & {64{save_q}};
  assign encode_data[1] = captured[127:64] & {64{save_q}};

  for (genvar half = 0; half < 2; half++) begin : g_encode
    lbist_secded_enc u_encode (
      .data  (encode_data[half]),
      .check (encode_check[half])
    );

    always_comb begin
      for (int position = 0; position < 72; position++) begin
        inject_flip[half][position] = inject_hit_q[half]
                                    & ((inject_bit_a_q == 7'(position))
                                     | (inject_double_q & (inject_bit_b_q == 7'(position))));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      encode_valid_q <= 1'b0;
    end else begin
      encode_valid_q <= save_q;
    end
  end

  always_ff @(posedge clk) begin
    encode_row_q  <= save_row_q;
    codeword_q[0] <= {encode_check[0], encode_data[0]} ^ inject_flip[0];
    codeword_q[1] <= {encode_check[1], encode_data[1]} ^ inject_flip[1];
  end

  // ==========================================================================
  // Write registers
  // ==========================================================================

  logic read_issued_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued_q <= 1'b0;
    end else begin
      read_issued_q <= restore_q & !encode_valid_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= encode_valid_q | restore_q;
      ram_we <= encode_valid_q;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ram_addr <= encode_valid_q ? encode_row_q : restore_row_q;
  end

  always_ff @(posedge clk) begin
    ram_wdata   <= {codeword_q[1][63:0], codeword_q[0][63:0]};
    check_wdata <= {codeword_q[1][71:64], codeword_q[0][71:64]};
  end

  // The check SRAM serves every store, so one instance also drives its
  // control from registers of its own beside that SRAM.
  if (CHECK_CONTROL) begin : g_check_control
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        check_ce <= 1'b0;
        check_we <= 1'b0;
      end else begin
        check_ce <= encode_valid_q | restore_q;
        check_we <= encode_valid_q;
      end
    end

    (* keep *)
    always_ff @(posedge clk) begin
      check_addr <= encode_valid_q ? encode_row_q : restore_row_q;
    end
  end else begin : g_no_check_control
    assign check_ce   = 1'b0;
    assign check_we   = 1'b0;
    assign check_addr = '0;
  end

  // ==========================================================================
  // Read registers
  // ==========================================================================

  logic             ram_valid_q;
  logic             read_valid_q;
  logic [127:0]     read_data_q;
  logic [15:0]      read_check_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_valid_q  <= 1'b0;
      read_valid_q <= 1'b0;
    end else begin
      ram_valid_q  <= read_issued_q;
      read_valid_q <= ram_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_data_q  <= ram_rdata;
    read_check_q <= check_rdata;
  end

  // ==========================================================================
  // Decode stage
  // ==========================================================================

  logic [1:0][63:0] decoded;
  logic [1:0][7:0]  syndrome;
  logic [1:0][7:0]  syndrome_q;
  logic [1:0]       corrected;
  logic [1:0]       uncorrectable;
  logic             decode_valid_q;
  logic [127:0]     decoded_q;

  for (genvar half = 0; half < 2; half++) begin : g_decode
    lbist_secded_dec u_decode (
      .data             (read_data_q[64*half +: 64]),
      .check            (read_check_q[8*half +: 8]),
      .corrected_data   (decoded[half]),
      .syndrome         (syndrome[half]),
      .outcome_syndrome (syndrome_q[half]),
      .corrected        (corrected[half]),
      .uncorrectable    (uncorrectable[half])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decode_valid_q <= 1'b0;
    end else begin
      decode_valid_q <= read_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    decoded_q  <= {decoded[1], decoded[0]};
    syndrome_q <= syndrome;
  end

  // ==========================================================================
  // Transit register and error flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    restore_data <= decoded_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ecc_corrected     <= '0;
      ecc_uncorrectable <= '0;
    end else begin
      ecc_corrected     <= corrected & {2{decode_valid_q}};
      ecc_uncorrectable <= uncorrectable & {2{decode_valid_q}};
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Save writes and restore reads must never meet on the single SRAM port.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(encode_valid_q && restore_q));
    end
  end

endmodule
