// ----------------------------------------------------------------------------
// gde_scan_tb.sv : scan shift through every chain of one level
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gde_scan_tb #(
  parameter string LEVEL = "gde_top"
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  CHAINS     = (LEVEL == "gde_top") ? 24 : 4;
  localparam real HALF_NS    = 5.0;
  localparam int  MARGIN     = 16;
  localparam int  MAX_LENGTH = 8192;
  localparam int  MAX_CYCLES = 3 * MAX_LENGTH + 2 * MARGIN + CHAINS;

  // ==========================================================================
  // Clock and scan pins
  // ==========================================================================

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
    end
  end

  // ==========================================================================
  // Level under test
  // ==========================================================================

  // Both clocks run from one source, the resets are held high, and
  // test_mode and scan_en at 1. Every other input is left open, so it is
  // unknown for the whole run and a chain that depends on one fails.
  if (LEVEL == "gde_slice") begin : g_dut

    gde_slice dut (
      .dfe_clk  (clk),
      .dfe_rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en  (1'b1),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );

  end else if (LEVEL == "gde_cal") begin : g_dut

    gde_cal dut (
      .dfe_clk  (clk),
      .dfe_rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en  (1'b1),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );

  end else begin : g_dut

    gde_top dut (
      .dfe_clk  (clk),
      .apb_clk  (clk),
      .dfe_rst_n(1'b1),
      .apb_rst_n(1'b1),
      .test_mode(1'b1),
      .scan_en  (1'b1),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );

  end

  // ==========================================================================
  // Chain table and patterns
  // ==========================================================================

  // Each word of the table is the chain's length times two, plus 1 where
  // scan_out returns the complement of scan_in.
  logic [31:0] table_words [CHAINS];
  int          length      [CHAINS];
  bit          inverted    [CHAINS];
  bit          pattern     [CHAINS][MAX_CYCLES];

  string       table_file;
  int unsigned seed;
  int          longest;
  int          walk_cycles;
  int          random_cycles;
  int          total_cycles;

  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  task automatic read_table();
    if (!$value$plusargs("chains=%s", table_file)) begin
      $fatal(1, "SCAN no chain table given (+chains=FILE)");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $readmemh(table_file, table_words);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain])) begin
        $fatal(1, "SCAN chain table %s has no entry for chain %0d", table_file, chain);
      end
      length[chain]   = int'(table_words[chain] >> 1);
      inverted[chain] = table_words[chain][0];
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN chain %0d has length %0d, outside 1 to %0d", chain, length[chain], MAX_LENGTH);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  endtask

  // A walking one, placed one cycle later in each chain so that crossed
  // chains show, then a random word, then zeros until the last bit is out.
  task automatic make_patterns();
    int unsigned state;
    walk_cycles   = longest + MARGIN + CHAINS;
    random_cycles = longest + MARGIN;
    total_cycles  = walk_cycles + random_cycles + longest + 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = seed ^ (32'h9e3779b9 * (chain + 1));
      for (int cycle = 0; cycle < total_cycles; cycle++) begin
        state = next_random(state);
        if (cycle < walk_cycles) begin
          pattern[chain][cycle] = (cycle == chain);
        end else if (cycle < walk_cycles + random_cycles) begin
          pattern[chain][cycle] = state[16];
        end else begin
          pattern[chain][cycle] = 1'b0;
        end
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // scan_in changes on the falling edge, after scan_out has been sampled,
  // so bit n shifted in is expected at scan_out on the falling edge n plus
  // the chain's length.
  int   bad_bits  [CHAINS];
  int   first_bit [CHAINS];
  logic first_got [CHAINS];
  bit   first_want[CHAINS];
  int   broken;

  task automatic compare(int cycle);
    int  bit_index;
    bit  expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit_index = cycle - length[chain];
      if (bit_index < 0) begin
        continue;
      end
      expected = pattern[chain][bit_index] ^ inverted[chain];
      if (scan_out[chain] !== expected) begin
        if (bad_bits[chain] == 0) begin
          first_bit[chain]  = bit_index;
          first_got[chain]  = scan_out[chain];
          first_want[chain] = expected;
        end
        bad_bits[chain]++;
      end
    end
  endtask

  task automatic drive(int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][cycle];
    end
  endtask

  initial begin
    read_table();
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      bad_bits[chain] = 0;
    end

    drive(0);
    for (int cycle = 1; cycle < total_cycles; cycle++) begin
      @(negedge clk);
      compare(cycle);
      drive(cycle);
    end

    // report
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (bad_bits[chain] == 0) begin
        $display("SCAN chain %0d PASS: %0d flops, %s, %0d bits", chain, length[chain],
                 inverted[chain] ? "inverted" : "not inverted", total_cycles - length[chain]);
      end else begin
        $display("SCAN chain %0d FAIL: first bad bit %0d (expected %b, got %b), %0d of %0d bits bad",
                 chain, first_bit[chain], first_want[chain], first_got[chain], bad_bits[chain],
                 total_cycles - length[chain]);
        broken++;
      end
    end
    if (broken == 0) begin
      $display("SCAN PASS %s: %0d chains, %0d cycles", LEVEL, CHAINS, total_cycles);
    end else begin
      $error("SCAN FAIL %s: %0d of %0d chains broken", LEVEL, broken, CHAINS);
    end
    $finish;
  end

endmodule
