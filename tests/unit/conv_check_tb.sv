// Convergence check bench

module conv_check_tb;

  localparam logic [26:0] VALUE_MAX = 27'h7FF_FFFF;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              threshold_we = 1'b0;
  logic [4:0]        threshold_index = '0;
  logic [26:0]       threshold_data = '0;
  logic              iteration_start = 1'b0;
  logic              change_valid = 1'b0;
  logic [11:0][63:0] change_word = '0;
  logic              exceeded;

  wre_conv_check dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .threshold_we   (threshold_we),
    .threshold_index(threshold_index),
    .threshold_data (threshold_data),
    .iteration_start(iteration_start),
    .change_valid   (change_valid),
    .change_word    (change_word),
    .exceeded       (exceeded)
  );

  always #5 clk = ~clk;

  int          cycle = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          cycles_checked = 0;
  logic [26:0] threshold [24];
  logic [23:0] hits [int];
  int          last_clear = 0;
  int          clears [$];
  int          reset_cycles [int];

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  // A change of cycle T shows from T + 3; a clear in cycle S drops changes before S and shows from S + 2.
  function automatic bit expected_exceeded(int now);
    int start = 0;
    bit result = 1'b0;
    if (reset_cycles.exists(now - 1))
      return 1'b0;
    foreach (clears[i]) begin
      if (clears[i] <= now - 2)
        start = clears[i];
    end
    for (int t = start; t <= now - 3; t++) begin
      if (hits.exists(t) && hits[t] != '0)
        result = 1'b1;
    end
    return result;
  endfunction

  always @(negedge clk) begin
    cycle++;
    if (rst_n && !reset_cycles.exists(cycle - 1)) begin
      cycles_checked++;
      if (exceeded !== expected_exceeded(cycle))
        fail($sformatf("exceeded %b, expected %b", exceeded, expected_exceeded(cycle)));
    end else if (exceeded) begin
      fail("exceeded during reset");
    end
  end

  task automatic tick();
    @(negedge clk);
    #2;
  endtask

  task automatic write_threshold(int index, logic [26:0] data);
    threshold_we = 1'b1;
    threshold_index = 5'(index);
    threshold_data = data;
    if (index < 24)
      threshold[index] = data;
    tick();
    threshold_we = 1'b0;
  endtask

  task automatic start_iteration();
    iteration_start = 1'b1;
    clears.push_back(cycle);
    tick();
    iteration_start = 1'b0;
  endtask

  // Send one change word per tile, with junk in the unused bits
  task automatic send_changes(logic [26:0] change [24]);
    logic [23:0] over = '0;
    for (int t = 0; t < 12; t++)
      change_word[t] = {5'($urandom), change[2*t+1], 5'($urandom), change[2*t]};
    for (int p = 0; p < 24; p++)
      over[p] = change[p] > threshold[p];
    change_valid = 1'b1;
    hits[cycle] = over;
    tick();
    change_valid = 1'b0;
    change_word = {12{64'hFFFF_FFFF_FFFF_FFFF}};
  endtask

  task automatic send_quiet(int steps);
    logic [26:0] change [24];
    for (int k = 0; k < steps; k++) begin
      for (int p = 0; p < 24; p++)
        change[p] = threshold[p] == '0 ? '0 : 27'($urandom_range(0, threshold[p]));
      send_changes(change);
      repeat ($urandom_range(3)) tick();
    end
  endtask

  task automatic finish_scenario(string name);
    repeat (5) tick();
    if (errors == 0) begin
      passed++;
      $display("[conv] %s: ok", name);
    end else begin
      failed++;
      $display("[conv] %s: FAILED (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  logic [26:0] change [24];

  initial begin
    void'($urandom(3));
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // Ordinary traffic
    $display("[conv] ordinary traffic: 32 quiet steps, then one port over its threshold");
    for (int p = 0; p < 24; p++)
      write_threshold(p, 27'($urandom_range(1000, 400000)));
    start_iteration();
    send_quiet(32);
    repeat (5) tick();
    start_iteration();
    send_quiet(20);
    change = '{default: '0};
    change[17] = threshold[17] + 27'd5000;
    send_changes(change);
    send_quiet(11);
    repeat (5) tick();
    if (!exceeded)
      fail("exceeded low after a change over its threshold");
    start_iteration();
    send_quiet(8);
    finish_scenario("ordinary traffic");

    // Equal does not count, one above does
    $display("[conv] change equal to its threshold and one above, every port");
    for (int p = 0; p < 24; p++) begin
      start_iteration();
      change = '{default: '0};
      change[p] = threshold[p];
      send_changes(change);
      repeat (4) tick();
      if (exceeded)
        fail($sformatf("port %0d flagged at its threshold", p));
      change[p] = threshold[p] + 27'd1;
      send_changes(change);
      repeat (4) tick();
      if (!exceeded)
        fail($sformatf("port %0d not flagged one above its threshold", p));
    end
    finish_scenario("equal and one above");

    // Unsigned compare at the top of the range
    $display("[conv] unsigned compare near 2^26 and 2^27 - 1");
    write_threshold(0, VALUE_MAX);
    write_threshold(1, 27'h400_0000);
    write_threshold(2, '0);
    write_threshold(3, VALUE_MAX - 27'd1);
    start_iteration();
    change = '{default: '0};
    change[0] = VALUE_MAX;
    change[1] = 27'h3FF_FFFF;
    send_changes(change);
    repeat (4) tick();
    change[1] = 27'h400_0001;
    send_changes(change);
    start_iteration();
    change = '{default: '0};
    change[2] = 27'd1;
    send_changes(change);
    start_iteration();
    change = '{default: '0};
    change[3] = VALUE_MAX;
    send_changes(change);
    repeat (4) tick();
    finish_scenario("unsigned compare");

    // Threshold writes above index 23 change nothing
    $display("[conv] threshold writes to indexes 24 to 31");
    for (int index = 24; index < 32; index++)
      write_threshold(index, '0);
    start_iteration();
    send_quiet(10);
    finish_scenario("writes above index 23");

    // Clear next to a change
    $display("[conv] iteration_start in the cycle of a change and the cycle after");
    change = '{default: '0};
    change[9] = VALUE_MAX;
    change_valid = 1'b1;
    for (int t = 0; t < 12; t++)
      change_word[t] = {5'b0, change[2*t+1], 5'b0, change[2*t]};
    hits[cycle] = 24'h000200;
    iteration_start = 1'b1;
    clears.push_back(cycle);
    tick();
    change_valid = 1'b0;
    iteration_start = 1'b0;
    repeat (5) tick();
    send_changes(change);
    start_iteration();
    repeat (5) tick();
    finish_scenario("clear next to a change");

    // Reset in mid-traffic
    $display("[conv] reset in mid-traffic; thresholds are kept");
    start_iteration();
    change = '{default: '0};
    change[4] = VALUE_MAX;
    send_changes(change);
    send_quiet(3);
    rst_n = 1'b0;
    for (int c = cycle; c < cycle + 4; c++)
      reset_cycles[c] = 1;
    clears.push_back(cycle + 3);
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (4) tick();
    send_quiet(12);
    change = '{default: '0};
    change[5] = threshold[5];
    send_changes(change);
    repeat (4) tick();
    finish_scenario("reset in mid-traffic");

    $display("[conv]   %0d cycles of exceeded checked", cycles_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
