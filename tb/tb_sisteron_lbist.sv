// ============================================================================
// tb_sisteron_lbist.sv  Self-checking top-level testbench of Sisteron-LBIST
// ============================================================================

`timescale 1ns/1ps

module tb_sisteron_lbist;

  localparam int SLICES = 8;
  localparam int PAIRS  = (SLICES + 1) / 2;
  localparam int CHAINS = 64 * SLICES;

  localparam real RING_PERIOD_NS = 5.0;
  localparam real RING_PHASE_NS  = 1.313;
  localparam longint SEGMENT_LIMIT = 34000;

  localparam int REG_STATUS     = 0;
  localparam int REG_ECC_INJECT = 1;
  localparam int REG_ECC_COUNT  = 2;
  localparam int REG_REFUSED    = 3;
  localparam int REG_XING_DROP  = 4;
  localparam int REG_UNUSED     = 5;
  localparam int REG_SIGNATURE  = 8;

  localparam logic [127:0] INJECT_FIELDS = 128'h7f_7f0f_ff03;
  localparam int ROW_CONTROL = 160;

  // First accesses after a release, in edges of the released clock
  localparam int REQ_TRANSFER_EDGE  = 6;
  localparam int RING_REQUEST_EDGE  = 4;
  localparam int RING_HEADER_EDGE   = 5;

  // Queue entry hold in ring_clk edges, interface specification section 8.5
  localparam int QUEUE_HOLD_EDGES   = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  real   period_ns = 0.909;
  string test_name = "workload";
  string case_dir = "tests/cases";
  real   watchdog_us = 60.0;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic clk_running = 1'b1;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cases=%s", case_dir));
  end

  // clk stops low while clk_running is 0. With restart_at_call set, a stopped
  // clk rises at the moment clk_running is set again instead of at its next
  // half period, so that the bench can set its phase to ring_clk.
  bit restart_at_call = 0;

  initial begin
    #(period_ns / 2.0);
    forever begin
      if (clk_running || clk)
        clk = !clk;
      #(period_ns / 2.0);
      if (restart_at_call && !clk_running && !clk)
        wait (clk_running);
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Design and bench parts
  // ==========================================================================

  logic              hs_req_valid = 1'b0;
  logic              hs_req_ready;
  logic              hs_quiesce_valid;
  logic              hs_quiesce_ready = 1'b0;
  logic              hs_done_valid;
  logic              hs_done_ready = 1'b0;
  logic [3:0]        hs_done_status;
  logic [CHAINS-1:0] chain_so;
  logic [CHAINS-1:0] chain_si;
  logic              chain_se;
  logic [2:0]        cg_en;
  logic              ring_in_valid;
  logic [15:0]       ring_in_data;
  logic              ring_out_valid;
  logic [15:0]       ring_out_data;
  logic [31:0]       scan_out;
  logic              segment_on;

  sisteron_lbist dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .chain_so         (chain_so),
    .chain_si         (chain_si),
    .chain_se         (chain_se),
    .cg_en            (cg_en),
    .hs_req_valid     (hs_req_valid),
    .hs_req_ready     (hs_req_ready),
    .hs_quiesce_valid (hs_quiesce_valid),
    .hs_quiesce_ready (hs_quiesce_ready),
    .hs_done_valid    (hs_done_valid),
    .hs_done_ready    (hs_done_ready),
    .hs_done_status   (hs_done_status),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (32'h0),
    .scan_out         (scan_out)
  );

  // Expected configuration SRAM rows, control word copy and ECC_INJECT
  logic [127:0] shadow_rows [256];
  bit           shadow_known [256];
  logic [127:0] control_copy = '0;
  logic [127:0] inject = '0;
  bit           load_refused = 0;

  initial
    for (int r = 0; r < 256; r++) begin
      shadow_rows[r] = '0;
      shadow_known[r] = 0;
    end

  tb_core_model #(.CHAINS(CHAINS)) u_core (
    .clk        (clk),
    .chain_se   (chain_se),
    .cg_en      (cg_en),
    .chain_si   (chain_si),
    .chain_so   (chain_so),
    .segment_on (segment_on)
  );

  tb_segment_monitor #(.SLICES(SLICES)) u_monitor (
    .clk              (clk),
    .rst_n            (rst_n),
    .hs_req_valid     (hs_req_valid),
    .hs_req_ready     (hs_req_ready),
    .hs_quiesce_valid (hs_quiesce_valid),
    .hs_quiesce_ready (hs_quiesce_ready),
    .hs_done_valid    (hs_done_valid),
    .hs_done_ready    (hs_done_ready),
    .hs_done_status   (hs_done_status),
    .chain_se         (chain_se),
    .cg_en            (cg_en),
    .chain_si         (chain_si),
    .chain_so         (chain_so),
    .control_copy     (control_copy),
    .config_rows      (shadow_rows),
    .inject           (inject),
    .segment_on       (segment_on)
  );

  tb_ring_master u_ring (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .rst_n           (rst_n),
    .segment_running (segment_on),
    .clk_running     (clk_running),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data)
  );

  // ==========================================================================
  // Core side of the handshake
  // ==========================================================================

  int quiesce_delay = 16;
  int done_delay = 3;
  bit always_ready = 0;
  bit hold_two = 0;
  bit request_wanted = 0;

  bit request_hold = 0;
  bit quiesce_hold = 0;
  bit done_hold = 0;
  int quiesce_wait = 0;
  int done_wait = 0;

  // Ready is raised so that the transfer comes the given number of edges
  // after the valid rose; always_ready holds it high throughout.
  always @(posedge clk) begin
    if (hs_req_valid && hs_req_ready) begin
      request_wanted = 0;
      if (hold_two)
        request_hold = 1;
      else
        hs_req_valid <= 1'b0;
    end else if (request_hold) begin
      request_hold = 0;
      hs_req_valid <= 1'b0;
    end else begin
      hs_req_valid <= request_wanted;
    end

    if (always_ready) begin
      hs_quiesce_ready <= 1'b1;
    end else if (hs_quiesce_valid && hs_quiesce_ready) begin
      quiesce_wait = 0;
      if (hold_two)
        quiesce_hold = 1;
      else
        hs_quiesce_ready <= 1'b0;
    end else if (quiesce_hold) begin
      quiesce_hold = 0;
      hs_quiesce_ready <= 1'b0;
    end else if (hs_quiesce_valid) begin
      quiesce_wait++;
      if (quiesce_wait >= quiesce_delay - 1)
        hs_quiesce_ready <= 1'b1;
    end else begin
      quiesce_wait = 0;
      hs_quiesce_ready <= 1'b0;
    end

    if (always_ready) begin
      hs_done_ready <= 1'b1;
    end else if (hs_done_valid && hs_done_ready) begin
      done_wait = 0;
      if (hold_two)
        done_hold = 1;
      else
        hs_done_ready <= 1'b0;
    end else if (done_hold) begin
      done_hold = 0;
      hs_done_ready <= 1'b0;
    end else if (hs_done_valid) begin
      done_wait++;
      if (done_wait >= done_delay - 1)
        hs_done_ready <= 1'b1;
    end else begin
      done_wait = 0;
      hs_done_ready <= 1'b0;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 60)
      $display("MISMATCH bench %0.3f ns: %s", $realtime, text);
  endtask

  function automatic int total_errors();
    return errors + u_monitor.errors + u_ring.errors;
  endfunction

  task automatic finish_run();
    int total;
    total = total_errors();
    $display("run %s: %0d segments, %0d reports, ring flits forwarded %0d, polls served %0d, errors %0d",
             test_name, u_monitor.armed_reports, u_monitor.reports, u_ring.flits_forwarded,
             u_ring.answers_served, total);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial
    forever begin
      #1000.0;
      if ($realtime > watchdog_us * 1000.0) begin
        fail($sformatf("watchdog: run %s still going after %0.0f us", test_name, watchdog_us));
        finish_run();
      end
    end

  // Stop early once a run has clearly failed
  always @(posedge ring_clk)
    if (total_errors() > 200) begin
      $display("too many mismatches, run stopped");
      finish_run();
    end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  // Seed, weight, mask and signature rows of the built slice count
  function automatic bit segment_row(input int index);
    return index < 128 || (index >= 128 && index < 128 + SLICES) || (index >= 144 && index < 144 + PAIRS) ||
           (index >= 152 && index < 152 + PAIRS);
  endfunction

  task automatic write_row(input int index, input logic [127:0] data);
    u_ring.write_packet(1'b0, 8'(index), data);
    shadow_rows[index] = data;
    shadow_known[index] = 1;
    if (segment_row(index))
      control_copy[0] = 1'b0;
    if (index == ROW_CONTROL) begin
      if (!data[0])
        load_refused = 0;
      control_copy = data;
      control_copy[0] = data[0] && !load_refused;
    end
  endtask

  // A row write that a running segment refuses
  task automatic refused_row(input int index, input logic [127:0] data);
    u_ring.write_packet(1'b0, 8'(index), data);
    if (segment_row(index) || index == ROW_CONTROL)
      load_refused = 1;
  endtask

  task automatic write_register(input int index, input logic [127:0] data);
    u_ring.write_packet(1'b1, 8'(index), data);
    if (index == REG_ECC_INJECT)
      inject = data & INJECT_FIELDS;
  endtask

  task automatic read_row(input int index, output logic [127:0] data);
    bit ok;
    u_ring.drain();
    u_ring.read(1'b0, 8'(index), data, ok);
  endtask

  task automatic read_register(input int index, output logic [127:0] data);
    bit ok;
    u_ring.drain();
    u_ring.read(1'b1, 8'(index), data, ok);
  endtask

  task automatic check_row(input int index);
    logic [127:0] data;
    read_row(index, data);
    if (shadow_known[index] && data !== shadow_rows[index])
      fail($sformatf("config row %0d reads %h, expected %h", index, data, shadow_rows[index]));
  endtask

  task automatic check_register(input int index, input logic [127:0] expected, input logic [127:0] care = '1);
    logic [127:0] data;
    read_register(index, data);
    if ((data & care) !== (expected & care))
      fail($sformatf("register %0h reads %h, expected %h (bits %h)", index, data, expected, care));
  endtask

  // Reading row 160 back also waits until every earlier write is performed
  task automatic sync_config();
    check_row(ROW_CONTROL);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [131:0] case_rows [256];
  logic [63:0]  case_expect [16];
  logic [63:0]  fault_expect [16];
  string        case_name = "";
  int           case_length = 1;

  task automatic read_hex_rows(input string name);
    string path;
    int    handle;
    path = {case_dir, "/", name, ".rows.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", path));
      finish_run();
    end
    $fclose(handle);
    for (int r = 0; r < 256; r++)
      case_rows[r] = 'x;
    $readmemh(path, case_rows);
    for (int r = 0; r < 256; r++)
      if ($isunknown(case_rows[r])) begin
        fail($sformatf("case file %s has no row %0d", path, r));
        finish_run();
      end
  endtask

  task automatic read_hex_expect(input string name, output logic [63:0] words [16]);
    string path;
    int    handle;
    path = {case_dir, "/", name, ".expect.hex"};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", path));
      finish_run();
    end
    $fclose(handle);
    for (int k = 0; k < 16; k++)
      words[k] = 'x;
    $readmemh(path, words);
    for (int k = 0; k < 16; k++)
      if ($isunknown(words[k])) begin
        fail($sformatf("case file %s has no word %0d", path, k));
        finish_run();
      end
  endtask

  task automatic read_case(input string name);
    case_name = name;
    read_hex_rows(name);
    read_hex_expect(name, case_expect);
  endtask

  // Rows first to last of the read case, in increasing order
  task automatic load_rows(input int first, input int last);
    for (int r = first; r <= last; r++)
      if (case_rows[r][128])
        write_row(r, case_rows[r][127:0]);
    sync_config();
  endtask

  // A fresh core of the read case's chain length
  task automatic fit_core();
    case_length = int'(case_rows[ROW_CONTROL][15:8]) + 1;
    u_core.fill(case_length, case_length + 17);
    $display("case %s: L %0d, N %0d, I %0d, launch mask %b", case_name, case_length,
             int'(case_rows[ROW_CONTROL][22:16]) + 1, int'(case_rows[ROW_CONTROL][30:24]) + 1,
             case_rows[ROW_CONTROL][34:32]);
  endtask

  // Rows of the case over the ring, a fresh core of its chain length
  task automatic load_case(input string name);
    read_case(name);
    load_rows(0, 255);
    fit_core();
  endtask

  // Control word of the loaded case with the armed bit set as given
  task automatic write_control(input bit armed);
    logic [127:0] word;
    word = case_rows[ROW_CONTROL][127:0];
    word[0] = armed;
    write_row(ROW_CONTROL, word);
    sync_config();
  endtask

  // ==========================================================================
  // Segments
  // ==========================================================================

  int completed_segments = 0;
  logic [3:0] last_status = 4'h0;
  logic [SLICES-1:0] last_failing = '0;

  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  // Step past a ring_clk edge, so that the ring master has counted it
  task automatic ring_step();
    @(posedge ring_clk);
    #0.5;
  endtask

  task automatic ring_wait_until(input longint edge_number);
    while (u_ring.edge_count < edge_number)
      ring_step();
  endtask

  // Wait until the ring master has seen the last flit of a further request
  task automatic ring_wait_request(input int count_before);
    int bound;
    bound = 0;
    while (u_ring.request_count == count_before && bound < 1000) begin
      ring_step();
      bound++;
    end
    if (u_ring.request_count == count_before)
      fail("bench: request never reached the stop");
  endtask

  // One request through to the report transfer
  task automatic request_and_wait(input int limit = 40000);
    int reports;
    int bound;
    reports = u_monitor.reports;
    request_wanted = 1;
    bound = 0;
    while (u_monitor.reports == reports && bound < limit) begin
      @(posedge clk);
      bound++;
    end
    request_wanted = 0;
    if (u_monitor.reports == reports)
      fail($sformatf("no report within %0d edges of the request", limit));
    wait_clk(2);
  endtask

  task automatic check_restored(input string label);
    int count;
    int chain;
    int flop;
    count = u_core.mismatches(chain, flop);
    if (count != 0)
      fail($sformatf("%s: core state not restored, %0d flops differ, first chain %0d flop %0d",
                     label, count, chain, flop));
  endtask

  task automatic check_status_register();
    logic [127:0] expected;
    expected = '0;
    expected[3:0] = last_status;
    expected[5] = control_copy[0];
    expected[6] = load_refused;
    expected[31:16] = 16'(completed_segments);
    expected[32 +: SLICES] = last_failing;
    check_register(REG_STATUS, expected);
  endtask

  int segment_transfers [3];
  int segment_reports = 0;

  // Armed segment of the loaded case: request, then report checked against the model
  task automatic begin_segment();
    segment_transfers[0] = u_monitor.transfers_req;
    segment_transfers[1] = u_monitor.transfers_quiesce;
    segment_transfers[2] = u_monitor.transfers_done;
    segment_reports = u_monitor.reports;
    u_core.snapshot();
    request_wanted = 1;
  endtask

  // The report checks run in one process, so that they are compiled once
  string       check_label = "";
  logic [63:0] check_words [16];
  int          check_limit = 40000;
  bit          check_wanted = 0;
  bit          check_finished = 0;
  bit          check_from_bench = 0;

  task automatic end_segment(input string label, input logic [63:0] words [16], input int limit = 40000);
    check_label = label;
    check_words = words;
    check_limit = limit;
    check_finished = 0;
    check_wanted = 1;
    while (!check_finished)
      @(posedge clk);
    check_wanted = 0;
  endtask

  initial
    forever begin
      logic [127:0] data;
      int bound;
      @(posedge clk);
      if (check_wanted && !check_finished) begin
        bound = 0;
        while (u_monitor.reports == segment_reports && bound < check_limit) begin
          @(posedge clk);
          bound++;
        end
        request_wanted = 0;
        if (u_monitor.reports == segment_reports) begin
          fail($sformatf("%s: no report within %0d edges of the request", check_label, check_limit));
          finish_run();
        end
        wait_clk(2);

        // Without a model case the bench's own MISR and prediction stand in
        if (check_from_bench) begin
          check_words[0] = 64'(u_monitor.predicted_status);
          check_words[1] = 64'(u_monitor.predicted_failing);
          for (int s = 0; s < SLICES; s++)
            check_words[3 + s] = u_monitor.signature[s];
        end

        if (u_monitor.transfers_req != segment_transfers[0] + 1 ||
            u_monitor.transfers_quiesce != segment_transfers[1] + 1 ||
            u_monitor.transfers_done != segment_transfers[2] + 1)
          fail($sformatf("%s: transfers req %0d quiesce %0d done %0d in one segment", check_label,
                         u_monitor.transfers_req - segment_transfers[0],
                         u_monitor.transfers_quiesce - segment_transfers[1],
                         u_monitor.transfers_done - segment_transfers[2]));
        if (u_monitor.report_status !== check_words[0][3:0])
          fail($sformatf("%s: status %b, model %b", check_label, u_monitor.report_status, check_words[0][3:0]));
        if (u_monitor.predicted_failing !== check_words[1][SLICES-1:0])
          fail($sformatf("%s: failing slices %b, model %b", check_label, u_monitor.predicted_failing,
                         check_words[1][SLICES-1:0]));
        for (int s = 0; s < SLICES; s++) begin
          if (u_monitor.signature[s] !== check_words[3 + s])
            fail($sformatf("%s: bench MISR of slice %0d %h, model %h", check_label, s, u_monitor.signature[s],
                           check_words[3 + s]));
          read_register(REG_SIGNATURE + s, data);
          if (data !== {64'h0, check_words[3 + s]})
            fail($sformatf("%s: SIGNATURE_%0d reads %h, model %h", check_label, s, data, check_words[3 + s]));
        end
        check_restored(check_label);

        completed_segments++;
        last_status = u_monitor.report_status;
        last_failing = u_monitor.predicted_failing;
        check_status_register();
        $display("%s: status %b, %0d cycles from T0 to hs_done_valid", check_label, u_monitor.report_status,
                 u_monitor.segment_cycles);
        check_finished = 1;
      end
    end

  task automatic armed_segment(input string label, input logic [63:0] words [16]);
    begin_segment();
    end_segment(label, words);
  endtask

  // Until the value after the current edge is at schedule position k
  task automatic wait_position(input longint k, input int limit = 40000);
    int bound;
    bound = 0;
    while (u_monitor.run_position < k && bound < limit) begin
      @(posedge clk);
      #(period_ns / 4.0);
      bound++;
    end
    if (u_monitor.run_position < k)
      fail($sformatf("segment never reached schedule position %0d", k));
  endtask

  // Schedule positions of the loaded case
  function automatic longint position_save();
    return longint'(1 + case_length / 2);
  endfunction

  function automatic longint position_test();
    return longint'(1 + case_length + (case_length + 3) + case_length / 2);
  endfunction

  function automatic longint position_restore();
    int patterns;
    int gap;
    patterns = int'(case_rows[ROW_CONTROL][22:16]) + 1;
    gap = case_length + 8 - patterns * (case_length + 3);
    if (gap < 0)
      gap = 0;
    return longint'(1 + case_length + patterns * (case_length + 3) + gap - case_length / 2);
  endfunction

  task automatic not_armed_request(input string label);
    int quiesces;
    quiesces = u_monitor.transfers_quiesce;
    request_and_wait(100);
    if (u_monitor.report_status !== 4'b1000)
      fail($sformatf("%s: status %b, expected not armed", label, u_monitor.report_status));
    if (u_monitor.transfers_quiesce != quiesces)
      fail($sformatf("%s: quiesce transfer on a not-armed request", label));
    last_status = 4'b1000;
    last_failing = '0;
    check_status_register();
  endtask

  // Registers after a reset of the clk domain
  task automatic check_cleared_registers();
    check_status_register();
    check_register(REG_ECC_INJECT, '0);
    check_register(REG_ECC_COUNT, '0);
    check_register(REG_REFUSED, '0);
    check_register(REG_XING_DROP, '0);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic clk_domain_reset_state();
    control_copy = '0;
    inject = '0;
    load_refused = 0;
    completed_segments = 0;
    last_status = 4'h0;
    last_failing = '0;
  endtask

  task automatic assert_rst();
    rst_n = 1'b0;
    clk_domain_reset_state();
  endtask

  // Release half a period after a clk edge, then wait for hs_req_ready
  task automatic release_rst();
    @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b1;
    wait_clk(REQ_TRANSFER_EDGE + 1);
  endtask

  task automatic startup();
    #0.2;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #30.1;
    ring_rst_n = 1'b1;
    #7.3;
    rst_n = 1'b1;
    wait_clk(REQ_TRANSFER_EDGE + 2);
    u_ring.wait_edges(RING_HEADER_EDGE + 1);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  logic [127:0] pattern_state = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;

  function automatic logic [127:0] row_value();
    pattern_state = {pattern_state[126:0], pattern_state[127] ^ pattern_state[125] ^ pattern_state[100] ^
                     pattern_state[98]};
    pattern_state = {pattern_state[62:0], pattern_state[127:63]} ^ (pattern_state >> 17);
    return pattern_state;
  endfunction

  task automatic check_outputs_idle(input string label);
    if (hs_req_ready !== 1'b0 || hs_quiesce_valid !== 1'b0 || hs_done_valid !== 1'b0 || chain_se !== 1'b0 ||
        cg_en !== 3'b000)
      fail($sformatf("%s: outputs not idle in reset: ready %b quiesce %b done %b se %b cg %b", label,
                     hs_req_ready, hs_quiesce_valid, hs_done_valid, chain_se, cg_en));
  endtask

  task automatic stop_clk();
    clk_running = 1'b0;
    #(2.0 * period_ns);
  endtask

  task automatic start_clk();
    clk_running = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // workload
  // --------------------------------------------------------------------------

  task automatic run_workload();
    watchdog_us = 100.0;
    startup();
    load_case("workload");
    armed_segment("workload", case_expect);
    $display("FIGURE segment_cycles %0d", u_monitor.segment_cycles);
    if (u_monitor.segment_cycles > SEGMENT_LIMIT)
      fail($sformatf("segment takes %0d cycles, limit %0d", u_monitor.segment_cycles, SEGMENT_LIMIT));
    if (u_monitor.segment_cycles > case_expect[2])
      fail($sformatf("segment takes %0d cycles, beyond the interface bounds (%0d)", u_monitor.segment_cycles,
                     case_expect[2]));
    check_register(REG_ECC_COUNT, '0);
    check_register(REG_REFUSED, '0);
    check_register(REG_XING_DROP, '0);
  endtask

  // --------------------------------------------------------------------------
  // reset_core: rst_n alone in each phase of a segment, while a report waits
  // for its transfer and in a ring write
  // --------------------------------------------------------------------------

  // rst_n alone while the not-armed status waits on hs_done for a core that
  // holds hs_done_ready low. rst_n abandons the report, and hs_done_status is
  // 0 from edge 3 of the reset on (interface specification, section 7.1): the
  // monitor checks it from that edge in reset and while idle after the
  // release, and this task four edges into the reset and after the release.
  // The abandoned report is never counted as transferred.
  task automatic core_reset_in_report(input string label, input bit clock_stopped);
    int delay;
    int reports;
    int bound;

    write_control(1'b0);
    delay = done_delay;
    done_delay = 1000;
    reports = u_monitor.reports;
    request_wanted = 1;
    bound = 0;
    while (hs_done_valid !== 1'b1 && bound < 100) begin
      @(posedge clk);
      bound++;
    end
    request_wanted = 0;
    if (hs_done_valid !== 1'b1)
      fail($sformatf("%s: no report within 100 edges of the request", label));
    wait_clk(6);
    if (hs_done_valid !== 1'b1 || hs_done_status !== 4'b1000)
      fail($sformatf("%s: report not held before the reset: valid %b status %b", label, hs_done_valid,
                     hs_done_status));
    if (clock_stopped)
      stop_clk();
    #0.3;
    assert_rst();
    #0.05;
    check_outputs_idle(label);
    if (clock_stopped)
      start_clk();
    wait_clk(4);
    if (hs_done_status !== 4'b0000)
      fail($sformatf("%s: hs_done_status %b four edges into the reset, expected 0000", label, hs_done_status));
    release_rst();
    done_delay = delay;
    if (hs_done_valid !== 1'b0 || hs_done_status !== 4'b0000)
      fail($sformatf("%s: report after the release: valid %b status %b", label, hs_done_valid, hs_done_status));
    if (u_monitor.reports != reports)
      fail($sformatf("%s: the abandoned report counted as transferred", label));

    not_armed_request({label, ", not armed after reset"});
    check_cleared_registers();
  endtask

  task automatic core_reset_in_segment(input string label, input longint position, input bit clock_stopped);
    logic       not_ready;
    logic [7:0] aux;
    logic [127:0] data;
    bit         lost;

    begin_segment();
    wait_position(position);
    if (clock_stopped)
      stop_clk();
    #0.3;
    assert_rst();
    #0.05;
    check_outputs_idle(label);

    // A fetch while the crossing is in reset is dropped, and polls find no response
    u_ring.fetch_packet(1'b1, 8'(REG_STATUS));
    u_ring.poll(not_ready, aux, data, lost);
    if (!lost && !not_ready)
      fail($sformatf("%s: poll answered ready while rst_n is low", label));
    check_outputs_idle(label);
    if (clock_stopped)
      start_clk();
    wait_clk(4);
    release_rst();
    request_wanted = 0;

    not_armed_request({label, ", not armed after reset"});
    check_cleared_registers();
    write_control(1'b1);
    armed_segment({label, ", segment after reset"}, case_expect);
  endtask

  task automatic run_reset_core();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] data;
    longint at;
    longint last_flit;
    int drops_before;
    int requests;
    bit landed;

    startup();
    load_case("short");
    u_ring.saturate = 1;
    core_reset_in_segment("reset in save, clk stopped", position_save(), 1);
    core_reset_in_segment("reset in test", position_test(), 0);
    core_reset_in_segment("reset in restore, clk stopped", position_restore(), 1);
    u_ring.saturate = 0;

    // In the middle of a write: its last flit meets the crossing in reset
    first = row_value();
    second = row_value();
    write_row(200, first);
    check_row(200);
    u_ring.drain();
    at = u_ring.edge_count + 3;
    u_ring.write_packet(1'b0, 8'd200, second, 4'd0, at);
    ring_wait_until(at + 3);
    assert_rst();
    u_ring.wait_edges(12);
    release_rst();
    check_row(200);
    write_row(200, row_value());
    write_row(201, row_value());
    check_row(200);
    check_row(201);
    not_armed_request("after the reset in a write");

    // A reset pulse shorter than a ring_clk cycle: the clk half of the crossing
    // must wait for the ring half, or it replays the last write after the reset
    for (int trial = 0; trial < 2; trial++) begin
      write_register(REG_ECC_INJECT, 128'h3f_2a05_0301);
      u_ring.drain();
      u_ring.wait_edges(8);
      ring_step();
      assert_rst();
      #(2.5 * period_ns);
      rst_n = 1'b1;
      wait_clk(40);
      check_register(REG_ECC_INJECT, '0);
      check_register(REG_REFUSED, '0);
    end

    // One ring_clk cycle after the last flit of a write
    first = row_value();
    write_row(202, first);
    check_row(202);
    second = row_value();
    requests = u_ring.request_count;
    u_ring.write_packet(1'b0, 8'd202, second);
    ring_wait_request(requests);
    last_flit = u_ring.request_edge[u_ring.request_count - 1];
    ring_wait_until(last_flit + 1);
    drops_before = u_ring.drops_min;
    u_ring.allow_drops(1);
    assert_rst();
    u_ring.wait_edges(6);
    release_rst();
    read_row(202, data);
    landed = data === second;
    if (data !== first && data !== second)
      fail($sformatf("row 202 reads %h after the reset, neither the old nor the new value", data));
    if (!landed && u_ring.drops_min != drops_before + 1)
      fail("write in the crossing at rst_n neither performed nor counted in the ring drop count");
    if (u_ring.drops_min > drops_before + 1)
      fail("more drops counted than requests in the crossing");
    shadow_rows[202] = landed ? second : first;
    $display("write in the crossing at rst_n: %s, ring drop count %0d", landed ? "performed" : "dropped",
             u_ring.drops_min);
    write_row(202, row_value());
    write_row(203, row_value());
    check_row(202);
    check_row(203);
    check_row(200);
    check_row(201);

    // While a not-armed report waits for the core
    core_reset_in_report("reset while a report waits", 0);
    core_reset_in_report("reset while a report waits, clk stopped", 1);
  endtask

  // --------------------------------------------------------------------------
  // reset_ring: ring_rst_n alone in traffic, in a segment and after a write,
  // and a crossing reset with clk stopped
  // --------------------------------------------------------------------------

  task automatic ring_reset_pulse(input int edges);
    ring_rst_n = 1'b0;
    u_ring.wait_edges(edges);
    #(RING_PERIOD_NS / 2.0);
    ring_rst_n = 1'b1;
    u_ring.wait_edges(4);
  endtask

  // After a crossing reset both queue entries are free, and with clk stopped
  // they stay held, so of three writes the third is dropped. Each pass starts
  // the crossing pointers at another position.
  task automatic stopped_clock_resets();
    logic [127:0] drops_before;
    logic [127:0] data;
    logic         not_ready;
    logic [7:0]   aux;
    bit           lost;

    for (int pass = 0; pass < 8; pass++) begin
      for (int k = 0; k < pass % 4; k++)
        write_row(236, row_value());
      check_row(236);
      read_register(REG_XING_DROP, drops_before);
      u_ring.drain();
      u_ring.wait_edges(8);

      stop_clk();
      if (pass < 4) begin
        ring_reset_pulse(4);
      end else begin
        assert_rst();
        u_ring.wait_edges(4);
        rst_n = 1'b1;
        u_ring.wait_edges(4);
      end
      write_row(237, row_value());
      write_row(238, row_value());
      u_ring.write_packet(1'b0, 8'd239, row_value());
      u_ring.drain();
      u_ring.expect_drops(1);
      u_ring.wait_edges(4);
      start_clk();
      wait_clk(10);

      // No fetch since the reset, so the response buffer is empty
      u_ring.poll(not_ready, aux, data, lost);
      if (lost || not_ready !== 1'b1)
        fail($sformatf("pass %0d: poll %s after a crossing reset with clk stopped", pass,
                       lost ? "lost" : "answered ready"));

      check_row(237);
      check_row(238);
      check_row(239);

      // Every request before the reset was performed, so none is counted
      check_register(REG_XING_DROP, pass < 4 ? drops_before : '0);
    end
  endtask

  // ring_rst_n pulses after the second flit of a write that passes this stop.
  // Its data flits from 'fake' on read as a hop-0 header and an address to
  // this stop, and flits go on arriving after the release. The stop must
  // decode none of them and must send nothing until the next low cycle.
  task automatic reset_in_packet(input string label, input int pulse_edges, input logic [15:0] fake_header,
                                 input logic [15:0] fake_address);
    logic [127:0] payload;
    logic [127:0] inject_before;
    logic [127:0] value;
    logic [127:0] data;
    logic         not_ready;
    logic [7:0]   aux;
    longint       at;
    int           ignored;
    int           forwarded;
    int           fake;
    bit           lost;

    check_register(REG_ECC_INJECT, inject);
    check_row(230);
    check_row(231);
    inject_before = inject;
    u_ring.drain();

    // Data flit 4 + pulse_edges is the first sampled after the last edge in reset
    fake = 4 + pulse_edges;
    payload = '0;
    for (int k = 0; k < 8; k++)
      payload[16*k +: 16] = fake_header;
    if (fake + 1 < 8)
      payload[16*(fake + 1) +: 16] = fake_address;
    at = u_ring.edge_count + 3;
    ignored = u_ring.flits_ignored;
    forwarded = u_ring.flits_forwarded;
    u_ring.write_packet(1'b0, 8'd230, payload, 4'd3, at);
    value = row_value();
    write_row(231, value);
    ring_wait_until(at + 1);
    ring_reset_pulse(pulse_edges);
    u_ring.drain();

    // The reset falls before the header leaves, and nothing of the packet leaves after it
    if (u_ring.flits_ignored - ignored != 4 - pulse_edges)
      fail($sformatf("%s: bench ignored %0d flits after the release, expected %0d", label,
                     u_ring.flits_ignored - ignored, 4 - pulse_edges));
    if (u_ring.flits_forwarded - forwarded != 0)
      fail($sformatf("%s: %0d flits forwarded, expected none", label, u_ring.flits_forwarded - forwarded));

    // The crossing was reset with the stop and no fetch has come since
    u_ring.poll(not_ready, aux, data, lost);
    if (lost || not_ready !== 1'b1 || aux !== 8'd0)
      fail($sformatf("%s: poll after the reset %s, ready %b, ring drop count %0d", label,
                     lost ? "lost" : "answered", !not_ready, aux));

    // Nothing written by the cut packet, and the write after the gap performed
    check_register(REG_ECC_INJECT, inject_before);
    check_row(230);
    check_row(231);
    check_register(REG_XING_DROP, '0);
  endtask

  // A write of row 240 sits in the queue when clk stops, and the crossing is
  // reset. The fetch and the write of row 241 that follow overwrite both
  // queue entries before clk restarts. The passes stop clk 3 to 12 edges
  // after the write's last flit, from before the clk side has seen the write
  // to after it has performed it, at both phases of clk to that ring_clk edge.
  task automatic stale_head_resets();
    logic [127:0] old_value;
    logic [127:0] value;
    logic [127:0] fetched;
    logic [127:0] drops_before;
    logic [127:0] data;
    logic         not_ready;
    logic [7:0]   aux;
    bit           lost;
    bit           by_rst;
    bit           performed;
    int           edges;
    int           requests;
    longint       at;
    int           performed_count;

    performed_count = 0;
    for (int pass = 0; pass < 40; pass++) begin
      edges = 3 + pass % 10;
      by_rst = pass >= 20;
      old_value = row_value();
      write_row(240, old_value);
      write_row(241, row_value());
      check_row(240);
      fetched = shadow_rows[241];
      read_register(REG_XING_DROP, drops_before);

      // Stop clk a set number of edges after the write's last flit, which
      // comes at an even ring_clk edge in every other group of ten passes
      value = row_value();
      requests = u_ring.request_count;
      at = u_ring.edge_count + 3;
      if ((at + 9) % 2 != longint'((pass / 10) % 2))
        at++;
      u_ring.write_packet(1'b0, 8'd240, value, 4'd0, at);
      ring_wait_request(requests);
      wait_clk(edges);
      stop_clk();

      if (by_rst) begin
        assert_rst();
        u_ring.wait_edges(4);
        rst_n = 1'b1;
        u_ring.wait_edges(4);
        u_ring.allow_drops(1);
      end else begin
        ring_reset_pulse(4);
      end

      u_ring.fetch_packet(1'b0, 8'd241);
      write_row(241, row_value());
      u_ring.drain();
      u_ring.wait_edges(4);
      start_clk();
      wait_clk(10);
      u_ring.wait_edges(10);

      // The fetch was accepted ahead of the write of the same row
      u_ring.poll(not_ready, aux, data, lost);
      if (lost || not_ready || data !== fetched)
        fail($sformatf("pass %0d: fetch after the crossing reset %s, ready %b, data %h, expected %h", pass,
                       lost ? "lost" : "answered", !not_ready, data, fetched));

      // Row 240 written once or not at all, and counted only if not
      read_row(240, data);
      performed = data === value;
      if (!performed && data !== old_value)
        fail($sformatf("pass %0d: row 240 reads %h, neither %h nor %h", pass, data, old_value, value));
      performed_count += int'(performed);
      shadow_rows[240] = performed ? value : old_value;
      check_row(241);
      read_register(REG_XING_DROP, data);
      if (by_rst && data[15:0] !== 16'd0)
        fail($sformatf("pass %0d: XING_DROP_COUNT %0d after rst_n", pass, data[15:0]));
      if (!by_rst && data[15:0] !== drops_before[15:0] + 16'(!performed) && data[15:0] !== drops_before[15:0])
        fail($sformatf("pass %0d: XING_DROP_COUNT from %0d to %0d, write %s", pass, drops_before[15:0],
                       data[15:0], performed ? "performed" : "not performed"));
    end
    $display("write at the head of the queue at a crossing reset with clk stopped: performed in %0d of 40 passes",
             performed_count);
  endtask

  task automatic run_reset_ring();
    logic [127:0] first;
    logic [127:0] second;
    logic [127:0] data;
    longint last_flit;
    longint at;
    int requests;
    bit landed;

    watchdog_us = 100.0;
    startup();
    load_case("short");

    // In saturated pass-through traffic while a segment runs
    u_ring.saturate = 1;
    begin_segment();
    wait_position(position_save());
    #0.7;
    ring_reset_pulse(6);
    end_segment("segment through a ring reset", case_expect);
    check_register(REG_XING_DROP, '0);
    u_ring.saturate = 0;

    // One ring_clk cycle after the last flit of a write
    first = row_value();
    second = row_value();
    write_row(210, first);
    check_row(210);
    requests = u_ring.request_count;
    u_ring.write_packet(1'b0, 8'd210, second);
    ring_wait_request(requests);
    last_flit = u_ring.request_edge[u_ring.request_count - 1];
    ring_wait_until(last_flit + 1);
    ring_reset_pulse(5);
    read_row(210, data);
    landed = data === second;
    if (data !== first && data !== second)
      fail($sformatf("row 210 reads %h after the ring reset, neither the old nor the new value", data));
    // Counted only if the clk side had seen it and not performed it
    read_register(REG_XING_DROP, data);
    if (int'(landed) + int'(data[15:0]) > 1)
      fail($sformatf("write in the crossing at ring_rst_n %s, XING_DROP_COUNT %0d", landed ? "performed" : "lost",
                     data[15:0]));
    $display("write in the crossing at ring_rst_n: %s, XING_DROP_COUNT %0d", landed ? "performed" : "dropped",
             data[15:0]);
    shadow_rows[210] = landed ? second : first;

    // In the middle of a write: the stop loses the rest of the packet
    u_ring.drain();
    at = u_ring.edge_count + 3;
    u_ring.write_packet(1'b0, 8'd210, row_value(), 4'd0, at);
    ring_wait_until(at + 4);
    ring_reset_pulse(12);
    check_row(210);

    // Later writes land exactly once
    for (int r = 211; r < 216; r++)
      write_row(r, row_value());
    write_row(210, row_value());
    for (int r = 210; r < 216; r++)
      check_row(r);
    check_register(REG_REFUSED, '0);

    // In a packet for a later stop, whose data flits look like requests here
    write_row(230, row_value());
    write_row(231, row_value());
    reset_in_packet("register write in the cut packet", 0, 16'h0000, 16'h0101);
    reset_in_packet("row write in the cut packet", 1, 16'h0000, 16'h00e6);
    reset_in_packet("fetch in the cut packet", 2, 16'h0400, 16'h00e7);

    // A segment after the ring resets
    armed_segment("segment after the ring resets", case_expect);

    // Crossing reset by ring_rst_n alone or by rst_n, with clk stopped
    stopped_clock_resets();
    stale_head_resets();
  endtask

  // --------------------------------------------------------------------------
  // first_access: accesses in the first cycle after each reset
  // --------------------------------------------------------------------------

  // rst_n released just after ring edge 'release_edge'; the request's last flit comes at edge 'last'
  task automatic ring_request_after_rst(input bit is_write, input longint last, input int row,
                                        input logic [127:0] value);
    longint release_edge;
    longint first_flit;
    longint flits;
    logic       not_ready;
    logic [7:0] aux;
    logic [127:0] data;
    bit lost;
    int drops;

    u_ring.drain();
    flits = is_write ? 10 : 2;
    release_edge = u_ring.edge_count + 20;
    first_flit = release_edge + last - flits + 1;
    assert_rst();
    if (is_write)
      u_ring.write_packet(1'b0, 8'(row), value, 4'd0, first_flit);
    else
      u_ring.fetch_packet(1'b0, 8'(row), 4'd0, first_flit);
    ring_wait_until(release_edge);
    rst_n = 1'b1;
    drops = u_ring.drops_min;
    u_ring.drain();
    if (u_ring.request_edge[u_ring.request_count - 1] != release_edge + last)
      fail($sformatf("bench: request ended at edge %0d, wanted %0d", u_ring.request_edge[u_ring.request_count - 1],
                     release_edge + last));
    wait_clk(6);

    if (is_write) begin
      if (last >= RING_REQUEST_EDGE) begin
        shadow_rows[row] = value;
        shadow_known[row] = 1;
      end
      check_row(row);
    end else begin
      u_ring.wait_edges(10);
      u_ring.poll(not_ready, aux, data, lost);
      if (lost)
        fail("poll lost after the rst_n release");
      else if (last >= RING_REQUEST_EDGE && (not_ready || data !== shadow_rows[row]))
        fail($sformatf("fetch ending at edge %0d after the rst_n release: ready %b data %h, expected %h", last,
                       !not_ready, data, shadow_rows[row]));
      else if (last < RING_REQUEST_EDGE && !not_ready)
        fail($sformatf("fetch ending at edge %0d after the rst_n release was answered", last));
    end
    if (u_ring.drops_min != drops + (last < RING_REQUEST_EDGE ? 1 : 0))
      fail($sformatf("ring drop count %0d after a request ending at edge %0d, expected %0d", u_ring.drops_min, last,
                     drops + (last < RING_REQUEST_EDGE ? 1 : 0)));
  endtask

  task automatic run_first_access();
    longint release_edge;
    longint clk_release;
    logic [127:0] value;
    int transfers;

    startup();
    load_case("short");

    // rst_n in a cycle with hs_req valid and ready both high: no transfer, and
    // the request held through the release transfers at REQ_TRANSFER_EDGE
    transfers = u_monitor.transfers_req;
    request_wanted = 1;
    @(posedge clk);
    #(period_ns / 2.0);
    if (hs_req_valid !== 1'b1 || hs_req_ready !== 1'b1)
      fail("bench: hs_req valid and ready not both high before the reset");
    assert_rst();
    wait_clk(4);
    if (u_monitor.transfers_req != transfers)
      fail("hs_req transfer at the edge after rst_n fell");
    #(period_ns / 4.0);
    clk_release = u_monitor.clk_edge;
    rst_n = 1'b1;
    wait_clk(8);
    if (u_monitor.edge_t0 != clk_release + REQ_TRANSFER_EDGE)
      fail($sformatf("request held through the release transferred at edge %0d, expected edge %0d",
                     u_monitor.edge_t0 - clk_release, REQ_TRANSFER_EDGE));
    wait_clk(8);
    request_wanted = 0;
    if (u_monitor.report_status !== 4'b1000)
      fail("request after the release not answered as not armed");

    // Ring writes and fetches ending on either side of RING_REQUEST_EDGE
    // after the rst_n release
    write_row(220, row_value());
    check_row(220);
    ring_request_after_rst(1'b1, RING_REQUEST_EDGE - 1, 220, row_value());
    ring_request_after_rst(1'b1, RING_REQUEST_EDGE, 220, row_value());
    ring_request_after_rst(1'b0, RING_REQUEST_EDGE - 1, 220, '0);
    ring_request_after_rst(1'b0, RING_REQUEST_EDGE, 220, '0);

    // After ring_rst_n: flits before RING_HEADER_EDGE lost. The low cycle
    // at edge RING_HEADER_EDGE - 2 is sampled in reset and frames nothing, the
    // valid flit after it leaves the reserved packet at RING_HEADER_EDGE
    // ignored, and the write after the next low cycle is taken.
    u_ring.drain();
    ring_rst_n = 1'b0;
    release_edge = u_ring.edge_count + 8;
    value = row_value();
    u_ring.push_flit({4'd0, 2'b00, 1'b0, 1'b0, 8'h00}, 0, release_edge + 1);
    for (int k = 2; k < RING_HEADER_EDGE; k++)
      if (k != RING_HEADER_EDGE - 2)
        u_ring.push_flit({7'b0, 1'b0, 8'd221}, 0, release_edge + k);
    u_ring.reserved_packet(4'd2);
    u_ring.write_packet(1'b0, 8'd222, value);
    ring_wait_until(release_edge);
    ring_rst_n = 1'b1;
    u_ring.drain();
    shadow_rows[222] = value;
    shadow_known[222] = 1;
    check_row(222);

    // With ring_in_valid low only at the last edge in reset, the flit at
    // RING_HEADER_EDGE is a header
    u_ring.drain();
    ring_rst_n = 1'b0;
    release_edge = u_ring.edge_count + 8;
    value = row_value();
    for (int k = 1; k < RING_HEADER_EDGE - 1; k++)
      u_ring.push_flit({7'b0, 1'b0, 8'd221}, 0, release_edge + k);
    u_ring.write_packet(1'b0, 8'd223, value, 4'd0, release_edge + RING_HEADER_EDGE);
    ring_wait_until(release_edge);
    ring_rst_n = 1'b1;
    u_ring.drain();
    shadow_rows[223] = value;
    shadow_known[223] = 1;
    check_row(223);

    write_control(1'b1);
    armed_segment("segment after the first accesses", case_expect);
  endtask

  // --------------------------------------------------------------------------
  // ring_traffic: reads and writes to this stop in saturated traffic
  // --------------------------------------------------------------------------

  // Requests 'spacing' ring_clk edges apart, last flit to last flit: six
  // fetches, then a write and a fetch of the same row. Spacing 2 leaves out
  // the low cycle between packets.
  task automatic request_train(input int spacing);
    logic         not_ready;
    logic [7:0]   aux;
    logic [127:0] data;
    logic [127:0] value;
    longint       at;
    int           drops;
    int           fetch_drops;
    bit           lost;

    u_ring.drain();
    u_ring.packet_gap = spacing >= 3;
    drops = u_ring.drops_min;
    if (u_ring.drops_max != drops)
      fail("bench: ring drop count not known before a request train");

    at = u_ring.edge_count + 4;
    for (int k = 0; k < 6; k++)
      u_ring.fetch_packet(1'b0, 8'(170 + k), 4'd0, at + longint'(k * spacing));
    u_ring.drain();
    u_ring.outcome_open(6);
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    fetch_drops = int'(aux) - drops;
    if (!lost && fetch_drops == 0 && (not_ready || data !== shadow_rows[175]))
      fail($sformatf("fetches %0d edges apart: poll ready %b, data %h, expected row 175", spacing, !not_ready, data));

    drops = int'(aux);
    value = row_value();
    at = u_ring.edge_count + 4;
    u_ring.write_packet(1'b0, 8'd186, value, 4'd0, at);
    u_ring.fetch_packet(1'b0, 8'd186, 4'd0, at + 9 + longint'(spacing) - 1);
    shadow_rows[186] = value;
    shadow_known[186] = 1;
    u_ring.drain();
    u_ring.outcome_open(2);
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    if (!lost && int'(aux) == drops && (not_ready || data !== value))
      fail($sformatf("write and fetch %0d edges apart: poll ready %b, data %h, expected %h", spacing, !not_ready,
                     data, value));

    $display("requests %0d ring_clk edges apart: %0d of 6 fetches dropped, %0d of 2 write and fetch dropped",
             spacing, fetch_drops, int'(aux) - drops);
    if (fetch_drops != 0 || int'(aux) != drops)
      fail($sformatf("requests %0d edges apart dropped", spacing));
    u_ring.packet_gap = 1;
    check_row(186);
  endtask

  // Every fetch that is dropped clears the response-ready state, so polls are
  // not-ready until a later accepted fetch completes
  task automatic dropped_fetches();
    logic         not_ready;
    logic [7:0]   aux;
    logic [127:0] data;
    bit           lost;
    bit           ok;

    // Write and fetch of one row at once, and two fetches before one poll
    write_row(187, row_value());
    u_ring.read(1'b0, 8'd187, data, ok);
    if (data !== shadow_rows[187])
      fail($sformatf("fetch right behind a write of row 187 returns %h, expected %h", data, shadow_rows[187]));
    u_ring.fetch_packet(1'b0, 8'd176);
    u_ring.read(1'b0, 8'd177, data, ok);
    if (data !== shadow_rows[177])
      fail($sformatf("poll after two back-to-back fetches returns %h, expected the later row %h", data,
                     shadow_rows[177]));

    // Both entries held by writes with clk stopped: the fetch is refused
    check_row(178);
    u_ring.drain();
    stop_clk();
    write_row(188, row_value());
    write_row(189, row_value());
    u_ring.fetch_packet(1'b0, 8'd179);
    u_ring.drain();
    u_ring.expect_fetch_drop();
    u_ring.poll(not_ready, aux, data, lost);
    if (lost || not_ready !== 1'b1)
      fail("poll after a refused fetch answered ready with the previous response");
    start_clk();
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    if (lost || not_ready !== 1'b1)
      fail("poll answered ready after a refused fetch, with no fetch since");
    check_row(188);
    check_row(189);

    // Two fetches accepted and a third refused: their responses stay hidden
    u_ring.drain();
    stop_clk();
    u_ring.fetch_packet(1'b0, 8'd180);
    u_ring.fetch_packet(1'b0, 8'd181);
    u_ring.fetch_packet(1'b0, 8'd182);
    u_ring.drain();
    u_ring.expect_fetch_drop();
    start_clk();
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    if (lost || not_ready !== 1'b1)
      fail("poll answered ready after the third of three fetches was refused");
    check_row(182);

    // A fetch cut short by a low cycle
    u_ring.cut_fetch();
    u_ring.drain();
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    if (lost || not_ready !== 1'b1)
      fail("poll answered ready after a fetch cut short");
    check_row(183);
  endtask

  // Writes of rows 190 and 191 fill both queue entries with clk stopped. clk
  // then restarts phase_ns after ring edge r, and a write of row 192 ends at
  // edge r - 1 + distance. The stop queues a request one edge after its last
  // flit and the clk side sees nothing before its first edge, so the first
  // entry is held as that of a request ending at edge r - 1 under a running
  // clk of this phase. The write of row 192 is dropped exactly while it is.
  task automatic hold_trial(input real phase_ns, input int distance, output bit dropped, output real seen_ns);
    logic [127:0] value;
    logic [127:0] data;
    logic         not_ready;
    logic [7:0]   aux;
    bit           lost;
    longint       last;
    longint       restart_edge;
    realtime      edge_at;
    int           drops;

    u_ring.drain();
    stop_clk();
    write_row(190, row_value());
    write_row(191, row_value());
    u_ring.drain();

    value = row_value();
    last = u_ring.edge_count + 16;
    restart_edge = last + 1 - longint'(distance);
    drops = u_ring.drops_min;
    u_ring.write_packet(1'b0, 8'd192, value, 4'd0, last - 9);
    u_ring.allow_drops(1);
    ring_wait_until(restart_edge - 1);
    @(posedge ring_clk);
    edge_at = $realtime;
    #(phase_ns);
    start_clk();
    @(posedge clk);
    seen_ns = $realtime - edge_at;
    if (seen_ns < phase_ns - 0.001 || seen_ns > phase_ns + 0.001)
      fail($sformatf("bench: clk restarted %0.3f ns after the ring_clk edge, wanted %0.3f ns", seen_ns, phase_ns));

    u_ring.drain();
    if (u_ring.request_edge[u_ring.request_count - 1] != last)
      fail($sformatf("bench: write of row 192 ended at edge %0d, wanted %0d",
                     u_ring.request_edge[u_ring.request_count - 1], last));
    u_ring.wait_edges(12);
    u_ring.poll(not_ready, aux, data, lost);
    dropped = int'(aux) == drops + 1;
    if (lost)
      fail("bench: poll after the third write lost");
    else if (int'(aux) != drops && !dropped)
      fail($sformatf("ring drop count %0d after the third write, expected %0d or %0d", aux, drops, drops + 1));
    if (!dropped) begin
      shadow_rows[192] = value;
      shadow_known[192] = 1;
    end
    check_row(192);
  endtask

  // The hold is the largest distance at which the third write is dropped,
  // swept from 1 to QUEUE_HOLD_EDGES + 2 at 16 phases of clk over its period
  task automatic queue_hold_sweep();
    int    hold [16];
    real   phase [16];
    real   seen_ns;
    int    hold_max;
    int    hold_min;
    bit    dropped;
    string by_phase;
    string max_phases;
    string min_phases;

    write_row(192, row_value());
    restart_at_call = 1;
    for (int step = 0; step < 16; step++) begin
      hold[step] = 0;
      for (int distance = 1; distance <= QUEUE_HOLD_EDGES + 2; distance++) begin
        hold_trial(period_ns * (step + 1) / 16.0, distance, dropped, seen_ns);
        phase[step] = seen_ns;
        if (dropped && hold[step] != distance - 1)
          fail($sformatf("third write dropped at distance %0d but taken at %0d, clk phase %0.3f ns", distance,
                         hold[step] + 1, seen_ns));
        if (dropped)
          hold[step] = distance;
      end
    end
    restart_at_call = 0;
    check_row(190);
    check_row(191);

    hold_max = hold[0];
    hold_min = hold[0];
    for (int step = 1; step < 16; step++) begin
      hold_max = hold[step] > hold_max ? hold[step] : hold_max;
      hold_min = hold[step] < hold_min ? hold[step] : hold_min;
    end
    by_phase = "";
    max_phases = "";
    min_phases = "";
    for (int step = 0; step < 16; step++) begin
      by_phase = {by_phase, $sformatf(" %0.3f:%0d", phase[step], hold[step])};
      if (hold[step] == hold_max)
        max_phases = {max_phases, $sformatf(" %0.3f", phase[step])};
      if (hold[step] == hold_min)
        min_phases = {min_phases, $sformatf(" %0.3f", phase[step])};
    end
    $display("queue entry hold by clk phase (ns:edges):%s", by_phase);
    $display("queue entry hold: max %0d ring_clk edges at clk phase (ns)%s", hold_max, max_phases);
    $display("queue entry hold: min %0d ring_clk edges at clk phase (ns)%s", hold_min, min_phases);
    if (hold_max == QUEUE_HOLD_EDGES + 2)
      fail($sformatf("queue entry held %0d or more ring_clk edges, stated %0d", hold_max, QUEUE_HOLD_EDGES));
    else if (hold_max > QUEUE_HOLD_EDGES)
      fail($sformatf("queue entry held %0d ring_clk edges, stated %0d", hold_max, QUEUE_HOLD_EDGES));
  endtask

  task automatic run_ring_traffic();
    logic       not_ready;
    logic [7:0] aux;
    logic [127:0] data;
    logic [127:0] old_value;
    bit lost;
    int tag;
    int state;

    watchdog_us = 100.0;
    startup();
    load_case("short");
    u_ring.saturate = 1;

    for (int r = 170; r < 186; r++)
      write_row(r, row_value());
    for (int r = 170; r < 186; r++)
      check_row(r);
    for (int r = 128; r < 136; r++)
      check_row(r);

    // Registers: read-only and unused ones ignore writes
    write_register(REG_STATUS, '1);
    write_register(REG_ECC_COUNT, '1);
    write_register(REG_XING_DROP, '1);
    write_register(REG_UNUSED, '1);
    check_status_register();
    check_register(REG_ECC_COUNT, '0);
    check_register(REG_XING_DROP, '0);
    check_register(REG_UNUSED, '0);
    write_register(REG_ECC_INJECT, '1);
    check_register(REG_ECC_INJECT, INJECT_FIELDS);
    write_register(REG_ECC_INJECT, '0);
    check_register(REG_ECC_INJECT, '0);

    // Second fetch before the first is polled: the later response is returned
    u_ring.fetch_packet(1'b0, 8'd171);
    u_ring.drain();
    u_ring.wait_edges(6);
    u_ring.read(1'b0, 8'd172, data, lost);
    if (data !== shadow_rows[172])
      fail($sformatf("poll after two fetches returns %h, expected the later row %h", data, shadow_rows[172]));

    // A poll right behind its fetch may be not-ready, and is then forwarded unchanged
    u_ring.fetch_packet(1'b0, 8'd173);
    u_ring.poll(not_ready, aux, data, lost);
    if (!not_ready && data !== shadow_rows[173])
      fail($sformatf("early poll returned %h, expected %h", data, shadow_rows[173]));

    // Reserved packets to this stop have no effect
    u_ring.reserved_packet(4'd0);
    u_ring.reserved_packet(4'd0);
    check_row(173);

    // A write cut short is dropped and counted
    old_value = shadow_rows[174];
    u_ring.drain();
    u_ring.saturate = 0;
    u_ring.push_flit({4'd0, 2'b00, 1'b0, 1'b0, 8'h00});
    u_ring.push_flit({7'b0, 1'b0, 8'd174});
    u_ring.push_flit(16'h1111);
    u_ring.push_flit(16'h2222);
    u_ring.gap_flit();
    u_ring.fetch_packet(1'b0, 8'd175);
    u_ring.gap_flit();
    u_ring.drain();
    u_ring.idle_junk = 1;
    u_ring.wait_edges(20);
    u_ring.idle_junk = 0;
    u_ring.saturate = 1;
    check_row(174);
    if (shadow_rows[174] !== old_value)
      fail("bench: row 174 changed");

    // With clk stopped both queue entries stay held, so a third write is dropped
    u_ring.saturate = 0;
    u_ring.drain();
    stop_clk();
    write_row(176, row_value());
    write_row(177, row_value());
    u_ring.write_packet(1'b0, 8'd178, row_value());
    u_ring.drain();
    u_ring.expect_drops(1);
    u_ring.wait_edges(4);
    start_clk();
    check_row(176);
    check_row(177);
    check_row(178);
    u_ring.saturate = 1;

    // Segment with pass-through traffic around it
    armed_segment("segment in ring traffic", case_expect);
    for (int r = 170; r < 186; r++)
      check_row(r);

    // Fetches that find the crossing busy or are cut short
    u_ring.saturate = 0;
    dropped_fetches();
    for (int spacing = 2; spacing < 5; spacing++)
      request_train(spacing);

    // Queue entry hold against clk phase
    queue_hold_sweep();

    // The ring drop count saturates at 255
    u_ring.saturate = 0;
    u_ring.drain();
    for (int k = 0; k < 260; k++)
      u_ring.cut_fetch();
    u_ring.drain();
    check_row(171);
    if (u_ring.drops_min != 255)
      fail($sformatf("ring drop count %0d after 260 cut fetches", u_ring.drops_min));
  endtask

  // --------------------------------------------------------------------------
  // mask_fault: unknown chains masked, planted fault found
  // --------------------------------------------------------------------------

  task automatic run_mask_fault();
    startup();
    u_core.unknown = '0;
    u_core.unknown[3] = 1'b1;
    u_core.unknown[200] = 1'b1;
    u_core.unknown[511] = 1'b1;
    load_case("mask_fault");
    armed_segment("mask_fault unknown chains", case_expect);
    read_hex_expect("mask_fault_fault", fault_expect);
    u_core.fault_on = 1;
    u_core.fault_chain = 77;
    u_core.fault_flop = 5;
    armed_segment("mask_fault planted fault", fault_expect);
    u_core.fault_on = 0;
    armed_segment("mask_fault fault removed", case_expect);
  endtask

  // --------------------------------------------------------------------------
  // ecc: single and double errors through ECC_INJECT
  // --------------------------------------------------------------------------

  int ecc_corrected = 0;
  int ecc_uncorrectable = 0;

  task automatic ecc_segment(input string label, input int row, input int slice, input int bit_a,
                             input int bit_b, input bit double_error);
    logic [127:0] value;
    logic [63:0] words [16];
    int inverted;

    value = '0;
    value[0] = 1'b1;
    value[1] = double_error;
    value[15:8] = 8'(row);
    value[19:16] = 4'(slice);
    value[30:24] = 7'(bit_a);
    value[38:32] = 7'(bit_b);
    write_register(REG_ECC_INJECT, value);
    check_register(REG_ECC_INJECT, value);

    inverted = 0;
    if (row < case_length && slice < SLICES) begin
      if (bit_a <= 71)
        inverted++;
      if (double_error && bit_b <= 71)
        inverted++;
    end

    words = case_expect;
    words[0] = inverted == 1 ? 64'h4 : inverted == 2 ? 64'h2 : 64'h0;
    begin_segment();
    if (inverted == 2) begin
      if (bit_a < 64)
        u_core.expect_flip(64 * slice + bit_a, case_length - 1 - row);
      if (bit_b < 64)
        u_core.expect_flip(64 * slice + bit_b, case_length - 1 - row);
    end
    end_segment(label, words);

    if (inverted == 1)
      ecc_corrected++;
    if (inverted == 2)
      ecc_uncorrectable++;
    check_register(REG_ECC_COUNT, {96'h0, 16'(ecc_uncorrectable), 16'(ecc_corrected)});
  endtask

  // Every bit number 0 to 127 as bit_a and as bit_b, in both halves of every
  // store SRAM, with one-flop segments so that each point costs little more
  // than its ring write
  task automatic ecc_sweep();
    logic [127:0] value;
    int slice;
    int bit_a;
    int bit_b;
    int inverted;

    load_case("length_one");
    always_ready = 1;
    for (int point = 0; point < 1024; point++) begin
      slice = point / 128;
      bit_a = point % 128;
      bit_b = (bit_a + 41) % 128;
      value = '0;
      value[0] = 1'b1;
      value[1] = 1'b1;
      value[19:16] = 4'(slice);
      value[30:24] = 7'(bit_a);
      value[38:32] = 7'(bit_b);
      write_register(REG_ECC_INJECT, value);
      u_ring.drain();
      u_ring.wait_edges(5);

      inverted = int'(bit_a <= 71) + int'(bit_b <= 71);
      u_core.snapshot();
      if (inverted == 2) begin
        if (bit_a < 64)
          u_core.expect_flip(64 * slice + bit_a, 0);
        if (bit_b < 64)
          u_core.expect_flip(64 * slice + bit_b, 0);
      end
      request_and_wait(200);
      check_restored($sformatf("injection sweep, slice %0d bits %0d and %0d", slice, bit_a, bit_b));
      if (inverted == 1)
        ecc_corrected++;
      if (inverted == 2)
        ecc_uncorrectable++;
    end
    always_ready = 0;
    completed_segments += 1024;
    last_status = u_monitor.report_status;
    last_failing = '0;
    check_register(REG_ECC_COUNT, {96'h0, 16'(ecc_uncorrectable), 16'(ecc_corrected)});
    check_status_register();
  endtask

  task automatic run_ecc();
    watchdog_us = 250.0;
    startup();
    load_case("ecc");
    ecc_segment("single error in a data bit", 5, 3, 17, 0, 0);
    ecc_segment("single error in a check bit", 31, 7, 70, 0, 0);
    ecc_segment("double error in data bits", 0, 0, 3, 60, 1);
    ecc_segment("double error in data and check bits", 10, 5, 40, 66, 1);
    ecc_segment("double with one bit above 71", 20, 2, 9, 120, 1);
    ecc_segment("error in a row above L", 40, 1, 12, 13, 1);
    ecc_segment("error in row 65, above L", 65, 4, 12, 13, 1);
    ecc_segment("error in row 130, above L", 130, 6, 20, 0, 0);
    ecc_segment("error in slice 11, beyond the last slice", 3, 11, 12, 0, 0);
    write_register(REG_ECC_INJECT, '0);
    check_register(REG_ECC_INJECT, '0);
    armed_segment("no injection", case_expect);
    ecc_sweep();
  endtask

  // --------------------------------------------------------------------------
  // weights: one-probability of each weight code
  // --------------------------------------------------------------------------

  // The cases give each chain one weight code, so each further segment moves
  // every code up by one step: over the run every chain takes all four codes
  // and every phase-shifter output is used. Each chain is also masked in
  // exactly one of these segments, and the launch masks take the values
  // whose bit 0 is 0, which no case uses.
  task automatic rotated_segment(input int step, input logic [2:0] launch_mask);
    logic [127:0] row;

    for (int s = 0; s < SLICES; s++) begin
      row = '0;
      for (int i = 0; i < 64; i++)
        row[2 * i +: 2] = case_rows[128 + s][2 * i +: 2] + 2'(step);
      write_row(128 + s, row);
    end
    for (int k = 0; k < (SLICES + 1) / 2; k++) begin
      row = '0;
      for (int i = 0; i < 128; i++)
        row[i] = (128 * k + i) % 3 == step - 1;
      write_row(144 + k, row);
    end
    row = shadow_rows[ROW_CONTROL];
    row[34:32] = launch_mask;
    write_row(ROW_CONTROL, row);
    sync_config();

    check_from_bench = 1;
    armed_segment($sformatf("weight codes moved by %0d, every third chain masked, launch mask %b", step,
                            launch_mask), case_expect);
    check_from_bench = 0;
  endtask

  task automatic run_weights();
    real probability [4];
    real tolerance;
    real share;
    probability = '{0.5, 0.25, 0.75, 0.125};
    startup();
    load_case("weights");
    armed_segment("weights", case_expect);
    for (int code = 0; code < 4; code++) begin
      if (u_monitor.weight_bits[code] == 0) begin
        fail($sformatf("no chain with weight code %0d", code));
        continue;
      end
      share = real'(u_monitor.weight_ones[code]) / real'(u_monitor.weight_bits[code]);
      tolerance = 6.0 * $sqrt(probability[code] * (1.0 - probability[code]) / real'(u_monitor.weight_bits[code]));
      $display("weight code %0d: %0d of %0d bits one, %f (expected %f, tolerance %f)", code,
               u_monitor.weight_ones[code], u_monitor.weight_bits[code], share, probability[code], tolerance);
      if (share < probability[code] - tolerance || share > probability[code] + tolerance)
        fail($sformatf("weight code %0d gives one-probability %f, expected %f", code, share, probability[code]));
    end

    rotated_segment(1, 3'b110);
    rotated_segment(2, 3'b010);
    rotated_segment(3, 3'b000);
  endtask

  // --------------------------------------------------------------------------
  // stalls: slow, always-ready and holding cores
  // --------------------------------------------------------------------------

  // A request raised and withdrawn while the block is busy is never taken
  task automatic withdrawn_request(input int cycles);
    int transfers;
    transfers = u_monitor.transfers_req;
    request_wanted = 1;
    wait_clk(cycles);
    request_wanted = 0;
    wait_clk(2);
    if (u_monitor.transfers_req != transfers)
      fail("request taken while the block was busy");
  endtask

  task automatic run_stalls();
    startup();
    load_case("short");

    quiesce_delay = 300;
    done_delay = 300;
    begin_segment();
    while (u_monitor.requests == 0 || hs_quiesce_valid !== 1'b1)
      @(posedge clk);
    request_wanted = 0;
    withdrawn_request(40);
    while (hs_done_valid !== 1'b1)
      @(posedge clk);
    withdrawn_request(60);
    end_segment("long stalls", case_expect);

    quiesce_delay = 16;
    done_delay = 3;
    always_ready = 1;
    armed_segment("always-ready core", case_expect);
    armed_segment("always-ready core, second segment", case_expect);

    always_ready = 0;
    hold_two = 1;
    quiesce_delay = 2;
    done_delay = 2;
    armed_segment("core holding valid and ready two cycles", case_expect);

    always_ready = 1;
    armed_segment("always-ready core holding valid two cycles", case_expect);
    always_ready = 0;
    hold_two = 0;
    quiesce_delay = 16;
    done_delay = 3;
  endtask

  // --------------------------------------------------------------------------
  // short_segment: one pattern and chain length one
  // --------------------------------------------------------------------------

  // A configuration without a model case: the first segment is checked against
  // the bench's own models, and its signatures then become the expected ones
  // of a second segment, which must pass.
  task automatic bench_segment_pair(input string label, input int length, input int patterns,
                                    input int interval);
    logic [127:0] word;
    logic [63:0] words [16];

    word = shadow_rows[ROW_CONTROL];
    word[15:8] = 8'(length - 1);
    word[22:16] = 7'(patterns - 1);
    word[30:24] = 7'(interval - 1);
    for (int k = 0; k < (patterns + interval - 1) / interval; k++)
      if (!shadow_known[k])
        write_row(k, row_value());
    write_row(ROW_CONTROL, word);
    sync_config();
    if (case_length != length) begin
      case_length = length;
      u_core.fill(length, length + 29);
    end

    check_from_bench = 1;
    armed_segment({label, ", bench signatures"}, case_expect);
    check_from_bench = 0;
    words = case_expect;
    words[0] = '0;
    words[1] = '0;
    for (int s = 0; s < SLICES; s += 2)
      write_row(152 + s / 2, {u_monitor.signature[s + 1], u_monitor.signature[s]});
    for (int s = 0; s < SLICES; s++)
      words[3 + s] = u_monitor.signature[s];
    write_row(ROW_CONTROL, word);
    sync_config();
    armed_segment(label, words);
  endtask

  task automatic run_short_segment();

    startup();
    load_case("one_pattern");
    armed_segment("one_pattern", case_expect);
    load_case("length_one");
    armed_segment("length_one", case_expect);

    // One-cycle restore gap, and seed intervals that do not divide N
    bench_segment_pair("L = 1, N = 2", 1, 2, 1);
    bench_segment_pair("L = 2, N = 3, I = 1", 2, 3, 1);
    bench_segment_pair("L = 16, N = 5, I = 2", 16, 5, 2);
    bench_segment_pair("L = 16, N = 3, I = 4", 16, 3, 4);

    // Interval bits 4 to 6, and every seed row
    bench_segment_pair("L = 2, N = 128, I = 113", 2, 128, 113);
    bench_segment_pair("L = 1, N = 128, I = 1", 1, 128, 1);
  endtask

  // --------------------------------------------------------------------------
  // config_refusal: ring writes during a segment
  // --------------------------------------------------------------------------

  task automatic run_config_refusal();
    logic [127:0] data;
    logic [127:0] armed_off;
    int refused;

    startup();
    load_case("weights");
    write_row(170, row_value());
    check_row(170);

    begin_segment();
    wait_position(4);
    armed_off = shadow_rows[ROW_CONTROL];
    armed_off[0] = 1'b0;
    refused_row(0, row_value());
    refused_row(152, row_value());
    refused_row(128, row_value());
    refused_row(ROW_CONTROL, armed_off);
    refused_row(170, row_value());
    u_ring.write_packet(1'b1, 8'(REG_ECC_INJECT), 128'h1_0300_0001);
    refused = 6;

    // Fetches are served while the segment runs
    read_row(152, data);
    if (data !== shadow_rows[152])
      fail($sformatf("row 152 reads %h during the segment, expected %h", data, shadow_rows[152]));
    read_register(REG_STATUS, data);
    if (data[5:4] !== 2'b11)
      fail($sformatf("STATUS during the segment %h: running and armed expected", data));
    read_register(REG_REFUSED, data);
    if (data !== 128'(refused))
      fail($sformatf("REFUSED_COUNT %0d during the segment, expected %0d", data, refused));

    end_segment("segment with refused writes", case_expect);
    check_register(REG_REFUSED, 128'(refused));
    check_register(REG_ECC_INJECT, '0);
    for (int r = 0; r < 256; r++)
      if (case_rows[r][128])
        check_row(r);
    check_row(170);
    armed_segment("segment after the refused writes", case_expect);
  endtask

  // --------------------------------------------------------------------------
  // reload: another segment's rows written while one is armed
  // --------------------------------------------------------------------------

  // Free rows beside the slice rows never disarm, a seed row does
  task automatic free_rows_keep_armed();
    for (int r = 128 + SLICES; r < 144; r++)
      write_row(r, row_value());
    for (int r = 144 + PAIRS; r < 152; r++)
      write_row(r, row_value());
    for (int r = 152 + PAIRS; r < 160; r++)
      write_row(r, row_value());
    write_row(161, row_value());
    write_row(255, row_value());
    sync_config();
    check_status_register();
  endtask

  task automatic run_reload();
    logic [63:0] reload_expect [16];
    logic [127:0] data;
    int refused;

    // The refusal sequence leaves a refused load behind, so the next load
    // begins with the control word written with armed 0
    run_config_refusal();
    refused = 6;
    write_control(1'b0);
    check_status_register();

    // Segment A armed, then segment B loaded up to its weight rows
    load_case("short");
    free_rows_keep_armed();
    armed_segment("segment A before the reload", case_expect);
    read_case("ecc");
    load_rows(0, 143);
    check_status_register();
    not_armed_request("request in the middle of the reload");
    load_rows(144, 255);
    check_status_register();
    fit_core();
    armed_segment("segment B after its reload", case_expect);

    // Reload of A partly refused by a running segment of B, ending with an arm
    reload_expect = case_expect;
    read_case("short");
    quiesce_delay = 400;
    begin_segment();
    while (hs_quiesce_valid !== 1'b1)
      @(posedge clk);
    for (int r = 0; r < 256; r++)
      if (case_rows[r][128] && r <= 129)
        refused_row(r, case_rows[r][127:0]);
    refused += 4;
    u_ring.drain();
    u_ring.wait_edges(8);
    read_register(REG_REFUSED, data);
    if (data !== 128'(refused))
      fail($sformatf("REFUSED_COUNT %0d during the segment, expected %0d", data, refused));
    end_segment("segment B with the reload refused", reload_expect);
    quiesce_delay = 16;
    load_rows(130, 255);
    check_status_register();
    check_register(REG_REFUSED, 128'(refused));
    not_armed_request("arm after a partly refused reload");

    // A load that begins with armed 0 arms again
    write_control(1'b0);
    check_status_register();
    load_rows(0, 255);
    check_status_register();
    fit_core();
    armed_segment("segment A after a full reload", case_expect);
  endtask

  // --------------------------------------------------------------------------
  // not_armed: requests with nothing armed
  // --------------------------------------------------------------------------

  task automatic run_not_armed();
    logic [127:0] data;

    startup();
    check_status_register();
    not_armed_request("nothing armed after reset");

    load_case("length_one");
    assert_rst();
    wait_clk(3);
    release_rst();
    not_armed_request("armed copy cleared by rst_n");
    check_row(ROW_CONTROL);

    write_control(1'b0);
    not_armed_request("control word written with armed 0");

    write_control(1'b1);
    armed_segment("armed segment", case_expect);
    armed_segment("armed segment, stays armed", case_expect);

    write_control(1'b0);
    not_armed_request("disarmed after two segments");
    for (int s = 0; s < SLICES; s++) begin
      read_register(REG_SIGNATURE + s, data);
      if (data !== {64'h0, case_expect[3 + s]})
        fail($sformatf("SIGNATURE_%0d changed by a not-armed request: %h", s, data));
    end
    check_status_register();
  endtask

  // One process per run keeps each compiled coroutine small
  initial begin
    #0;
    if (!(test_name inside {"workload", "reset_core", "reset_ring", "first_access", "ring_traffic", "mask_fault",
                            "ecc", "weights", "stalls", "short_segment", "reload", "not_armed"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_run();
    end
  end

  initial begin #0; if (test_name == "workload")       begin run_workload();       finish_run(); end end
  initial begin #0; if (test_name == "reset_core")     begin run_reset_core();     finish_run(); end end
  initial begin #0; if (test_name == "reset_ring")     begin run_reset_ring();     finish_run(); end end
  initial begin #0; if (test_name == "first_access")   begin run_first_access();   finish_run(); end end
  initial begin #0; if (test_name == "ring_traffic")   begin run_ring_traffic();   finish_run(); end end
  initial begin #0; if (test_name == "mask_fault")     begin run_mask_fault();     finish_run(); end end
  initial begin #0; if (test_name == "ecc")            begin run_ecc();            finish_run(); end end
  initial begin #0; if (test_name == "weights")        begin run_weights();        finish_run(); end end
  initial begin #0; if (test_name == "stalls")         begin run_stalls();         finish_run(); end end
  initial begin #0; if (test_name == "short_segment")  begin run_short_segment();  finish_run(); end end
  initial begin #0; if (test_name == "reload")         begin run_reload();         finish_run(); end end
  initial begin #0; if (test_name == "not_armed")      begin run_not_armed();      finish_run(); end end

endmodule
