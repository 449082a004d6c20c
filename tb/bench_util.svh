  int checks = 0;
  int errors = 0;
  bit [31:0] random_state = 32'h1;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [95:0] random_chip();
    return {random32(), random32(), random32()};
  endfunction

  // a time in whole cycles of a period, rounded down or up, where an exact
  // multiple stays as it is despite rounding of the periods
  function automatic int cycles_down(real ns, real period_ns);
    return int'($floor(ns / period_ns + 1.0e-6));
  endfunction

  function automatic int cycles_up(real ns, real period_ns);
    return int'($ceil(ns / period_ns - 1.0e-6));
  endfunction

  function automatic longint common_divisor(longint a, longint b);
    longint rest;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  // chip_clk edges after which both clocks are back at the same phase, from
  // the half periods in ps as the clocks are generated
  localparam int PHASE_REPEAT_LIMIT = 4096;

  function automatic int phase_repeat_edges();
    longint chip_ps;
    longint hclk_ps;
    chip_ps = 2 * longint'(chip_period_ns * 500.0);
    hclk_ps = 2 * longint'(hclk_period_ns * 500.0);
    return int'(hclk_ps / common_divisor(chip_ps, hclk_ps));
  endfunction

  function automatic void check(bit condition, string what);
    checks++;
    if (!condition) begin
      errors++;
      if (errors <= 40)
        $display("error at %0d ns: %s", $time, what);
      else if (errors == 41)
        $display("error: further errors not printed");
    end
  endfunction

  function automatic void fail(string what);
    check(1'b0, what);
  endfunction

  task automatic finish_run();
    #(hclk_period_ns * 2.0);
    $display("checks %0d errors %0d", checks, errors);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else if (checks == 0)
      $display("BENCH FAIL: no check was made");
    else
      $display("BENCH FAIL: %0d of %0d checks failed", errors, checks);
    $finish;
  endtask
