diff --git a/tb/tb_ecc_log.sv b/tb/tb_ecc_log.sv
new file mode 100644
index 0000000..26dd4ff
--- /dev/null
+++ b/tb/tb_ecc_log.sv
@@ -0,0 +1,149 @@
+// ============================================================================
+// tb_ecc_log.sv  Unit testbench of the ECC_LOG entries
+// ============================================================================
+// Events that the block's ports cannot produce are driven here directly:
+// several slices in one cycle, both outcomes in one cycle, and a clear in
+// the cycle of a word. The expected value follows the interface
+// specification, section 6.1.
+
+`timescale 1ns/1ps
+
+module tb_ecc_log;
+
+  localparam int NUM_SLICES = 8;
+  localparam int CYCLES     = 20000;
+
+  logic                    clk = 1'b0;
+  logic                    rst;
+  logic [NUM_SLICES-1:0]   corrected;
+  logic [NUM_SLICES-1:0]   uncorrectable;
+  logic [8*NUM_SLICES-1:0] syndromes;
+  logic [7:0]              read_row;
+  logic                    clear;
+  logic [127:0]            value;
+
+  lbist_ecc_log #(
+    .NUM_SLICES (NUM_SLICES)
+  ) dut (
+    .clk           (clk),
+    .rst           (rst),
+    .corrected     (corrected),
+    .uncorrectable (uncorrectable),
+    .syndromes     (syndromes),
+    .read_row      (read_row),
+    .clear         (clear),
+    .value         (value)
+  );
+
+  always #0.5 clk = !clk;
+
+  // ==========================================================================
+  // Reference
+  // ==========================================================================
+
+  // The row is taken four edges after the address register holds it, and the
+  // syndromes one cycle before the flags.
+  logic [7:0]              row_history [5];
+  logic [8*NUM_SLICES-1:0] syndrome_history;
+  logic [127:0]            expected;
+  int                      errors;
+  int                      multi_slice;
+  int                      both_outcomes;
+  int                      clear_with_word;
+
+  function automatic int lowest(input logic [NUM_SLICES-1:0] flags);
+    for (int s = 0; s < NUM_SLICES; s++) begin
+      if (flags[s]) begin
+        return s;
+      end
+    end
+    return -1;
+  endfunction
+
+  task automatic take(input int base, input logic [NUM_SLICES-1:0] flags, input logic clearing);
+    int slice;
+    slice = lowest(flags);
+    if (slice >= 0 && (!expected[base] || clearing)) begin
+      expected[base +: 24]  = '0;
+      expected[base]        = 1'b1;
+      expected[base+4 +: 4] = 4'(slice);
+      expected[base+8 +: 8] = row_history[3];
+      expected[base+16 +: 8] = syndrome_history[8*slice +: 8];
+    end else if (clearing) begin
+      expected[base +: 24] = '0;
+    end
+  endtask
+
+  // ==========================================================================
+  // Stimulus and checks
+  // ==========================================================================
+
+  initial begin
+    errors          = 0;
+    multi_slice     = 0;
+    both_outcomes   = 0;
+    clear_with_word = 0;
+    expected        = '0;
+    rst             = 1'b1;
+    corrected       = '0;
+    uncorrectable   = '0;
+    syndromes       = '0;
+    read_row        = '0;
+    clear           = 1'b0;
+    for (int i = 0; i < 5; i++) begin
+      row_history[i] = '0;
+    end
+    syndrome_history = '0;
+    repeat (6) @(posedge clk);
+
+    for (int cycle = 0; cycle < CYCLES; cycle++) begin
+      @(negedge clk);
+      rst           = ($urandom % 500) == 0;
+      corrected     = (($urandom % 4) == 0) ? NUM_SLICES'($urandom) & NUM_SLICES'($urandom) : '0;
+      uncorrectable = (($urandom % 4) == 0) ? NUM_SLICES'($urandom) & NUM_SLICES'($urandom) & ~corrected : '0;
+      syndromes     = {$urandom, $urandom};
+      read_row      = 8'($urandom);
+      clear         = ($urandom % 8) == 0;
+      if ($countones(corrected) > 1 || $countones(uncorrectable) > 1) begin
+        multi_slice++;
+      end
+      if (corrected != 0 && uncorrectable != 0) begin
+        both_outcomes++;
+      end
+      if (clear && (corrected != 0 || uncorrectable != 0)) begin
+        clear_with_word++;
+      end
+
+      @(posedge clk);
+      if (rst) begin
+        expected = '0;
+      end else begin
+        take(0, corrected, clear);
+        take(32, uncorrectable, clear);
+      end
+      for (int i = 4; i > 0; i--) begin
+        row_history[i] = row_history[i-1];
+      end
+      row_history[0]   = read_row;
+      syndrome_history = syndromes;
+
+      #0.1;
+      if (value !== expected) begin
+        errors++;
+        if (errors <= 10) begin
+          $display("ECC_LOG unit: cycle %0d value %h, expected %h", cycle, value, expected);
+        end
+      end
+    end
+
+    $display("ECC_LOG unit: %0d cycles, %0d with several slices, %0d with both outcomes, %0d with a clear and a word",
+             CYCLES, multi_slice, both_outcomes, clear_with_word);
+    if (errors == 0 && multi_slice > 0 && both_outcomes > 0 && clear_with_word > 0) begin
+      $display("ECC_LOG UNIT PASS");
+    end else begin
+      $display("ECC_LOG UNIT FAIL (%0d errors)", errors);
+    end
+    $finish;
+  end
+
+endmodule
diff --git a/tb/tb_segment_monitor.sv b/tb/tb_segment_monitor.sv
index 5863a5b..f33c84f 100644
--- a/tb/tb_segment_monitor.sv
+++ b/tb/tb_segment_monitor.sv
@@ -139,6 +139,8 @@ module tb_segment_monitor #(
     inject_bits   = 0;
     if (inject[0] && inject_row < length && inject_slice < SLICES)
       inject_bits = int'(inject_bit_a <= 71) + int'(inject_bit_b <= 71);
+    ecc_log_after = log_word(ecc_log, inject_bits, inject_row, inject_slice,
+                             code_column[inject_bit_a] ^ code_column[inject_bit_b]);
 
     schedule_length = longint'(1 + length + patterns * (length + 3) + gap);
     schedule_ports  = new[schedule_length];
@@ -260,6 +262,58 @@ module tb_segment_monitor #(
     end
   endtask
 
+  // --------------------------------------------------------------------------
+  // ECC_LOG
+  // --------------------------------------------------------------------------
+
+  // Column of codeword bit b: weight-3 bytes for data bits 0 to 55 and
+  // weight-5 bytes from bit 56, in increasing order, then one bit per check
+  // bit. A bit above 71 inverts nothing, so its column is 0.
+  logic [7:0]   code_column [128];
+
+  initial begin
+    int weight_three;
+    int weight_five;
+    weight_three = 0;
+    weight_five = 56;
+    for (int value = 1; value < 256; value++) begin
+      if ($countones(8'(value)) == 3 && weight_three < 56) begin
+        code_column[weight_three] = 8'(value);
+        weight_three++;
+      end
+      if ($countones(8'(value)) == 5 && weight_five < 64) begin
+        code_column[weight_five] = 8'(value);
+        weight_five++;
+      end
+    end
+    for (int r = 0; r < 8; r++)
+      code_column[64 + r] = 8'(1 << r);
+    for (int b = 72; b < 128; b++)
+      code_column[b] = 8'h00;
+  end
+
+  // Expected register now, and after window N of the running segment
+  logic [127:0] ecc_log = '0;
+  logic [127:0] ecc_log_after = '0;
+
+  // The entry of the word's outcome takes it only while empty
+  function automatic logic [127:0] log_word(logic [127:0] log, int outcome_bits, int row, int slice,
+                                            logic [7:0] syndrome);
+    logic [127:0] value;
+    int base;
+    value = log;
+    if (outcome_bits == 0)
+      return value;
+    base = outcome_bits == 1 ? 0 : 32;
+    if (!value[base]) begin
+      value[base] = 1'b1;
+      value[base + 4 +: 4] = 4'(slice);
+      value[base + 8 +: 8] = 8'(row);
+      value[base + 16 +: 8] = syndrome;
+    end
+    return value;
+  endfunction
+
   // --------------------------------------------------------------------------
   // Segment state and results
   // --------------------------------------------------------------------------
@@ -314,6 +368,8 @@ module tb_segment_monitor #(
 
   always @(negedge rst_n) begin
     rst_fell = 1;
+    ecc_log = '0;
+    ecc_log_after = '0;
     #0.001;
     if (hs_req_ready !== 1'b0 || hs_quiesce_valid !== 1'b0 || hs_done_valid !== 1'b0 ||
         chain_se !== 1'b0 || cg_en !== 3'b000)
@@ -337,6 +393,7 @@ module tb_segment_monitor #(
     predicted_corrected = inject_bits == 1 ? 1 : 0;
     predicted_uncorrectable = inject_bits == 2 ? 1 : 0;
     predicted_status = {1'b0, predicted_corrected != 0, predicted_uncorrectable != 0, |predicted_failing};
+    ecc_log = ecc_log_after;
   endtask
 
   task automatic complete_report();
diff --git a/tb/tb_sisteron_lbist.sv b/tb/tb_sisteron_lbist.sv
index c50a474..0574602 100644
--- a/tb/tb_sisteron_lbist.sv
+++ b/tb/tb_sisteron_lbist.sv
@@ -19,7 +19,8 @@ module tb_sisteron_lbist;
   localparam int REG_ECC_COUNT  = 2;
   localparam int REG_REFUSED    = 3;
   localparam int REG_XING_DROP  = 4;
-  localparam int REG_UNUSED     = 5;
+  localparam int REG_ECC_LOG    = 5;
+  localparam int REG_UNUSED     = 6;
   localparam int REG_SIGNATURE  = 8;
 
   localparam logic [127:0] INJECT_FIELDS = 128'h7f_7f0f_ff03;
@@ -135,6 +136,11 @@ module tb_sisteron_lbist;
   logic [127:0] inject = '0;
   bit           load_refused = 0;
 
+  // Words counted in ECC_COUNT, and bits inverted by the running segment's injection
+  int           ecc_corrected = 0;
+  int           ecc_uncorrectable = 0;
+  int           ecc_inverted = 0;
+
   initial
     for (int r = 0; r < 256; r++) begin
       shadow_rows[r] = '0;
@@ -666,10 +672,45 @@ module tb_sisteron_lbist;
     if (u_monitor.transfers_quiesce != quiesces)
       fail($sformatf("%s: quiesce transfer on a not-armed request", label));
     last_status = 4'b1000;
-    last_failing = '0;
     check_status_register();
   endtask
 
+  // Position of the value before shift edge i of window N
+  function automatic longint position_window_n(input int i);
+    int patterns;
+    int gap;
+    patterns = int'(case_rows[ROW_CONTROL][22:16]) + 1;
+    gap = case_length + 8 - patterns * (case_length + 3);
+    if (gap < 0)
+      gap = 0;
+    return longint'(1 + patterns * (case_length + 3) + gap + i);
+  endfunction
+
+  // ECC_LOG fields as text
+  function automatic string log_text(input logic [127:0] value);
+    string text;
+    text = $sformatf("corrected %b slice %0d row %0d syndrome %h, uncorrectable %b slice %0d row %0d syndrome %h",
+                     value[0], value[7:4], value[15:8], value[23:16], value[32], value[39:36], value[47:40],
+                     value[55:48]);
+    if ((value & ~128'h00ff_fff1_00ff_fff1) != '0)
+      text = {text, $sformatf(", other bits %h", value & ~128'h00ff_fff1_00ff_fff1)};
+    return text;
+  endfunction
+
+  task automatic check_ecc_log(input string label);
+    logic [127:0] data;
+    read_register(REG_ECC_LOG, data);
+    if (data !== u_monitor.ecc_log)
+      fail($sformatf("%s: ECC_LOG reads %s; expected %s", label, log_text(data), log_text(u_monitor.ecc_log)));
+  endtask
+
+  // A clearing write outside a segment, whatever its data
+  task automatic clear_ecc_log(input string label, input logic [127:0] data);
+    write_register(REG_ECC_LOG, data);
+    u_monitor.ecc_log = '0;
+    check_ecc_log({label, ", after a clearing write"});
+  endtask
+
   // Registers after a reset of the clk domain
   task automatic check_cleared_registers();
     check_status_register();
@@ -677,6 +718,7 @@ module tb_sisteron_lbist;
     check_register(REG_ECC_COUNT, '0);
     check_register(REG_REFUSED, '0);
     check_register(REG_XING_DROP, '0);
+    check_ecc_log("after rst_n");
   endtask
 
   // ==========================================================================
@@ -686,6 +728,9 @@ module tb_sisteron_lbist;
   task automatic clk_domain_reset_state();
     control_copy = '0;
     inject = '0;
+    ecc_corrected = 0;
+    ecc_uncorrectable = 0;
+    ecc_inverted = 0;
     load_refused = 0;
     completed_segments = 0;
     last_status = 4'h0;
@@ -854,6 +899,34 @@ module tb_sisteron_lbist;
     armed_segment({label, ", segment after reset"}, case_expect);
   endtask
 
+  // rst_n alone at shift edge 'shift' of window N, around the restore of an
+  // uncorrectable word in row 8, with or without a corrected entry logged by
+  // an earlier segment. The log reads empty after the release.
+  task automatic core_reset_in_window_n(input string label, input int shift, input bit entry_before,
+                                        input bit clock_stopped);
+    logic [63:0] words [16];
+
+    write_control(1'b1);
+    if (entry_before)
+      ecc_segment({label, ", corrected entry before"}, 2, 5, 44, 0, 1'b0);
+    ecc_begin(8, 6, 2, 65, 1'b1, words);
+    wait_position(position_window_n(shift));
+    if (clock_stopped)
+      stop_clk();
+    #0.3;
+    assert_rst();
+    #0.05;
+    check_outputs_idle(label);
+    if (clock_stopped)
+      start_clk();
+    wait_clk(4);
+    release_rst();
+    request_wanted = 0;
+
+    not_armed_request({label, ", not armed after reset"});
+    check_cleared_registers();
+  endtask
+
   task automatic run_reset_core();
     logic [127:0] first;
     logic [127:0] second;
@@ -872,6 +945,12 @@ module tb_sisteron_lbist;
     core_reset_in_segment("reset in restore, clk stopped", position_restore(), 1);
     u_ring.saturate = 0;
 
+    // ECC_LOG cleared by rst_n in window N
+    for (int shift = 2; shift < 10; shift++)
+      core_reset_in_window_n($sformatf("reset at window N shift %0d", shift), shift, shift % 2 == 0, 0);
+    core_reset_in_window_n("reset at window N shift 6, clk stopped", 6, 1, 1);
+    write_control(1'b1);
+
     // In the middle of a write: its last flit meets the crossing in reset
     first = row_value();
     second = row_value();
@@ -1157,6 +1236,7 @@ module tb_sisteron_lbist;
   endtask
 
   task automatic run_reset_ring();
+    logic [63:0]  words [16];
     logic [127:0] first;
     logic [127:0] second;
     logic [127:0] data;
@@ -1179,6 +1259,17 @@ module tb_sisteron_lbist;
     check_register(REG_XING_DROP, '0);
     u_ring.saturate = 0;
 
+    // In window N, before an uncorrectable word: the segment goes on and logs
+    // it, and the corrected entry of an earlier segment stays
+    ecc_segment("corrected entry before the ring reset", 3, 4, 66, 0, 1'b0);
+    ecc_begin(13, 1, 62, 20, 1'b1, words);
+    wait_position(position_window_n(9));
+    #0.7;
+    ring_reset_pulse(6);
+    ecc_end("ring reset in window N", words);
+    write_register(REG_ECC_INJECT, '0);
+    check_register(REG_ECC_INJECT, '0);
+
     // One ring_clk cycle after the last flit of a write
     first = row_value();
     second = row_value();
@@ -1240,13 +1331,14 @@ module tb_sisteron_lbist;
 
   // rst_n released just after ring edge 'release_edge'; the request's last flit comes at edge 'last'
   task automatic ring_request_after_rst(input bit is_write, input longint last, input int row,
-                                        input logic [127:0] value);
+                                        input logic [127:0] value, input bit space = 1'b0);
     longint release_edge;
     longint first_flit;
     longint flits;
     logic       not_ready;
     logic [7:0] aux;
     logic [127:0] data;
+    logic [127:0] expected;
     bit lost;
     int drops;
 
@@ -1256,9 +1348,9 @@ module tb_sisteron_lbist;
     first_flit = release_edge + last - flits + 1;
     assert_rst();
     if (is_write)
-      u_ring.write_packet(1'b0, 8'(row), value, 4'd0, first_flit);
+      u_ring.write_packet(space, 8'(row), value, 4'd0, first_flit);
     else
-      u_ring.fetch_packet(1'b0, 8'(row), 4'd0, first_flit);
+      u_ring.fetch_packet(space, 8'(row), 4'd0, first_flit);
     ring_wait_until(release_edge);
     rst_n = 1'b1;
     drops = u_ring.drops_min;
@@ -1268,20 +1360,25 @@ module tb_sisteron_lbist;
                      release_edge + last));
     wait_clk(6);
 
-    if (is_write) begin
+    // Register requests here go to ECC_LOG, which rst_n has cleared
+    if (is_write && space) begin
+      check_ecc_log($sformatf("write ending at edge %0d after the rst_n release", last));
+      check_register(REG_REFUSED, '0);
+    end else if (is_write) begin
       if (last >= RING_REQUEST_EDGE) begin
         shadow_rows[row] = value;
         shadow_known[row] = 1;
       end
       check_row(row);
     end else begin
+      expected = space ? u_monitor.ecc_log : shadow_rows[row];
       u_ring.wait_edges(10);
       u_ring.poll(not_ready, aux, data, lost);
       if (lost)
         fail("poll lost after the rst_n release");
-      else if (last >= RING_REQUEST_EDGE && (not_ready || data !== shadow_rows[row]))
+      else if (last >= RING_REQUEST_EDGE && (not_ready || data !== expected))
         fail($sformatf("fetch ending at edge %0d after the rst_n release: ready %b data %h, expected %h", last,
-                       !not_ready, data, shadow_rows[row]));
+                       !not_ready, data, expected));
       else if (last < RING_REQUEST_EDGE && !not_ready)
         fail($sformatf("fetch ending at edge %0d after the rst_n release was answered", last));
     end
@@ -1290,6 +1387,41 @@ module tb_sisteron_lbist;
                      drops + (last < RING_REQUEST_EDGE ? 1 : 0)));
   endtask
 
+  // ring_rst_n alone, then a fetch or a write of ECC_LOG as the first packet,
+  // its header at RING_HEADER_EDGE behind a low cycle at the edge before
+  task automatic log_request_after_ring_reset(input bit is_write);
+    longint       release_edge;
+    logic         not_ready;
+    logic [7:0]   aux;
+    logic [127:0] data;
+    bit           lost;
+
+    u_ring.drain();
+    ring_rst_n = 1'b0;
+    release_edge = u_ring.edge_count + 8;
+    for (int k = 1; k < RING_HEADER_EDGE - 1; k++)
+      u_ring.push_flit({7'b0, 1'b1, 8'(REG_ECC_LOG)}, 0, release_edge + k);
+    if (is_write)
+      u_ring.write_packet(1'b1, 8'(REG_ECC_LOG), row_value(), 4'd0, release_edge + RING_HEADER_EDGE);
+    else
+      u_ring.fetch_packet(1'b1, 8'(REG_ECC_LOG), 4'd0, release_edge + RING_HEADER_EDGE);
+    ring_wait_until(release_edge);
+    ring_rst_n = 1'b1;
+    u_ring.drain();
+
+    if (is_write) begin
+      u_monitor.ecc_log = '0;
+      check_ecc_log("first write after the ring_rst_n release");
+    end else begin
+      u_ring.wait_edges(10);
+      u_ring.poll(not_ready, aux, data, lost);
+      if (lost || not_ready || data !== u_monitor.ecc_log)
+        fail($sformatf("first fetch of ECC_LOG after the ring_rst_n release: %s, reads %s; expected %s",
+                       lost ? "lost" : not_ready ? "not ready" : "answered", log_text(data),
+                       log_text(u_monitor.ecc_log)));
+    end
+  endtask
+
   task automatic run_first_access();
     longint release_edge;
     longint clk_release;
@@ -1369,6 +1501,21 @@ module tb_sisteron_lbist;
     shadow_known[223] = 1;
     check_row(223);
 
+    // ECC_LOG in the first ring request after each reset
+    write_control(1'b1);
+    ecc_segment("corrected entry before rst_n", 6, 2, 30, 0, 1'b0);
+    ring_request_after_rst(1'b0, RING_REQUEST_EDGE, REG_ECC_LOG, '0, 1'b1);
+    write_control(1'b1);
+    ecc_segment("uncorrectable entry before rst_n", 11, 7, 64, 71, 1'b1);
+    ring_request_after_rst(1'b1, RING_REQUEST_EDGE, REG_ECC_LOG, row_value(), 1'b1);
+    write_control(1'b1);
+    ecc_segment("corrected entry before ring_rst_n", 15, 0, 0, 0, 1'b0);
+    ecc_segment("uncorrectable entry before ring_rst_n", 0, 3, 55, 56, 1'b1);
+    log_request_after_ring_reset(1'b0);
+    log_request_after_ring_reset(1'b1);
+    write_register(REG_ECC_INJECT, '0);
+    check_register(REG_ECC_INJECT, '0);
+
     write_control(1'b1);
     armed_segment("segment after the first accesses", case_expect);
   endtask
@@ -1748,14 +1895,11 @@ module tb_sisteron_lbist;
   // ecc: single and double errors through ECC_INJECT
   // --------------------------------------------------------------------------
 
-  int ecc_corrected = 0;
-  int ecc_uncorrectable = 0;
-
-  task automatic ecc_segment(input string label, input int row, input int slice, input int bit_a,
-                             input int bit_b, input bit double_error);
+  // ECC_INJECT written and read back, then the request. The restore inverts
+  // both bits of a double error in the core.
+  task automatic ecc_begin(input int row, input int slice, input int bit_a, input int bit_b, input bit double_error,
+                           output logic [63:0] words [16]);
     logic [127:0] value;
-    logic [63:0] words [16];
-    int inverted;
 
     value = '0;
     value[0] = 1'b1;
@@ -1767,30 +1911,42 @@ module tb_sisteron_lbist;
     write_register(REG_ECC_INJECT, value);
     check_register(REG_ECC_INJECT, value);
 
-    inverted = 0;
+    ecc_inverted = 0;
     if (row < case_length && slice < SLICES) begin
       if (bit_a <= 71)
-        inverted++;
+        ecc_inverted++;
       if (double_error && bit_b <= 71)
-        inverted++;
+        ecc_inverted++;
     end
 
     words = case_expect;
-    words[0] = inverted == 1 ? 64'h4 : inverted == 2 ? 64'h2 : 64'h0;
+    words[0] = ecc_inverted == 1 ? 64'h4 : ecc_inverted == 2 ? 64'h2 : 64'h0;
     begin_segment();
-    if (inverted == 2) begin
+    if (ecc_inverted == 2) begin
       if (bit_a < 64)
         u_core.expect_flip(64 * slice + bit_a, case_length - 1 - row);
       if (bit_b < 64)
         u_core.expect_flip(64 * slice + bit_b, case_length - 1 - row);
     end
-    end_segment(label, words);
+  endtask
 
-    if (inverted == 1)
+  // Report, ECC_COUNT and ECC_LOG
+  task automatic ecc_end(input string label, input logic [63:0] words [16]);
+    end_segment(label, words);
+    if (ecc_inverted == 1)
       ecc_corrected++;
-    if (inverted == 2)
+    if (ecc_inverted == 2)
       ecc_uncorrectable++;
+    ecc_inverted = 0;
     check_register(REG_ECC_COUNT, {96'h0, 16'(ecc_uncorrectable), 16'(ecc_corrected)});
+    check_ecc_log(label);
+  endtask
+
+  task automatic ecc_segment(input string label, input int row, input int slice, input int bit_a,
+                             input int bit_b, input bit double_error);
+    logic [63:0] words [16];
+    ecc_begin(row, slice, bit_a, bit_b, double_error, words);
+    ecc_end(label, words);
   endtask
 
   // Every bit number 0 to 127 as bit_a and as bit_b, in both halves of every
@@ -1833,7 +1989,16 @@ module tb_sisteron_lbist;
         ecc_corrected++;
       if (inverted == 2)
         ecc_uncorrectable++;
+
+      // Every column is in the syndrome of some even bit_a. The next read
+      // shows whether this clear was performed.
+      if (bit_a % 2 == 0) begin
+        check_ecc_log($sformatf("injection sweep, slice %0d bits %0d and %0d", slice, bit_a, bit_b));
+        write_register(REG_ECC_LOG, value);
+        u_monitor.ecc_log = '0;
+      end
     end
+    check_ecc_log("injection sweep");
     always_ready = 0;
     completed_segments += 1024;
     last_status = u_monitor.report_status;
@@ -1842,15 +2007,91 @@ module tb_sisteron_lbist;
     check_status_register();
   endtask
 
+  // A clearing write refused in window N, then fetches of ECC_LOG while
+  // window N runs, at L = 256
+  task automatic ecc_window_n();
+    logic [63:0]  words [16];
+    logic [127:0] data;
+    logic [127:0] log_before;
+    logic [127:0] log_after;
+    longint       last_flit_position;
+    int           requests;
+    int           empty_reads;
+    int           whole_reads;
+
+    load_case("one_pattern");
+    ecc_segment("single error in the last row at L = 256", 255, 4, 63, 0, 0);
+
+    ecc_begin(200, 6, 33, 71, 1'b1, words);
+    wait_position(position_window_n(16));
+    requests = u_ring.request_count;
+    u_ring.write_packet(1'b1, 8'(REG_ECC_LOG), '1);
+    ring_wait_request(requests);
+
+    // Its last flit must leave time for the write to be taken inside window N
+    last_flit_position = u_monitor.run_position;
+    if (last_flit_position < position_window_n(0) || last_flit_position > position_window_n(case_length - 32))
+      fail($sformatf("bench: clearing write ended at schedule position %0d, outside window N", last_flit_position));
+    ecc_end("clearing write refused in window N", words);
+    check_register(REG_REFUSED, 128'd1);
+
+    // Each fetch finds an entry whole or empty, and once whole it stays so
+    clear_ecc_log("before the fetches in window N", 128'h5);
+    log_before = u_monitor.ecc_log;
+    ecc_begin(128, 1, 57, 0, 1'b0, words);
+    wait_position(position_window_n(0));
+    log_after = u_monitor.ecc_log_after;
+    empty_reads = 0;
+    whole_reads = 0;
+    while (u_monitor.run_position >= 0) begin
+      read_register(REG_ECC_LOG, data);
+      if (data[127:64] !== '0 || (data[31:0] !== log_before[31:0] && data[31:0] !== log_after[31:0]) ||
+          (data[63:32] !== log_before[63:32] && data[63:32] !== log_after[63:32]))
+        fail($sformatf("ECC_LOG fetched in window N reads %s; entries expected whole or empty, finally %s",
+                       log_text(data), log_text(log_after)));
+      else if (data === log_after)
+        whole_reads++;
+      else if (whole_reads != 0)
+        fail($sformatf("ECC_LOG fetched in window N reads %s after it read %s", log_text(data),
+                       log_text(log_after)));
+      else
+        empty_reads++;
+    end
+    $display("ECC_LOG fetched while window N ran: %0d empty, %0d whole", empty_reads, whole_reads);
+    ecc_end("fetches in window N", words);
+
+    // Row 1 lies past the chain length of the sweep, which must not read it
+    ecc_segment("double error in row 1 at L = 256", 1, 0, 5, 6, 1'b1);
+    clear_ecc_log("before the sweep", '0);
+  endtask
+
   task automatic run_ecc();
-    watchdog_us = 250.0;
+    watchdog_us = 400.0;
     startup();
     load_case("ecc");
+    check_ecc_log("after reset");
+
+    // Field layout, and an entry keeps its first word until a clear
     ecc_segment("single error in a data bit", 5, 3, 17, 0, 0);
-    ecc_segment("single error in a check bit", 31, 7, 70, 0, 0);
+    ecc_segment("single error in a check bit, corrected entry valid", 31, 7, 70, 0, 0);
     ecc_segment("double error in data bits", 0, 0, 3, 60, 1);
+    write_register(REG_ECC_INJECT, '0);
+    check_register(REG_ECC_INJECT, '0);
+    armed_segment("no injection, log kept", case_expect);
+    check_ecc_log("segment without errors");
+    write_control(1'b0);
+    not_armed_request("not armed, log kept");
+    write_control(1'b1);
+    check_ecc_log("not-armed request");
+    clear_ecc_log("both entries valid", '0);
+
     ecc_segment("double error in data and check bits", 10, 5, 40, 66, 1);
+    ecc_segment("single error in a check bit", 31, 7, 70, 0, 0);
+    clear_ecc_log("both entries valid", '1);
     ecc_segment("double with one bit above 71", 20, 2, 9, 120, 1);
+    clear_ecc_log("corrected entry valid", row_value());
+
+    // Nothing inverted, nothing logged
     ecc_segment("error in a row above L", 40, 1, 12, 13, 1);
     ecc_segment("error in row 65, above L", 65, 4, 12, 13, 1);
     ecc_segment("error in row 130, above L", 130, 6, 20, 0, 0);
@@ -1858,6 +2099,8 @@ module tb_sisteron_lbist;
     write_register(REG_ECC_INJECT, '0);
     check_register(REG_ECC_INJECT, '0);
     armed_segment("no injection", case_expect);
+    check_ecc_log("no injection");
+    ecc_window_n();
     ecc_sweep();
   endtask
 
@@ -2161,6 +2404,7 @@ module tb_sisteron_lbist;
   // --------------------------------------------------------------------------
 
   task automatic run_not_armed();
+    logic [63:0]  failing_expect [16];
     logic [127:0] data;
 
     startup();
@@ -2189,6 +2433,24 @@ module tb_sisteron_lbist;
         fail($sformatf("SIGNATURE_%0d changed by a not-armed request: %h", s, data));
     end
     check_status_register();
+
+    // Segment failing in slices 0 and 2, then a reload whose first write
+    // clears armed, and a request during it
+    write_row(152, case_rows[152][127:0] ^ 128'h1);
+    write_row(153, case_rows[153][127:0] ^ 128'h1);
+    write_control(1'b1);
+    failing_expect = case_expect;
+    failing_expect[0] = 64'h1;
+    failing_expect[1] = 64'h5;
+    armed_segment("segment failing in slices 0 and 2", failing_expect);
+    write_row(0, case_rows[0][127:0]);
+    sync_config();
+    not_armed_request("not armed after a failing segment");
+    for (int s = 0; s < SLICES; s++) begin
+      read_register(REG_SIGNATURE + s, data);
+      if (data !== {64'h0, failing_expect[3 + s]})
+        fail($sformatf("SIGNATURE_%0d changed by a not-armed request after a failing segment: %h", s, data));
+    end
   endtask
 
   // One process per run keeps each compiled coroutine small
