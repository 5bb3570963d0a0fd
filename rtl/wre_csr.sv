// Control and status registers

module wre_csr (
  input  logic        clk,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // No clock gate sits in this block, so the scan enable is not needed here
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        req,
  input  logic [13:0] req_addr,
  input  logic        req_write,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] ack_rdata,
  output logic        ack_error,
  output logic        ctrl_start,
  output logic        ctrl_stop,
  output logic [7:0]  limit,
  input  logic        running,
  input  logic        stop_pending,
  input  logic        waiting_source,
  input  logic        results_pending,
  input  logic [31:0] windows,
  input  logic [31:0] iter_cycles,
  input  logic [15:0] step_cycles,
  input  logic        event_saturated,
  input  logic        event_unconverged,
  output logic        coef_valid,
  output logic [3:0]  coef_tile,
  output logic [6:0]  coef_index,
  output logic [17:0] coef_data,
  output logic        start_ce,
  output logic        start_we,
  output logic [6:0]  start_addr,
  output logic [63:0] start_wdata,
  input  logic [63:0] start_rdata,
  output logic        cfg_ce,
  output logic        cfg_we,
  output logic [5:0]  cfg_addr,
  output logic [27:0] cfg_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 27 of the coupling and threshold memory is never written
  input  logic [27:0] cfg_rdata
  /* verilator lint_on UNUSEDSIGNAL */
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    ACCESS,
    FETCH,
    HOLD
  } state_t;

  typedef enum logic [3:0] {
    TARGET_NONE,
    TARGET_CTRL,
    TARGET_STATUS,
    TARGET_FLAGS,
    TARGET_LIMIT,
    TARGET_WINDOWS,
    TARGET_ITER_CYCLES,
    TARGET_STEP_CYCLES,
    TARGET_COUPLING,
    TARGET_THRESHOLD,
    TARGET_START,
    TARGET_COEF
  } target_t;

  state_t      state;
  logic        req_sync;
  logic [13:0] address;
  logic        write;
  logic [31:0] write_data;
  target_t     target;
  logic        read_only;
  logic        configuration;
  logic        memory_target;
  logic        refused;
  target_t     target_q;
  logic        error_q;
  logic        memory_q;
  logic        execute;
  logic        execute_write;
  logic [31:0] register_data;
  logic [31:0] memory_data;
  logic [31:0] start_low;
  logic [1:0]  flags;
  logic [1:0]  flags_clear;

  // Synchronise the request
  wre_sync2 u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  // Step through one request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          state <= memory_q ? ACCESS : HOLD;
        end
        ACCESS: begin
          state <= FETCH;
        end
        FETCH: begin
          state <= HOLD;
        end
        default: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held request. Its fields have been stable since before req
  // rose, and only the synchronised request enables these flops.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync) begin
      address <= req_addr;
      write <= req_write;
      write_data <= req_wdata;
    end
  end

  // Decode the address
  always_comb begin
    target = TARGET_NONE;
    if (address[1:0] == 2'b00) begin
      if (address == wre_pkg::ADDR_CTRL) begin
        target = TARGET_CTRL;
      end else if (address == wre_pkg::ADDR_STATUS) begin
        target = TARGET_STATUS;
      end else if (address == wre_pkg::ADDR_FLAGS) begin
        target = TARGET_FLAGS;
      end else if (address == wre_pkg::ADDR_LIMIT) begin
        target = TARGET_LIMIT;
      end else if (address == wre_pkg::ADDR_WINDOWS) begin
        target = TARGET_WINDOWS;
      end else if (address == wre_pkg::ADDR_ITER_CYCLES) begin
        target = TARGET_ITER_CYCLES;
      end else if (address == wre_pkg::ADDR_STEP_CYCLES) begin
        target = TARGET_STEP_CYCLES;
      end else if (address[13:7] == wre_pkg::ADDR_COUPLING[13:7] && 32'(address[6:2]) < wre_pkg::PORTS) begin
        target = TARGET_COUPLING;
      end else if (address[13:7] == wre_pkg::ADDR_THRESHOLD[13:7] && 32'(address[6:2]) < wre_pkg::PORTS) begin
        target = TARGET_THRESHOLD;
      end else if (address[13:9] == wre_pkg::ADDR_START[13:9] && 32'(address[8:3]) < wre_pkg::START_WORDS) begin
        target = TARGET_START;
      end else if (address[13] == wre_pkg::ADDR_COEF[13] && 32'(address[12:9]) < wre_pkg::TILES && 32'(address[8:2]) < wre_pkg::COEFS) begin
        target = TARGET_COEF;
      end
    end
  end

  // Find the refused accesses
  assign read_only = target == TARGET_STATUS || target == TARGET_WINDOWS || target == TARGET_ITER_CYCLES || target == TARGET_STEP_CYCLES;
  assign configuration = target == TARGET_LIMIT || target == TARGET_COUPLING || target == TARGET_THRESHOLD || target == TARGET_START || target == TARGET_COEF;
  assign memory_target = target == TARGET_COUPLING || target == TARGET_THRESHOLD || target == TARGET_START;
  assign refused = target == TARGET_NONE || (write && read_only) || (running && write && configuration) || (running && !write && memory_target);

  // Register the decode. A START low write only fills the staging register.
  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      target_q <= target;
      error_q <= refused;
      memory_q <= !refused && memory_target && !(write && target == TARGET_START && !address[2]);
    end
  end

  assign execute = state == EXECUTE && !error_q;
  assign execute_write = execute && write;

  // Pulse the engine controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_start <= 1'b0;
      ctrl_stop <= 1'b0;
    end else begin
      ctrl_start <= execute_write && target_q == TARGET_CTRL && write_data[0];
      ctrl_stop <= execute_write && target_q == TARGET_CTRL && write_data[1];
    end
  end

  // Write the iteration limit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit <= wre_pkg::LIMIT_RESET;
    end else if (execute_write && target_q == TARGET_LIMIT) begin
      limit <= write_data[7:0];
    end
  end

  // Set and clear the flags, a set winning over a clear in the same cycle
  assign flags_clear = (execute_write && target_q == TARGET_FLAGS) ? write_data[1:0] : 2'b00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flags <= 2'b00;
    end else begin
      flags <= (flags & ~flags_clear) | {event_unconverged, event_saturated};
    end
  end

  // Forward a coefficient
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= execute_write && target_q == TARGET_COEF;
    end
  end

  always_ff @(posedge clk) begin
    if (execute_write && target_q == TARGET_COEF) begin
      coef_tile <= address[12:9];
      coef_index <= address[8:2];
      coef_data <= write_data[17:0];
    end
  end

  // Stage the low half of a window-start word
  always_ff @(posedge clk) begin
    if (execute_write && target_q == TARGET_START && !address[2]) begin
      start_low <= write_data;
    end
  end

  // Strobe the memories for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_ce <= 1'b0;
      start_we <= 1'b0;
      cfg_ce <= 1'b0;
      cfg_we <= 1'b0;
    end else begin
      start_ce <= execute && memory_q && target_q == TARGET_START;
      start_we <= execute_write && memory_q && target_q == TARGET_START;
      cfg_ce <= execute && memory_q && target_q != TARGET_START;
      cfg_we <= execute_write && memory_q && target_q != TARGET_START;
    end
  end

  // Set the memory address and data
  always_ff @(posedge clk) begin
    if (execute && memory_q) begin
      start_addr <= {1'b0, address[8:3]};
      start_wdata <= {write_data, start_low};
      if (target_q == TARGET_THRESHOLD) begin
        cfg_addr <= 6'(wre_pkg::CFG_THRESHOLD_BASE) + {1'b0, address[6:2]};
        cfg_wdata <= {1'b0, write_data[26:0]};
      end else begin
        cfg_addr <= {1'b0, address[6:2]};
        cfg_wdata <= {22'b0, write_data[5:0]};
      end
    end
  end

  // Select the register read data
  always_comb begin
    register_data = '0;
    if (!write) begin
      case (target_q)
        TARGET_STATUS: register_data = {28'b0, results_pending, waiting_source, stop_pending, running};
        TARGET_FLAGS: register_data = {30'b0, flags};
        TARGET_LIMIT: register_data = {24'b0, limit};
        TARGET_WINDOWS: register_data = windows;
        TARGET_ITER_CYCLES: register_data = iter_cycles;
        TARGET_STEP_CYCLES: register_data = {16'b0, step_cycles};
        default: register_data = '0;
      endcase
    end
  end

  // Select the memory read data
  always_comb begin
    memory_data = '0;
    if (!write) begin
      case (target_q)
        TARGET_COUPLING: memory_data = {26'b0, cfg_rdata[5:0]};
        TARGET_THRESHOLD: memory_data = {5'b0, cfg_rdata[26:0]};
        TARGET_START: memory_data = address[2] ? start_rdata[63:32] : start_rdata[31:0];
        default: memory_data = '0;
      endcase
    end
  end

  // Answer, and hold the answer until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if ((state == EXECUTE && !memory_q) || state == FETCH) begin
      ack <= 1'b1;
    end else if (state == HOLD && !req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == EXECUTE && !memory_q) begin
      ack_rdata <= error_q ? '0 : register_data;
      ack_error <= error_q;
    end else if (state == FETCH) begin
      ack_rdata <= memory_data;
      ack_error <= 1'b0;
    end
  end

endmodule
