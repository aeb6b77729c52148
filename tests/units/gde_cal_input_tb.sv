// ----------------------------------------------------------------------------
// gde_cal_input_tb.sv : commit guard cycle bounds of the engine
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module gde_cal_input_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam real HALF_NS   = 5.0;
  localparam int  MEASURED  = 3;
  localparam int  OTHER     = 19;
  localparam int  TOP_DELAY = 65535;

  // ==========================================================================
  // Unit under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        lb_valid;
  logic [4:0]  lb_ant;
  logic [15:0] lb_i;
  logic [15:0] lb_q;
  logic        cfg_frame;
  logic        cfg_fd_commit;
  logic        cfg_commit;
  logic        open;
  logic        abort;
  logic [4:0]  cfg_ant;
  logic [11:0] cfg_window;
  logic [15:0] cfg_loop_delay;
  logic        est_valid;
  logic [4:0]  est_ant;
  logic        sw_write;
  logic [4:0]  sw_ant;
  logic        seed_load;
  logic        void_commit;

  initial begin
    clk = 1'b0;
    forever begin
      #(HALF_NS);
      clk = ~clk;
    end
  end

  gde_cal_input dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .lb_valid      (lb_valid),
    .lb_ant        (lb_ant),
    .lb_i          (lb_i),
    .lb_q          (lb_q),
    .cfg_frame     (cfg_frame),
    .cfg_fd_commit (cfg_fd_commit),
    .cfg_commit    (cfg_commit),
    .open          (open),
    .abort         (abort),
    .cfg_ant       (cfg_ant),
    .cfg_window    (cfg_window),
    .cfg_loop_delay(cfg_loop_delay),
    .est_valid     (est_valid),
    .est_ant       (est_ant),
    .sw_write      (sw_write),
    .sw_ant        (sw_ant),
    .seed_load     (seed_load),
    .push          (),
    .push_data     (),
    .fifo_full     (1'b0),
    .acc_clear     (),
    .window_done   (),
    .ant           (),
    .void_window   (),
    .void_overrun  (),
    .void_commit   (void_commit)
  );

  // ==========================================================================
  // Schedule of one case
  // ==========================================================================

  // Events by cycle, counted from the first cycle after the case's reset.
  // An estimate or a write names its antenna, and so does a window's start.
  int  estimate_at[int];
  int  write_at[int];
  int  start_at[int];
  bit  fd_at[int];
  bit  td_at[int];
  bit  sample_at[int];
  bit  abort_at[int];
  bit  seed_at[int];
  bit  reset_at[int];
  bit  read_at[int];

  logic [11:0] window_size;
  logic [15:0] loop_delay;
  bit  reads[$];
  int  errors;

  task automatic clear();
    estimate_at.delete();
    write_at.delete();
    start_at.delete();
    fd_at.delete();
    td_at.delete();
    sample_at.delete();
    abort_at.delete();
    seed_at.delete();
    reset_at.delete();
    read_at.delete();
    reads.delete();
    window_size = 0;
    loop_delay  = 0;
  endtask

  // Inputs change at the falling edge, and bit 3 is read there as the
  // rising edge before left it.
  task automatic drive(input int cycle);
    rst_n          = !reset_at.exists(cycle);
    lb_valid       = sample_at.exists(cycle);
    lb_ant         = lb_valid ? 5'(MEASURED) : 5'($urandom);
    lb_i           = 16'($urandom);
    lb_q           = 16'($urandom);
    cfg_frame      = 1'b0;
    cfg_fd_commit  = fd_at.exists(cycle);
    cfg_commit     = td_at.exists(cycle);
    open           = start_at.exists(cycle);
    abort          = abort_at.exists(cycle);
    cfg_ant        = open ? 5'(start_at[cycle]) : 5'($urandom);
    cfg_window     = window_size;
    cfg_loop_delay = loop_delay;
    est_valid      = estimate_at.exists(cycle);
    sw_write       = write_at.exists(cycle);
    sw_ant         = sw_write ? 5'(write_at[cycle]) : 5'($urandom);
    seed_load      = seed_at.exists(cycle);

    // est_ant is the engine's own register, which loads with each estimate.
    if (est_valid) begin
      est_ant = 5'(estimate_at[cycle]);
    end
  endtask

  task automatic run(input int length);
    est_ant = '0;
    for (int cycle = -3; cycle < 0; cycle++) begin
      @(negedge clk);
      drive(cycle);
      rst_n = 1'b0;
    end
    for (int cycle = 0; cycle < length; cycle++) begin
      @(negedge clk);
      if (read_at.exists(cycle)) begin
        reads.push_back(void_commit);
      end
      drive(cycle);
    end
  endtask

  // A window of cfg_window 0 with its seed taken 2 cycles after the start,
  // read once the seed is taken
  task automatic probe(input int start);
    start_at[start]  = MEASURED;
    seed_at[start+2] = 1'b1;
    read_at[start+4] = 1'b1;
  endtask

  task automatic pair(input int fd, input int td);
    fd_at[fd] = 1'b1;
    td_at[td] = 1'b1;
  endtask

  // ==========================================================================
  // Checks and report
  // ==========================================================================

  task automatic check(input string group, input string what, input int index, input bit expected);
    bit got;

    if (index >= reads.size()) begin
      errors++;
      $display("ERROR %s: %s, no reading", group, what);
      return;
    end
    got = reads[index];
    if (got != expected) begin
      errors++;
      $display("ERROR %s: %s, bit 3 is %0d, expected %0d", group, what, got, expected);
    end
  endtask

  function automatic string verdict(input int errors_before);
    if (errors == errors_before) begin
      return "ok";
    end
    return $sformatf("FAIL, %0d %s", errors - errors_before, pick(errors - errors_before == 1, "error", "errors"));
  endfunction

  // Padded here, since Verilator right-justifies %-40s.
  task automatic report(input string group, input string result, input int errors_before);
    string line;

    line = group;
    while (line.len() < 40) begin
      line = {line, " "};
    end
    $display("%s %s  %s", line, result, verdict(errors_before));
  endtask

  // A conditional between two literals would be padded to the longer one.
  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition) begin
      return chosen;
    end
    return other;
  endfunction

  function automatic string relative(input int offset);
    return offset > 0 ? $sformatf("+%0d", offset) : $sformatf("%0d", offset);
  endfunction

  function automatic string reading(input int index);
    if (index >= reads.size()) begin
      return "?";
    end
    return reads[index] ? "1" : "0";
  endfunction

  // ==========================================================================
  // Pending across a commit pair
  // ==========================================================================

  // An estimate or a write of the measured antenna comes d cycles before the
  // fd commit (negative after it). A window opened after the pair's td
  // commit with cfg_loop_delay 0 is void exactly when the antenna is still
  // pending, and one after the next pair must be valid. With beside set,
  // writes of another antenna come in the cycles on either side.
  task automatic pair_bound(input bit estimate, input int td_delay, input bit beside = 1'b0);
    string group;
    string pattern;
    int    bound;
    int    errors_before;
    int    fd;
    int    td;
    int    next_fd;

    group         = $sformatf("%s bound, td delay %0d%s", pick(estimate, "estimate", "write"), td_delay,
                              pick(beside, ", writes beside", ""));
    bound         = estimate ? 3 : 2;
    errors_before = errors;
    pattern       = "";

    for (int d = -2; d <= 4; d++) begin
      clear();
      fd      = 20;
      td      = fd + td_delay;
      next_fd = td + 12;
      if (estimate) begin
        estimate_at[fd-d] = MEASURED;
      end else begin
        write_at[fd-d] = MEASURED;
      end
      if (beside) begin
        write_at[fd-d-1] = OTHER;
        write_at[fd-d+1] = OTHER;
      end
      pair(fd, td);
      probe(td + 4);
      pair(next_fd, next_fd + td_delay);
      probe(next_fd + td_delay + 4);
      run(next_fd + td_delay + 12);

      check(group, $sformatf("d %0d, after the pair", d), 0, d < bound);
      check(group, $sformatf("d %0d, after the next pair", d), 1, 1'b0);
      pattern = {pattern, reading(0)};
    end

    report(group, {"pending for d -2..4: ", pattern}, errors_before);
  endtask

  // The antenna was written long before the pair and taken by its fd
  // commit. A second change of it in the cycle of the td commit, or one on
  // either side, keeps it pending, and a change of another antenna does not.
  task automatic with_commit(input bit estimate, input int td_delay);
    string group;
    string own;
    string other;
    int    errors_before;
    int    fd;
    int    td;

    group         = $sformatf("%s with td commit, td delay %0d", pick(estimate, "estimate", "write"), td_delay);
    errors_before = errors;
    own           = "";
    other         = "";
    fd            = 20;
    td            = fd + td_delay;

    for (int offset = -1; offset <= 1; offset++) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        clear();
        write_at[fd-8] = MEASURED;
        if (estimate) begin
          estimate_at[td+offset] = antenna == 0 ? MEASURED : OTHER;
        end else begin
          write_at[td+offset] = antenna == 0 ? MEASURED : OTHER;
        end
        pair(fd, td);
        probe(td + 4);
        run(td + 12);

        check(group, $sformatf("%s at td %s", pick(antenna == 0, "own change", "other antenna"), relative(offset)),
              0, antenna == 0);
        if (antenna == 0) begin
          own = {own, reading(0)};
        end else begin
          other = {other, reading(0)};
        end
      end
    end

    report(group, {"pending at td -1, 0, +1: own ", own, ", other ", other}, errors_before);
  endtask

  // ==========================================================================
  // Start of a window
  // ==========================================================================

  // A pair with both commits in the cycle before the start takes a change
  // made two (write) or three (estimate) cycles before it or earlier.
  task automatic before_start(input bit estimate);
    string group;
    string pattern;
    int    bound;
    int    errors_before;
    int    start;

    group         = $sformatf("%s before start, pair at start -1", pick(estimate, "estimate", "write"));
    bound         = estimate ? 3 : 2;
    errors_before = errors;
    pattern       = "";
    start         = 20;

    for (int k = 6; k >= 1; k--) begin
      clear();
      if (estimate) begin
        estimate_at[start-k] = MEASURED;
      end else begin
        write_at[start-k] = MEASURED;
      end
      pair(start - 1, start - 1);
      probe(start);
      run(start + 8);

      check(group, $sformatf("change at start -%0d", k), 0, k - 1 < bound);
      pattern = {pattern, reading(0)};
    end

    report(group, {"void for change at -6..-1: ", pattern}, errors_before);
  endtask

  // A write with no pair behind it, from three cycles before the start to
  // two after the seed is taken. One of the measured antenna up to the
  // cycle before the seed voids the measurement, as pending at the start
  // or as a write inside the measurement, and one of another antenna never
  // does.
  task automatic write_span(input int size, input int antenna);
    string group;
    string pattern;
    int    errors_before;
    int    start;
    int    seed;

    group         = $sformatf("write span, window %0d, %s", size, pick(antenna == MEASURED, "measured", "other"));
    errors_before = errors;
    pattern       = "";
    start         = 20;
    seed          = size == 0 ? start + 2 : start + 24;

    for (int cycle = start - 3; cycle <= seed + 2; cycle++) begin
      clear();
      window_size     = 12'(size);
      start_at[start] = MEASURED;
      for (int sample = 0; sample < size; sample++) begin
        sample_at[start+1+2*sample] = 1'b1;
      end
      seed_at[seed]   = 1'b1;
      read_at[seed+4] = 1'b1;
      write_at[cycle] = antenna;
      run(seed + 8);

      check(group, $sformatf("write at start %s (seed %s)", relative(cycle - start), relative(seed - start)), 0,
            antenna == MEASURED && cycle < seed);
      pattern = {pattern, reading(0)};
    end

    report(group, {"void for write at -3..seed+2: ", pattern}, errors_before);
  endtask

  // ==========================================================================
  // Commits around a window
  // ==========================================================================

  // The last td commit comes k cycles before the start. A commit in the
  // start cycle (k 0) is inside the window.
  task automatic loop_bound(input int delay, input int ks[$]);
    string group;
    string pattern;
    string starts;
    int    errors_before;
    int    td;

    group         = $sformatf("loop delay %0d", delay);
    errors_before = errors;
    pattern       = "";
    starts        = "";
    td            = 20;

    foreach (ks[i]) begin
      clear();
      loop_delay = 16'(delay);
      pair(td - 2, td);
      probe(td + ks[i]);
      run(td + ks[i] + 8);

      check(group, $sformatf("start %0d after the commit", ks[i]), 0, ks[i] == 0 || ks[i] < delay);
      pattern = {pattern, reading(0)};
      starts  = {starts, i == 0 ? "" : ",", $sformatf("%0d", ks[i])};
    end

    report(group, {"void for start at ", starts, ": ", pattern}, errors_before);
  endtask

  // Reset clears every pending flag and counts as a commit long past.
  task automatic after_reset();
    string group;
    int    errors_before;

    group         = "reset";
    errors_before = errors;

    clear();
    loop_delay = 16'(TOP_DELAY);
    probe(10);
    run(20);
    check(group, "window after reset, largest loop delay", 0, 1'b0);

    clear();
    loop_delay      = 16'(TOP_DELAY);
    write_at[10]   = MEASURED;
    estimate_at[11] = MEASURED;
    pair(20, 22);
    write_at[24]   = MEASURED;
    reset_at[26]   = 1'b1;
    reset_at[27]   = 1'b1;
    probe(30);
    run(40);
    check(group, "window after a commit, a write and a reset", 0, 1'b0);

    report(group, "windows valid", errors_before);
  endtask

  // A td commit from two cycles before the start to two after the window's
  // end. The window ends with its last sample, with the abort that closes
  // it, or in the start cycle itself for cfg_window 0.
  task automatic in_window(input string name, input int size, input int last);
    string group;
    string pattern;
    int    errors_before;
    int    start;

    group         = $sformatf("commit in window, %s", name);
    errors_before = errors;
    pattern       = "";
    start         = 20;

    for (int td = start - 2; td <= start + last + 2; td++) begin
      clear();
      window_size     = 12'(size);
      start_at[start] = MEASURED;
      if (name == "abort") begin
        sample_at[start+1] = 1'b1;
        abort_at[start+last] = 1'b1;
      end else begin
        for (int sample = 0; sample < size; sample++) begin
          sample_at[start+last-2*(size-1-sample)] = 1'b1;
        end
      end
      seed_at[start+last+20] = 1'b1;
      read_at[start+last+24] = 1'b1;
      pair(td - 3, td);
      run(start + last + 28);

      check(group, $sformatf("td at start %s", relative(td - start)), 0, td >= start && td <= start + last);
      pattern = {pattern, reading(0)};
    end

    report(group, {"void for td at -2..end+2: ", pattern}, errors_before);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  initial begin
    int runs[$];

    errors = 0;
    clear();

    runs = '{0, 1, 2, 4};
    foreach (runs[i]) begin
      pair_bound(1'b0, runs[i]);
    end
    foreach (runs[i]) begin
      pair_bound(1'b1, runs[i]);
    end
    pair_bound(1'b0, 1, 1'b1);

    with_commit(1'b0, 0);
    with_commit(1'b0, 3);
    with_commit(1'b1, 0);
    with_commit(1'b1, 3);

    before_start(1'b0);
    before_start(1'b1);

    write_span(0, MEASURED);
    write_span(0, OTHER);
    write_span(2, MEASURED);
    write_span(2, OTHER);

    loop_bound(0, '{0, 1, 2});
    loop_bound(1, '{0, 1, 2, 3});
    loop_bound(6, '{0, 1, 2, 3, 4, 5, 6, 7, 8});
    loop_bound(TOP_DELAY, '{1, TOP_DELAY - 2, TOP_DELAY - 1, TOP_DELAY, TOP_DELAY + 1});
    after_reset();

    in_window("window 0", 0, 0);
    in_window("last sample", 2, 4);
    in_window("abort", 4, 3);

    if (errors == 0) begin
      $display("UNIT PASS");
      $finish;
    end else begin
      $display("UNIT FAIL %0d errors", errors);
      $fatal(1, "commit guard differs from the specification");
    end
  end

endmodule
