// ============================================================================
// lbist_atspeed_seq.sv  Shift, launch and capture sequencer
// ============================================================================

module lbist_atspeed_seq #(
  parameter int NUM_SLICES = 8,
  parameter int NUM_COPIES = (NUM_SLICES + 1) / 2
) (
  input  logic                  clk,
  input  logic                  rst,

  // Segment control word, held from T0 to the report
  input  logic [7:0]            length_m1,
  input  logic [6:0]            patterns_m1,
  input  logic [6:0]            interval_m1,
  input  logic [2:0]            launch_mask,

  // Control sequencer
  input  logic                  prime,
  input  logic                  seed_arrival,
  input  logic                  start,
  output logic                  primed,
  output logic                  seed_fetch,
  output logic                  finish,

  // Core ports, before reset gating
  output logic                  chain_se,
  output logic [2:0]            cg_en,

  // Pattern source
  output logic                  prpg_load,
  output logic                  prpg_advance,
  output logic [NUM_COPIES-1:0] copy_advance,
  output logic                  drive_pattern,
  output logic                  drive_restore,

  // State store
  output logic                  save,
  output logic [7:0]            save_row,
  output logic                  restore,
  output logic [7:0]            restore_row,

  // Response slices
  output logic                  compact
);

  // The master walks the port sequence LEAD cycles ahead of chain_se, and
  // every strobe is a tap of one delay line behind it. The line is filled
  // while the configuration loads and then waits for the quiesce transfer,
  // so the save window can open two edges after it.
  localparam int LEAD = 8;

  // ==========================================================================
  // Run control
  // ==========================================================================

  logic       running;
  logic       prerunning;
  logic       prerun_done;
  logic [2:0] prerun_count;
  logic       filled;
  logic       lead_advance;

  logic [7:1] lead_final;

  assign lead_advance = prerunning | running;
  assign primed       = prerun_done & filled;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (lead_final[1]) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      prerunning   <= 1'b0;
      prerun_done  <= 1'b0;
      prerun_count <= '0;
    end else if (prime) begin
      prerunning   <= 1'b1;
      prerun_done  <= 1'b0;
      prerun_count <= 3'(LEAD - 2);
    end else if (prerunning) begin
      prerun_count <= prerun_count - 3'd1;
      if (prerun_count == 3'd0) begin
        prerunning  <= 1'b0;
        prerun_done <= 1'b1;
      end
    end
  end

  // Set by the pipeline fill that follows the load of seed row 0
  always_ff @(posedge clk) begin
    if (rst || prime || start) begin
      filled <= 1'b0;
    end else if (prpg_load && !running) begin
      filled <= 1'b1;
    end
  end

  // ==========================================================================
  // Master sequence
  // ==========================================================================

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_SHIFT,
    PHASE_DEAD,
    PHASE_LAUNCH,
    PHASE_CAPTURE,
    PHASE_GAP,
    PHASE_DONE
  } phase_t;

  phase_t     phase;
  logic [7:0] shift_count;
  logic [7:0] windows_left;
  logic [6:0] interval_count;
  logic [2:0] gap_count;
  logic [2:0] gap_length;
  logic       first_window;
  logic       restore_window;
  logic       reseed_next;
  logic       fetch_next;

  // Idle cycles before window N: L + 8 - N * (L + 3) when positive
  always_ff @(posedge clk) begin
    if (prime) begin
      if (patterns_m1 == 7'd0) begin
        gap_length <= 3'd5;
      end else if (patterns_m1 == 7'd1 && length_m1 == 8'd0) begin
        gap_length <= 3'd1;
      end else begin
        gap_length <= 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else if (prime) begin
      phase          <= PHASE_SHIFT;
      shift_count    <= length_m1;
      windows_left   <= {1'b0, patterns_m1} + 8'd1;
      interval_count <= interval_m1;
      gap_count      <= '0;
      first_window   <= 1'b1;
      restore_window <= 1'b0;
      reseed_next    <= 1'b0;
      fetch_next     <= 1'b0;
    end else if (lead_advance) begin
      case (phase)
        PHASE_SHIFT: begin
          shift_count <= shift_count - 8'd1;
          if (shift_count == 8'd0 && restore_window) begin
            phase <= PHASE_DONE;
          end else if (shift_count == 8'd0) begin
            phase <= PHASE_DEAD;
          end
        end

        // Window w + 1 reseeds when its index is a multiple of I and it is
        // not window N; the next seed row is fetched when one more follows.
        PHASE_DEAD: begin
          phase       <= PHASE_LAUNCH;
          reseed_next <= (interval_count == 7'd0) && (windows_left >= 8'd2);
          fetch_next  <= ({1'b0, interval_m1} + 8'd3) <= windows_left;
        end

        PHASE_LAUNCH: begin
          phase <= PHASE_CAPTURE;
        end

        PHASE_CAPTURE: begin
          shift_count    <= length_m1;
          windows_left   <= windows_left - 8'd1;
          first_window   <= 1'b0;
          restore_window <= windows_left == 8'd1;
          reseed_next    <= 1'b0;
          interval_count <= (interval_count == 7'd0) ? interval_m1 : interval_count - 7'd1;
          if (windows_left == 8'd1 && gap_length != 3'd0) begin
            phase     <= PHASE_GAP;
            gap_count <= gap_length - 3'd1;
          end else begin
            phase <= PHASE_SHIFT;
          end
        end

        PHASE_GAP: begin
          gap_count <= gap_count - 3'd1;
          if (gap_count == 3'd0) begin
            phase <= PHASE_SHIFT;
          end
        end

        default: begin
          phase <= phase;
        end
      endcase
    end
  end

  // ==========================================================================
  // Cycle decode
  // ==========================================================================

  logic       cycle_shift;
  logic [2:0] cycle_cg;
  logic       cycle_save;
  logic       cycle_compact;
  logic       cycle_pattern;
  logic       cycle_source;
  logic       cycle_restore;
  logic       cycle_reseed;
  logic       cycle_fetch;
  logic       cycle_final;

  assign cycle_shift   = phase == PHASE_SHIFT;
  assign cycle_save    = cycle_shift & first_window;
  assign cycle_compact = cycle_shift & !first_window;
  assign cycle_pattern = cycle_shift & !restore_window;
  assign cycle_restore = cycle_shift & restore_window;
  assign cycle_source  = (phase != PHASE_IDLE) & (phase != PHASE_DONE) & !restore_window;
  assign cycle_reseed  = (phase == PHASE_LAUNCH) & reseed_next;
  assign cycle_fetch   = cycle_reseed & fetch_next;
  assign cycle_final   = cycle_restore & (shift_count == 8'd0);

  always_comb begin
    case (phase)
      PHASE_SHIFT:   cycle_cg = 3'b111;
      PHASE_LAUNCH:  cycle_cg = launch_mask;
      PHASE_CAPTURE: cycle_cg = launch_mask;
      default:       cycle_cg = 3'b000;
    endcase
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Index a holds the cycle that starts a edges after the current one
  logic [7:1]      lead_shift;
  logic [7:1][2:0] lead_cg;
  logic [7:1]      lead_save;
  logic [7:1]      lead_compact;
  logic [7:2]      lead_pattern;
  logic [7:2]      lead_reseed;
  logic [7:2]      lead_fetch;
  logic [7:3]      lead_source;
  logic [7:3]      lead_restore;

  always_ff @(posedge clk) begin
    if (rst || prime) begin
      lead_shift   <= '0;
      lead_cg      <= '0;
      lead_save    <= '0;
      lead_compact <= '0;
      lead_pattern <= '0;
      lead_reseed  <= '0;
      lead_fetch   <= '0;
      lead_source  <= '0;
      lead_restore <= '0;
      lead_final   <= '0;
    end else if (lead_advance) begin
      lead_shift   <= {cycle_shift, lead_shift[7:2]};
      lead_cg      <= {cycle_cg, lead_cg[7:2]};
      lead_save    <= {cycle_save, lead_save[7:2]};
      lead_compact <= {cycle_compact, lead_compact[7:2]};
      lead_pattern <= {cycle_pattern, lead_pattern[7:3]};
      lead_reseed  <= {cycle_reseed, lead_reseed[7:3]};
      lead_fetch   <= {cycle_fetch, lead_fetch[7:3]};
      lead_source  <= {cycle_source, lead_source[7:4]};
      lead_restore <= {cycle_restore, lead_restore[7:4]};
      lead_final   <= {cycle_final, lead_final[7:2]};
    end
  end

  // ==========================================================================
  // Core port registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_se <= 1'b0;
      cg_en    <= 3'b000;
    end else begin
      chain_se <= running & lead_shift[1];
      cg_en    <= lead_cg[1] & {3{running}};
    end
  end

  // ==========================================================================
  // Pattern source strobes
  // ==========================================================================

  // Generator and copies act at the edge that samples these. The advance at
  // the first shift cycle comes from the quiesce transfer itself, because
  // the line is frozen until then.
  logic advance_next;

  assign advance_next = start | prpg_load | (running & lead_pattern[2]);

  always_ff @(posedge clk) begin
    if (rst) begin
      prpg_load     <= 1'b0;
      prpg_advance  <= 1'b0;
      copy_advance  <= '0;
      seed_fetch    <= 1'b0;
    end else begin
      prpg_load     <= seed_arrival | (running & lead_reseed[2]);
      prpg_advance  <= advance_next;
      copy_advance  <= {NUM_COPIES{advance_next}};
      seed_fetch    <= running & lead_fetch[2];
    end
  end

  // Scan-in source, two edges ahead of chain_si. While the segment waits for
  // the quiesce transfer chain_si already holds bit 0 of pattern 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      drive_pattern <= 1'b0;
      drive_restore <= 1'b0;
    end else begin
      drive_pattern <= running ? lead_source[3] : filled;
      drive_restore <= running & lead_restore[3];
    end
  end

  // ==========================================================================
  // State store strobes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      save    <= 1'b0;
      restore <= 1'b0;
    end else begin
      save    <= running & lead_save[1];
      restore <= running & cycle_restore;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || prime) begin
      save_row    <= '0;
      restore_row <= '0;
    end else begin
      if (save) begin
        save_row <= save_row + 8'd1;
      end
      if (restore) begin
        restore_row <= restore_row + 8'd1;
      end
    end
  end

  // ==========================================================================
  // Response and report strobes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      compact <= 1'b0;
      finish  <= 1'b0;
    end else begin
      compact <= running & lead_compact[1];
      finish  <= running & lead_final[3];
    end
  end

endmodule
