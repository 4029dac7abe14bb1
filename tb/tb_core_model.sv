// ============================================================================
// tb_core_model.sv  Scan chains of the verification core model
// ============================================================================

`timescale 1ns/1ps

module tb_core_model #(
  parameter int CHAINS = 512
) (
  input  logic              clk,
  input  logic              chain_se,
  input  logic [2:0]        cg_en,
  input  logic [CHAINS-1:0] chain_si,
  output logic [CHAINS-1:0] chain_so,
  input  logic              segment_on
);

  localparam int MAX_LENGTH = 256;

  // Flop j of every chain sits at flop[(base + j) % length], so a shift of all
  // chains only moves base and writes one word.
  int                length = MAX_LENGTH;
  int                base = 0;
  logic [CHAINS-1:0] flop  [MAX_LENGTH];
  logic [CHAINS-1:0] saved [MAX_LENGTH];
  logic [CHAINS-1:0] domain [3];

  bit                fault_on = 0;
  int                fault_chain = 0;
  int                fault_flop = 0;
  logic [CHAINS-1:0] unknown = '0;

  bit                save_started = 0;
  bit                save_done = 0;
  logic [63:0]       noise = 64'h9e37_79b9_7f4a_7c15;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      domain[0][c] = (c % 3) == 0;
      domain[1][c] = (c % 3) == 1;
      domain[2][c] = (c % 3) == 2;
    end
    fill(MAX_LENGTH, 1);
  end

  function automatic int position(int j);
    return (base + j) % length;
  endfunction

  function automatic logic [63:0] next_noise(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  // Deterministic pseudo-random state of L flops per chain
  task automatic fill(input int new_length, input int seed);
    logic [63:0] value;
    length = new_length;
    base = 0;
    value = 64'hd1b5_4a32_d192_ed03 ^ 64'(seed) ^ (64'(new_length) << 32);
    for (int j = 0; j < MAX_LENGTH; j++) begin
      for (int w = 0; w < CHAINS / 64; w++) begin
        value = next_noise(value);
        flop[j][64*w +: 64] = value;
      end
      saved[j] = '0;
    end
    chain_so = flop[position(length - 1)];
  endtask

  function automatic logic [CHAINS-1:0] rotate(logic [CHAINS-1:0] word, int by);
    return (word >> by) | (word << (CHAINS - by));
  endfunction

  function automatic logic [CHAINS-1:0] read_flop(int j);
    return flop[position(j)];
  endfunction

  task automatic snapshot();
    for (int j = 0; j < length; j++)
      saved[j] = read_flop(j);
  endtask

  // The restore is expected to change this flop
  task automatic expect_flip(input int chain, input int j);
    saved[j][chain] = !saved[j][chain];
  endtask

  function automatic int mismatches(output int first_chain, output int first_flop);
    int count;
    count = 0;
    first_chain = -1;
    first_flop = -1;
    for (int j = 0; j < length; j++) begin
      logic [CHAINS-1:0] diff;
      diff = read_flop(j) ^ saved[j];
      if (diff != '0) begin
        if (first_flop < 0) begin
          first_flop = j;
          for (int c = CHAINS - 1; c >= 0; c--)
            if (diff[c])
              first_chain = c;
        end
        count += $countones(diff);
      end
    end
    return count;
  endfunction

  // --------------------------------------------------------------------------
  // Clock edge
  // --------------------------------------------------------------------------

  always @(posedge clk) begin
    logic [CHAINS-1:0] enabled;
    logic [CHAINS-1:0] next [MAX_LENGTH];
    logic [CHAINS-1:0] out;

    enabled = (cg_en[0] ? domain[0] : '0) | (cg_en[1] ? domain[1] : '0) | (cg_en[2] ? domain[2] : '0);

    if (enabled != '0) begin
      if (chain_se) begin
        if (cg_en == 3'b111) begin
          base = (base + length - 1) % length;
          flop[base] = chain_si;
        end else begin
          for (int j = length - 1; j >= 1; j--)
            flop[position(j)] = (flop[position(j)] & ~enabled) | (flop[position(j - 1)] & enabled);
          flop[position(0)] = (flop[position(0)] & ~enabled) | (chain_si & enabled);
        end
      end else begin
        for (int j = 0; j < length; j++) begin
          logic [CHAINS-1:0] here;
          logic [CHAINS-1:0] value;
          here = read_flop(j);
          value = here ^ rotate(here, 1) ^ (read_flop((j + 1) % length) & rotate(read_flop((j + 3) % length), 2));
          if (fault_on && j == fault_flop)
            value[fault_chain] = 1'b0;
          next[j] = (here & ~enabled) | (value & enabled);
        end
        for (int j = 0; j < length; j++)
          flop[position(j)] = next[j];
      end
    end

    // Unknown chains drive noise from the end of the save window to the report
    if (!segment_on) begin
      save_started = 0;
      save_done = 0;
    end else if (chain_se && !save_started) begin
      save_started = 1;
    end else if (!chain_se && save_started) begin
      save_done = 1;
    end

    noise = next_noise(noise);
    out = flop[position(length - 1)];
    if (segment_on && save_done)
      out = (out & ~unknown) | ({(CHAINS / 64){noise}} & unknown);
    chain_so <= out;
  end

endmodule
