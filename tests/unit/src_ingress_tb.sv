// Source ingress bench

module src_ingress_tb;

  localparam int WINDOW_WORDS = 384;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             rst_async_n = 1'b0;
  logic             src_valid = 1'b0;
  logic             src_ready;
  logic [63:0]      src_data = '0;
  logic             window_ready;
  logic             window_release = 1'b0;
  logic             sample_req = 1'b0;
  logic [4:0]       sample_step = '0;
  logic             sample_valid;
  logic [1:0]       sample_group;
  logic [2:0][63:0] sample_data;

  wre_src_ingress dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .rst_async_n   (rst_async_n),
    .scan_en       (1'b0),
    .src_valid     (src_valid),
    .src_ready     (src_ready),
    .src_data      (src_data),
    .window_ready  (window_ready),
    .window_release(window_release),
    .sample_req    (sample_req),
    .sample_step   (sample_step),
    .sample_valid  (sample_valid),
    .sample_group  (sample_group),
    .sample_data   (sample_data)
  );

  always #5 clk = ~clk;

  typedef struct {
    int window;
    int step;
    int group;
  } sample_t;

  int      cycle = 0;
  int      errors = 0;
  int      passed = 0;
  int      failed = 0;
  bit      source_on = 1'b0;
  int      valid_percent = 100;
  int      source_window = 0;
  int      source_index = 0;
  bit      offered = 1'b0;
  int      ready_low_cycles = 0;
  int      read_window = 0;
  sample_t expected [int];

  function automatic logic [63:0] source_word(int window, int index);
    return {8'hA5, 8'(window), 16'(index), 8'(window * 7 + 1), 8'(index * 3), 16'(index ^ (window << 5))};
  endfunction

  task automatic fail(string text);
    errors++;
    if (errors <= 10)
      $display("  error at cycle %0d: %s", cycle, text);
  endtask

  // Drive the source and watch the samples, once a cycle
  always @(negedge clk) begin
    sample_t s;

    cycle++;

    if (offered) begin
      source_index++;
      if (source_index == WINDOW_WORDS) begin
        source_index = 0;
        source_window++;
      end
    end

    if (!(src_valid && !offered))
      src_valid = source_on && $urandom_range(99) < valid_percent;
    src_data = source_word(source_window, source_index);
    offered = src_valid && src_ready;
    if (source_on && !src_ready)
      ready_low_cycles++;

    if (dut.half_full == 2'b11 && src_ready)
      fail("src_ready high with both halves full");

    if (expected.exists(cycle)) begin
      s = expected[cycle];
      expected.delete(cycle);
      if (!sample_valid || sample_group != 2'(s.group))
        fail($sformatf("sample step %0d group %0d missing (valid %0b group %0d)", s.step, s.group, sample_valid, sample_group));
      for (int m = 0; m < 3; m++) begin
        if (sample_data[m] !== source_word(s.window, 12 * s.step + 3 * s.group + m))
          fail($sformatf("window %0d step %0d tile %0d read %h", s.window, s.step, 3 * s.group + m, sample_data[m]));
      end
    end else if (sample_valid) begin
      fail("unexpected sample_valid");
    end
  end

  task automatic tick();
    @(negedge clk);
    #1;
  endtask

  task automatic request(int step);
    sample_req = 1'b1;
    sample_step = 5'(step);
    for (int g = 0; g < 4; g++)
      expected[cycle + 2 + g] = '{read_window, step, g};
    tick();
    sample_req = 1'b0;
  endtask

  task automatic wait_window(int limit);
    int waited = 0;
    while (!window_ready && waited < limit) begin
      tick();
      waited++;
    end
    if (!window_ready)
      fail($sformatf("window %0d never ready", read_window));
    else if (source_window <= read_window)
      fail($sformatf("window %0d ready after %0d words", read_window, source_index));
  endtask

  // Read every step of the next window, then release it
  task automatic run_window(int gap_min, int gap_max, bit reread);
    wait_window(5000);
    for (int k = 0; k < 32; k++) begin
      request(k);
      repeat ($urandom_range(gap_max, gap_min) - 1) tick();
    end
    if (reread)
      request(0);
    repeat (6) tick();
    window_release = 1'b1;
    tick();
    window_release = 1'b0;
    read_window++;
  endtask

  task automatic apply_reset();
    if (rst_async_n) begin
      int waited = 0;
      @(posedge clk);
      #2;
      while (!src_ready && waited < 100) begin
        @(posedge clk);
        #2;
        waited++;
      end
      if (!src_ready)
        fail("src_ready never high before the reset");
      rst_async_n = 1'b0;
      #1;
      if (src_ready)
        fail("src_ready still high in the cycle the reset fell");
    end
    rst_async_n = 1'b0;
    source_on = 1'b0;
    tick();
    tick();
    rst_n = 1'b0;
    repeat (4) begin
      tick();
      if (src_ready || window_ready || sample_valid)
        fail("output high during reset");
    end
    rst_async_n = 1'b1;
    tick();
    tick();
    rst_n = 1'b1;
    src_valid = 1'b0;
    offered = 1'b0;
    source_window = 0;
    source_index = 0;
    read_window = 0;
    expected.delete();
    tick();
  endtask

  task automatic finish_scenario(string name);
    repeat (8) tick();
    if (expected.num() != 0)
      fail("samples still expected");
    if (errors == 0) begin
      passed++;
      $display("[ingress] %s: ok", name);
    end else begin
      failed++;
      $display("[ingress] %s: FAILED (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  initial begin
    void'($urandom(7));
    apply_reset();

    // Ordinary traffic
    $display("[ingress] ordinary traffic: three windows, source 70%% valid");
    valid_percent = 70;
    source_on = 1'b1;
    for (int w = 0; w < 3; w++)
      run_window(8, 48, 1'b0);
    finish_scenario("ordinary traffic");

    // Stream words against back-to-back sample reads
    $display("[ingress] source words during sample reads: two windows, reads 4 to 6 cycles apart");
    valid_percent = 100;
    ready_low_cycles = 0;
    for (int w = 0; w < 2; w++)
      run_window(4, 6, 1'b1);
    $display("[ingress]   src_ready low for %0d cycles", ready_low_cycles);
    if (ready_low_cycles == 0)
      fail("reads never held the stream");
    finish_scenario("source words during sample reads");

    // Fill both halves and hold them
    $display("[ingress] both halves full: no release for 1200 cycles");
    repeat (1200) tick();
    if (!window_ready)
      fail("window not ready with both halves written");
    if (src_ready)
      fail("src_ready high with both halves full");
    if (source_window != read_window + 2 || source_index > 4)
      fail($sformatf("source at window %0d word %0d with window %0d unread", source_window, source_index, read_window));
    $display("[ingress]   source held at window %0d word %0d", source_window, source_index);
    for (int w = 0; w < 3; w++)
      run_window(4, 30, 1'b0);
    finish_scenario("both halves full");

    // Reset in mid-traffic
    $display("[ingress] reset in mid-traffic, then two windows from word 0");
    fork
      forever
        run_window(10, 20, 1'b0);
      repeat (300) tick();
    join_any
    disable fork;
    sample_req = 1'b0;
    window_release = 1'b0;
    apply_reset();
    if (window_ready)
      fail("window_ready after reset");
    source_on = 1'b1;
    valid_percent = 90;
    for (int w = 0; w < 2; w++)
      run_window(6, 20, 1'b0);
    finish_scenario("reset in mid-traffic");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
