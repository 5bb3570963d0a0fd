// APB slave

module wre_apb_slave (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  // No clock gate sits on this side, so the scan enable is not needed here
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        req,
  output logic [13:0] req_addr,
  output logic        req_write,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error
);

  logic        preset_sync_n;
  logic        compute_reset_n;
  logic        compute_up_1;
  logic        compute_up_2;
  logic        compute_ready;
  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [13:0] paddr_q;
  logic [31:0] pwdata_q;
  logic        pready_last;
  logic        access_pending;
  logic        ack_sync;
  logic        launch;
  logic        answer;
  logic        drop;
  logic        refuse;
  logic        finish;

  // Synchronise both resets to pclk
  wre_reset_sync u_preset_sync (
    .clk       (pclk),
    .arst_n    (presetn),
    .rst_sync_n(preset_sync_n)
  );

  wre_reset_sync u_compute_reset_sync (
    .clk       (pclk),
    .arst_n    (rst_n),
    .rst_sync_n(compute_reset_n)
  );

  // Delay the release of the compute reset copy by two more edges. Its
  // assertion still acts at once, and an access whose setup phase falls in the
  // first cycle after rst_n rises reaches the pin registers while the copy is
  // still seen as asserted, so it ends with an error.
  always_ff @(posedge pclk) begin
    compute_up_1 <= compute_reset_n;
    compute_up_2 <= compute_up_1;
  end

  assign compute_ready = compute_reset_n & compute_up_1 & compute_up_2;

  // Register the pins
  always_ff @(posedge pclk) begin
    psel_q <= apb_psel;
    penable_q <= apb_penable;
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr;
    pwdata_q <= apb_pwdata;
  end

  // Remember pready of the cycle the pin registers saw
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      pready_last <= 1'b0;
    end else begin
      pready_last <= apb_pready;
    end
  end

  // An access phase counts as pending until its pready cycle, and its setup
  // phase need not have been seen.
  assign access_pending = psel_q & penable_q & ~apb_pready & ~pready_last;

  // Synchronise the acknowledge
  wre_sync2 u_ack_sync (
    .clk  (pclk),
    .rst_n(preset_sync_n),
    .d    (ack),
    .q    (ack_sync)
  );

  // Decide the handshake step
  assign launch = ~req & access_pending & compute_ready & ~ack_sync;
  assign answer = req & compute_ready & ack_sync;
  assign drop = req & ~compute_ready;
  assign refuse = ~req & access_pending & ~compute_ready;
  assign finish = answer | drop | refuse;

  // Raise and drop the request
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (answer || drop) begin
      req <= 1'b0;
    end
  end

  // Hold the request fields
  always_ff @(posedge pclk) begin
    if (launch) begin
      req_addr <= paddr_q;
      req_write <= pwrite_q;
      req_wdata <= pwdata_q;
    end
  end

  // Complete the access
  always_ff @(posedge pclk) begin
    if (!preset_sync_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish;
      apb_pslverr <= finish & (~answer | ack_error);
      if (answer) begin
        apb_prdata <= ack_rdata;
      end else if (finish) begin
        apb_prdata <= '0;
      end
    end
  end

endmodule
