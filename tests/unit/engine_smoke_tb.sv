// Engine integration smoke bench

module engine_smoke_tb;

  import wre_pkg::TILES;
  import wre_pkg::PORTS;
  import wre_pkg::STEPS;
  import wre_pkg::TERMS;
  import wre_pkg::STEP_CYCLES;
  import wre_pkg::CHANGE_CYCLE;
  import wre_pkg::SCAN_CHAINS;
  import wre_pkg::START_STATE_WORDS;
  import wre_pkg::RD_SAVE;
  import wre_pkg::ADDR_CTRL;
  import wre_pkg::ADDR_STATUS;
  import wre_pkg::ADDR_FLAGS;
  import wre_pkg::ADDR_LIMIT;
  import wre_pkg::ADDR_WINDOWS;
  import wre_pkg::ADDR_ITER_CYCLES;
  import wre_pkg::ADDR_STEP_CYCLES;
  import wre_pkg::ADDR_COUPLING;
  import wre_pkg::ADDR_THRESHOLD;
  import wre_pkg::ADDR_START;
  import wre_pkg::ADDR_COEF;

  localparam int CLK_HALF = 450;
  localparam int PCLK_HALF = 5000;
  localparam int WINDOW_WORDS = TILES * STEPS;
  localparam int RESULT_WORDS = WINDOW_WORDS + 1;
  localparam int FIRST_RUN_WINDOWS = 2;
  localparam int SECOND_RUN_WINDOWS = 5;
  localparam int ALL_WINDOWS = 6;
  localparam int HOLD_CYCLES = 5000;
  localparam logic [7:0] LIMIT = 8'd3;
  localparam int ITERATION_BUDGET = STEPS * STEP_CYCLES + 64;
  localparam int ONE = 1 << 20;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b1;
  logic presetn = 1'b1;
  logic live = 1'b0;
  logic src_valid = 1'b0;
  logic src_ready;
  logic [63:0] src_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [63:0] res_data;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  wre_engine dut (
    .clk         (clk),
    .pclk        (pclk),
    .rst_n       (rst_n),
    .presetn     (presetn),
    .src_valid   (src_valid),
    .src_ready   (src_ready),
    .src_data    (src_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  function automatic void check(input logic condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Words and coefficients of the test network
  function automatic logic [63:0] pack(input int low, input int high);
    return {5'b0, 27'(high), 5'b0, 27'(low)};
  endfunction

  function automatic logic [63:0] source_word(input int n);
    int step;
    int tile;
    step = (n / TILES) % STEPS;
    tile = n % TILES;
    return pack((step + 1) * (ONE / 32), (tile - 6) * (ONE / 64));
  endfunction

  // x_r decays by half, x0 follows s0, x1 follows v0, y0 = x0 + v1 / 4, y1 = x1
  function automatic int coefficient(input int row, input int term);
    if (row < 6 && term == row) begin
      return 32768;
    end
    if (row == 0 && term == 6) begin
      return 16384;
    end
    if (row == 1 && term == 8) begin
      return 16384;
    end
    if (row >= 2 && row < 6 && term == 7) begin
      return 8192;
    end
    if (row == 6 && term == 0) begin
      return 65536;
    end
    if (row == 6 && term == 9) begin
      return 16384;
    end
    if (row == 7 && term == 1) begin
      return 65536;
    end
    return 0;
  endfunction

  // APB access
  task automatic apb_access(input logic write, input logic [13:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic error;
    apb_access(1'b1, address, wdata, rdata, error);
    check(!error, $sformatf("APB write to 0x%04h accepted", address));
  endtask

  task automatic apb_read(input logic [13:0] address, output logic [31:0] rdata);
    logic error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    check(!error, $sformatf("APB read of 0x%04h accepted", address));
  endtask

  // Source stream
  int sources_to_send = 0;
  int sources_sent = 0;

  always @(posedge clk) begin
    if (src_valid && src_ready) begin
      sources_sent <= sources_sent + 1;
    end
  end

  always @(posedge clk) begin
    if (sources_sent + ((src_valid && src_ready) ? 1 : 0) < sources_to_send) begin
      src_valid <= 1'b1;
      src_data <= source_word(sources_sent + ((src_valid && src_ready) ? 1 : 0));
    end else begin
      src_valid <= 1'b0;
    end
  end

  // Iterations of each committed window, counted at tile 0
  int iterations_in_window = 0;
  int committed_iterations [$];

  always @(posedge clk) begin
    if (!live) begin
      iterations_in_window <= 0;
    end else if (dut.g_tile[0].seq_commit) begin
      committed_iterations.push_back(iterations_in_window);
      iterations_in_window <= 0;
    end else if (dut.g_tile[0].seq_step && dut.g_tile[0].seq_step_index == 5'd0) begin
      iterations_in_window <= iterations_in_window + 1;
    end
  end

  // Result stream
  int results = 0;
  int expected_iterations = 0;
  int windows_seen = 0;
  logic [63:0] last_step_word [TILES];

  always @(posedge clk) begin
    if (live && res_valid && res_ready) begin
      int position;
      position = results % RESULT_WORDS;
      if (position == 0) begin
        expected_iterations = (committed_iterations.size() > 0) ? committed_iterations.pop_front() : -1;
        check(32'(res_data[47:32]) == expected_iterations, $sformatf("header iterations %0d match the %0d run", res_data[47:32], expected_iterations));
        check(res_data[31:0] == 32'(windows_seen), $sformatf("header carries window %0d (got %0d)", windows_seen, res_data[31:0]));
        check(res_data[47:32] >= 16'd1 && res_data[47:32] <= 16'(LIMIT), $sformatf("window %0d iterations %0d within the limit", windows_seen, res_data[47:32]));
        check(res_data[63:50] == 14'd0, "header bits 63:50 are zero");
        $display("cycle %0d: window %0d header, %0d iterations, not converged %0b, saturated %0b",
                 cycle, res_data[31:0], res_data[47:32], res_data[48], res_data[49]);
      end else begin
        check(res_data[31:27] == 5'd0 && res_data[63:59] == 5'd0, "result word has zero unused bits");
        if (position > WINDOW_WORDS - TILES) begin
          last_step_word[position - 1 - (WINDOW_WORDS - TILES)] <= res_data;
        end
        if (position == WINDOW_WORDS) begin
          windows_seen <= windows_seen + 1;
        end
      end
      results <= results + 1;
    end
  end

  // Link rules at the tile pins, checked at every capture edge
  int protocol_errors = 0;

  for (genvar t = 0; t < TILES; t++) begin : g_watch
    int last_load = -1000;
    int last_step = -1000;
    int last_commit = -1000;

    always @(posedge clk) begin
      if (live) begin
        if (dut.g_tile[t].ld_valid) begin
          if (cycle - last_load < 2 || cycle - last_commit < 3) begin
            protocol_errors <= protocol_errors + 1;
            $display("FAIL at cycle %0d: tile %0d load too close to a load or commit", cycle, t);
          end
          last_load <= cycle;
        end
        if (dut.g_tile[t].seq_step) begin
          if (cycle - last_load < 3 || cycle - last_step < STEP_CYCLES) begin
            protocol_errors <= protocol_errors + 1;
            $display("FAIL at cycle %0d: tile %0d step too close to a load or step", cycle, t);
          end
          last_step <= cycle;
        end
        if (dut.g_tile[t].seq_read) begin
          if (cycle + 2 == last_step + CHANGE_CYCLE) begin
            protocol_errors <= protocol_errors + 1;
            $display("FAIL at cycle %0d: tile %0d answer meets the change word", cycle, t);
          end
          if (dut.g_tile[t].seq_read_kind == RD_SAVE && dut.g_tile[t].seq_read_entry == 6'd3 && cycle - last_commit < 3) begin
            protocol_errors <= protocol_errors + 1;
            $display("FAIL at cycle %0d: tile %0d held word saved too early", cycle, t);
          end
        end
        if (dut.g_tile[t].seq_commit) begin
          last_commit <= cycle;
        end
      end
    end
  end

  // Step and iteration lengths at tile 0
  int previous_step = -1;
  int previous_first_step = -1;
  int longest_iteration = 0;
  int shortest_iteration = 1 << 30;
  int step_gaps_wrong = 0;
  logic measure = 1'b1;

  // Lengths are measured within one run
  always @(posedge clk) begin
    if (!live || !dut.g_tile[0].seq_run) begin
      previous_first_step <= -1;
    end else if (dut.g_tile[0].seq_step) begin
      if (dut.g_tile[0].seq_step_index == 5'd0) begin
        if (previous_first_step >= 0) begin
          $display("cycle %0d: iteration length %0d", cycle, cycle - previous_first_step);
        end
        if (previous_first_step >= 0 && measure) begin
          if (cycle - previous_first_step > longest_iteration) begin
            longest_iteration <= cycle - previous_first_step;
          end
          if (cycle - previous_first_step < shortest_iteration) begin
            shortest_iteration <= cycle - previous_first_step;
          end
        end
        previous_first_step <= cycle;
      end else if (cycle - previous_step != STEP_CYCLES) begin
        step_gaps_wrong <= step_gaps_wrong + 1;
        $display("FAIL at cycle %0d: step %0d after %0d cycles", cycle, dut.g_tile[0].seq_step_index, cycle - previous_step);
      end
      previous_step <= cycle;
    end
  end

  task automatic wait_results(input int count, input int limit_cycles);
    int stop_cycle;
    stop_cycle = cycle + limit_cycles;
    while (results < count && cycle < stop_cycle) begin
      @(posedge clk);
    end
    check(results >= count, $sformatf("%0d result words arrive (got %0d)", count, results));
  endtask

  task automatic wait_stopped();
    logic [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end while (status[0] && tries < 200);
    check(!status[0], "STATUS.running falls after the stop");
  endtask

  initial begin
    logic [31:0] value;

    // Assert both resets from a random start, and watch the ports only after them
    $display("engine smoke: reset");
    #(1234);
    rst_n = 1'b0;
    presetn = 1'b0;
    #(40000);
    rst_n = 1'b1;
    presetn = 1'b1;
    live = 1'b1;
    repeat (4) @(posedge pclk);

    $display("engine smoke: configuration over APB");
    apb_write(ADDR_LIMIT, {24'b0, LIMIT});
    for (int t = 0; t < TILES; t++) begin
      for (int i = 0; i < 8 * TERMS; i++) begin
        apb_write(ADDR_COEF + 14'(t * 'h200 + 4 * i), 32'(coefficient(i / TERMS, i % TERMS)) & 32'h3FFFF);
      end
    end
    for (int q = 0; q < PORTS; q++) begin
      int tile;
      int source;
      tile = q / 2;
      source = (q % 2 == 0) ? 2 * ((tile + 1) % TILES) : 2 * ((tile + TILES - 1) % TILES) + 1;
      apb_write(ADDR_COUPLING + 14'(4 * q), 32'(source) | 32'h20);
      apb_write(ADDR_THRESHOLD + 14'(4 * q), 32'(ONE / 1024));
    end
    for (int m = 0; m < 48; m++) begin
      logic [63:0] word;
      if (m < START_STATE_WORDS) begin
        word = pack((m + 1) * (ONE / 16), -(m + 1) * (ONE / 32));
      end else begin
        word = pack((m - 40) * (ONE / 8), ONE / 4);
      end
      apb_write(ADDR_START + 14'(8 * m), word[31:0]);
      apb_write(ADDR_START + 14'(8 * m + 4), word[63:32]);
    end
    apb_read(ADDR_THRESHOLD + 14'(4 * 7), value);
    check(value == 32'(ONE / 1024), "threshold reads back");

    $display("engine smoke: start, %0d windows", FIRST_RUN_WINDOWS);
    sources_to_send = FIRST_RUN_WINDOWS * WINDOW_WORDS;
    apb_write(ADDR_CTRL, 32'd1);
    wait_results(FIRST_RUN_WINDOWS * RESULT_WORDS, 60000);

    $display("engine smoke: counters");
    apb_read(ADDR_WINDOWS, value);
    check(value == 32'(FIRST_RUN_WINDOWS), $sformatf("WINDOWS is %0d (got %0d)", FIRST_RUN_WINDOWS, value));
    apb_read(ADDR_STEP_CYCLES, value);
    check(value == 32'(STEP_CYCLES), $sformatf("STEP_CYCLES is %0d (got %0d)", STEP_CYCLES, value));
    apb_read(ADDR_ITER_CYCLES, value);
    check(value > 32'(STEPS * STEP_CYCLES) && value <= 32'(ITERATION_BUDGET), $sformatf("ITER_CYCLES %0d within %0d", value, ITERATION_BUDGET));
    apb_read(ADDR_STATUS, value);
    check(value[2:0] == 3'b101, $sformatf("STATUS shows running and waiting for source words (got %b)", value[3:0]));
    apb_read(ADDR_FLAGS, value);
    $display("engine smoke: FLAGS %b", value[1:0]);

    $display("engine smoke: stop");
    apb_write(ADDR_CTRL, 32'd2);
    wait_stopped();
    for (int t = 0; t < TILES; t++) begin
      logic [31:0] low;
      logic [31:0] high;
      apb_read(ADDR_START + 14'(8 * (START_STATE_WORDS + t)), low);
      apb_read(ADDR_START + 14'(8 * (START_STATE_WORDS + t) + 4), high);
      check({high, low} == last_step_word[t], $sformatf("saved held word of tile %0d is its last output", t));
    end

    // Loose thresholds make every window commit after one iteration, and the
    // held result stream makes the third of them wait for the drain.
    $display("engine smoke: restart with loose thresholds and the result stream held");
    measure <= 1'b0;
    for (int p = 0; p < PORTS; p++) begin
      apb_write(ADDR_THRESHOLD + 14'(4 * p), 32'h07FF_FFFF);
    end
    res_ready <= 1'b0;
    sources_to_send = SECOND_RUN_WINDOWS * WINDOW_WORDS;
    apb_write(ADDR_CTRL, 32'd1);
    repeat (HOLD_CYCLES) @(posedge clk);
    res_ready <= 1'b1;
    wait_results(SECOND_RUN_WINDOWS * RESULT_WORDS, 30000);
    apb_read(ADDR_WINDOWS, value);
    check(value == 32'(SECOND_RUN_WINDOWS), $sformatf("WINDOWS is %0d (got %0d)", SECOND_RUN_WINDOWS, value));
    apb_read(ADDR_STEP_CYCLES, value);
    check(value == 32'(STEP_CYCLES), $sformatf("STEP_CYCLES is %0d after drain waits (got %0d)", STEP_CYCLES, value));
    apb_read(ADDR_ITER_CYCLES, value);
    check(value > 32'(STEPS * STEP_CYCLES) && value <= 32'(ITERATION_BUDGET), $sformatf("ITER_CYCLES %0d within %0d after drain waits", value, ITERATION_BUDGET));
    apb_write(ADDR_CTRL, 32'd2);
    wait_stopped();

    // Start and stop together: with no source words the engine stops after
    // the start load, and with a whole window in it runs that window first
    $display("engine smoke: start and stop together, no source words");
    apb_write(ADDR_CTRL, 32'd3);
    wait_stopped();
    apb_read(ADDR_WINDOWS, value);
    check(value == 32'(SECOND_RUN_WINDOWS), "no window runs without source words");
    $display("engine smoke: start and stop together, one window in");
    sources_to_send = ALL_WINDOWS * WINDOW_WORDS;
    while (sources_sent < sources_to_send) begin
      @(posedge clk);
    end
    repeat (100) @(posedge clk);
    apb_write(ADDR_CTRL, 32'd3);
    wait_results(ALL_WINDOWS * RESULT_WORDS, 30000);
    wait_stopped();
    apb_read(ADDR_WINDOWS, value);
    check(value == 32'(ALL_WINDOWS), $sformatf("WINDOWS is %0d (got %0d)", ALL_WINDOWS, value));
    repeat (20) @(posedge clk);

    $display("engine smoke: link rules and lengths");
    check(results == ALL_WINDOWS * RESULT_WORDS, $sformatf("exactly %0d result words (got %0d)", ALL_WINDOWS * RESULT_WORDS, results));
    check(protocol_errors == 0, "tile link rules kept");
    check(step_gaps_wrong == 0, $sformatf("steps are exactly %0d cycles apart", STEP_CYCLES));
    check(longest_iteration > 0 && longest_iteration <= ITERATION_BUDGET, $sformatf("longest iteration %0d within %0d", longest_iteration, ITERATION_BUDGET));
    $display("engine smoke: iterations from %0d to %0d cycles", shortest_iteration, longest_iteration);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
