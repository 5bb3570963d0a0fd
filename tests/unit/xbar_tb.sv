// Exchange crossbar bench

module xbar_tb;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              coupling_we = 1'b0;
  logic [4:0]        coupling_index = '0;
  logic [5:0]        coupling_data = '0;
  logic              exchange_valid = 1'b0;
  logic [11:0][63:0] exchange_word = '0;
  logic              iface_valid;
  logic [11:0][63:0] iface_word;

  wre_xbar dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .coupling_we   (coupling_we),
    .coupling_index(coupling_index),
    .coupling_data (coupling_data),
    .exchange_valid(exchange_valid),
    .exchange_word (exchange_word),
    .iface_valid   (iface_valid),
    .iface_word    (iface_word)
  );

  always #5 clk = ~clk;

  int                cycle = 0;
  int                errors = 0;
  int                passed = 0;
  int                failed = 0;
  int                words_checked = 0;
  logic [5:0]        coupling [24];
  logic [11:0][63:0] expected [int];
  int                dropped [$];

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  // Compute the interface words from the coupling list
  function automatic logic [11:0][63:0] route(logic [11:0][63:0] words);
    logic [11:0][63:0] result;
    logic [26:0]       port [24];
    logic [26:0]       value;
    for (int t = 0; t < 12; t++) begin
      port[2*t] = words[t][26:0];
      port[2*t+1] = words[t][58:32];
    end
    result = '0;
    for (int q = 0; q < 24; q++) begin
      value = '0;
      if (coupling[q][5] && coupling[q][4:0] < 5'd24)
        value = port[coupling[q][4:0]];
      if (q % 2 == 0)
        result[q/2][26:0] = value;
      else
        result[q/2][58:32] = value;
    end
    return result;
  endfunction

  // Check the outputs once a cycle
  always @(negedge clk) begin
    cycle++;
    if (expected.exists(cycle)) begin
      if (!iface_valid)
        fail("iface_valid missing");
      else if (iface_word !== expected[cycle])
        fail("iface_word differs");
      words_checked++;
      expected.delete(cycle);
    end else if (iface_valid) begin
      fail("unexpected iface_valid");
    end
  end

  task automatic tick();
    @(negedge clk);
    #2;
  endtask

  task automatic write_coupling(int index, logic [5:0] data);
    coupling_we = 1'b1;
    coupling_index = 5'(index);
    coupling_data = data;
    if (index < 24)
      coupling[index] = data;
    tick();
    coupling_we = 1'b0;
  endtask

  // Send exchange words, some back to back, and let the pipeline empty
  task automatic send_exchanges(int count, int valid_percent);
    int sent = 0;
    while (sent < count) begin
      exchange_valid = $urandom_range(99) < valid_percent;
      for (int t = 0; t < 12; t++)
        exchange_word[t] = {$urandom, $urandom};
      if (exchange_valid) begin
        expected[cycle + 2] = route(exchange_word);
        sent++;
      end
      tick();
    end
    exchange_valid = 1'b0;
    repeat (3) tick();
  endtask

  task automatic finish_scenario(string name);
    repeat (4) tick();
    if (expected.num() != 0)
      fail("interface words still expected");
    if (errors == 0) begin
      passed++;
      $display("[xbar] %s: ok", name);
    end else begin
      failed++;
      $display("[xbar] %s: FAILED (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    void'($urandom(5));
    repeat (3) tick();
    rst_n = 1'b1;
    tick();

    // Ordinary traffic
    $display("[xbar] ordinary traffic: random enabled couplings, 200 exchanges");
    for (int q = 0; q < 24; q++)
      write_coupling(q, {1'b1, 5'($urandom_range(23))});
    send_exchanges(100, 100);
    send_exchanges(100, 40);
    finish_scenario("ordinary traffic");

    // One port feeds every input
    $display("[xbar] fan-out: port 5 feeds all 24 inputs");
    for (int q = 0; q < 24; q++)
      write_coupling(q, 6'h25);
    send_exchanges(20, 100);
    finish_scenario("fan-out");

    // Disabled entries and sources above 23
    $display("[xbar] disabled entries and source ports 24 to 31");
    for (int q = 0; q < 24; q++) begin
      case (q % 4)
        0: write_coupling(q, {1'b0, 5'($urandom_range(23))});
        1: write_coupling(q, {1'b1, 5'(24 + q % 8)});
        2: write_coupling(q, {1'b1, 5'(31)});
        default: write_coupling(q, {1'b1, 5'(23 - q)});
      endcase
    end
    send_exchanges(50, 70);
    finish_scenario("disabled entries and sources above 23");

    // Writes to indexes above 23 change nothing
    $display("[xbar] coupling writes to indexes 24 to 31");
    for (int index = 24; index < 32; index++)
      write_coupling(index, {1'b1, 5'(index - 24)});
    send_exchanges(30, 100);
    finish_scenario("writes above index 23");

    // Reset in mid-traffic
    $display("[xbar] reset in mid-traffic; couplings are kept");
    for (int q = 0; q < 24; q++)
      write_coupling(q, {1'($urandom_range(1)), 5'($urandom_range(31))});
    fork
      send_exchanges(1000, 100);
      repeat (25) tick();
    join_any
    disable fork;
    exchange_valid = 1'b1;
    rst_n = 1'b0;
    foreach (expected[c]) begin
      if (c > cycle)
        dropped.push_back(c);
    end
    foreach (dropped[i])
      expected.delete(dropped[i]);
    repeat (4) begin
      tick();
      if (iface_valid)
        fail("iface_valid during reset");
    end
    exchange_valid = 1'b0;
    rst_n = 1'b1;
    repeat (3) tick();
    send_exchanges(40, 60);
    finish_scenario("reset in mid-traffic");

    $display("[xbar]   %0d interface words checked", words_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
