// Result egress bench

module res_egress_tb #(
  parameter int LATENCY = 5
);

  localparam logic [63:0] VALUE_MASK = 64'h07FF_FFFF_07FF_FFFF;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             rst_async_n = 1'b0;
  logic             res_valid;
  logic             res_ready = 1'b0;
  logic [63:0]      res_data;
  logic             commit_valid = 1'b0;
  logic             commit_bank = 1'b0;
  logic [63:0]      commit_header = '0;
  logic [1:0]       bank_pending;
  logic [1:0][5:0]  bank_next_step;
  logic             busy;
  logic             drain_slot_free = 1'b0;
  logic             drain_read;
  logic [3:0]       drain_tile;
  logic [5:0]       drain_entry;
  logic             drain_answer_valid = 1'b0;
  logic [63:0]      drain_answer_data = '0;

  wre_res_egress #(
    .ANSWER_LATENCY(LATENCY)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .rst_async_n       (rst_async_n),
    .res_valid         (res_valid),
    .res_ready         (res_ready),
    .res_data          (res_data),
    .commit_valid      (commit_valid),
    .commit_bank       (commit_bank),
    .commit_header     (commit_header),
    .bank_pending      (bank_pending),
    .bank_next_step    (bank_next_step),
    .busy              (busy),
    .drain_slot_free   (drain_slot_free),
    .drain_read        (drain_read),
    .drain_tile        (drain_tile),
    .drain_entry       (drain_entry),
    .drain_answer_valid(drain_answer_valid),
    .drain_answer_data (drain_answer_data)
  );

  always #5 clk = ~clk;

  typedef struct packed {
    logic [3:0] tile;
    logic [5:0] entry;
  } read_t;

  int          cycle = 0;
  int          errors = 0;
  int          passed = 0;
  int          failed = 0;
  int          free_percent = 100;
  int          ready_percent = 100;
  bit          res_offered = 1'b0;
  bit          last_valid = 1'b0;
  logic [63:0] last_data = '0;
  int          words_taken = 0;
  int          reads_issued = 0;
  bit          seen_both_pending = 1'b0;
  bit          writer_bank = 1'b0;
  logic [63:0] waveform [12][64];
  read_t       answers [int];
  logic [63:0] expected [$];

  function automatic logic [63:0] value_word(int window, int iteration, int step, int tile);
    logic [26:0] value0;
    logic [26:0] value1;
    value0 = 27'(window * 100000 + iteration * 1000 + step * 16 + tile);
    value1 = ~value0;
    return {5'b10101, value1, 5'b01011, value0};
  endfunction

  function automatic logic [63:0] header_word(int window, int iterations);
    return {14'b0, 1'b1, 1'b0, 16'(iterations), 32'hF800_0000 | 32'(window)};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  // Model the tiles and the result sink, once a cycle
  always @(negedge clk) begin
    read_t answer;

    cycle++;

    if (res_offered) begin
      words_taken++;
      if (expected.size() == 0)
        fail($sformatf("unexpected result word %h", last_data));
      else if (last_data !== expected[0])
        fail($sformatf("result word %h, expected %h", last_data, expected[0]));
      if (expected.size() != 0)
        void'(expected.pop_front());
    end else if (last_valid && rst_async_n) begin
      if (!res_valid || res_data !== last_data)
        fail("res_valid dropped or res_data changed before the word was taken");
    end

    // The answer is read from the waveform model when it arrives, so an entry overwritten too early shows.
    if (answers.exists(cycle)) begin
      answer = answers[cycle];
      answers.delete(cycle);
      drain_answer_valid = 1'b1;
      drain_answer_data = waveform[answer.tile][answer.entry];
    end else begin
      drain_answer_valid = 1'b0;
      drain_answer_data = {$urandom, $urandom};
    end

    drain_slot_free = $urandom_range(99) < free_percent;
    res_ready = $urandom_range(99) < ready_percent;
    #1;

    if (drain_read) begin
      reads_issued++;
      if (!drain_slot_free)
        fail("drain read without a free slot");
      if (drain_tile > 4'd11)
        fail($sformatf("drain read of tile %0d", drain_tile));
      answers[cycle + LATENCY] = '{drain_tile, drain_entry};
    end

    for (int b = 0; b < 2; b++) begin
      if (!bank_pending[b] && bank_next_step[b] != 6'd32)
        fail($sformatf("bank %0d free with next step %0d", b, bank_next_step[b]));
    end
    if (bank_pending == 2'b11)
      seen_both_pending = 1'b1;
    if (rst_n && busy != (expected.size() != 0))
      fail($sformatf("busy %0b with %0d words expected", busy, expected.size()));

    res_offered = res_valid && res_ready;
    last_valid = res_valid;
    last_data = res_data;
  end

  task automatic tick();
    @(negedge clk);
    #2;
  endtask

  // Write every step of a bank once the drain allows it
  task automatic write_iteration(int window, int iteration, int step_gap);
    for (int k = 0; k < 32; k++) begin
      while (bank_pending[writer_bank] && int'(bank_next_step[writer_bank]) <= k)
        tick();
      for (int t = 0; t < 12; t++)
        waveform[t][{writer_bank, 5'(k)}] = value_word(window, iteration, k, t);
      repeat (step_gap) tick();
    end
  endtask

  // Run a window of several iterations and commit the last one
  task automatic run_window(int window, int iterations, int step_gap);
    for (int i = 1; i <= iterations; i++) begin
      writer_bank = !writer_bank;
      write_iteration(window, i, step_gap);
    end
    commit_valid = 1'b1;
    commit_bank = writer_bank;
    commit_header = header_word(window, iterations);
    expected.push_back(header_word(window, iterations));
    for (int k = 0; k < 32; k++) begin
      for (int t = 0; t < 12; t++)
        expected.push_back(value_word(window, iterations, k, t) & VALUE_MASK);
    end
    tick();
    commit_valid = 1'b0;
  endtask

  task automatic wait_empty(int limit);
    int waited = 0;
    while ((expected.size() != 0 || busy) && waited < limit) begin
      tick();
      waited++;
    end
    if (expected.size() != 0 || busy)
      fail($sformatf("%0d words still expected after %0d cycles", expected.size(), limit));
  endtask

  task automatic apply_reset();
    if (rst_async_n) begin
      int waited = 0;
      @(posedge clk);
      #2;
      while (!res_valid && waited < 200) begin
        @(posedge clk);
        #2;
        waited++;
      end
      if (!res_valid)
        fail("res_valid never high before the reset");
      rst_async_n = 1'b0;
      #1;
      if (res_valid)
        fail("res_valid still high in the cycle the reset fell");
    end
    rst_async_n = 1'b0;
    tick();
    tick();
    rst_n = 1'b0;
    repeat (4) begin
      tick();
      if (res_valid || drain_read)
        fail("output high during reset");
    end
    rst_async_n = 1'b1;
    tick();
    tick();
    rst_n = 1'b1;
    expected.delete();
    writer_bank = 1'b0;
    tick();
    if (busy || bank_pending != 2'b00)
      fail("busy or pending after reset");
  endtask

  task automatic finish_scenario(string name);
    repeat (10) tick();
    if (answers.num() != 0)
      fail("answers still outstanding");
    if (errors == 0) begin
      passed++;
      $display("[egress] %s: ok", name);
    end else begin
      failed++;
      $display("[egress] %s: FAILED (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  int start;
  int window;

  initial begin
    void'($urandom(11));
    $display("[egress] answer latency %0d", LATENCY);
    apply_reset();

    // Ordinary traffic
    $display("[egress] ordinary traffic: four windows, 60%% free slots");
    free_percent = 60;
    ready_percent = 100;
    for (window = 0; window < 4; window++)
      run_window(window, 1, 48);
    wait_empty(4000);
    finish_scenario("ordinary traffic");

    // Full drain rate
    $display("[egress] drain rate: one window with every slot free");
    free_percent = 100;
    run_window(window, 1, 0);
    window++;
    start = cycle;
    wait_empty(2000);
    $display("[egress]   385 words in %0d cycles", cycle - start);
    if (cycle - start > 385 + LATENCY + 8)
      fail("drain slower than one word a cycle");
    finish_scenario("drain rate");

    // Hold the result stream with both banks pending
    $display("[egress] back-pressure: res_ready low while two windows commit");
    free_percent = 70;
    ready_percent = 0;
    seen_both_pending = 1'b0;
    fork
      begin
        run_window(window, 1, 4);
        run_window(window + 1, 1, 4);
        run_window(window + 2, 1, 4);
      end
      begin
        repeat (800) tick();
        if (!seen_both_pending)
          fail("two windows never pending");
        if (bank_next_step[writer_bank] != 6'd0 || !bank_pending[writer_bank])
          fail("writer bank not held at step 0");
        $display("[egress]   held with bank_pending %b, next steps %0d and %0d", bank_pending, bank_next_step[0], bank_next_step[1]);
        ready_percent = 30;
      end
    join
    window += 3;
    wait_empty(10000);
    finish_scenario("back-pressure with two windows pending");

    // Iterations that move the committed bank
    $display("[egress] windows of 2, 3, 1 and 2 iterations");
    ready_percent = 80;
    free_percent = 50;
    run_window(window, 2, 20);
    run_window(window + 1, 3, 20);
    run_window(window + 2, 1, 20);
    run_window(window + 3, 2, 20);
    window += 4;
    wait_empty(6000);
    finish_scenario("windows of several iterations");

    // Reset in mid-traffic
    $display("[egress] reset in mid-traffic, then two windows");
    ready_percent = 50;
    fork
      begin
        run_window(window, 1, 2);
        run_window(window + 1, 1, 2);
      end
      repeat (300) tick();
    join_any
    disable fork;
    commit_valid = 1'b0;
    apply_reset();
    answers.delete();
    drain_answer_valid = 1'b1;
    tick();
    drain_answer_valid = 1'b0;
    repeat (20) tick();
    if (res_valid || busy)
      fail("stray answer after reset produced output");
    ready_percent = 90;
    run_window(0, 1, 10);
    run_window(1, 2, 10);
    wait_empty(4000);
    finish_scenario("reset in mid-traffic");

    $display("[egress]   %0d reads issued, %0d words taken", reads_issued, words_taken);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
