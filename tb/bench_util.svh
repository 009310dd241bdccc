// Bench utilities

  // Edge counters
  longint core_cycle = 0;
  longint hclk_cycle = 0;
  realtime core_edge_time = 0.0;
  realtime hclk_edge_time = 0.0;
  int core_edges_low = 0;
  int core_edges_high = 0;
  int hclk_edges_low = 0;
  int hclk_edges_high = 0;

  // Random numbers
  // The bench keeps its own generator so that a run repeats exactly from its seed in every simulator.
  bit [31:0] random_state = 32'h9E37_79B9;

  function automatic bit [31:0] random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Place an asynchronous edge inside a clock period, clear of both clock edges
  function automatic real random_fraction();
    int hundredths;
    hundredths = random_range(10, 80);
    return real'(hundredths < 45 ? hundredths : hundredths + 10) / 100.0;
  endfunction

  // Verdict
  function automatic void fail(string message);
    errors++;
    $display("[bench] ERROR at core cycle %0d, %0.3f ns: %s", core_cycle, $realtime, message);
    if (errors >= MAX_ERRORS)
      finish_bench();
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition)
      fail(message);
  endfunction

  function automatic void finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("[bench] %s: done after %0d core cycles", test_name, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("[bench] %s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time = $realtime;
    if (core_rst_n)
      core_edges_high++;
    else
      core_edges_low++;
  end

  always @(posedge hclk) begin
    hclk_cycle++;
    hclk_edge_time = $realtime;
    if (hresetn)
      hclk_edges_high++;
    else
      hclk_edges_low++;
  end

  always @(negedge core_rst_n)
    core_edges_low = 0;

  always @(posedge core_rst_n)
    core_edges_high = 0;

  always @(negedge hresetn)
    hclk_edges_low = 0;

  always @(posedge hresetn)
    hclk_edges_high = 0;

  task automatic core_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic hclk_cycles(int count);
    repeat (count) @(negedge hclk);
  endtask
