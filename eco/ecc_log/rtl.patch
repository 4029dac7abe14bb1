diff --git a/design.json b/design.json
index dccbb31..f18d4b1 100644
--- a/design.json
+++ b/design.json
@@ -15,6 +15,7 @@
     "rtl/lbist_response_slice.sv",
     "rtl/lbist_atspeed_seq.sv",
     "rtl/lbist_control.sv",
+    "rtl/lbist_ecc_log.sv",
     "rtl/lbist_config.sv",
     "rtl/lbist_ring_cdc.sv",
     "rtl/lbist_ring_stop.sv",
diff --git a/rtl/lbist_config.sv b/rtl/lbist_config.sv
index 1d59b3e..ee4b49c 100644
--- a/rtl/lbist_config.sv
+++ b/rtl/lbist_config.sv
@@ -40,6 +40,8 @@ module lbist_config #(
   output logic [6:0]               inj_bit_b,
   input  logic [NUM_SLICES-1:0]    ecc_corrected,
   input  logic [NUM_SLICES-1:0]    ecc_uncorrectable,
+  input  logic [8*NUM_SLICES-1:0]  log_syndromes,
+  input  logic [7:0]               log_read_row,
   input  logic [3:0]               last_status,
   input  logic [NUM_SLICES-1:0]    fail_slices,
   input  logic                     segment_completed,
@@ -60,6 +62,7 @@ module lbist_config #(
   localparam logic [7:0] REG_ECC_COUNT    = 8'h02;
   localparam logic [7:0] REG_REFUSED      = 8'h03;
   localparam logic [7:0] REG_XING_DROP    = 8'h04;
+  localparam logic [7:0] REG_ECC_LOG      = 8'h05;
   localparam logic [7:0] REG_SIGNATURE    = 8'h08;
   localparam int         COUNT_WIDTH      = $clog2(NUM_SLICES + 1);
 
@@ -338,6 +341,28 @@ module lbist_config #(
     end
   end
 
+  // ==========================================================================
+  // ECC_LOG
+  // ==========================================================================
+
+  logic         log_clear;
+  logic [127:0] log_value;
+
+  assign log_clear = take_register_write && req_index == REG_ECC_LOG;
+
+  lbist_ecc_log #(
+    .NUM_SLICES (NUM_SLICES)
+  ) u_ecc_log (
+    .clk           (clk),
+    .rst           (rst),
+    .corrected     (ecc_corrected),
+    .uncorrectable (ecc_uncorrectable),
+    .syndromes     (log_syndromes),
+    .read_row      (log_read_row),
+    .clear         (log_clear),
+    .value         (log_value)
+  );
+
   // ==========================================================================
   // STATUS
   // ==========================================================================
@@ -395,6 +420,9 @@ module lbist_config #(
       REG_XING_DROP: begin
         register_value[15:0]  = xing_drop_count;
       end
+      REG_ECC_LOG: begin
+        register_value        = log_value;
+      end
       default: begin
         for (int s = 0; s < NUM_SLICES; s++) begin
           if (register_index == REG_SIGNATURE + 8'(s)) begin
diff --git a/rtl/lbist_control.sv b/rtl/lbist_control.sv
index 2cc38cf..de3437b 100644
--- a/rtl/lbist_control.sv
+++ b/rtl/lbist_control.sv
@@ -451,7 +451,8 @@ module lbist_control #(
     end
   end
 
-  // STATUS follows every report; the completed count only armed segments
+  // The status follows every report. The failing slices and the completed
+  // count follow armed segments only, since a not-armed request runs none.
   always_ff @(posedge clk) begin
     if (rst) begin
       last_status       <= 4'b0000;
@@ -464,7 +465,6 @@ module lbist_control #(
         fail_slices <= slice_fail;
       end else if (report_not_armed) begin
         last_status <= report_status;
-        fail_slices <= '0;
       end
     end
   end
diff --git a/rtl/lbist_ecc_log.sv b/rtl/lbist_ecc_log.sv
new file mode 100644
index 0000000..3cee061
--- /dev/null
+++ b/rtl/lbist_ecc_log.sv
@@ -0,0 +1,138 @@
+// ============================================================================
+// lbist_ecc_log.sv  ECC_LOG: first corrected and first uncorrectable word
+// ============================================================================
+
+module lbist_ecc_log #(
+  parameter int NUM_SLICES = 8
+) (
+  input  logic                      clk,
+  input  logic                      rst,
+
+  // Registered outcome flags of each store, one bit a slice
+  input  logic [NUM_SLICES-1:0]     corrected,
+  input  logic [NUM_SLICES-1:0]     uncorrectable,
+  // Registered syndromes, one cycle ahead of the flags
+  input  logic [8*NUM_SLICES-1:0]   syndromes,
+  // A store SRAM address register, four cycles ahead of the flags
+  input  logic [7:0]                read_row,
+
+  input  logic                      clear,
+  output logic [127:0]              value
+);
+
+  localparam int SLICE_WIDTH = (NUM_SLICES > 1) ? $clog2(NUM_SLICES) : 1;
+
+  // ==========================================================================
+  // Row and syndromes beside the flags
+  // ==========================================================================
+
+  // The address register holds the row in the cycle before the SRAM reads
+  // it. Read data, syndrome and flags are each registered once after that.
+  // The syndromes are held one more cycle, so that the choice of slice
+  // starts from registered flags.
+  logic [7:0]              row_1;
+  logic [7:0]              row_2;
+  logic [7:0]              row_3;
+  logic [7:0]              row_4;
+  logic [8*NUM_SLICES-1:0] syndromes_q;
+
+  always_ff @(posedge clk) begin
+    row_1       <= read_row;
+    row_2       <= row_1;
+    row_3       <= row_2;
+    row_4       <= row_3;
+    syndromes_q <= syndromes;
+  end
+
+  // ==========================================================================
+  // Lowest slice with an outcome
+  // ==========================================================================
+
+  function automatic logic [SLICE_WIDTH-1:0] lowest(input logic [NUM_SLICES-1:0] flags);
+    lowest = '0;
+    for (int s = NUM_SLICES - 1; s >= 0; s--) begin
+      if (flags[s]) begin
+        lowest = SLICE_WIDTH'(s);
+      end
+    end
+  endfunction
+
+  logic [SLICE_WIDTH-1:0] corrected_first;
+  logic [SLICE_WIDTH-1:0] uncorrectable_first;
+  logic [7:0]             corrected_syndrome_in;
+  logic [7:0]             uncorrectable_syndrome_in;
+
+  assign corrected_first           = lowest(corrected);
+  assign uncorrectable_first       = lowest(uncorrectable);
+  assign corrected_syndrome_in     = syndromes_q[8*corrected_first +: 8];
+  assign uncorrectable_syndrome_in = syndromes_q[8*uncorrectable_first +: 8];
+
+  // ==========================================================================
+  // Entries
+  // ==========================================================================
+
+  logic                   corrected_take;
+  logic                   uncorrectable_take;
+  logic                   corrected_valid;
+  logic                   uncorrectable_valid;
+  logic [SLICE_WIDTH-1:0] corrected_slice;
+  logic [SLICE_WIDTH-1:0] uncorrectable_slice;
+  logic [7:0]             corrected_row;
+  logic [7:0]             uncorrectable_row;
+  logic [7:0]             corrected_syndrome;
+  logic [7:0]             uncorrectable_syndrome;
+
+  // A clear at the edge that logs a word makes room for that word. Register
+  // writes are refused while window N runs, so the two never meet at the
+  // ports.
+  assign corrected_take     = (|corrected) && (!corrected_valid || clear);
+  assign uncorrectable_take = (|uncorrectable) && (!uncorrectable_valid || clear);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      corrected_valid     <= 1'b0;
+      uncorrectable_valid <= 1'b0;
+    end else begin
+      corrected_valid     <= corrected_take || (corrected_valid && !clear);
+      uncorrectable_valid <= uncorrectable_take || (uncorrectable_valid && !clear);
+    end
+  end
+
+  // The fields read 0 while their entry is empty, so they need no reset
+  always_ff @(posedge clk) begin
+    if (corrected_take) begin
+      corrected_slice    <= corrected_first;
+      corrected_row      <= row_4;
+      corrected_syndrome <= corrected_syndrome_in;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (uncorrectable_take) begin
+      uncorrectable_slice    <= uncorrectable_first;
+      uncorrectable_row      <= row_4;
+      uncorrectable_syndrome <= uncorrectable_syndrome_in;
+    end
+  end
+
+  // ==========================================================================
+  // Register value
+  // ==========================================================================
+
+  always_comb begin
+    value = 128'd0;
+    value[0] = corrected_valid;
+    if (corrected_valid) begin
+      value[4 +: SLICE_WIDTH] = corrected_slice;
+      value[15:8]             = corrected_row;
+      value[23:16]            = corrected_syndrome;
+    end
+    value[32] = uncorrectable_valid;
+    if (uncorrectable_valid) begin
+      value[36 +: SLICE_WIDTH] = uncorrectable_slice;
+      value[47:40]             = uncorrectable_row;
+      value[55:48]             = uncorrectable_syndrome;
+    end
+  end
+
+endmodule
diff --git a/rtl/lbist_state_store.sv b/rtl/lbist_state_store.sv
index 65220f7..91f70ae 100644
--- a/rtl/lbist_state_store.sv
+++ b/rtl/lbist_state_store.sv
@@ -28,6 +28,8 @@ module lbist_state_store #(
   output logic [127:0] restore_data,
   output logic [1:0]   ecc_corrected,
   output logic [1:0]   ecc_uncorrectable,
+  // Syndrome register of both halves, also read by ECC_LOG
+  output logic [1:0][7:0] syndrome_q,
 
   // Store SRAM
   output logic         ram_ce,
@@ -226,7 +228,6 @@ module lbist_state_store #(
 
   logic [1:0][63:0] decoded;
   logic [1:0][7:0]  syndrome;
-  logic [1:0][7:0]  syndrome_q;
   logic [1:0]       corrected;
   logic [1:0]       uncorrectable;
   logic             decode_valid_q;
diff --git a/rtl/sisteron_lbist.sv b/rtl/sisteron_lbist.sv
index 87b5b2f..f8f0841 100644
--- a/rtl/sisteron_lbist.sv
+++ b/rtl/sisteron_lbist.sv
@@ -197,6 +197,8 @@ module sisteron_lbist #(
   logic [6:0]              inj_bit_b;
   logic [NUM_SLICES-1:0]   ecc_corrected;
   logic [NUM_SLICES-1:0]   ecc_uncorrectable;
+  logic [8*NUM_SLICES-1:0] log_syndromes;
+  logic [7:0]              log_read_row;
   logic [3:0]              last_status;
   logic [NUM_SLICES-1:0]   fail_slices;
   logic                    segment_completed;
@@ -240,6 +242,8 @@ module sisteron_lbist #(
     .inj_bit_b         (inj_bit_b),
     .ecc_corrected     (ecc_corrected),
     .ecc_uncorrectable (ecc_uncorrectable),
+    .log_syndromes     (log_syndromes),
+    .log_read_row      (log_read_row),
     .last_status       (last_status),
     .fail_slices       (fail_slices),
     .segment_completed (segment_completed),
@@ -458,6 +462,7 @@ module sisteron_lbist #(
   // ==========================================================================
 
   logic [2*NUM_PAIRS-1:0]  store_corrected;
+  logic [16*NUM_PAIRS-1:0] store_log_syndrome;
   logic [2*NUM_PAIRS-1:0]  store_uncorrectable;
   logic [NUM_PAIRS-1:0]    store_ce;
   logic [NUM_PAIRS-1:0]    store_we;
@@ -491,6 +496,7 @@ module sisteron_lbist #(
       .restore_data      (restore_data[128*k +: 128]),
       .ecc_corrected     (store_corrected[2*k +: 2]),
       .ecc_uncorrectable (store_uncorrectable[2*k +: 2]),
+      .syndrome_q        (store_log_syndrome[16*k +: 16]),
       .ram_ce            (store_ce[k]),
       .ram_we            (store_we[k]),
       .ram_addr          (store_addr[8*k +: 8]),
@@ -506,11 +512,17 @@ module sisteron_lbist #(
 
   assign ecc_corrected     = store_corrected[NUM_SLICES-1:0];
   assign ecc_uncorrectable = store_uncorrectable[NUM_SLICES-1:0];
+  assign log_syndromes     = store_log_syndrome[8*NUM_SLICES-1:0];
+  assign log_read_row      = store_addr[7:0];
 
   if (NUM_SLICES % 2 != 0) begin : g_odd_flags
     logic [1:0] flags_unused;
 
     assign flags_unused = {store_corrected[NUM_SLICES], store_uncorrectable[NUM_SLICES]};
+
+    logic [7:0] log_unused;
+
+    assign log_unused = store_log_syndrome[8*NUM_SLICES +: 8];
   end
 
   lbist_sram_256x128 u_store_0 (
