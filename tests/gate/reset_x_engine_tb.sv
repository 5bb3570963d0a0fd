// Unknowns after reset, engine netlist

`timescale 1ns/1fs

module reset_x_engine_tb;

  localparam int TILES = 12;
  parameter int SCAN_CHAINS = 99;
  localparam real CLK_HALF_NS = 0.45045;
  localparam real PCLK_HALF_NS = 5.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;
  logic        src_valid = 1'b0;
  logic [63:0] src_data = '0;
  logic        res_ready = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;

  wire         src_ready;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wre_engine dut (
    .clk        (clk),
    .pclk       (pclk),
    .rst_n      (rst_n),
    .presetn    (presetn),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .apb_psel   (apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr  (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Tile link outputs, by the instance names that synthesis keeps
  wire [TILES-1:0] tile_ex_valid;
  wire [TILES-1:0] tile_sat;
  wire [TILES*3-1:0] tile_ex_kind;
  wire [TILES*64-1:0] tile_ex_data;
  assign tile_ex_valid[0] = dut.\g_tile[0].u_tile .ex_valid;
  assign tile_ex_valid[1] = dut.\g_tile[1].u_tile .ex_valid;
  assign tile_ex_valid[2] = dut.\g_tile[2].u_tile .ex_valid;
  assign tile_ex_valid[3] = dut.\g_tile[3].u_tile .ex_valid;
  assign tile_ex_valid[4] = dut.\g_tile[4].u_tile .ex_valid;
  assign tile_ex_valid[5] = dut.\g_tile[5].u_tile .ex_valid;
  assign tile_ex_valid[6] = dut.\g_tile[6].u_tile .ex_valid;
  assign tile_ex_valid[7] = dut.\g_tile[7].u_tile .ex_valid;
  assign tile_ex_valid[8] = dut.\g_tile[8].u_tile .ex_valid;
  assign tile_ex_valid[9] = dut.\g_tile[9].u_tile .ex_valid;
  assign tile_ex_valid[10] = dut.\g_tile[10].u_tile .ex_valid;
  assign tile_ex_valid[11] = dut.\g_tile[11].u_tile .ex_valid;
  assign tile_sat[0] = dut.\g_tile[0].u_tile .tile_sat;
  assign tile_sat[1] = dut.\g_tile[1].u_tile .tile_sat;
  assign tile_sat[2] = dut.\g_tile[2].u_tile .tile_sat;
  assign tile_sat[3] = dut.\g_tile[3].u_tile .tile_sat;
  assign tile_sat[4] = dut.\g_tile[4].u_tile .tile_sat;
  assign tile_sat[5] = dut.\g_tile[5].u_tile .tile_sat;
  assign tile_sat[6] = dut.\g_tile[6].u_tile .tile_sat;
  assign tile_sat[7] = dut.\g_tile[7].u_tile .tile_sat;
  assign tile_sat[8] = dut.\g_tile[8].u_tile .tile_sat;
  assign tile_sat[9] = dut.\g_tile[9].u_tile .tile_sat;
  assign tile_sat[10] = dut.\g_tile[10].u_tile .tile_sat;
  assign tile_sat[11] = dut.\g_tile[11].u_tile .tile_sat;
  assign tile_ex_kind[0*3 +: 3] = dut.\g_tile[0].u_tile .ex_kind;
  assign tile_ex_kind[1*3 +: 3] = dut.\g_tile[1].u_tile .ex_kind;
  assign tile_ex_kind[2*3 +: 3] = dut.\g_tile[2].u_tile .ex_kind;
  assign tile_ex_kind[3*3 +: 3] = dut.\g_tile[3].u_tile .ex_kind;
  assign tile_ex_kind[4*3 +: 3] = dut.\g_tile[4].u_tile .ex_kind;
  assign tile_ex_kind[5*3 +: 3] = dut.\g_tile[5].u_tile .ex_kind;
  assign tile_ex_kind[6*3 +: 3] = dut.\g_tile[6].u_tile .ex_kind;
  assign tile_ex_kind[7*3 +: 3] = dut.\g_tile[7].u_tile .ex_kind;
  assign tile_ex_kind[8*3 +: 3] = dut.\g_tile[8].u_tile .ex_kind;
  assign tile_ex_kind[9*3 +: 3] = dut.\g_tile[9].u_tile .ex_kind;
  assign tile_ex_kind[10*3 +: 3] = dut.\g_tile[10].u_tile .ex_kind;
  assign tile_ex_kind[11*3 +: 3] = dut.\g_tile[11].u_tile .ex_kind;
  assign tile_ex_data[0*64 +: 64] = dut.\g_tile[0].u_tile .ex_data;
  assign tile_ex_data[1*64 +: 64] = dut.\g_tile[1].u_tile .ex_data;
  assign tile_ex_data[2*64 +: 64] = dut.\g_tile[2].u_tile .ex_data;
  assign tile_ex_data[3*64 +: 64] = dut.\g_tile[3].u_tile .ex_data;
  assign tile_ex_data[4*64 +: 64] = dut.\g_tile[4].u_tile .ex_data;
  assign tile_ex_data[5*64 +: 64] = dut.\g_tile[5].u_tile .ex_data;
  assign tile_ex_data[6*64 +: 64] = dut.\g_tile[6].u_tile .ex_data;
  assign tile_ex_data[7*64 +: 64] = dut.\g_tile[7].u_tile .ex_data;
  assign tile_ex_data[8*64 +: 64] = dut.\g_tile[8].u_tile .ex_data;
  assign tile_ex_data[9*64 +: 64] = dut.\g_tile[9].u_tile .ex_data;
  assign tile_ex_data[10*64 +: 64] = dut.\g_tile[10].u_tile .ex_data;
  assign tile_ex_data[11*64 +: 64] = dut.\g_tile[11].u_tile .ex_data;

  // Clocks from time 0
  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  real reset_ns = 30.0;
  real run_ns = 1000.0;
  bit  checking = 1'b0;
  int  control_unknown = 0;
  int  clk_samples = 0;
  int  pclk_samples = 0;
  int  data_unknown[string];
  int  protocol_errors = 0;

  // Count one unknown sample of a control output, naming the first few
  task automatic control_x(string name, logic [2:0] value);
    if ($isunknown(value)) begin
      control_unknown++;
      if (control_unknown <= 20) begin
        $display("FAIL %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Count the samples of a data output that hold an unknown bit
  task automatic data_x(string name, logic [127:0] value);
    if ($isunknown(value)) begin
      if (!data_unknown.exists(name)) begin
        data_unknown[name] = 0;
        $display("note: %s first unknown at %0.3f ns", name, $realtime);
      end
      data_unknown[name]++;
    end
  endtask

  // Sample compute outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      clk_samples++;
      control_x("src_ready", src_ready);
      control_x("res_valid", res_valid);
      for (int t = 0; t < TILES; t++) begin
        control_x($sformatf("tile %0d ex_valid", t), tile_ex_valid[t]);
        control_x($sformatf("tile %0d tile_sat", t), tile_sat[t]);
        control_x($sformatf("tile %0d ex_kind", t), tile_ex_kind[t*3 +: 3]);
        data_x($sformatf("tile %0d ex_data", t), 128'(tile_ex_data[t*64 +: 64]));
      end
      data_x("res_data", 128'(res_data));
      if (res_valid === 1'b1) begin
        data_x("res_data while res_valid", 128'(res_data));
      end
      data_x("scan_out", 128'(scan_out));
    end
  end

  // Sample APB outputs in the middle of every pclk cycle; read data must be known with pready
  always @(negedge pclk) begin
    if (checking) begin
      pclk_samples++;
      control_x("apb_pready", apb_pready);
      control_x("apb_pslverr", apb_pslverr);
      data_x("apb_prdata", 128'(apb_prdata));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        control_unknown++;
        $display("FAIL apb_prdata is %h with apb_pready at %0.3f ns", apb_prdata, $realtime);
      end
    end
  end

  // Read one register and report the data
  task automatic apb_read(input logic [13:0] address, input string name);
    int waits;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= address;
    apb_pwrite <= 1'b0;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waits = 0;
    do begin
      @(posedge pclk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) begin
      protocol_errors++;
      $display("FAIL read of %s: no apb_pready in 64 cycles", name);
    end else begin
      $display("read %s: %h, pslverr %b, %0d cycles", name, apb_prdata, apb_pslverr, waits);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_ns=%f", run_ns));
    $display("reset: rst_n and presetn low for %0.1f ns from all-X, clocks running", reset_ns);

    // Check from the end of the minimum reset length on, with the resets still low
    #(reset_ns);
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);
    #0.1;
    rst_n = 1'b1;
    presetn = 1'b1;
    $display("resets released at %0.3f ns", $realtime);

    // Idle, then two register reads
    repeat (8) @(posedge pclk);
    apb_read(14'h0004, "STATUS");
    apb_read(14'h000c, "LIMIT");
    #(run_ns);
    checking = 1'b0;

    $display("samples: %0d clk, %0d pclk", clk_samples, pclk_samples);
    foreach (data_unknown[name]) begin
      $display("data: %s unknown at %0d samples", name, data_unknown[name]);
    end
    if (data_unknown.size() == 0) begin
      $display("data: no unknown bit");
    end
    if (control_unknown == 0 && protocol_errors == 0 && clk_samples > 0 && pclk_samples > 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("%0d unknown control samples, %0d protocol errors", control_unknown, protocol_errors);
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
