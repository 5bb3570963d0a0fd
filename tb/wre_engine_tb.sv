// Engine top-level testbench
`timescale 1ns/1ps

module wre_engine_tb;

  // Register map
  localparam logic [13:0] ADDR_CTRL        = 14'h0000;
  localparam logic [13:0] ADDR_STATUS      = 14'h0004;
  localparam logic [13:0] ADDR_FLAGS       = 14'h0008;
  localparam logic [13:0] ADDR_LIMIT       = 14'h000C;
  localparam logic [13:0] ADDR_WINDOWS     = 14'h0010;
  localparam logic [13:0] ADDR_ITER_CYCLES = 14'h0014;
  localparam logic [13:0] ADDR_STEP_CYCLES = 14'h0018;
  localparam logic [13:0] ADDR_COUPLING    = 14'h0400;
  localparam logic [13:0] ADDR_THRESHOLD   = 14'h0500;
  localparam logic [13:0] ADDR_START       = 14'h0800;
  localparam logic [13:0] ADDR_COEF        = 14'h2000;

  // Stream and memory sizes
  localparam int WINDOW_WORDS   = 384;
  localparam int RESULT_WORDS   = 385;
  localparam int START_COUNT    = 48;
  localparam int PORTS          = 24;
  localparam int TILES          = 12;
  localparam int COEFS          = 80;
  localparam int SCAN_CHAINS    = 99;
  localparam int MAX_FILE_WORDS = 65536;
  localparam int LIMIT_RESET    = 16;

  // Step and iteration limits, three lanes
  localparam int STEP_LIMIT      = 39;
  localparam int ITERATION_LIMIT = 1312;
  localparam int ITERATION_BOUND = 1600;
  localparam real RESET_LOW_NS   = 30.0;
  localparam real PCLK_SLOW_NS   = 10.0;
  localparam real PCLK_FAST_NS   = 0.9009;
  localparam real APB_SKEW_NS    = 0.5;

  typedef enum int {
    REG_NONE, REG_CTRL, REG_STATUS, REG_FLAGS, REG_LIMIT, REG_WINDOWS, REG_ITER, REG_STEP,
    REG_COUPLING, REG_THRESHOLD, REG_START_LOW, REG_START_HIGH, REG_COEF
  } reg_kind_t;

  typedef enum int {ENGINE_STOPPED, ENGINE_RUNNING, ENGINE_UNSURE} engine_state_t;

  typedef enum int {RESET_COMPUTE, RESET_APB, RESET_BOTH} reset_mode_t;

  // Engine ports
  logic                   clk;
  logic                   pclk;
  logic                   rst_n;
  logic                   presetn;
  logic                   src_valid;
  logic                   src_ready;
  logic [63:0]            src_data;
  logic                   res_valid;
  logic                   res_ready;
  logic [63:0]            res_data;
  logic                   apb_psel;
  logic                   apb_penable;
  logic                   apb_pwrite;
  logic [13:0]            apb_paddr;
  logic [31:0]            apb_pwdata;
  logic [31:0]            apb_prdata;
  logic                   apb_pready;
  logic                   apb_pslverr;
  logic                   scan_en;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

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

  // Run settings
  string test_name;
  string tests;
  string cases_dir;
  int    seed;
  real   clk_period;
  real   pclk_period;
  real   pclk_config_period;
  bit    compute_marked;
  real   watchdog_ns;
  bit    finished;
  bit    armed;

  // Clock edge counters, advanced just before each rising edge
  longint clk_edges;
  longint pclk_edges;

  // Reset history
  longint rst_rise_edge;
  longint prst_rise_edge;
  int     rst_fall_count;
  int     prst_fall_count;
  int     prst_low_edges;

  // Random numbers
  logic [63:0] rng_state;

  function automatic logic [31:0] random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int random_below(input int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic [63:0] random_double();
    return {random_word(), random_word()};
  endfunction

  // Verdict and progress
  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1;
      $display("[%0.3f ns] %s: %s", $realtime, test_name, reason);
      $display("BENCH FAIL %s: %s", test_name, reason);
      $finish;
    end
  endfunction

  function automatic string phase_word(input int round);
    if (round == 0)
      return "early";
    return "late";
  endfunction

  function automatic void note(input string message);
    if (!finished)
      $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  // ---------------------------------------------------------------- case data

  logic [63:0] file_words [0:MAX_FILE_WORDS];
  logic [63:0] source_words [$];
  logic [63:0] result_words [$];
  logic [63:0] header_words [$];
  logic [63:0] start_final [$];
  int          segment_windows [$];
  logic [63:0] apb_words [$];
  int          apb_first [$];
  int          apb_count [$];
  string       case_name;
  int          case_windows;

  // Port timing of each window, for the workload figures
  longint      header_offer_edge [$];
  bit          header_idle_before [$];
  longint      source_done_edge [$];

  function automatic int read_hex(input string path);
    int fd;
    int count;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    $fclose(fd);
    for (int i = 0; i <= MAX_FILE_WORDS; i++)
      file_words[i] = 64'hx;
    $readmemh(path, file_words);
    if ($isunknown(file_words[0]) || file_words[0] >= 64'(MAX_FILE_WORDS)) begin
      fail($sformatf("%s has no valid word count", path));
      return 0;
    end
    count = int'(file_words[0]);
    for (int i = 1; i <= count; i++)
      if ($isunknown(file_words[i])) begin
        fail($sformatf("%s holds fewer words than its count %0d", path, count));
        return 0;
      end
    return count;
  endfunction

  task automatic serve_load_case(input string name);
    string dir;
    int    count;
    int    segments;
    dir = {cases_dir, "/", name};
    case_name = name;

    // Read segments and their APB writes
    count = read_hex({dir, "/segments.hex"});
    segments = count;
    if (segments < 1)
      fail($sformatf("%s: no segments", name));
    segment_windows.delete();
    for (int s = 0; s < segments; s++)
      segment_windows.push_back(int'(file_words[1 + s]));
    case_windows = 0;
    foreach (segment_windows[s])
      case_windows += segment_windows[s];
    apb_words.delete();
    apb_first.delete();
    apb_count.delete();
    for (int s = 0; s < segments; s++) begin
      count = read_hex($sformatf("%s/apb_%0d.hex", dir, s));
      apb_first.push_back(apb_words.size());
      apb_count.push_back(count);
      for (int i = 1; i <= count; i++)
        apb_words.push_back(file_words[i]);
    end

    // Read streams, headers and final window-start words
    count = read_hex({dir, "/source.hex"});
    source_words.delete();
    for (int i = 1; i <= count; i++)
      source_words.push_back(file_words[i]);
    count = read_hex({dir, "/result.hex"});
    result_words.delete();
    for (int i = 1; i <= count; i++)
      result_words.push_back(file_words[i]);
    count = read_hex({dir, "/windows.hex"});
    header_words.delete();
    for (int i = 1; i <= count; i++)
      header_words.push_back(file_words[i]);
    count = read_hex({dir, "/start_final.hex"});
    start_final.delete();
    for (int i = 1; i <= count; i++)
      start_final.push_back(file_words[i]);

    // Check the files agree with each other
    if (source_words.size() != WINDOW_WORDS * case_windows)
      fail($sformatf("%s: %0d source words for %0d windows", name, source_words.size(), case_windows));
    if (result_words.size() != RESULT_WORDS * case_windows)
      fail($sformatf("%s: %0d result words for %0d windows", name, result_words.size(), case_windows));
    if (header_words.size() != case_windows)
      fail($sformatf("%s: %0d headers for %0d windows", name, header_words.size(), case_windows));
    if (start_final.size() != START_COUNT)
      fail($sformatf("%s: %0d final window-start words", name, start_final.size()));
    foreach (header_words[w])
      if (header_words[w] !== result_words[RESULT_WORDS * w])
        fail($sformatf("%s: header of window %0d differs from the result stream", name, w));
    foreach (apb_words[i])
      if (apb_words[i][63:32] > 32'h3FFF)
        fail($sformatf("%s: APB write %0d has address %h", name, i, apb_words[i][63:32]));

    // Size the per-window timing records
    header_offer_edge.delete();
    header_idle_before.delete();
    source_done_edge.delete();
    for (int w = 0; w < case_windows; w++) begin
      header_offer_edge.push_back(-1);
      header_idle_before.push_back(0);
      source_done_edge.push_back(-1);
    end
    note($sformatf("case %s: %0d segments, %0d windows, %0d APB writes", name, segments,
                   case_windows, apb_words.size()));
  endtask

  function automatic int case_max_iterations();
    int most;
    most = 1;
    foreach (header_words[w])
      if (int'(header_words[w][47:32]) > most)
        most = int'(header_words[w][47:32]);
    return most;
  endfunction

  function automatic int case_limit(input int segment);
    int limit;
    limit = LIMIT_RESET;
    for (int s = 0; s <= segment; s++)
      for (int i = 0; i < apb_count[s]; i++)
        if (apb_words[apb_first[s] + i][63:32] == 32'(ADDR_LIMIT))
          limit = int'(apb_words[apb_first[s] + i][7:0]);
    return limit;
  endfunction

  // ---------------------------------------------------------------- clocks

  task automatic run_clk();
    forever begin
      #(clk_period / 2.0);
      clk_edges++;
      clk = 1'b1;
      #(clk_period / 2.0);
      clk = 1'b0;
    end
  endtask

  // At 100 MHz the pclk edges keep 37 ps off the grid of clk edges, so that
  // the two clocks seldom share an instant. The fast pclk is the inverse of
  // clk instead: its edges then fall in the time steps of clk edges and cost
  // no evaluation of the design of their own. Every phase lasts at least one
  // time step across a change of speed.
  task automatic run_pclk();
    bit followed;
    #(1.237);
    followed = 0;
    forever begin
      if (pclk_period == PCLK_FAST_NS) begin
        @(negedge clk);
        followed = 1;
      end
      pclk_edges++;
      pclk = 1'b1;
      if (pclk_period == PCLK_FAST_NS)
        @(posedge clk);
      else
        #(pclk_period / 2.0);
      pclk = 1'b0;
      if (pclk_period != PCLK_FAST_NS) begin
        #(pclk_period / 2.0 + (followed ? 0.037 : 0.0));
        followed = 0;
      end
    end
  endtask

  task automatic run_watchdog();
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns)
        fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
    end
  endtask

  task automatic clk_wait(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic pclk_wait(input int cycles);
    repeat (cycles) @(posedge pclk);
  endtask

  // Drive scan inputs with changing values, which must not matter in function
  always @(posedge clk)
    if (armed && clk_edges % 64 == 0)
      scan_in <= SCAN_CHAINS'({random_double(), random_double()});

  // ---------------------------------------------------------------- reset history

  always @(negedge rst_n) begin
    rst_fall_count++;
    if (armed) begin
      #(0.001);
      if (src_ready !== 1'b0)
        fail("src_ready did not fall with rst_n");
      if (res_valid !== 1'b0)
        fail("res_valid did not fall with rst_n");
    end
  end

  always @(posedge rst_n)
    rst_rise_edge = pclk_edges;

  // The APB master shares presetn, so it drops its request at once, except
  // where a test gives it a reset of its own.
  bit master_keeps_access;

  always @(negedge presetn) begin
    prst_fall_count++;
    if (!master_keeps_access) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  end

  always @(posedge presetn)
    prst_rise_edge = pclk_edges;

  // The slave leaves reset at the second pclk edge after presetn rises, so the
  // first answer it can give is seen at the fourth.
  always @(posedge pclk) begin
    if (armed && presetn === 1'b0 && prst_low_edges >= 1 && apb_pready !== 1'b0)
      fail("apb_pready high while presetn is low");
    if (armed && presetn === 1'b1 && pclk_edges - prst_rise_edge <= 3 && apb_pready !== 1'b0)
      fail($sformatf("apb_pready high at pclk edge %0d after presetn rose", pclk_edges - prst_rise_edge));
    if (armed && presetn === 1'b1 && $isunknown(apb_pready))
      fail("apb_pready unknown");
    if (presetn === 1'b0)
      prst_low_edges++;
    else
      prst_low_edges = 0;
  end

  // ---------------------------------------------------------------- source stream

  bit     src_active;
  int     src_next;
  int     src_allow;
  bit     src_offered;
  int     src_gap;
  int     src_gap_percent;
  int     src_gap_max;
  int     src_long_gap_percent;
  int     src_long_gap_max;
  bit     src_pause;
  longint src_taken_total;
  longint src_last_edge;

  function automatic void source_restart(input int first_word);
    src_next = first_word;
    src_offered = 0;
    src_gap = 0;
    src_valid = 1'b0;
  endfunction

  always @(posedge clk) begin : source_driver
    if (src_active) begin
      if (src_valid === 1'b1 && src_ready === 1'b1) begin
        if (rst_n !== 1'b1)
          fail("source word taken during compute reset");
        if (src_next >= source_words.size() || src_data !== source_words[src_next])
          fail("source driver lost its place");
        if (src_next % WINDOW_WORDS == WINDOW_WORDS - 1)
          source_done_edge[src_next / WINDOW_WORDS] = clk_edges;
        src_next++;
        src_taken_total++;
        src_last_edge = clk_edges;
        src_offered = 0;
        if (random_below(100) < src_long_gap_percent)
          src_gap = 1 + random_below(src_long_gap_max);
        else if (random_below(100) < src_gap_percent)
          src_gap = 1 + random_below(src_gap_max);
      end
      if (!src_offered) begin
        if (src_gap > 0)
          src_gap--;
        if (src_gap == 0 && !src_pause && src_next < src_allow) begin
          src_valid <= 1'b1;
          src_data <= source_words[src_next];
          src_offered = 1;
        end else begin
          src_valid <= 1'b0;
          src_data <= random_double();
        end
      end
    end
  end

  // ---------------------------------------------------------------- result stream

  bit          sink_active;
  int          res_next;
  int          res_base_window;
  int          res_ready_percent;
  int          res_stall_percent;
  int          res_stall_max;
  int          res_stall_left;
  bit          res_hold;
  bit          res_prev_pending;
  logic [63:0] res_prev_data;
  bit          res_prev_valid;
  int          headers_offered;
  longint      res_taken_total;
  bit [1:0]    flags_lower;

  function automatic void sink_restart(input int first_word);
    res_next = first_word;
    res_base_window = first_word / RESULT_WORDS;
    headers_offered = 0;
    res_prev_pending = 0;
    for (int w = res_base_window; w < header_offer_edge.size(); w++) begin
      header_offer_edge[w] = -1;
      header_idle_before[w] = 0;
    end
  endfunction

  function automatic string describe_word(input int index, input logic [63:0] word);
    if (index % RESULT_WORDS == 0)
      return $sformatf("window %0d, iterations %0d, not converged %0b, saturated %0b, other %h",
                       word[31:0], word[47:32], word[48], word[49], word[63:50]);
    return $sformatf("y0 %h, y1 %h, other bits %h", word[26:0], word[58:32],
                     {word[63:59], word[31:27]});
  endfunction

  always @(posedge clk) begin : result_monitor
    int window;
    int offset;
    if (armed) begin
      if (rst_n === 1'b0) begin
        if (src_ready !== 1'b0)
          fail("src_ready high during compute reset");
        if (res_valid !== 1'b0)
          fail("res_valid high during compute reset");
        res_prev_pending = 0;
      end else begin
        if ($isunknown(src_ready))
          fail("src_ready unknown");
        if ($isunknown(res_valid))
          fail("res_valid unknown");
        if (res_prev_pending && res_valid !== 1'b1)
          fail("res_valid fell before its word was taken");
        if (res_prev_pending && res_data !== res_prev_data)
          fail("res_data changed before its word was taken");
        if (res_valid === 1'b1) begin
          if (!sink_active || res_next >= result_words.size())
            fail($sformatf("unexpected result word %h", res_data));
          else begin
            window = res_next / RESULT_WORDS;
            offset = res_next % RESULT_WORDS;
            if (res_data !== result_words[res_next])
              fail($sformatf("result word %0d (window %0d, word %0d): got %h (%s), expected %h (%s)",
                             res_next, window, offset, res_data, describe_word(res_next, res_data),
                             result_words[res_next],
                             describe_word(res_next, result_words[res_next])));
            if (offset == 0 && header_offer_edge[window] < 0) begin
              header_offer_edge[window] = clk_edges;
              header_idle_before[window] = !res_prev_valid;
              headers_offered = window - res_base_window + 1;
              flags_lower = flags_lower | {res_data[48], res_data[49]};
            end
            if (res_ready === 1'b1) begin
              res_next++;
              res_taken_total++;
            end
          end
        end
        res_prev_pending = res_valid === 1'b1 && res_ready !== 1'b1;
        res_prev_data = res_data;
      end
      res_prev_valid = res_valid === 1'b1 && rst_n === 1'b1;

      // Choose the next res_ready
      if (res_hold)
        res_ready <= 1'b0;
      else if (res_stall_left > 0) begin
        res_stall_left--;
        res_ready <= 1'b0;
      end else if (random_below(100) < res_stall_percent) begin
        res_stall_left = random_below(res_stall_max);
        res_ready <= 1'b0;
      end else
        res_ready <= random_below(100) < res_ready_percent;
    end
  end

  function automatic void stream_defaults();
    src_gap_percent = 0;
    src_gap_max = 1;
    src_long_gap_percent = 0;
    src_long_gap_max = 1;
    src_pause = 0;
    res_ready_percent = 100;
    res_stall_percent = 0;
    res_stall_max = 1;
    res_stall_left = 0;
    res_hold = 0;
  endfunction

  function automatic void stream_random(input int gap_percent, input int gap_max,
                                        input int ready_percent, input int stall_percent,
                                        input int stall_max);
    src_gap_percent = gap_percent;
    src_gap_max = gap_max;
    res_ready_percent = ready_percent;
    res_stall_percent = stall_percent;
    res_stall_max = stall_max;
  endfunction

  task automatic wait_source(input int words, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (src_next < words) begin
      @(posedge clk);
      if ($realtime > deadline)
        fail($sformatf("source stream stuck at word %0d of %0d", src_next, words));
    end
  endtask

  task automatic wait_results(input int words, input real limit_ns);
    realtime deadline;
    deadline = $realtime + limit_ns;
    while (res_next < words) begin
      @(posedge clk);
      if ($realtime > deadline)
        fail($sformatf("result stream stuck at word %0d of %0d", res_next, words));
    end
  endtask

  // ---------------------------------------------------------------- register model

  engine_state_t engine_state;
  logic [7:0]    limit_shadow;
  bit            limit_known;
  logic [5:0]    coupling_shadow [PORTS];
  bit            coupling_known [PORTS];
  logic [26:0]   threshold_shadow [PORTS];
  bit            threshold_known [PORTS];
  logic [63:0]   start_shadow [START_COUNT];
  bit            start_known [START_COUNT];
  logic [31:0]   start_staged;
  bit            staged_known;
  logic [17:0]   coef_shadow [TILES * COEFS];
  bit            coef_known [TILES * COEFS];
  bit [1:0]      flags_seen;
  int            windows_last;
  logic [31:0]   iter_last;
  logic [31:0]   step_last;
  logic [31:0]   status_last;

  function automatic reg_kind_t decode(input logic [13:0] addr, output int index);
    int offset;
    index = 0;
    if (addr[1:0] != 2'b00)
      return REG_NONE;
    case (addr)
      ADDR_CTRL:        return REG_CTRL;
      ADDR_STATUS:      return REG_STATUS;
      ADDR_FLAGS:       return REG_FLAGS;
      ADDR_LIMIT:       return REG_LIMIT;
      ADDR_WINDOWS:     return REG_WINDOWS;
      ADDR_ITER_CYCLES: return REG_ITER;
      ADDR_STEP_CYCLES: return REG_STEP;
      default: ;
    endcase
    offset = int'(addr);
    if (offset >= 'h400 && offset < 'h400 + 4 * PORTS) begin
      index = (offset - 'h400) / 4;
      return REG_COUPLING;
    end
    if (offset >= 'h500 && offset < 'h500 + 4 * PORTS) begin
      index = (offset - 'h500) / 4;
      return REG_THRESHOLD;
    end
    if (offset >= 'h800 && offset < 'h800 + 8 * START_COUNT) begin
      index = (offset - 'h800) / 8;
      return addr[2] ? REG_START_HIGH : REG_START_LOW;
    end
    if (offset >= 'h2000 && offset < 'h2000 + 'h200 * TILES && (offset % 'h200) < 4 * COEFS) begin
      index = COEFS * ((offset - 'h2000) / 'h200) + (offset % 'h200) / 4;
      return REG_COEF;
    end
    return REG_NONE;
  endfunction

  // Expected outcome: 0 served, 1 refused, 2 either while the engine state is in doubt
  function automatic int expected_error(input bit write, input reg_kind_t kind);
    int while_running;
    case (engine_state)
      ENGINE_STOPPED: while_running = 0;
      ENGINE_RUNNING: while_running = 1;
      default:        while_running = 2;
    endcase
    case (kind)
      REG_NONE:
        return 1;
      REG_STATUS, REG_WINDOWS, REG_ITER, REG_STEP:
        return write ? 1 : 0;
      REG_CTRL, REG_FLAGS:
        return 0;
      REG_LIMIT, REG_COEF:
        return write ? while_running : 0;
      default:
        return while_running;
    endcase
  endfunction

  function automatic void forget_start();
    for (int m = 0; m < START_COUNT; m++)
      start_known[m] = 0;
  endfunction

  function automatic void apply_write(input reg_kind_t kind, input int index, input logic [31:0] data);
    case (kind)
      REG_CTRL: begin
        if (data[0] && engine_state == ENGINE_STOPPED) begin
          engine_state = data[1] ? ENGINE_UNSURE : ENGINE_RUNNING;
          iter_last = 0;
          step_last = 0;
          forget_start();
        end else if (data[1] && engine_state == ENGINE_RUNNING)
          engine_state = ENGINE_UNSURE;
        else if (data[0] && engine_state == ENGINE_UNSURE)
          forget_start();
      end
      REG_FLAGS: begin
        flags_seen = flags_seen & ~data[1:0];
        flags_lower = flags_lower & ~data[1:0];
      end
      REG_LIMIT: begin
        limit_shadow = data[7:0];
        limit_known = 1;
      end
      REG_COUPLING: begin
        coupling_shadow[index] = data[5:0];
        coupling_known[index] = 1;
      end
      REG_THRESHOLD: begin
        threshold_shadow[index] = data[26:0];
        threshold_known[index] = 1;
      end
      REG_START_LOW: begin
        start_staged = data;
        staged_known = 1;
      end
      REG_START_HIGH: begin
        start_shadow[index] = {data, start_staged};
        start_known[index] = staged_known;
      end
      REG_COEF: begin
        coef_shadow[index] = data[17:0];
        coef_known[index] = 1;
      end
      default: ;
    endcase
  endfunction

  // A write whose outcome is in doubt leaves its register unknown.
  function automatic void forget_write(input reg_kind_t kind, input int index);
    case (kind)
      REG_CTRL:       engine_state = ENGINE_UNSURE;
      REG_LIMIT:      limit_known = 0;
      REG_COUPLING:   coupling_known[index] = 0;
      REG_THRESHOLD:  threshold_known[index] = 0;
      REG_START_LOW:  staged_known = 0;
      REG_START_HIGH: start_known[index] = 0;
      REG_COEF:       coef_known[index] = 0;
      REG_FLAGS:      flags_seen = 0;
      default: ;
    endcase
  endfunction

  // headers and lower give what the result port had shown when the read began
  function automatic void check_read(input reg_kind_t kind, input int index, input logic [13:0] addr,
                                     input logic [31:0] data, input int headers,
                                     input bit [1:0] lower);
    string where;
    where = $sformatf("read of %h", addr);
    if ($isunknown(data)) begin
      fail({where, " returned unknown bits"});
      return;
    end
    case (kind)
      REG_CTRL, REG_COEF:
        if (data != 0)
          fail($sformatf("%s returned %h, expected 0", where, data));
      REG_STATUS: begin
        if (data[31:4] != 0)
          fail($sformatf("STATUS unused bits set: %h", data));
        if (engine_state == ENGINE_STOPPED && data[1:0] != 2'b00)
          fail($sformatf("STATUS %h while the engine is stopped", data));
        if (engine_state == ENGINE_RUNNING && data[1:0] != 2'b01)
          fail($sformatf("STATUS %h while the engine runs without a stop", data));
        status_last = data;
      end
      REG_FLAGS: begin
        if (data[31:2] != 0)
          fail($sformatf("FLAGS unused bits set: %h", data));
        if ((data[1:0] & lower) != lower)
          fail($sformatf("FLAGS %h lacks bits %b of headers already sent", data, lower));
        if ((data[1:0] & flags_seen) != flags_seen)
          fail($sformatf("FLAGS %h lost sticky bits %b", data, flags_seen));
        flags_seen = flags_seen | data[1:0];
      end
      REG_LIMIT: begin
        if (data[31:8] != 0)
          fail($sformatf("LIMIT unused bits set: %h", data));
        if (limit_known && data[7:0] != limit_shadow)
          fail($sformatf("LIMIT reads %0d, expected %0d", data[7:0], limit_shadow));
        limit_shadow = data[7:0];
        limit_known = 1;
      end
      REG_WINDOWS: begin
        if (int'(data) < windows_last)
          fail($sformatf("WINDOWS fell from %0d to %0d", windows_last, data));
        if (int'(data) < headers)
          fail($sformatf("WINDOWS reads %0d after %0d headers were sent", data, headers));
        windows_last = int'(data);
      end
      REG_ITER: begin
        if (data < iter_last)
          fail($sformatf("ITER_CYCLES fell from %0d to %0d", iter_last, data));
        iter_last = data;
      end
      REG_STEP: begin
        if (data[31:16] != 0)
          fail($sformatf("STEP_CYCLES unused bits set: %h", data));
        if (data < step_last)
          fail($sformatf("STEP_CYCLES fell from %0d to %0d", step_last, data));
        step_last = data;
      end
      REG_COUPLING: begin
        if (data[31:6] != 0)
          fail($sformatf("COUPLING[%0d] unused bits set: %h", index, data));
        if (coupling_known[index] && data[5:0] != coupling_shadow[index])
          fail($sformatf("COUPLING[%0d] reads %h, expected %h", index, data[5:0], coupling_shadow[index]));
        coupling_shadow[index] = data[5:0];
        coupling_known[index] = 1;
      end
      REG_THRESHOLD: begin
        if (data[31:27] != 0)
          fail($sformatf("THRESHOLD[%0d] unused bits set: %h", index, data));
        if (threshold_known[index] && data[26:0] != threshold_shadow[index])
          fail($sformatf("THRESHOLD[%0d] reads %h, expected %h", index, data[26:0], threshold_shadow[index]));
        threshold_shadow[index] = data[26:0];
        threshold_known[index] = 1;
      end
      REG_START_LOW: begin
        if (start_known[index] && data != start_shadow[index][31:0])
          fail($sformatf("START[%0d].low reads %h, expected %h", index, data, start_shadow[index][31:0]));
      end
      REG_START_HIGH: begin
        if (start_known[index] && data != start_shadow[index][63:32])
          fail($sformatf("START[%0d].high reads %h, expected %h", index, data, start_shadow[index][63:32]));
      end
      default: ;
    endcase
  endfunction

  function automatic void note_compute_reset();
    engine_state = ENGINE_STOPPED;
    limit_shadow = 8'(LIMIT_RESET);
    limit_known = 1;
    flags_seen = 0;
    flags_lower = 0;
    windows_last = 0;
    headers_offered = 0;
    iter_last = 0;
    step_last = 0;
  endfunction

  function automatic void note_apb_reset();
    staged_known = 0;
  endfunction

  // ---------------------------------------------------------------- APB master

  bit      apb_busy;
  realtime apb_end_time;
  longint  apb_drive_edge;
  int      apb_drive_count;
  int      apb_longest;

  function automatic bit compute_copy_asserted();
    return rst_n !== 1'b1 || pclk_edges - rst_rise_edge <= 2;
  endfunction

  function automatic bit compute_copy_released();
    return rst_n === 1'b1 && pclk_edges - rst_rise_edge >= 4;
  endfunction

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'(random_word());
    apb_paddr = 14'(random_word());
    apb_pwdata = random_word();
  endtask

  // Inputs change this long after the pclk edge, or at its falling edge when
  // pclk follows clk. Verilator applies a coroutine's nonblocking writes
  // before the design samples the same edge.
  task automatic apb_skew();
    if (pclk_period == PCLK_FAST_NS)
      @(negedge pclk);
    else
      #(APB_SKEW_NS);
  endtask

  // One transfer. in_reset: the compute reset was certainly seen during it,
  // served: it was certainly clear of the compute reset.
  task automatic apb_transfer(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err, output bit completed,
                              output bit in_reset, output bit served);
    int prst_falls;
    int rst_falls;
    int waits;
    bit asserted_seen;
    bit released_all;

    completed = 0;
    in_reset = 0;
    served = 0;
    err = 0;
    rdata = 0;
    if (apb_busy)
      fail("two APB transfers at once");
    apb_busy = 1;

    // Start at the next edge, or at once after the previous transfer
    if ($realtime != apb_end_time || presetn !== 1'b1 || random_below(4) == 0) begin
      @(posedge pclk);
      while (presetn !== 1'b1)
        @(posedge pclk);
      apb_skew();
    end

    // Setup phase
    prst_falls = prst_fall_count;
    rst_falls = rst_fall_count;
    apb_drive_edge = pclk_edges;
    apb_drive_count++;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : random_word();
    asserted_seen = 0;
    released_all = 1;
    waits = 0;
    @(posedge pclk);
    if (prst_fall_count != prst_falls) begin
      apb_busy = 0;
      return;
    end
    asserted_seen |= compute_copy_asserted();
    released_all &= compute_copy_released();
    apb_skew();
    if (prst_fall_count != prst_falls) begin
      apb_busy = 0;
      return;
    end
    apb_penable = 1'b1;

    // Access phase
    forever begin
      @(posedge pclk);
      if (prst_fall_count != prst_falls) begin
        apb_busy = 0;
        return;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready unknown during an access");
      asserted_seen |= compute_copy_asserted();
      released_all &= compute_copy_released();
      waits++;
      if (waits > 2000)
        fail($sformatf("APB access to %h never ends", addr));
    end

    // Completion
    released_all &= compute_copy_released();
    rdata = apb_prdata;
    err = apb_pslverr;
    if ($isunknown(apb_pslverr))
      fail($sformatf("apb_pslverr unknown at the end of an access to %h", addr));
    apb_skew();
    if (prst_fall_count == prst_falls)
      apb_idle();
    apb_end_time = $realtime;
    completed = 1;
    in_reset = asserted_seen;
    served = released_all && rst_fall_count == rst_falls;
    if (waits + 2 > apb_longest)
      apb_longest = waits + 2;
    if (in_reset && err !== 1'b1)
      fail($sformatf("access to %h ended without apb_pslverr during a compute reset", addr));
    if (served && waits == 0)
      fail($sformatf("access to %h ended without a wait state", addr));
    apb_busy = 0;
  endtask

  // One access with its expected outcome checked against the register model
  task automatic serve_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit err);
    bit        completed;
    bit        in_reset;
    bit        served;
    int        index;
    int        expected;
    reg_kind_t kind;
    int        rst_falls;
    int        headers;
    bit [1:0]  lower;

    rst_falls = rst_fall_count;
    headers = headers_offered;
    lower = flags_lower;
    kind = decode(addr, index);
    apb_transfer(write, addr, wdata, rdata, err, completed, in_reset, served);
    if (!completed) begin
      if (write)
        forget_write(kind, index);
      return;
    end

    // A compute reset fell during the access. A write that ended without an
    // error was carried out before it, so only the registers it keeps count.
    if (rst_fall_count != rst_falls) begin
      if (write && kind inside {REG_COUPLING, REG_THRESHOLD, REG_START_LOW, REG_START_HIGH, REG_COEF}) begin
        if (err)
          forget_write(kind, index);
        else
          apply_write(kind, index, wdata);
      end
      return;
    end
    if (in_reset)
      return;
    if (served) begin
      expected = expected_error(write, kind);
      if (expected != 2 && err != expected[0])
        fail($sformatf("access of %h (write %0b) ended with apb_pslverr %0b, expected %0d (engine %s)",
                       addr, write, err, expected, engine_state.name()));
    end
    if (err)
      return;
    if (write)
      apply_write(kind, index, wdata);
    else
      check_read(kind, index, addr, rdata, headers, lower);
  endtask

  // Every access goes through this one server. Verilator inlines a task at
  // each call, and the checks above would otherwise be copied hundreds of times.
  bit          request_pending;
  bit          request_write;
  bit          request_checked;
  logic [13:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] reply_rdata;
  bit          reply_err;
  bit          reply_completed;
  bit          reply_in_reset;
  bit          reply_served;
  int          requests_posted;
  int          requests_done;

  task automatic run_apb_server();
    forever begin
      wait (request_pending);
      if (request_checked) begin
        serve_access(request_write, request_addr, request_wdata, reply_rdata, reply_err);
      end else begin
        apb_transfer(request_write, request_addr, request_wdata, reply_rdata, reply_err,
                     reply_completed, reply_in_reset, reply_served);
      end
      request_pending = 0;
      requests_done++;
    end
  endtask

  task automatic apb_request(input bit write, input bit checked, input logic [13:0] addr,
                             input logic [31:0] wdata);
    int ticket;
    wait (!request_pending);
    request_write = write;
    request_checked = checked;
    request_addr = addr;
    request_wdata = wdata;
    request_pending = 1;
    requests_posted++;
    ticket = requests_posted;
    wait (requests_done == ticket);
  endtask

  task automatic apb_access(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    apb_request(write, 1'b1, addr, wdata);
    rdata = reply_rdata;
    err = reply_err;
  endtask

  task automatic apb_write(input logic [13:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    bit err;
    apb_access(1'b1, addr, data, rdata, err);
  endtask

  task automatic apb_read(input logic [13:0] addr, output logic [31:0] data);
    bit err;
    apb_access(1'b0, addr, random_word(), data, err);
  endtask

  task automatic apb_write_status(input logic [13:0] addr, input logic [31:0] data, output bit err);
    logic [31:0] rdata;
    apb_access(1'b1, addr, data, rdata, err);
  endtask

  task automatic apb_read_status(input logic [13:0] addr, output logic [31:0] data, output bit err);
    apb_access(1'b0, addr, random_word(), data, err);
  endtask

  task automatic serve_expect_value(input logic [13:0] addr, input logic [31:0] mask,
                              input logic [31:0] value, input string what);
    logic [31:0] data;
    bit err;
    apb_read_status(addr, data, err);
    if (err)
      fail($sformatf("read of %s refused", what));
    else if ((data & mask) != value)
      fail($sformatf("%s reads %h, expected %h under mask %h", what, data, value, mask));
  endtask

  // ---------------------------------------------------------------- resets

  task automatic power_up(input bit random_start, input bit staggered);
    armed = 0;
    scan_en = 1'b0;
    if (random_start) begin
      // Let the engine run from its random state on random inputs first
      rst_n = 1'b1;
      presetn = 1'b1;
      repeat (24) begin
        @(posedge clk);
        src_valid <= 1'(random_word());
        src_data <= random_double();
        res_ready <= 1'(random_word());
        apb_pwrite <= 1'(random_word());
        apb_paddr <= 14'(random_word());
        apb_pwdata <= random_word();
        scan_in <= SCAN_CHAINS'({random_double(), random_double()});
      end
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      @(posedge pclk);
      #(0.3 * pclk_period);
      if (staggered) begin
        note("random start: presetn then rst_n, each low for 30 ns");
        presetn = 1'b0;
        #(RESET_LOW_NS);
        presetn = 1'b1;
        pclk_wait(3);
        #(0.6 * pclk_period);
        rst_n = 1'b0;
        #(RESET_LOW_NS);
        rst_n = 1'b1;
      end else begin
        note("random start: both resets low together for 30 ns");
        rst_n = 1'b0;
        presetn = 1'b0;
        #(RESET_LOW_NS);
        rst_n = 1'b1;
        presetn = 1'b1;
      end
    end else begin
      rst_n = 1'b0;
      presetn = 1'b0;
      #(40.0);
      @(posedge pclk);
      #(0.4 * pclk_period);
      presetn = 1'b1;
      @(posedge clk);
      #(0.3 * clk_period);
      rst_n = 1'b1;
    end

    // Idle inputs and clean bookkeeping
    src_valid <= 1'b0;
    res_ready <= 1'b0;
    apb_idle();
    note_compute_reset();
    note_apb_reset();
    src_active = 1;
    sink_active = 1;
    source_restart(0);
    src_allow = 0;
    sink_restart(0);
    pclk_wait(5);
    armed = 1;
    note("resets released");
  endtask

  task automatic compute_reset_at(input real low_ns);
    rst_n = 1'b0;
    note_compute_reset();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic wait_apb_clear_of_reset();
    while (!compute_copy_released() || presetn !== 1'b1)
      @(posedge pclk);
    @(posedge pclk);
  endtask

  // Registers with a defined value after a compute reset
  task automatic serve_check_reset_values();
    serve_expect_value(ADDR_STATUS, 32'hFFFF_FFFB, 32'h0, "STATUS after reset");
    serve_expect_value(ADDR_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS after reset");
    serve_expect_value(ADDR_LIMIT, 32'hFFFF_FFFF, 32'(LIMIT_RESET), "LIMIT after reset");
    serve_expect_value(ADDR_WINDOWS, 32'hFFFF_FFFF, 32'h0, "WINDOWS after reset");
    serve_expect_value(ADDR_ITER_CYCLES, 32'hFFFF_FFFF, 32'h0, "ITER_CYCLES after reset");
    serve_expect_value(ADDR_STEP_CYCLES, 32'hFFFF_FFFF, 32'h0, "STEP_CYCLES after reset");
    serve_expect_value(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL");
  endtask

  // ---------------------------------------------------------------- engine control

  task automatic serve_configure(input int segment, input bit read_back);
    logic [63:0] word;
    logic [31:0] data;
    int          index;
    reg_kind_t   kind;
    int          skipped;
    real         pclk_before;

    pclk_before = pclk_period;
    pclk_period = pclk_config_period;

    // Coefficients survive stops and compute resets, so a value the engine
    // already holds is not written again. This keeps cases that share their
    // coefficients from paying for a full configuration each.
    skipped = 0;
    for (int i = 0; i < apb_count[segment]; i++) begin
      word = apb_words[apb_first[segment] + i];
      kind = decode(word[45:32], index);
      if (kind == REG_COEF && coef_known[index] && coef_shadow[index] == word[17:0])
        skipped++;
      else
        apb_write(word[45:32], word[31:0]);
    end
    note($sformatf("segment %0d: %0d configuration writes, %0d coefficients already in place",
                   segment, apb_count[segment] - skipped, skipped));
    if (!read_back) begin
      pclk_period = pclk_before;
      return;
    end
    note($sformatf("segment %0d: reading the configuration back", segment));
    for (int i = 0; i < apb_count[segment]; i++) begin
      word = apb_words[apb_first[segment] + i];
      kind = decode(word[45:32], index);
      if (kind != REG_COEF || i % 16 == 0)
        apb_read(word[45:32], data);
    end
    pclk_period = pclk_before;
  endtask

  // Rewrite the window-start memory and LIMIT of segment 0 after a compute reset
  task automatic serve_rewrite_start_words();
    logic [63:0] word;
    int          index;
    reg_kind_t   kind;
    real         pclk_before;
    pclk_before = pclk_period;
    pclk_period = pclk_config_period;
    for (int i = 0; i < apb_count[0]; i++) begin
      word = apb_words[apb_first[0] + i];
      kind = decode(word[45:32], index);
      if (kind == REG_START_LOW || kind == REG_START_HIGH || kind == REG_LIMIT)
        apb_write(word[45:32], word[31:0]);
    end
    pclk_period = pclk_before;
  endtask

  task automatic serve_start_engine();
    if (engine_state != ENGINE_STOPPED)
      fail("start requested while the engine is not known to be stopped");
    apb_write(ADDR_CTRL, 32'h1);
  endtask

  task automatic serve_wait_stopped(input real limit_ns);
    logic [31:0] status;
    bit          err;
    realtime     deadline;
    deadline = $realtime + limit_ns;
    forever begin
      apb_read_status(ADDR_STATUS, status, err);
      if (!err && status[0] == 1'b0)
        break;
      if ($realtime > deadline)
        fail($sformatf("engine still running %0.0f ns after its stop", limit_ns));
      clk_wait(20);
    end
    engine_state = ENGINE_STOPPED;
  endtask

  // Write the stop while the segment's last window runs, so that it takes
  // effect after that window's commit. Later source words are held back until
  // the stop is written, so a late stop can never let another window start.
  task automatic serve_stop_after_window(input int last_window, input int allow_words);
    logic [31:0] windows;
    logic [31:0] status;
    bit          err;
    int          target;
    realtime     deadline;

    target = last_window + 1 - res_base_window;
    wait_source(WINDOW_WORDS * (last_window + 1), 60000.0);
    deadline = $realtime + 60000.0;
    forever begin
      apb_read_status(ADDR_WINDOWS, windows, err);
      if (int'(windows) >= target)
        break;
      if (int'(windows) == target - 1 && clk_edges - src_last_edge > 64) begin
        apb_read_status(ADDR_STATUS, status, err);
        if (status[0] && !status[2])
          break;
      end
      if ($realtime > deadline)
        fail($sformatf("window %0d never started", last_window));
      clk_wait(100);
    end
    apb_write(ADDR_CTRL, 32'h2);
    apb_read_status(ADDR_STATUS, status, err);
    if (status[0] != status[1])
      fail($sformatf("STATUS %h just after a stop: running and stop pending disagree", status));
    if (allow_words > src_allow)
      src_allow = allow_words;
  endtask

  // Checks once stopped with every result taken
  task automatic serve_check_quiet(input int windows_since_reset);
    logic [31:0] data;
    real         pclk_before;
    clk_wait(40);
    pclk_before = pclk_period;
    pclk_period = pclk_config_period;
    serve_expect_value(ADDR_STATUS, 32'hFFFF_FFFB, 32'h0, "STATUS when stopped and drained");
    serve_expect_value(ADDR_WINDOWS, 32'hFFFF_FFFF, 32'(windows_since_reset), "WINDOWS");
    serve_expect_value(ADDR_FLAGS, 32'h2, {30'h0, flags_lower[1], 1'b0}, "FLAGS not converged bit");
    apb_read(ADDR_FLAGS, data);
    apb_read(ADDR_LIMIT, data);
    apb_read(ADDR_ITER_CYCLES, data);
    apb_read(ADDR_STEP_CYCLES, data);
    pclk_period = pclk_before;
    if (res_valid === 1'b1)
      fail("a result word is offered after the last expected one");
  endtask

  task automatic serve_check_start_final();
    logic [31:0] low;
    logic [31:0] high;
    real         pclk_before;
    pclk_before = pclk_period;
    pclk_period = pclk_config_period;
    for (int m = 0; m < START_COUNT; m++) begin
      apb_read(ADDR_START + 14'(8 * m), low);
      apb_read(ADDR_START + 14'(8 * m + 4), high);
      if ({high, low} !== start_final[m])
        fail($sformatf("window-start word %0d is %h, expected %h", m, {high, low}, start_final[m]));
      start_shadow[m] = {high, low};
      start_known[m] = 1;
    end
    pclk_period = pclk_before;
    note("window-start memory matches after the last segment");
  endtask

  // Run the segments of the loaded case from run_first_segment on, from a
  // stopped engine. A later first segment needs reset_between and an engine
  // that holds the configuration of the segments before it.
  int run_first_segment;

  task automatic serve_run_case(input bit reset_between, input bit read_back);
    int  first_window;
    int  last;
    int  allow;
    real pclk_before;
    first_window = 0;
    for (int s = 0; s < run_first_segment; s++)
      first_window += segment_windows[s];
    sink_restart(RESULT_WORDS * first_window);
    source_restart(WINDOW_WORDS * first_window);
    src_allow = 0;
    for (int s = run_first_segment; s < segment_windows.size(); s++) begin
      if (s > 0 && reset_between) begin
        note($sformatf("compute reset before segment %0d", s));
        @(posedge clk);
        #(0.5 * clk_period);
        compute_reset_at(RESET_LOW_NS);
        sink_restart(RESULT_WORDS * first_window);
        source_restart(WINDOW_WORDS * first_window);
        pclk_before = pclk_period;
        pclk_period = pclk_config_period;
        wait_apb_clear_of_reset();
        serve_check_reset_values();
        pclk_period = pclk_before;
      end
      serve_configure(s, read_back);
      if (WINDOW_WORDS * (first_window + segment_windows[s]) > src_allow)
        src_allow = WINDOW_WORDS * (first_window + segment_windows[s]);
      note($sformatf("segment %0d: start, windows %0d to %0d", s, first_window,
                     first_window + segment_windows[s] - 1));
      // Mark where the first computation starts, after the configuration,
      // so that the power window leaves the APB configuration out
      if (!compute_marked)
        $display("FIGURE compute_start_ns %0d", longint'($realtime));
      serve_start_engine();
      last = first_window + segment_windows[s] - 1;
      allow = 0;
      if (s + 1 < segment_windows.size() && !reset_between)
        allow = WINDOW_WORDS * (last + 1 + segment_windows[s + 1]);
      serve_stop_after_window(last, allow);
      serve_wait_stopped(60000.0);
      first_window = last + 1;
      wait_results(RESULT_WORDS * first_window, 60000.0);
      note($sformatf("segment %0d: stopped, %0d result words checked", s, res_next));
      if (!compute_marked) begin
        compute_marked = 1;
        $display("FIGURE compute_end_ns %0d", longint'($realtime));
      end
      serve_check_quiet(first_window - res_base_window);
    end
    serve_check_start_final();
  endtask

  // ---------------------------------------------------------------- operation server

  // The sequences above run in one process and the tests post requests to it,
  // for the same reason as the APB server: inlined at every call they made the
  // bench take minutes to compile.
  typedef enum int {
    OP_LOAD_CASE, OP_CONFIGURE, OP_REWRITE_START, OP_START, OP_STOP_AFTER, OP_WAIT_STOPPED,
    OP_CHECK_QUIET, OP_CHECK_START_FINAL, OP_CHECK_RESET, OP_RUN_CASE, OP_EXPECT
  } operation_t;

  bit          operation_pending;
  operation_t  operation_code;
  int          operation_first;
  int          operation_second;
  real         operation_time;
  logic [31:0] operation_mask;
  logic [31:0] operation_value;
  string       operation_text;
  int          operations_posted;
  int          operations_done;

  task automatic run_operation_server();
    forever begin
      wait (operation_pending);
      case (operation_code)
        OP_LOAD_CASE:         serve_load_case(operation_text);
        OP_CONFIGURE:         serve_configure(operation_first, operation_second != 0);
        OP_REWRITE_START:     serve_rewrite_start_words();
        OP_START:             serve_start_engine();
        OP_STOP_AFTER:        serve_stop_after_window(operation_first, operation_second);
        OP_WAIT_STOPPED:      serve_wait_stopped(operation_time);
        OP_CHECK_QUIET:       serve_check_quiet(operation_first);
        OP_CHECK_START_FINAL: serve_check_start_final();
        OP_CHECK_RESET:       serve_check_reset_values();
        OP_RUN_CASE:          serve_run_case(operation_first != 0, operation_second != 0);
        OP_EXPECT:            serve_expect_value(14'(operation_first), operation_mask, operation_value,
                                                 operation_text);
        default:              fail("unknown operation");
      endcase
      operation_pending = 0;
      operations_done++;
    end
  endtask

  task automatic operation(input operation_t code, input int first, input int second,
                           input string text);
    int ticket;
    wait (!operation_pending);
    operation_code = code;
    operation_first = first;
    operation_second = second;
    operation_text = text;
    operation_pending = 1;
    operations_posted++;
    ticket = operations_posted;
    wait (operations_done == ticket);
  endtask

  task automatic load_case(input string name);
    operation(OP_LOAD_CASE, 0, 0, name);
  endtask

  task automatic configure(input int segment, input bit read_back);
    operation(OP_CONFIGURE, segment, int'(read_back), "");
  endtask

  task automatic rewrite_start_words();
    operation(OP_REWRITE_START, 0, 0, "");
  endtask

  task automatic start_engine();
    operation(OP_START, 0, 0, "");
  endtask

  task automatic stop_after_window(input int last_window, input int allow_words);
    operation(OP_STOP_AFTER, last_window, allow_words, "");
  endtask

  task automatic wait_stopped(input real limit_ns);
    operation_time = limit_ns;
    operation(OP_WAIT_STOPPED, 0, 0, "");
  endtask

  task automatic check_quiet(input int windows_since_reset);
    operation(OP_CHECK_QUIET, windows_since_reset, 0, "");
  endtask

  task automatic check_start_final();
    operation(OP_CHECK_START_FINAL, 0, 0, "");
  endtask

  task automatic check_reset_values();
    operation(OP_CHECK_RESET, 0, 0, "");
  endtask

  task automatic run_case(input bit reset_between, input bit read_back);
    operation(OP_RUN_CASE, int'(reset_between), int'(read_back), "");
  endtask

  task automatic expect_value(input logic [13:0] addr, input logic [31:0] mask,
                              input logic [31:0] value, input string what);
    wait (!operation_pending);
    operation_mask = mask;
    operation_value = value;
    operation(OP_EXPECT, int'(addr), 0, what);
  endtask

  // ---------------------------------------------------------------- tests

  // A test that follows another in the same run starts from an rst_n pulse,
  // which keeps the coefficients the earlier test wrote. Each test's time
  // limit is about twice its own length, so that a hang ends soon.
  task automatic begin_test(input real limit_ns);
    watchdog_ns = $realtime + limit_ns * (pclk_config_period > PCLK_FAST_NS ? 10.0 : 1.0);
    if (!armed) begin
      power_up(0, 0);
      return;
    end
    stream_defaults();
    reset_between_cases();
  endtask

  // Clear the window count between cases without losing the coefficients
  task automatic reset_between_cases();
    real pclk_before;
    note("compute reset before the next case");
    src_allow = 0;
    @(posedge clk);
    #(0.4 * clk_period);
    compute_reset_at(RESET_LOW_NS);
    sink_restart(0);
    source_restart(0);
    pclk_before = pclk_period;
    pclk_period = pclk_config_period;
    wait_apb_clear_of_reset();
    check_reset_values();
    pclk_period = pclk_before;
  endtask

  task automatic test_workload();
    logic [31:0] iter_cycles;
    logic [31:0] step_cycles;
    longint      spacing;
    longint      port_iteration;
    int          iterations;
    int          measured;

    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("workload");
    stream_random(30, 8, 75, 2, 24);
    src_long_gap_percent = 1;
    src_long_gap_max = 60;
    run_case(0, 0);

    // Cycle registers
    apb_read(ADDR_ITER_CYCLES, iter_cycles);
    apb_read(ADDR_STEP_CYCLES, step_cycles);
    note($sformatf("ITER_CYCLES %0d, STEP_CYCLES %0d", iter_cycles, step_cycles));
    if (step_cycles == 0 || iter_cycles == 0)
      fail("cycle registers read 0 after the workload");
    if (iter_cycles < 32 * step_cycles || iter_cycles > 32 * step_cycles + 64)
      fail($sformatf("ITER_CYCLES %0d does not fit 32 steps of %0d cycles plus at most 64",
                     iter_cycles, step_cycles));

    // Header spacing at the result port
    port_iteration = 0;
    measured = 0;
    for (int w = 1; w < case_windows; w++) begin
      iterations = int'(header_words[w][47:32]);
      if (!header_idle_before[w] || !header_idle_before[w - 1]
          || source_done_edge[w] + 64 > header_offer_edge[w - 1]) begin
        note($sformatf("window %0d not timed: header followed other words or its source came late", w));
        continue;
      end
      spacing = header_offer_edge[w] - header_offer_edge[w - 1];
      note($sformatf("window %0d: %0d iterations, %0d cycles after the previous header",
                     w, iterations, spacing));
      if (spacing + 4 < longint'(iterations) * 32 * step_cycles)
        fail($sformatf("window %0d took %0d cycles for %0d iterations of 32 steps of %0d",
                       w, spacing, iterations, step_cycles));
      if (spacing > longint'(iterations) * iter_cycles + 4)
        fail($sformatf("window %0d took %0d cycles for %0d iterations of at most %0d",
                       w, spacing, iterations, iter_cycles));
      if (iterations == 1) begin
        measured++;
        if (spacing > port_iteration)
          port_iteration = spacing;
      end
    end
    if (measured == 0)
      fail("no single-iteration window could be timed at the result port");
    if (port_iteration > longint'(iter_cycles))
      iter_cycles = 32'(port_iteration);
    if (!finished) begin
      $display("FIGURE step_cycles %0d", step_cycles);
      $display("FIGURE iteration_cycles %0d", iter_cycles);
    end
    if (step_cycles > STEP_LIMIT)
      fail($sformatf("step takes %0d cycles, more than %0d", step_cycles, STEP_LIMIT));
    if (iter_cycles > ITERATION_LIMIT)
      fail($sformatf("iteration takes %0d cycles, more than %0d", iter_cycles, ITERATION_LIMIT));
  endtask

  // Compute reset in mid-traffic, early and late in the clk cycle, then the
  // coef_keep case, which relies on the coefficients surviving rst_n
  task automatic test_reset_compute();
    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("short");
    configure(0, 0);
    stream_random(30, 6, 70, 2, 16);
    src_allow = source_words.size();

    for (int round = 0; round < 2; round++) begin
      start_engine();
      src_pause = 0;

      // Round 0 holds a result word on offer, round 1 a source word
      if (round == 0) begin
        wait_results(60, 60000.0);
        res_hold = 1;
        clk_wait(12);
      end else begin
        wait_source(WINDOW_WORDS + 60, 60000.0);
        src_gap_percent = 0;
        clk_wait(4);
        if (src_next >= src_allow)
          fail("source stream finished before the reset");
      end
      @(posedge clk);
      if (round == 0)
        #(0.05);
      else
        #(clk_period - 0.05);
      note($sformatf("rst_n falls %s in the clk cycle with res_valid %0b, src_valid %0b, src_ready %0b",
                     phase_word(round), res_valid, src_valid, src_ready));
      rst_n = 1'b0;
      note_compute_reset();
      sink_restart(0);
      source_restart(0);
      #(RESET_LOW_NS);
      rst_n = 1'b1;

      // Access in the first pclk cycle after rst_n rises
      apb_request(1'b0, 1'b0, ADDR_LIMIT, 0);
      if (!reply_completed || !reply_in_reset || !reply_err)
        fail("read in the first pclk cycle after rst_n was not refused");
      res_hold = 0;
      stream_random(30, 6, 70, 2, 16);

      // Hold the rest of the source back until the next start, so that
      // the next round still finds it streaming
      src_pause = 1;
      wait_apb_clear_of_reset();
      pclk_wait(1);
      check_reset_values();
      note("compute reset left the registers at their reset values; rewriting START and LIMIT");
      rewrite_start_words();
    end

    // Complete the case after the second reset, with APB resets on the way
    start_engine();
    src_pause = 0;
    presetn_rounds();
    stop_after_window(case_windows - 1, 0);
    wait_stopped(60000.0);
    wait_results(result_words.size(), 60000.0);
    check_quiet(case_windows);
    check_start_final();

    // Segment 0 of coef_keep is the short case just run, so only its rst_n
    // pulse and segment 1 follow
    pclk_period = PCLK_SLOW_NS;
    load_case("coef_keep");
    stream_random(20, 6, 80, 2, 16);
    run_first_segment = 1;
    run_case(1, 0);
    run_first_segment = 0;
  endtask

  // Pulse presetn in mid-traffic, early and late in the pclk cycle, each time
  // during a read. The streams must go on and the next access is served.
  task automatic presetn_rounds();
    logic [31:0] data;
    longint      src_before;
    longint      res_before;
    real         pclk_before;
    pclk_before = pclk_period;
    pclk_period = PCLK_SLOW_NS;
    for (int round = 0; round < 2; round++) begin
      wait_results(40 + 150 * round, 60000.0);

      // Abandon a read in progress
      fork
        apb_read(ADDR_STATUS, data);
      join_none
      pclk_wait(2);
      if (round == 0)
        #(0.5);
      else
        #(pclk_period - 0.5);
      src_before = src_taken_total;
      res_before = res_taken_total;
      note($sformatf("presetn falls %s in the pclk cycle during a read", phase_word(round)));
      presetn = 1'b0;
      note_apb_reset();
      #(RESET_LOW_NS);
      presetn = 1'b1;
      if (src_taken_total == src_before && res_taken_total == res_before)
        fail("no stream transfer while presetn was low");
      wait (!apb_busy);

      // Access in the first pclk cycle after presetn rises
      apb_read(ADDR_WINDOWS, data);
      expect_value(ADDR_STATUS, 32'h1, 32'h1, "STATUS.running after presetn");
    end
    pclk_period = pclk_before;
  endtask

  task automatic test_reset_apb();
    pclk_period = PCLK_SLOW_NS;
    begin_test(50.0e3);
    load_case("short");
    configure(0, 0);
    stream_random(30, 6, 70, 2, 16);
    src_allow = source_words.size();
    start_engine();
    presetn_rounds();
    stop_after_window(case_windows - 1, 0);
    wait_stopped(60000.0);
    wait_results(result_words.size(), 60000.0);
    check_quiet(case_windows);
    check_start_final();
  endtask

  // Both resets at 30 ns from a random start, swept across an APB write
  task automatic sweep_write(input reset_mode_t mode, input int target, input int offset,
                             input real phase);
    logic [13:0] addr;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] status;
    bit          err;
    bit          compute;
    int          drives;
    compute = mode != RESET_APB;

    // Known old value
    case (target)
      0: begin
        addr = ADDR_LIMIT;
        old_value = 32'(1 + random_below(200));
        new_value = old_value + 32'd33;
      end
      1: begin
        addr = ADDR_THRESHOLD + 14'(4 * random_below(PORTS));
        old_value = {5'h0, 27'(random_word())};
        new_value = {5'h0, ~old_value[26:0]};
      end
      default: begin
        addr = ADDR_CTRL;
        old_value = 0;
        new_value = 32'h1;
      end
    endcase
    if (target != 2)
      apb_write(addr, old_value);

    // Write with the reset falling at the chosen pclk cycle
    drives = apb_drive_count;
    fork
      apb_write(addr, new_value);
    join_none
    wait (apb_drive_count != drives);
    while (pclk_edges < apb_drive_edge + longint'(offset))
      @(posedge pclk);
    #(phase * pclk_period);
    if (mode != RESET_APB) begin
      rst_n = 1'b0;
      note_compute_reset();
    end
    if (mode != RESET_COMPUTE) begin
      presetn = 1'b0;
      note_apb_reset();
    end
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    wait (!apb_busy);
    wait_apb_clear_of_reset();

    // The dropped write never acts later
    if (target == 2) begin
      apb_read(ADDR_STATUS, status);
      if (compute && status[0])
        fail($sformatf("engine runs after a compute reset hit CTRL.start at offset %0d", offset));
      if (status[0]) begin
        engine_state = ENGINE_RUNNING;
        apb_write(ADDR_CTRL, 32'h2);
        wait_stopped(20000.0);
      end
      engine_state = ENGINE_STOPPED;
      pclk_wait(8);
      expect_value(ADDR_STATUS, 32'h3, 32'h0, "STATUS some time after the reset");
      return;
    end
    if (target == 0) limit_known = 0;
    else threshold_known[(int'(addr) - 'h500) / 4] = 0;
    apb_read(addr, first);
    if (target == 0 && compute && first != 32'(LIMIT_RESET))
      fail($sformatf("LIMIT reads %0d after a compute reset at offset %0d", first, offset));
    if (first != old_value && first != new_value && !(target == 0 && compute))
      fail($sformatf("%h reads %h, neither the old %h nor the new %h", addr, first, old_value, new_value));
    pclk_wait(8);
    apb_read(addr, second);
  endtask

  // A master on a reset of its own keeps its access phase through a pulse of
  // both resets. The slave must not answer before its presetn synchronizer has
  // released it, and must then refuse the access while the compute domain is
  // still in reset.
  task automatic held_access_across_resets(input bit write);
    logic [31:0] data;
    int          waits;
    wait (!apb_busy);
    apb_busy = 1;
    master_keeps_access = 1;

    // Setup and access phases
    @(posedge pclk);
    apb_skew();
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = ADDR_LIMIT;
    apb_pwdata = 32'd77;
    @(posedge pclk);
    apb_skew();
    apb_penable = 1'b1;
    @(posedge pclk);

    // Both resets while the access phase waits
    #(0.3 * pclk_period);
    if (write)
      note("both resets fall during a write held by a master on its own reset");
    else
      note("both resets fall during a read held by a master on its own reset");
    rst_n = 1'b0;
    presetn = 1'b0;
    note_compute_reset();
    note_apb_reset();
    #(RESET_LOW_NS);
    rst_n = 1'b1;
    presetn = 1'b1;

    // Refused once the slave is out of reset
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1)
        break;
      waits++;
      if (waits > 12)
        fail("held access not answered after both resets");
    end
    if (apb_pslverr !== 1'b1)
      fail("held access served while the compute domain was in reset");
    note($sformatf("held access refused at pclk edge %0d after the resets rose", waits + 1));
    apb_skew();
    apb_idle();
    master_keeps_access = 0;
    apb_end_time = $realtime;
    apb_busy = 0;

    // The refused write left LIMIT at its reset value
    wait_apb_clear_of_reset();
    apb_read(ADDR_LIMIT, data);
  endtask

  task automatic test_reset_sweep();
    int span;
    pclk_period = PCLK_SLOW_NS;
    watchdog_ns = $realtime + 30.0e3;
    power_up(1, seed % 2 == 0);
    check_reset_values();

    // Length of a plain write, which bounds the sweep
    apb_longest = 0;
    apb_write(ADDR_LIMIT, 32'd5);
    span = apb_longest + 1;
    note($sformatf("a write takes %0d pclk cycles; sweeping the resets over %0d", apb_longest, span));

    // Sweep rst_n on odd seeds and presetn on even ones, and both together on each
    for (int mode = 0; mode < 3; mode++) begin
      if (seed % 2 == 1 && reset_mode_t'(mode) == RESET_APB)
        continue;
      if (seed % 2 == 0 && reset_mode_t'(mode) == RESET_COMPUTE)
        continue;
      for (int target = 0; target < 3; target++) begin
        if (seed % 2 == 1 && target == 1)
          continue;
        if (seed % 2 == 0 && reset_mode_t'(mode) == RESET_BOTH && target != 1)
          continue;
        for (int offset = 0; offset < span; offset++)
          sweep_write(reset_mode_t'(mode), target, offset, (offset % 2 == 0) ? 0.25 : 0.75);
      end
    end
    note("sweep done");
    held_access_across_resets(seed % 2 == 1);
    check_reset_values();
  endtask

  // Result back-pressure across commits and source starvation. The case runs
  // as one segment, which gives the same results as its two. Source words are
  // counted from the start of the case, because an earlier test may have sent
  // some.
  task automatic test_backpressure();
    logic [31:0] windows;
    logic [31:0] status;
    longint      taken;
    int          last_windows;
    int          same;
    int          poll;
    realtime     deadline;
    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("restart_held");
    configure(0, 0);
    src_allow = source_words.size();
    res_hold = 1;
    start_engine();

    // Hold results until the engine stalls. A window count that stays put for
    // longer than the longest window of the case means a stall.
    poll = ITERATION_BOUND * case_max_iterations() + 100;
    note($sformatf("holding res_ready low, polling WINDOWS every %0d cycles", poll));
    last_windows = -1;
    same = 0;
    deadline = $realtime + 60000.0;
    while (same < 2) begin
      clk_wait(poll);
      taken = src_next;
      apb_read(ADDR_WINDOWS, windows);
      if (taken > WINDOW_WORDS * (longint'(windows) + 2))
        fail($sformatf("%0d source words taken with %0d windows committed", taken, windows));
      if (int'(windows) == last_windows)
        same++;
      else
        same = 0;
      last_windows = int'(windows);
      if ($realtime > deadline)
        fail("engine never waited for the result stream");
    end
    expect_value(ADDR_STATUS, 32'hB, 32'h9, "STATUS while stalled on results");
    note($sformatf("stalled at %0d windows with %0d source words taken", last_windows, src_next));
    if (last_windows >= case_windows)
      fail("the case ended before the result stream was held long enough");
    if (res_valid !== 1'b1)
      fail("no result offered while the engine waits for the result stream");

    // Release results, then starve the source
    res_hold = 0;
    stream_random(0, 1, 100, 0, 1);
    src_pause = 1;
    note("result stream released, source paused");
    deadline = $realtime + 60000.0;
    forever begin
      clk_wait(500);
      apb_read(ADDR_WINDOWS, windows);
      if (int'(windows) >= src_next / WINDOW_WORDS)
        break;
      if ($realtime > deadline)
        fail("engine never used the buffered windows");
    end
    clk_wait(1000);
    if (res_next != RESULT_WORDS * int'(windows))
      fail($sformatf("%0d result words after %0d windows", res_next, windows));
    if (src_next < src_allow) begin
      expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS while starved of source words");
      note("engine waits for source words; resuming with random gaps and stalls");
    end

    // Finish with random traffic
    src_pause = 0;
    stream_random(20, 10, 70, 1, 40);
    stop_after_window(case_windows - 1, 0);
    wait_stopped(60000.0);
    wait_results(result_words.size(), 60000.0);
    check_quiet(case_windows);
    check_start_final();
  endtask

  task automatic test_restart();
    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("restart");
    stream_random(20, 6, 80, 2, 16);
    run_case(0, 0);

    // Restart with held values from a cleared window count
    reset_between_cases();
    load_case("restart_held");
    run_case(0, 0);
  endtask

  // Configuration refused while running, and changed between runs
  task automatic test_reconfig();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    logic [13:0] addr;
    bit          err;
    int          index;
    logic [13:0] invalid [14];
    pclk_period = pclk_config_period;
    begin_test(50.0e3);
    load_case("reconfig");
    stream_random(20, 6, 80, 2, 16);
    invalid = '{14'h001C, 14'h03FC, 14'h0460, 14'h04FC, 14'h0560, 14'h0980, 14'h1000,
                14'h2140, 14'h21FC, 14'h3800, 14'h3FFC, 14'h0002, 14'h0401, 14'h2003};

    // Address decoding while stopped
    note("invalid addresses and read-only registers while stopped");
    foreach (invalid[i]) begin
      apb_write(invalid[i], random_word());
      apb_read(invalid[i], data);
    end
    apb_write(ADDR_STATUS, 32'hF);
    apb_write(ADDR_WINDOWS, 32'h5);
    apb_write(ADDR_ITER_CYCLES, 32'h5);
    apb_write(ADDR_STEP_CYCLES, 32'h5);

    // Segment 0 with refused accesses while it runs
    configure(0, 1);
    src_allow = WINDOW_WORDS * segment_windows[0];
    start_engine();
    note("configuration accesses while running");
    apb_write(ADDR_LIMIT, 32'd1);
    for (int i = 0; i < 6; i++) begin
      index = random_below(PORTS);
      apb_write(ADDR_COUPLING + 14'(4 * index), {26'h0, 1'b1, 5'(random_below(PORTS))});
      apb_write(ADDR_THRESHOLD + 14'(4 * index), 32'h0);
      apb_read(ADDR_COUPLING + 14'(4 * index), data);
      apb_read(ADDR_THRESHOLD + 14'(4 * index), data);
      index = random_below(START_COUNT);
      apb_write(ADDR_START + 14'(8 * index), random_word());
      apb_write(ADDR_START + 14'(8 * index + 4), random_word());
      apb_read(ADDR_START + 14'(8 * index), data);
      apb_read(ADDR_START + 14'(8 * index + 4), data);
      addr = ADDR_COEF + 14'('h200 * random_below(TILES) + 4 * random_below(COEFS));
      apb_write(addr, random_word());
      apb_read(addr, data);
    end
    apb_read(ADDR_LIMIT, data);
    apb_read(ADDR_CTRL, data);
    apb_write(ADDR_STATUS, 32'hF);
    apb_write(ADDR_WINDOWS, 32'h5);
    foreach (invalid[i])
      apb_write(invalid[i], random_word());
    if (engine_state != ENGINE_RUNNING)
      fail("engine left the running state during the refused accesses");

    // Stop after segment 0 and check nothing was changed
    stop_after_window(segment_windows[0] - 1, 0);
    wait_stopped(60000.0);
    wait_results(RESULT_WORDS * segment_windows[0], 60000.0);
    check_quiet(segment_windows[0]);
    for (int p = 0; p < PORTS; p++) begin
      apb_read(ADDR_COUPLING + 14'(4 * p), data);
      apb_read(ADDR_THRESHOLD + 14'(4 * p), data);
    end

    // The low half of a START word waits for its high half
    index = 5;
    apb_read(ADDR_START + 14'(8 * index), low);
    apb_read(ADDR_START + 14'(8 * index + 4), high);
    start_shadow[index] = {high, low};
    start_known[index] = 1;
    apb_write(ADDR_START + 14'(8 * index), ~low);
    apb_read(ADDR_START + 14'(8 * index), data);
    if (data != low)
      fail("START low half changed before its high half was written");
    apb_write(ADDR_START + 14'(8 * index + 4), ~high);
    apb_read(ADDR_START + 14'(8 * index), data);
    apb_read(ADDR_START + 14'(8 * index + 4), data);
    apb_write(ADDR_START + 14'(8 * index), low);
    apb_write(ADDR_START + 14'(8 * index + 4), high);

    // Segment 1 with its new configuration
    configure(1, 1);
    src_allow = source_words.size();
    start_engine();
    stop_after_window(case_windows - 1, 0);
    wait_stopped(60000.0);
    wait_results(result_words.size(), 60000.0);
    check_quiet(case_windows);
    check_start_final();
  endtask

  task automatic test_saturate();
    logic [31:0] data;
    int          limit;
    int          saturated;
    int          at_limit;
    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("saturate");
    stream_random(20, 6, 80, 2, 16);
    run_case(0, 0);

    // Sticky flags
    limit = case_limit(segment_windows.size() - 1);
    saturated = 0;
    at_limit = 0;
    foreach (header_words[w]) begin
      if (header_words[w][49])
        saturated++;
      if (int'(header_words[w][47:32]) == limit && !header_words[w][48])
        at_limit++;
    end
    note($sformatf("%0d of %0d headers saturated, %0d converged at the limit of %0d",
                   saturated, case_windows, at_limit, limit));
    expect_value(ADDR_FLAGS, 32'h1, 32'h1, "FLAGS saturation bit after the saturating case");
    apb_write(ADDR_FLAGS, 32'h0);
    apb_read(ADDR_FLAGS, data);
    apb_write(ADDR_FLAGS, 32'h1);
    expect_value(ADDR_FLAGS, 32'hFFFF_FFFF, {30'h0, flags_lower[1], 1'b0}, "FLAGS after clearing bit 0");
    apb_write(ADDR_FLAGS, 32'h2);
    expect_value(ADDR_FLAGS, 32'hFFFF_FFFF, 32'h0, "FLAGS after clearing bit 1");
  endtask

  // Rounding margins in every row and a change one over each threshold
  task automatic test_margins();
    pclk_period = PCLK_SLOW_NS;
    begin_test(70.0e3);
    load_case("margins");
    stream_random(20, 6, 80, 2, 16);
    run_case(0, 0);
  endtask

  // Stops while waiting for source words and the CTRL corner cases
  task automatic test_stop();
    logic [31:0] data;
    pclk_period = pclk_config_period;
    begin_test(50.0e3);
    load_case("short");
    stream_random(20, 6, 80, 2, 16);
    configure(0, 0);
    src_allow = 0;

    // Stop after a start with no source words
    note("start without source words, then stop");
    start_engine();
    clk_wait(200);
    expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS running and waiting");
    expect_value(ADDR_ITER_CYCLES, 32'hFFFF_FFFF, 32'h0, "ITER_CYCLES before any iteration");
    apb_write(ADDR_CTRL, 32'h2);
    engine_state = ENGINE_STOPPED;
    expect_value(ADDR_STATUS, 32'h3, 32'h0, "STATUS at once after a stop while waiting");

    // Stop while stopped has no effect
    apb_write(ADDR_CTRL, 32'h2);
    expect_value(ADDR_STATUS, 32'h3, 32'h0, "STATUS after a stop while stopped");

    // Stop while part of a window is in
    note("start with part of window 0, then stop");
    src_allow = 100;
    wait_source(100, 60000.0);
    start_engine();
    clk_wait(200);
    expect_value(ADDR_STATUS, 32'hF, 32'h5, "STATUS running and waiting on a partial window");
    apb_write(ADDR_CTRL, 32'h2);
    engine_state = ENGINE_STOPPED;
    expect_value(ADDR_STATUS, 32'h3, 32'h0, "STATUS at once after a stop on a partial window");
    expect_value(ADDR_WINDOWS, 32'hFFFF_FFFF, 32'h0, "WINDOWS after stops without a window");

    // Start and stop together run exactly one window
    note("start and stop together with both windows buffered");
    src_allow = source_words.size();
    wait_source(source_words.size(), 60000.0);
    apb_write(ADDR_CTRL, 32'h3);
    wait_stopped(60000.0);
    wait_results(RESULT_WORDS, 60000.0);
    check_quiet(1);

    // Start while running has no effect, so ITER_CYCLES keeps its figure
    note("second start while running, then stop after window 1");
    start_engine();
    data = 0;
    while (data == 0) begin
      clk_wait(200);
      apb_read(ADDR_ITER_CYCLES, data);
    end
    apb_write(ADDR_CTRL, 32'h1);
    apb_read(ADDR_ITER_CYCLES, data);
    if (engine_state != ENGINE_RUNNING)
      fail("engine state lost after a start while running");
    stop_after_window(case_windows - 1, 0);
    wait_stopped(60000.0);
    wait_results(result_words.size(), 60000.0);
    check_quiet(case_windows);
    check_start_final();
    apb_read(ADDR_FLAGS, data);
  endtask

  // rst_n keeps the coefficients, coupling and thresholds
  task automatic test_coef_keep();
    pclk_period = PCLK_SLOW_NS;
    begin_test(60.0e3);
    load_case("coef_keep");
    stream_random(20, 6, 80, 2, 16);
    run_case(1, 0);
  endtask

  // ---------------------------------------------------------------- main

  initial begin : main
    finished = 0;
    armed = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.9009;
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("config_pclk_ns=%f", pclk_config_period))
      pclk_config_period = PCLK_FAST_NS;
    compute_marked = 0;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed) * 32'h2545_F491};
    if (rng_state == 0)
      rng_state = 64'h1;
    pclk_period = PCLK_SLOW_NS;
    watchdog_ns = 100.0e3;

    // Counters and bookkeeping
    clk_edges = 0;
    pclk_edges = 0;
    rst_rise_edge = -100;
    prst_rise_edge = -100;
    rst_fall_count = 0;
    prst_fall_count = 0;
    prst_low_edges = 0;
    apb_busy = 0;
    master_keeps_access = 0;
    apb_end_time = -1.0;
    apb_drive_edge = 0;
    apb_drive_count = 0;
    apb_longest = 0;
    src_active = 0;
    sink_active = 0;
    src_taken_total = 0;
    src_last_edge = 0;
    res_taken_total = 0;
    res_prev_valid = 0;
    src_next = 0;
    src_allow = 0;
    res_next = 0;
    res_base_window = 0;
    stream_defaults();
    engine_state = ENGINE_STOPPED;
    for (int p = 0; p < PORTS; p++) begin
      coupling_known[p] = 0;
      threshold_known[p] = 0;
    end
    for (int i = 0; i < TILES * COEFS; i++)
      coef_known[i] = 0;
    forget_start();
    staged_known = 0;
    note_compute_reset();

    // Clocks and the idle state of the inputs, except in a random start
    clk = 1'b0;
    pclk = 1'b0;
    if (test_name != "reset_sweep") begin
      src_valid = 1'b0;
      src_data = 64'h0;
      res_ready = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
      apb_paddr = 14'h0;
      apb_pwdata = 32'h0;
      scan_in = '0;
    end
    scan_en = 1'b0;
    note($sformatf("clk %0.4f ns, seed %0d, cases in %s", clk_period, seed, cases_dir));
    request_pending = 0;
    requests_posted = 0;
    requests_done = 0;
    operation_pending = 0;
    operations_posted = 0;
    operations_done = 0;
    run_first_segment = 0;
    fork
      run_clk();
      run_pclk();
      run_watchdog();
      run_apb_server();
      run_operation_server();
    join_none

    // Run the tests named in +test, separated by commas
    tests = test_name;
    while (tests.len() > 0 && !finished) begin
      int comma;
      string name;
      comma = tests.len();
      for (int i = 0; i < tests.len(); i++)
        if (tests[i] == ",") begin
          comma = i;
          break;
        end
      name = tests.substr(0, comma - 1);
      tests = comma < tests.len() ? tests.substr(comma + 1, tests.len() - 1) : "";
      note($sformatf("test %s", name));
      case (name)
        "workload":      test_workload();
        "reset_compute": test_reset_compute();
        "reset_apb":     test_reset_apb();
        "reset_sweep":   test_reset_sweep();
        "backpressure":  test_backpressure();
        "restart":       test_restart();
        "reconfig":      test_reconfig();
        "saturate":      test_saturate();
        "margins":       test_margins();
        "stop":          test_stop();
        "coef_keep":     test_coef_keep();
        default:         fail($sformatf("unknown test %s", name));
      endcase
    end

    if (!finished) begin
      finished = 1;
      note($sformatf("%0d source words and %0d result words transferred", src_taken_total, res_taken_total));
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
