// APB slave and register block bench

module apb_tb;

  timeunit 1ps;
  timeprecision 10fs;

  // Clock phases and reset times are random, so most delays are variables
  /* verilator lint_off ZERODLY */

  localparam realtime PCLK_HALF = 5000.0;
  localparam realtime CLK_HALF = 450.45;
  localparam int RESET_MIN = 30000;
  localparam int ACCESS_TIMEOUT = 200;

  localparam int EFFECT_CFG = 0;
  localparam int EFFECT_START = 1;
  localparam int EFFECT_COEF = 2;
  localparam int EFFECT_CTRL_START = 3;
  localparam int EFFECT_CTRL_STOP = 4;
  localparam int EFFECT_LIMIT = 5;

  typedef struct {
    realtime     at;
    int          kind;
    int          address;
    logic [63:0] data;
  } effect_t;

  // Clocks and reset pins
  logic pclk = 1'b0;
  logic clk = 1'b0;
  logic presetn = 1'b0;
  logic rst_n = 1'b0;
  logic rst_sync_n;

  // APB pins
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  // Handshake between the domains
  logic        req;
  logic [13:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        ack_error;

  // Sequencer stand-in
  logic        running = 1'b0;
  logic        stop_pending = 1'b0;
  logic        waiting_source = 1'b0;
  logic        results_pending = 1'b0;
  logic [31:0] windows = '0;
  logic [31:0] iter_cycles = '0;
  logic [15:0] step_cycles = '0;
  logic        event_saturated = 1'b0;
  logic        event_unconverged = 1'b0;
  logic        ctrl_start;
  logic        ctrl_stop;
  logic [7:0]  limit;
  logic        coef_valid;
  logic [3:0]  coef_tile;
  logic [6:0]  coef_index;
  logic [17:0] coef_data;

  // Memory ports
  logic        start_ce;
  logic        start_we;
  logic [6:0]  start_addr;
  logic [63:0] start_wdata;
  logic [63:0] start_rdata;
  logic        cfg_ce;
  logic        cfg_we;
  logic [5:0]  cfg_addr;
  logic [27:0] cfg_wdata;
  logic [27:0] cfg_rdata;

  // Unmapped and misaligned addresses
  localparam logic [13:0] REFUSED [24] = '{14'h001C, 14'h0020, 14'h03FC, 14'h0460, 14'h0464, 14'h0480, 14'h0560, 14'h0600,
                                    14'h0980, 14'h0A00, 14'h1000, 14'h1FFC, 14'h2140, 14'h2BFC, 14'h3800, 14'h3FFC,
                                    14'h0001, 14'h0002, 14'h0003, 14'h000E, 14'h0401, 14'h0502, 14'h0803, 14'h2001};

  // Results
  int passed = 0;
  int failed = 0;
  effect_t effects[$];
  bit master_reset = 1'b1;

  // Expected state
  logic [7:0]  expected_limit;
  logic [1:0]  expected_flags;
  logic [27:0] expected_cfg [64];
  bit          cfg_known [64];
  logic [63:0] expected_start [128];
  bit          start_known [128];
  logic [31:0] expected_low;
  bit          low_known;

  // Latency figures in pclk cycles, setup phase included
  int latency_min [4];
  int latency_max [4];
  string latency_name [4] = '{"register", "memory", "refused by decode", "refused in compute reset"};

  // Devices under test
  wre_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .rst_sync_n(rst_sync_n)
  );

  wre_apb_slave u_apb_slave (
    .pclk       (pclk),
    .presetn    (presetn),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .req        (req),
    .req_addr   (req_addr),
    .req_write  (req_write),
    .req_wdata  (req_wdata),
    .ack        (ack),
    .ack_rdata  (ack_rdata),
    .ack_error  (ack_error)
  );

  wre_csr u_csr (
    .clk              (clk),
    .rst_n            (rst_sync_n),
    .scan_en          (1'b0),
    .req              (req),
    .req_addr         (req_addr),
    .req_write        (req_write),
    .req_wdata        (req_wdata),
    .ack              (ack),
    .ack_rdata        (ack_rdata),
    .ack_error        (ack_error),
    .ctrl_start       (ctrl_start),
    .ctrl_stop        (ctrl_stop),
    .limit            (limit),
    .running          (running),
    .stop_pending     (stop_pending),
    .waiting_source   (waiting_source),
    .results_pending  (results_pending),
    .windows          (windows),
    .iter_cycles      (iter_cycles),
    .step_cycles      (step_cycles),
    .event_saturated  (event_saturated),
    .event_unconverged(event_unconverged),
    .coef_valid       (coef_valid),
    .coef_tile        (coef_tile),
    .coef_index       (coef_index),
    .coef_data        (coef_data),
    .start_ce         (start_ce),
    .start_we         (start_we),
    .start_addr       (start_addr),
    .start_wdata      (start_wdata),
    .start_rdata      (start_rdata),
    .cfg_ce           (cfg_ce),
    .cfg_we           (cfg_we),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata)
  );

  wre_start_mem u_start_mem (
    .clk  (clk),
    .ce   (start_ce),
    .we   (start_we),
    .addr (start_addr),
    .wdata(start_wdata),
    .rdata(start_rdata)
  );

  wre_cfg_mem u_cfg_mem (
    .clk  (clk),
    .ce   (cfg_ce),
    .we   (cfg_we),
    .addr (cfg_addr),
    .wdata(cfg_wdata),
    .rdata(cfg_rdata)
  );

  // Count a check
  function automatic void check(bit condition, string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t ps: %s", $realtime, message);
    end
  endfunction

  // Run both clocks from a random phase
  initial begin
    realtime pclk_phase;
    realtime clk_phase;
    pclk_phase = real'($urandom_range(9999, 0));
    clk_phase = real'($urandom_range(900, 0));
    $display("clock phases: pclk %0.0f ps, clk %0.0f ps", pclk_phase, clk_phase);
    fork
      begin
        #(pclk_phase);
        forever begin
          #(PCLK_HALF);
          pclk = ~pclk;
        end
      end
      begin
        #(clk_phase);
        forever begin
          #(CLK_HALF);
          clk = ~clk;
        end
      end
    join_none
  end

  // Monitors sample in the middle of the cycle, so that the order in which the
  // simulator wakes processes at an edge cannot matter. A strobe seen at a
  // falling clk edge acts at the next rising one.

  // Log every effect that the register block has outside
  logic [7:0] limit_seen;
  logic       rst_seen;

  always @(negedge clk) begin
    if (cfg_ce && cfg_we) begin
      effects.push_back('{$realtime, EFFECT_CFG, int'(cfg_addr), 64'(cfg_wdata)});
    end
    if (start_ce && start_we) begin
      effects.push_back('{$realtime, EFFECT_START, int'(start_addr), start_wdata});
    end
    if (coef_valid) begin
      effects.push_back('{$realtime, EFFECT_COEF, int'({coef_tile, coef_index}), 64'(coef_data)});
    end
    if (ctrl_start) begin
      effects.push_back('{$realtime, EFFECT_CTRL_START, 0, 64'd0});
    end
    if (ctrl_stop) begin
      effects.push_back('{$realtime, EFFECT_CTRL_STOP, 0, 64'd0});
    end
    if (rst_seen && limit != limit_seen && (rst_sync_n || limit != 8'd16)) begin
      effects.push_back('{$realtime, EFFECT_LIMIT, 0, 64'(limit)});
    end
    limit_seen <= limit;
    rst_seen <= rst_sync_n;
  end

  // Check the memory ownership
  always @(negedge clk) begin
    if (running && (cfg_ce || start_ce)) begin
      check(1'b0, "memory strobed while running");
    end
  end

  // Check the handshake rules
  logic        req_before;
  logic [13:0] req_addr_before;
  logic        req_write_before;
  logic [31:0] req_wdata_before;
  logic        ack_before;
  logic [31:0] ack_rdata_before;
  logic        ack_error_before;

  always @(negedge clk) begin
    if (req && req_before) begin
      if (req_addr != req_addr_before || req_write != req_write_before || req_wdata != req_wdata_before) begin
        check(1'b0, "request fields changed while req was high");
      end
    end
    if (ack && ack_before) begin
      if (ack_rdata != ack_rdata_before || ack_error != ack_error_before) begin
        check(1'b0, "answer changed while ack was high");
      end
    end
    req_before <= req;
    req_addr_before <= req_addr;
    req_write_before <= req_write;
    req_wdata_before <= req_wdata;
    ack_before <= ack;
    ack_rdata_before <= ack_rdata;
    ack_error_before <= ack_error;
  end

  always @(posedge req) begin
    if (ack) begin
      check(1'b0, "req rose while ack was high");
    end
  end

  // Check pready against the pins
  logic pready_before;

  // The master is reset with presetn and ignores pready meanwhile. A pready of
  // the cycle in which presetn falls, or one from the random power-up state, may
  // stand without an access phase.
  always @(negedge pclk) begin
    if (apb_pready && !(apb_psel && apb_penable) && !master_reset) begin
      check(1'b0, "pready outside an access phase");
    end
    if (apb_pready && pready_before) begin
      check(1'b0, "pready high for two cycles");
    end
    pready_before <= apb_pready;
  end

  // Wait for the point just after a pclk edge where the master drives the pins
  localparam realtime DRIVE_DELAY = 100.0;

  task automatic drive_edge;
    @(posedge pclk);
    #(DRIVE_DELAY);
  endtask

  // Run one APB transfer. With back_to_back set the caller is just past a pclk
  // edge and the setup phase starts at once. The slave outputs are sampled at
  // the falling edge, where they are stable.
  task automatic apb_access(input logic write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output logic error, output int cycles,
                            input bit back_to_back);
    if (!back_to_back) begin
      drive_edge();
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    drive_edge();
    if (!master_reset) begin
      apb_penable = 1'b1;
    end
    cycles = 1;
    rdata = '0;
    error = 1'b0;
    forever begin
      @(negedge pclk);
      if (master_reset) begin
        break;
      end
      cycles++;
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        drive_edge();
        break;
      end
      if (cycles > ACCESS_TIMEOUT) begin
        check(1'b0, $sformatf("no pready for address 0x%04h", address));
        break;
      end
    end
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Predict an access from the register map
  task automatic predict(input logic write, input logic [13:0] address, input logic [31:0] data,
                         output bit error, output logic [31:0] rdata, output bit rdata_known,
                         output bit memory, ref effect_t expected[$]);
    int offset;
    int index;
    int half;
    int tile;
    error = 1'b0;
    rdata = '0;
    rdata_known = 1'b1;
    memory = 1'b0;
    expected.delete();
    if (address[1:0] != 2'b00) begin
      error = 1'b1;
    end else if (address == 14'h0000) begin
      if (write) begin
        if (data[0]) begin
          expected.push_back('{0.0, EFFECT_CTRL_START, 0, 64'd0});
        end
        if (data[1]) begin
          expected.push_back('{0.0, EFFECT_CTRL_STOP, 0, 64'd0});
        end
      end
    end else if (address == 14'h0004) begin
      error = write;
      rdata = {28'b0, results_pending, waiting_source, stop_pending, running};
    end else if (address == 14'h0008) begin
      if (!write) begin
        rdata = {30'b0, expected_flags};
      end
    end else if (address == 14'h000C) begin
      if (write && running) begin
        error = 1'b1;
      end else if (write) begin
        if (data[7:0] != expected_limit) begin
          expected.push_back('{0.0, EFFECT_LIMIT, 0, 64'(data[7:0])});
        end
      end else begin
        rdata = {24'b0, expected_limit};
      end
    end else if (address == 14'h0010) begin
      error = write;
      rdata = windows;
    end else if (address == 14'h0014) begin
      error = write;
      rdata = iter_cycles;
    end else if (address == 14'h0018) begin
      error = write;
      rdata = {16'b0, step_cycles};
    end else if (address >= 14'h0400 && address < 14'h0400 + 4 * 24) begin
      index = (int'(address) - 'h400) / 4;
      memory = 1'b1;
      if (running) begin
        error = 1'b1;
      end else if (write) begin
        expected.push_back('{0.0, EFFECT_CFG, index, 64'(data[5:0])});
      end else begin
        rdata = {26'b0, expected_cfg[index][5:0]};
        rdata_known = cfg_known[index];
      end
    end else if (address >= 14'h0500 && address < 14'h0500 + 4 * 24) begin
      index = (int'(address) - 'h500) / 4;
      memory = 1'b1;
      if (running) begin
        error = 1'b1;
      end else if (write) begin
        expected.push_back('{0.0, EFFECT_CFG, 32 + index, 64'(data[26:0])});
      end else begin
        rdata = {5'b0, expected_cfg[32 + index][26:0]};
        rdata_known = cfg_known[32 + index];
      end
    end else if (address >= 14'h0800 && address < 14'h0800 + 8 * 48) begin
      offset = int'(address) - 'h800;
      index = offset / 8;
      half = (offset / 4) % 2;
      memory = !(write && half == 0);
      if (running) begin
        error = 1'b1;
      end else if (write && half == 1) begin
        expected.push_back('{0.0, EFFECT_START, index, {data, expected_low}});
        rdata_known = low_known;
      end else if (!write) begin
        rdata = half == 1 ? expected_start[index][63:32] : expected_start[index][31:0];
        rdata_known = start_known[index];
      end
    end else if (address >= 14'h2000 && address < 14'h2000 + 14'h0200 * 12) begin
      offset = int'(address) - 'h2000;
      tile = offset / 'h200;
      index = (offset % 'h200) / 4;
      if (index >= 80) begin
        error = 1'b1;
      end else if (write && running) begin
        error = 1'b1;
      end else if (write) begin
        expected.push_back('{0.0, EFFECT_COEF, tile * 128 + index, 64'(data[17:0])});
      end
    end else begin
      error = 1'b1;
    end
  endtask

  // Apply an effect to the expected state
  function automatic void apply(effect_t effect, logic write, logic [13:0] address, logic [1:0] clear);
    case (effect.kind)
      EFFECT_CFG: begin
        expected_cfg[effect.address] = effect.data[27:0];
        cfg_known[effect.address] = 1'b1;
      end
      EFFECT_START: begin
        expected_start[effect.address] = effect.data;
        start_known[effect.address] = 1'b1;
      end
      EFFECT_LIMIT: begin
        expected_limit = effect.data[7:0];
      end
      default: begin
      end
    endcase
    if (write && address == 14'h0008) begin
      expected_flags = expected_flags & ~clear;
    end
  endfunction

  // Compare effects, ignoring times
  function automatic bit same_effect(effect_t a, effect_t b);
    return a.kind == b.kind && a.address == b.address && a.data == b.data;
  endfunction

  // Keep the latency range
  function automatic void note_latency(logic [1:0] kind, int cycles);
    if (latency_min[kind] == 0 || cycles < latency_min[kind]) begin
      latency_min[kind] = cycles;
    end
    if (cycles > latency_max[kind]) begin
      latency_max[kind] = cycles;
    end
  endfunction

  // Run an access and check it against the prediction
  task automatic access(input logic write, input logic [13:0] address, input logic [31:0] data,
                        input bit back_to_back, input string label);
    bit expected_error;
    logic [31:0] expected_rdata;
    bit rdata_known;
    bit memory;
    effect_t expected[$];
    logic [31:0] rdata;
    logic error;
    int cycles;
    int effects_before;
    predict(write, address, data, expected_error, expected_rdata, rdata_known, memory, expected);
    effects_before = effects.size();
    apb_access(write, address, data, rdata, error, cycles, back_to_back);
    check(error == expected_error, $sformatf("%s: %s 0x%04h pslverr %0d, expected %0d", label, write ? "write" : "read", address, error, expected_error));
    if (!write && !expected_error && rdata_known) begin
      check(rdata == expected_rdata, $sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h", label, address, rdata, expected_rdata));
    end
    check(effects.size() - effects_before == expected.size(), $sformatf("%s: 0x%04h had %0d effects, expected %0d", label, address, effects.size() - effects_before, expected.size()));
    for (int n = 0; n < expected.size() && effects_before + n < effects.size(); n++) begin
      if (!(write && address[13:9] == 5'h04 && !low_known)) begin
        check(same_effect(effects[effects_before + n], expected[n]), $sformatf("%s: effect %0d of 0x%04h differs", label, n, address));
      end
      apply(effects[effects_before + n], write, address, data[1:0]);
    end
    if (expected.size() == 0) begin
      apply('{0.0, -1, 0, 64'd0}, write, address, data[1:0]);
    end
    if (expected_error) begin
      note_latency(2, cycles);
    end else begin
      note_latency(memory ? 1 : 0, cycles);
    end
    if (write && !expected_error && address[13:9] == 5'h04 && !address[2]) begin
      expected_low = data;
      low_known = 1'b1;
    end
  endtask

  // Raise one event pulse for one clk cycle
  task automatic pulse_event(input bit unconverged);
    @(negedge clk);
    if (unconverged) begin
      event_unconverged = 1'b1;
    end else begin
      event_saturated = 1'b1;
    end
    @(negedge clk);
    event_saturated = 1'b0;
    event_unconverged = 1'b0;
    expected_flags[unconverged] = 1'b1;
  endtask

  // Change the sequencer stand-in between accesses
  task automatic set_running(input bit value);
    @(negedge clk);
    running = value;
  endtask

  task automatic randomize_status;
    @(negedge clk);
    stop_pending = 1'($urandom);
    waiting_source = 1'($urandom);
    results_pending = 1'($urandom);
    windows = $urandom;
    iter_cycles = $urandom;
    step_cycles = 16'($urandom);
  endtask

  // Follow a compute reset in the expected state
  function automatic void compute_reset_done;
    expected_limit = 8'd16;
    expected_flags = 2'b00;
  endfunction

  // Wait until the compute domain has settled after its reset
  task automatic settle;
    repeat (4) begin
      drive_edge();
    end
  endtask

  // Pick an address of a given kind
  function automatic logic [13:0] pick_address(int kind);
    case (kind)
      0: return 14'h0400 + 14'(4 * $urandom_range(23, 0));
      1: return 14'h0500 + 14'(4 * $urandom_range(23, 0));
      2: return 14'h0804 + 14'(8 * $urandom_range(47, 0));
      3: return 14'h2000 + 14'('h200 * $urandom_range(11, 0)) + 14'(4 * $urandom_range(79, 0));
      4: return 14'h000C;
      default: return 14'h0500 + 14'(4 * $urandom_range(23, 0));
    endcase
  endfunction

  // The reset cases leave some outputs of the shared tasks unread
  /* verilator lint_off UNUSEDSIGNAL */

  // Reset the compute domain during an access
  task automatic compute_reset_case(input int offset, input int length, input int kind, input int follow);
    logic [13:0] address;
    logic [31:0] data;
    logic write;
    logic [31:0] rdata;
    logic error;
    int cycles;
    bit expected_error;
    logic [31:0] expected_rdata;
    bit rdata_known;
    bit memory;
    effect_t expected[$];
    int effects_before;
    int acted;
    int later;
    realtime fall_at;
    realtime follow_at;
    bit done;
    bit follow_run;
    logic [31:0] follow_rdata;
    logic follow_error;
    int follow_cycles;
    string label;

    address = pick_address(kind);
    write = kind != 5;
    data = $urandom;
    if (kind == 4) begin
      data[7:0] = 8'h80 + 8'(offset % 64);
    end
    label = $sformatf("rst_n %0d ps into the access, %0d ps long", offset, length);
    predict(write, address, data, expected_error, expected_rdata, rdata_known, memory, expected);
    effects_before = effects.size();
    done = 1'b0;
    follow_run = 1'b0;
    follow_at = 0.0;
    drive_edge();
    fork
      begin
        apb_access(write, address, data, rdata, error, cycles, 1'b1);
        done = 1'b1;
      end
      begin
        #(offset);
        rst_n = 1'b0;
        fall_at = $realtime;

        // Check that a raised request falls at the next pclk edge
        @(posedge pclk);
        #1;
        check(!req, $sformatf("%s: req still high after the first pclk edge", label));
        #(real'(length) - ($realtime - fall_at));
        rst_n = 1'b1;
        drive_edge();

        // Give an access that ends at this edge the time step to finish
        #1;
        if (follow == 1) begin
          repeat (2) begin
            drive_edge();
          end
        end
        if (follow != 2 && done) begin
          follow_run = 1'b1;
          follow_at = $realtime;
          apb_access(1'b1, 14'h000C, 32'h0000_005A, follow_rdata, follow_error, follow_cycles, 1'b1);
        end
      end
    join

    // Let the interrupted access act only before the reset
    acted = effects_before;
    while (acted < effects.size() && effects[acted].at <= fall_at + CLK_HALF) begin
      acted++;
    end
    check(acted - effects_before <= expected.size(), $sformatf("%s: %0d effects, expected at most %0d", label, acted - effects_before, expected.size()));
    for (int n = effects_before; n < acted && n - effects_before < expected.size(); n++) begin
      check(same_effect(effects[n], expected[n - effects_before]), $sformatf("%s: wrong effect", label));
      apply(effects[n], write, address, data[1:0]);
    end
    compute_reset_done();
    if (!error) begin
      check(acted - effects_before == expected.size(), $sformatf("%s: served without its effect", label));
      if (!write && rdata_known) begin
        check(rdata == expected_rdata, $sformatf("%s: read 0x%08h, expected 0x%08h", label, rdata, expected_rdata));
      end
    end

    // Check that only the served follow-up acts after the reset
    later = effects.size() - acted;
    if (follow_run && follow == 1 && !follow_error) begin
      check(later == 1, $sformatf("%s: %0d effects after the reset, expected the follow-up's own", label, later));
      if (later > 0) begin
        check(effects[acted].at > follow_at, $sformatf("%s: effect after the reset and effects_before the follow-up", label));
      end
      expected_limit = 8'h5A;
    end else begin
      check(later == 0, $sformatf("%s: %0d effects after the reset", label, later));
    end

    // Check the access that follows the release
    if (follow != 2) begin
      check(follow_run, $sformatf("%s: access outlasted the reset", label));
    end
    if (follow_run && follow == 0) begin
      check(follow_error == 1'b1, $sformatf("%s: access in the first pclk cycle after rst_n rose was served", label));
      check(follow_cycles <= 4, $sformatf("%s: refused access took %0d cycles", label, follow_cycles));
      note_latency(3, follow_cycles);
    end
    if (follow_run && follow == 1) begin
      check(follow_error == 1'b0, $sformatf("%s: access three pclk cycles after rst_n rose was refused", label));
    end
    check(limit == expected_limit, $sformatf("%s: limit %0d, expected %0d", label, limit, expected_limit));
  endtask

  // Reset the APB domain during a write
  task automatic apb_reset_case(input int offset, input int length, input int kind, input bit both, input bit hold);
    logic [13:0] address;
    logic [31:0] data;
    logic [31:0] rdata;
    logic error;
    int cycles;
    int effects_before;
    bit expected_error;
    logic [31:0] expected_rdata;
    bit rdata_known;
    bit memory;
    effect_t expected[$];
    logic [31:0] first_rdata;
    logic first_error;
    int first_cycles;
    realtime fall_at;
    realtime launch_at;
    string label;

    address = pick_address(kind);
    data = $urandom;
    if (kind == 4) begin
      data[7:0] = 8'hC0 + 8'(offset % 32);
    end
    label = $sformatf("%s %0d ps into the access, %0d ps long%s", both ? "both resets" : "presetn", offset, length,
                      hold ? ", access held" : "");
    predict(1'b1, address, data, expected_error, expected_rdata, rdata_known, memory, expected);
    effects_before = effects.size();
    drive_edge();
    fork
      begin
        apb_access(1'b1, address, data, rdata, error, cycles, 1'b1);
      end
      begin
        #(offset);
        presetn = 1'b0;
        if (both) begin
          rst_n = 1'b0;
        end
        fall_at = $realtime;
        if (!hold) begin
          master_reset = 1'b1;
          apb_psel = 1'b0;
          apb_penable = 1'b0;
        end
        #(length);
        presetn = 1'b1;
        if (both) begin
          rst_n = 1'b1;
        end
      end
    join
    master_reset = 1'b0;

    // A held access is served again after the release
    if (hold) begin
      if (!both) begin
        check(error == 1'b0, $sformatf("%s: held access refused", label));
      end
      check(effects.size() - effects_before <= 2 * expected.size(), $sformatf("%s: %0d effects", label, effects.size() - effects_before));
      for (int n = effects_before; n < effects.size(); n++) begin
        check(same_effect(effects[n], expected[0]), $sformatf("%s: wrong effect", label));
        apply(effects[n], 1'b1, address, data[1:0]);
      end
      if (both) begin
        compute_reset_done();
      end
      return;
    end

    // Start an access in the first pclk cycle after the release
    drive_edge();
    launch_at = $realtime;
    if (both) begin
      repeat (3) begin
        drive_edge();
      end
    end
    apb_access(1'b0, 14'h000C, 32'h0, first_rdata, first_error, first_cycles, 1'b1);

    // Let the abandoned write act at most once, before that access
    check(effects.size() - effects_before <= expected.size(), $sformatf("%s: %0d effects from one write", label, effects.size() - effects_before));
    for (int n = effects_before; n < effects.size() && n - effects_before < expected.size(); n++) begin
      check(effects[n].at < launch_at, $sformatf("%s: write acted after the release", label));
      if (both) begin
        check(effects[n].at <= fall_at + CLK_HALF, $sformatf("%s: write acted after rst_n fell", label));
      end
      check(same_effect(effects[n], expected[n - effects_before]), $sformatf("%s: wrong effect", label));
      apply(effects[n], 1'b1, address, data[1:0]);
    end
    if (both) begin
      compute_reset_done();
    end
    check(first_error == 1'b0, $sformatf("%s: access in the first pclk cycle after the release was refused", label));
    check(first_rdata == {24'b0, expected_limit}, $sformatf("%s: LIMIT read 0x%08h, expected 0x%08h", label, first_rdata, expected_limit));
    check(limit == expected_limit, $sformatf("%s: limit %0d, expected %0d", label, limit, expected_limit));
  endtask

  /* verilator lint_on UNUSEDSIGNAL */

  // Main sequence
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("apb_tb: seed %0d", seed);
    for (int n = 0; n < 64; n++) begin
      cfg_known[n] = 1'b0;
    end
    for (int n = 0; n < 128; n++) begin
      start_known[n] = 1'b0;
    end
    low_known = 1'b0;
    expected_low = '0;
    compute_reset_done();

    // Leave both resets
    #(real'(RESET_MIN) + real'($urandom_range(20000, 0)));
    presetn = 1'b1;
    master_reset = 1'b0;
    #(real'($urandom_range(20000, 0)));
    rst_n = 1'b1;
    settle();

    $display("[%0t ps] reset values", $realtime);
    access(1'b0, 14'h0004, '0, 1'b0, "reset STATUS");
    access(1'b0, 14'h0008, '0, 1'b0, "reset FLAGS");
    access(1'b0, 14'h000C, '0, 1'b0, "reset LIMIT");
    access(1'b0, 14'h0010, '0, 1'b0, "reset WINDOWS");
    access(1'b0, 14'h0014, '0, 1'b0, "reset ITER_CYCLES");
    access(1'b0, 14'h0018, '0, 1'b0, "reset STEP_CYCLES");
    check(limit == 8'd16, "limit port after reset");

    $display("[%0t ps] status and counters", $realtime);
    for (int n = 0; n < 8; n++) begin
      randomize_status();
      access(1'b0, 14'h0004, '0, 1'b0, "STATUS");
      access(1'b0, 14'h0010, '0, 1'b0, "WINDOWS");
      access(1'b0, 14'h0014, '0, 1'b0, "ITER_CYCLES");
      access(1'b0, 14'h0018, '0, 1'b0, "STEP_CYCLES");
    end
    set_running(1'b1);
    access(1'b0, 14'h0004, '0, 1'b0, "STATUS while running");
    set_running(1'b0);

    $display("[%0t ps] CTRL", $realtime);
    access(1'b1, 14'h0000, 32'h1, 1'b0, "CTRL start");
    access(1'b1, 14'h0000, 32'h2, 1'b0, "CTRL stop");
    access(1'b1, 14'h0000, 32'hFFFF_FFFC, 1'b0, "CTRL neither");
    access(1'b1, 14'h0000, 32'h3, 1'b0, "CTRL both");
    check(effects[effects.size() - 1].at == effects[effects.size() - 2].at, "start and stop pulses in one cycle");
    access(1'b0, 14'h0000, '0, 1'b0, "CTRL read");
    set_running(1'b1);
    access(1'b1, 14'h0000, 32'h2, 1'b0, "CTRL stop while running");
    access(1'b0, 14'h0000, '0, 1'b0, "CTRL read while running");
    set_running(1'b0);

    $display("[%0t ps] LIMIT", $realtime);
    access(1'b1, 14'h000C, 32'hABCD_EF05, 1'b0, "LIMIT write");
    access(1'b0, 14'h000C, '0, 1'b0, "LIMIT read");
    check(limit == 8'h05, "limit port after write");
    access(1'b1, 14'h000C, 32'h0000_0000, 1'b0, "LIMIT zero");
    access(1'b0, 14'h000C, '0, 1'b0, "LIMIT read zero");
    set_running(1'b1);
    access(1'b1, 14'h000C, 32'h0000_0033, 1'b0, "LIMIT write while running");
    access(1'b0, 14'h000C, '0, 1'b0, "LIMIT read while running");
    set_running(1'b0);
    access(1'b1, 14'h000C, 32'h0000_0020, 1'b0, "LIMIT write");

    $display("[%0t ps] FLAGS", $realtime);
    pulse_event(1'b0);
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS saturated");
    pulse_event(1'b1);
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS both");
    access(1'b1, 14'h0008, 32'h0, 1'b0, "FLAGS write 0");
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS kept");
    access(1'b1, 14'h0008, 32'h1, 1'b0, "FLAGS clear 0");
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS after clear 0");
    access(1'b1, 14'h0008, 32'hFFFF_FFFE, 1'b0, "FLAGS clear 1");
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS after clear 1");
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      fork
        access(1'b1, 14'h0008, 32'h3, 1'b0, "FLAGS clear during a set");
        begin
          @(negedge clk iff u_csr.execute_write);
          if (bit_index == 0) begin
            event_saturated = 1'b1;
          end else begin
            event_unconverged = 1'b1;
          end
          @(negedge clk);
          event_saturated = 1'b0;
          event_unconverged = 1'b0;
        end
      join
      expected_flags[bit_index] = 1'b1;
      access(1'b0, 14'h0008, '0, 1'b0, "FLAGS set wins");
      access(1'b1, 14'h0008, 32'h3, 1'b0, "FLAGS clear");
    end
    set_running(1'b1);
    access(1'b1, 14'h0008, 32'h3, 1'b0, "FLAGS clear while running");
    access(1'b0, 14'h0008, '0, 1'b0, "FLAGS read while running");
    set_running(1'b0);

    $display("[%0t ps] COUPLING", $realtime);
    for (int q = 0; q < 24; q++) begin
      access(1'b1, 14'h0400 + 14'(4 * q), $urandom, 1'b0, "COUPLING write");
    end
    for (int q = 0; q < 24; q++) begin
      access(1'b0, 14'h0400 + 14'(4 * q), '0, 1'b0, "COUPLING read");
    end

    $display("[%0t ps] THRESHOLD", $realtime);
    for (int p = 0; p < 24; p++) begin
      access(1'b1, 14'h0500 + 14'(4 * p), $urandom, 1'b0, "THRESHOLD write");
    end
    for (int p = 0; p < 24; p++) begin
      access(1'b0, 14'h0500 + 14'(4 * p), '0, 1'b0, "THRESHOLD read");
    end

    $display("[%0t ps] START", $realtime);
    for (int m = 0; m < 48; m++) begin
      access(1'b1, 14'h0800 + 14'(8 * m), $urandom, 1'b0, "START low write");
      access(1'b1, 14'h0804 + 14'(8 * m), $urandom, 1'b0, "START high write");
    end
    for (int m = 0; m < 48; m++) begin
      access(1'b0, 14'h0800 + 14'(8 * m), '0, 1'b0, "START low read");
      access(1'b0, 14'h0804 + 14'(8 * m), '0, 1'b0, "START high read");
    end
    access(1'b1, 14'h0800 + 14'(8 * 7), 32'h1234_5678, 1'b0, "START low write alone");
    access(1'b0, 14'h0800 + 14'(8 * 7), '0, 1'b0, "START low unchanged");
    access(1'b1, 14'h0804 + 14'(8 * 9), 32'h9ABC_DEF0, 1'b0, "START high takes the staged low");
    access(1'b0, 14'h0800 + 14'(8 * 9), '0, 1'b0, "START staged low read");
    check(u_start_mem.u_ram.memory[9] == 64'h9ABC_DEF0_1234_5678, "START word 9 in the memory");
    access(1'b1, 14'h0804 + 14'(8 * 47), 32'hFEED_0047, 1'b0, "START high, last word");
    access(1'b0, 14'h0804 + 14'(8 * 47), '0, 1'b0, "START high read, last word");

    $display("[%0t ps] COEF", $realtime);
    access(1'b1, 14'h2000, 32'hFFFF_FFFF, 1'b0, "COEF 0 0");
    access(1'b1, 14'h2000 + 14'h200 * 11 + 14'(4 * 79), 32'h0002_1234, 1'b0, "COEF 11 79");
    for (int n = 0; n < 20; n++) begin
      access(1'b1, pick_address(3), $urandom, 1'b0, "COEF write");
    end
    access(1'b0, 14'h2000 + 14'h200 * 3 + 14'(4 * 17), '0, 1'b0, "COEF read");

    $display("[%0t ps] refused accesses", $realtime);
    foreach (REFUSED[n]) begin
      access(1'b1, REFUSED[n], $urandom, 1'b0, "unmapped write");
      access(1'b0, REFUSED[n], '0, 1'b0, "unmapped read");
    end
    access(1'b1, 14'h0004, 32'hF, 1'b0, "STATUS write");
    access(1'b1, 14'h0010, 32'h1, 1'b0, "WINDOWS write");
    access(1'b1, 14'h0014, 32'h1, 1'b0, "ITER_CYCLES write");
    access(1'b1, 14'h0018, 32'h1, 1'b0, "STEP_CYCLES write");
    set_running(1'b1);
    access(1'b1, 14'h000C, 32'h7, 1'b0, "LIMIT write while running");
    access(1'b1, pick_address(0), $urandom, 1'b0, "COUPLING write while running");
    access(1'b1, pick_address(1), $urandom, 1'b0, "THRESHOLD write while running");
    access(1'b1, 14'h0800 + 14'(8 * 9), 32'hBAD0_0000, 1'b0, "START low write while running");
    access(1'b1, 14'h0804 + 14'(8 * 9), 32'hBAD0_0001, 1'b0, "START high write while running");
    access(1'b1, pick_address(3), $urandom, 1'b0, "COEF write while running");
    access(1'b0, pick_address(0), '0, 1'b0, "COUPLING read while running");
    access(1'b0, pick_address(1), '0, 1'b0, "THRESHOLD read while running");
    access(1'b0, 14'h0800 + 14'(8 * 9), '0, 1'b0, "START low read while running");
    access(1'b0, 14'h0804 + 14'(8 * 9), '0, 1'b0, "START high read while running");
    access(1'b0, pick_address(3), '0, 1'b0, "COEF read while running");
    access(1'b0, 14'h000C, '0, 1'b0, "LIMIT read while running");
    set_running(1'b0);
    access(1'b0, 14'h0800 + 14'(8 * 9), '0, 1'b0, "START low kept");
    access(1'b0, 14'h0804 + 14'(8 * 9), '0, 1'b0, "START high kept");
    access(1'b1, 14'h0804 + 14'(8 * 10), 32'h0000_0010, 1'b0, "START high after a refused low");
    access(1'b0, 14'h0800 + 14'(8 * 10), '0, 1'b0, "START staged low survives a refusal");

    $display("[%0t ps] back-to-back accesses", $realtime);
    for (int n = 0; n < 40; n++) begin
      int kind;
      kind = $urandom_range(5, 0);
      access(1'($urandom), pick_address(kind), $urandom, n > 0, "back-to-back");
    end
    access(1'b1, 14'h000C, 32'h0000_0077, 1'b1, "back-to-back LIMIT write");
    access(1'b0, 14'h000C, '0, 1'b1, "back-to-back LIMIT read");
    access(1'b1, 14'h0000, 32'h1, 1'b1, "back-to-back CTRL");
    access(1'b1, 14'h0001, 32'h1, 1'b1, "back-to-back unmapped");
    access(1'b0, 14'h0004, '0, 1'b1, "back-to-back STATUS");

    $display("[%0t ps] random traffic", $realtime);
    for (int n = 0; n < 300; n++) begin
      int kind;
      logic [13:0] address;
      kind = $urandom_range(9, 0);
      if (kind < 6) begin
        address = pick_address(kind);
      end else if (kind == 6) begin
        address = 14'(4 * $urandom_range(7, 0));
      end else if (kind == 7) begin
        address = 14'($urandom);
      end else begin
        address = 14'h0800 + 14'(4 * $urandom_range(95, 0));
      end
      if ($urandom_range(15, 0) == 0) begin
        set_running(!running);
      end
      if ($urandom_range(7, 0) == 0) begin
        pulse_event(1'($urandom));
      end
      if ($urandom_range(7, 0) == 0) begin
        randomize_status();
      end
      access(1'($urandom), address, $urandom, 1'($urandom), "random");
    end
    set_running(1'b0);

    $display("[%0t ps] rst_n alone in mid-access, %0d ps long", $realtime, RESET_MIN);
    for (int n = 0; n < 90; n++) begin
      compute_reset_case(500 + n * 1013, RESET_MIN, n % 6, n % 3);
      settle();
    end
    $display("[%0t ps] rst_n alone in mid-access, longer", $realtime);
    for (int n = 0; n < 30; n++) begin
      compute_reset_case($urandom_range(85000, 0), RESET_MIN + $urandom_range(70000, 0), n % 6, n % 2);
      settle();
    end

    $display("[%0t ps] presetn alone in mid-access", $realtime);
    for (int n = 0; n < 90; n++) begin
      apb_reset_case(500 + n * 1013, RESET_MIN + (n % 4 == 3 ? $urandom_range(40000, 0) : 0), n % 5, 1'b0, 1'b0);
      settle();
    end
    $display("[%0t ps] presetn alone, access phase held through it", $realtime);
    for (int n = 0; n < 30; n++) begin
      apb_reset_case($urandom_range(85000, 0), RESET_MIN + $urandom_range(20000, 0), n % 4, 1'b0, 1'b1);
      settle();
    end

    $display("[%0t ps] both resets in mid-access", $realtime);
    for (int n = 0; n < 40; n++) begin
      apb_reset_case($urandom_range(85000, 0), RESET_MIN + $urandom_range(20000, 0), n % 5, 1'b1, n % 4 == 3);
      settle();
    end

    $display("[%0t ps] read back after the resets", $realtime);
    for (int q = 0; q < 24; q++) begin
      access(1'b0, 14'h0400 + 14'(4 * q), '0, 1'b0, "COUPLING after resets");
      access(1'b0, 14'h0500 + 14'(4 * q), '0, 1'b0, "THRESHOLD after resets");
    end
    for (int m = 0; m < 48; m++) begin
      access(1'b0, 14'h0804 + 14'(8 * m), '0, 1'b0, "START after resets");
    end

    for (int k = 0; k < 4; k++) begin
      $display("latency %s: %0d to %0d pclk cycles", latency_name[k], latency_min[k], latency_max[k]);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
