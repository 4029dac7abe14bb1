// ============================================================================
// lbist_control.sv  Segment state machine, handshake and status
// ============================================================================

module lbist_control #(
  parameter int NUM_SLICES = 8,
  parameter int NUM_PAIRS  = (NUM_SLICES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // Core handshake, port registers before reset gating
  input  logic                  hs_req_valid,
  output logic                  hs_req_ready,
  output logic                  hs_quiesce_valid,
  input  logic                  hs_quiesce_ready,
  output logic                  hs_done_valid,
  input  logic                  hs_done_ready,
  output logic [3:0]            hs_done_status,

  // Control word copy of lbist_config
  input  logic                  ctl_armed,
  input  logic [7:0]            ctl_length_m1,
  input  logic [6:0]            ctl_patterns_m1,
  input  logic [6:0]            ctl_interval_m1,
  input  logic [2:0]            ctl_launch_mask,

  // Control word of the running segment
  output logic [7:0]            length_m1,
  output logic [6:0]            patterns_m1,
  output logic [6:0]            interval_m1,
  output logic [2:0]            launch_mask,

  // Segment reads of the configuration SRAM
  output logic                  seg_rd_en,
  output logic [7:0]            seg_rd_row,
  input  logic                  seg_rd_valid,
  output logic [NUM_SLICES-1:0] weight_load,
  output logic [NUM_PAIRS-1:0]  mask_load,
  output logic [NUM_PAIRS-1:0]  compare,
  output logic                  misr_clear,

  // At-speed sequencer
  output logic                  prime,
  output logic                  seed_arrival,
  output logic                  start,
  input  logic                  primed,
  input  logic                  seed_fetch,
  input  logic                  finish,

  // Results of the datapath
  input  logic [NUM_SLICES-1:0] ecc_corrected,
  input  logic [NUM_SLICES-1:0] ecc_uncorrectable,
  input  logic [NUM_SLICES-1:0] slice_fail,

  // Status to lbist_config
  output logic                  seg_running,
  output logic [3:0]            last_status,
  output logic [NUM_SLICES-1:0] fail_slices,
  output logic                  segment_completed
);

  localparam logic [7:0] ROW_WEIGHT    = 8'd128;
  localparam logic [7:0] ROW_MASK      = 8'd144;
  localparam logic [7:0] ROW_SIGNATURE = 8'd152;

  // Configuration reads: weights, masks, seed row 0, then seed row 1 ahead
  // of the first reseed
  localparam int READ_MASK  = NUM_SLICES;
  localparam int READ_SEED  = NUM_SLICES + NUM_PAIRS;
  localparam int READ_AHEAD = READ_SEED + 1;

  // Edges from the last compare strobe to the slice fail flags
  localparam int FAIL_EDGES = 3;

  // ==========================================================================
  // Segment state
  // ==========================================================================

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_START,
    STATE_CONFIG,
    STATE_QUIESCE,
    STATE_RUN,
    STATE_COMPARE,
    STATE_REPORT
  } state_t;

  state_t state;
  logic   armed;
  logic   request_transfer;
  logic   quiesce_transfer;
  logic   done_transfer;
  logic   config_done;
  logic   compare_done;

  assign request_transfer = hs_req_valid & hs_req_ready;
  assign quiesce_transfer = hs_quiesce_valid & hs_quiesce_ready;
  assign done_transfer    = hs_done_valid & hs_done_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
    end else begin
      unique case (state)
        STATE_IDLE: begin
          if (request_transfer) begin
            state <= STATE_START;
          end
        end

        STATE_START: begin
          if (armed) begin
            state <= STATE_CONFIG;
          end else begin
            state <= STATE_REPORT;
          end
        end

        STATE_CONFIG: begin
          if (config_done && primed) begin
            state <= STATE_QUIESCE;
          end
        end

        STATE_QUIESCE: begin
          if (quiesce_transfer) begin
            state <= STATE_RUN;
          end
        end

        STATE_RUN: begin
          if (finish) begin
            state <= STATE_COMPARE;
          end
        end

        STATE_COMPARE: begin
          if (compare_done) begin
            state <= STATE_REPORT;
          end
        end

        STATE_REPORT: begin
          if (done_transfer) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // The copy follows lbist_config while the request channel is open, so a
  // transfer at T0 keeps the word as it was before T0.
  always_ff @(posedge clk) begin
    if (rst) begin
      armed       <= 1'b0;
      length_m1   <= '0;
      patterns_m1 <= '0;
      interval_m1 <= '0;
      launch_mask <= '0;
    end else if (hs_req_ready) begin
      armed       <= ctl_armed;
      length_m1   <= ctl_length_m1;
      patterns_m1 <= ctl_patterns_m1;
      interval_m1 <= ctl_interval_m1;
      launch_mask <= ctl_launch_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_running <= 1'b0;
    end else if (request_transfer && ctl_armed) begin
      seg_running <= 1'b1;
    end else if (done_transfer) begin
      seg_running <= 1'b0;
    end
  end

  // ==========================================================================
  // Handshake port registers
  // ==========================================================================

  // Each valid or ready drops at the edge of its own transfer
  always_ff @(posedge clk) begin
    if (rst) begin
      hs_req_ready <= 1'b0;
    end else if (state == STATE_IDLE) begin
      hs_req_ready <= !request_transfer;
    end else begin
      hs_req_ready <= done_transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_quiesce_valid <= 1'b0;
    end else if (state == STATE_CONFIG) begin
      hs_quiesce_valid <= config_done & primed;
    end else begin
      hs_quiesce_valid <= hs_quiesce_valid & !hs_quiesce_ready;
    end
  end

  assign start = quiesce_transfer;

  // ==========================================================================
  // Configuration SRAM reads
  // ==========================================================================

  logic [4:0] read_step;
  logic       reads_issued;
  logic [6:0] seed_row;
  logic [2:0] signature_step;
  logic       more_seeds;
  logic       issue_config;
  logic       issue_seed;
  logic       issue_signature;
  logic       issue_read;
  logic       read_weight;
  logic       read_mask;
  logic       read_seed;
  logic       read_signature;
  logic [3:0] read_index;
  logic [7:0] read_row;

  assign more_seeds = interval_m1 < patterns_m1;

  assign config_done = reads_issued;

  // Configuration reads, one each cycle from the edge after T0
  assign issue_config = ((state == STATE_START) && armed) || ((state == STATE_CONFIG) && !reads_issued);

  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE) begin
      read_step    <= '0;
      reads_issued <= 1'b0;
    end else if (issue_config) begin
      read_step <= read_step + 5'd1;
      if (read_step == 5'(READ_AHEAD)) begin
        reads_issued <= 1'b1;
      end
    end
  end

  // The row after each reseed is fetched at once and held in seg_rd_data
  // until the next reseed loads it.
  assign issue_seed = (issue_config && read_step == 5'(READ_AHEAD) && more_seeds) || seed_fetch;

  assign issue_signature = ((state == STATE_RUN) && finish)
                        || ((state == STATE_COMPARE) && signature_step != 3'(NUM_PAIRS));

  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE) begin
      signature_step <= '0;
    end else if (issue_signature) begin
      signature_step <= signature_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || state == STATE_IDLE) begin
      seed_row <= 7'd1;
    end else if (issue_seed) begin
      seed_row <= seed_row + 7'd1;
    end
  end

  always_comb begin
    read_weight    = 1'b0;
    read_mask      = 1'b0;
    read_seed      = 1'b0;
    read_signature = 1'b0;
    read_index     = '0;
    read_row       = '0;
    if (issue_signature) begin
      read_signature = 1'b1;
      read_index     = 4'(signature_step);
      read_row       = ROW_SIGNATURE + 8'(signature_step);
    end else if (issue_seed) begin
      read_row = {1'b0, seed_row};
    end else if (issue_config && read_step < 5'(READ_MASK)) begin
      read_weight = 1'b1;
      read_index  = 4'(read_step);
      read_row    = ROW_WEIGHT + 8'(read_step);
    end else if (issue_config && read_step < 5'(READ_SEED)) begin
      read_mask  = 1'b1;
      read_index = 4'(read_step - 5'(READ_MASK));
      read_row   = ROW_MASK + 8'(read_step - 5'(READ_MASK));
    end else if (issue_config && read_step == 5'(READ_SEED)) begin
      read_seed = 1'b1;
      read_row  = 8'd0;
    end
  end

  assign issue_read = read_weight | read_mask | read_seed | read_signature | issue_seed;

  always_ff @(posedge clk) begin
    if (rst) begin
      seg_rd_en <= 1'b0;
    end else begin
      seg_rd_en <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    seg_rd_row <= read_row;
  end

  // ==========================================================================
  // Load strobes
  // ==========================================================================

  // A row read at edge t is in seg_rd_data after t + 2. The units copy their
  // strobe at t + 2 and load at t + 3.
  logic       issued_weight;
  logic       issued_mask;
  logic       issued_seed;
  logic       issued_signature;
  logic [3:0] issued_index;
  logic       issued_last;
  logic       tag_weight;
  logic       tag_mask;
  logic       tag_seed;
  logic       tag_signature;
  logic [3:0] tag_index;
  logic       tag_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_weight    <= 1'b0;
      issued_mask      <= 1'b0;
      issued_seed      <= 1'b0;
      issued_signature <= 1'b0;
      tag_weight       <= 1'b0;
      tag_mask         <= 1'b0;
      tag_seed         <= 1'b0;
      tag_signature    <= 1'b0;
    end else begin
      issued_weight    <= read_weight;
      issued_mask      <= read_mask;
      issued_seed      <= read_seed;
      issued_signature <= read_signature;
      tag_weight       <= issued_weight;
      tag_mask         <= issued_mask;
      tag_seed         <= issued_seed;
      tag_signature    <= issued_signature;
    end
  end

  always_ff @(posedge clk) begin
    issued_index <= read_index;
    issued_last  <= read_index == 4'(NUM_PAIRS - 1);
    tag_index    <= issued_index;
    tag_last     <= issued_last;
  end

  logic [FAIL_EDGES-1:0] compare_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_load   <= '0;
      mask_load     <= '0;
      compare       <= '0;
      seed_arrival  <= 1'b0;
      compare_delay <= '0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        weight_load[s] <= tag_weight && tag_index == 4'(s);
      end
      for (int k = 0; k < NUM_PAIRS; k++) begin
        mask_load[k] <= tag_mask && tag_index == 4'(k);
        compare[k]   <= tag_signature && tag_index == 4'(k);
      end
      seed_arrival  <= tag_seed;
      compare_delay <= {compare_delay[FAIL_EDGES-2:0], tag_signature && tag_last};
    end
  end

  assign compare_done = compare_delay[FAIL_EDGES-1];

  // Fixed read latency of lbist_config
  logic [2:0] read_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_delay <= '0;
    end else begin
      read_delay <= {read_delay[1:0], seg_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (seg_rd_valid == read_delay[2]);
    end
  end

  // ==========================================================================
  // Sequencer and response control
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      prime <= 1'b0;
    end else begin
      prime <= (state == STATE_START) && armed;
    end
  end

  // Cleared at the edge after T0 of an armed segment, as the slices copy it
  assign misr_clear = request_transfer & ctl_armed;

  // ==========================================================================
  // Report
  // ==========================================================================

  logic       corrected_seen;
  logic       uncorrectable_seen;
  logic       report_armed;
  logic       report_not_armed;
  logic [3:0] report_status;

  always_ff @(posedge clk) begin
    if (rst || state == STATE_START) begin
      corrected_seen     <= 1'b0;
      uncorrectable_seen <= 1'b0;
    end else begin
      corrected_seen     <= corrected_seen | (|ecc_corrected);
      uncorrectable_seen <= uncorrectable_seen | (|ecc_uncorrectable);
    end
  end

  assign report_armed     = (state == STATE_COMPARE) && compare_done;
  assign report_not_armed = (state == STATE_START) && !armed;
  assign report_status    = report_not_armed ? 4'b1000
                          : {1'b0, corrected_seen, uncorrectable_seen, |slice_fail};

  always_ff @(posedge clk) begin
    if (rst) begin
      hs_done_valid  <= 1'b0;
      hs_done_status <= 4'b0000;
    end else if (report_armed || report_not_armed) begin
      hs_done_valid  <= 1'b1;
      hs_done_status <= report_status;
    end else if (done_transfer) begin
      hs_done_valid  <= 1'b0;
      hs_done_status <= 4'b0000;
    end
  end

  // STATUS follows every report; the completed count only armed segments
  always_ff @(posedge clk) begin
    if (rst) begin
      last_status       <= 4'b0000;
      fail_slices       <= '0;
      segment_completed <= 1'b0;
    end else begin
      segment_completed <= report_armed;
      if (report_armed) begin
        last_status <= report_status;
        fail_slices <= slice_fail;
      end else if (report_not_armed) begin
        last_status <= report_status;
        fail_slices <= '0;
      end
    end
  end

endmodule
