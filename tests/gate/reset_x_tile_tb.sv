// Unknowns after reset, tile netlist

`timescale 1ns/1fs

module reset_x_tile_tb;

  localparam int SCAN_CHAINS = 7;
  localparam real CLK_HALF_NS = 0.45045;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic        ld_valid = 1'b0;
  logic [2:0]  ld_kind = '0;
  logic [6:0]  ld_index = '0;
  logic [63:0] ld_data = '0;
  logic        seq_step = 1'b0;
  logic [4:0]  seq_step_index = '0;
  logic        seq_bank = 1'b0;
  logic        seq_read = 1'b0;
  logic [1:0]  seq_read_kind = '0;
  logic [5:0]  seq_read_entry = '0;
  logic        seq_commit = 1'b0;
  logic        seq_iter_start = 1'b0;
  logic        seq_run = 1'b0;

  wire         ex_valid;
  wire  [2:0]  ex_kind;
  wire  [63:0] ex_data;
  wire         tile_sat;
  wire  [SCAN_CHAINS-1:0] scan_out;

  wre_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ld_valid      (ld_valid),
    .ld_kind       (ld_kind),
    .ld_index      (ld_index),
    .ld_data       (ld_data),
    .seq_step      (seq_step),
    .seq_step_index(seq_step_index),
    .seq_bank      (seq_bank),
    .seq_read      (seq_read),
    .seq_read_kind (seq_read_kind),
    .seq_read_entry(seq_read_entry),
    .seq_commit    (seq_commit),
    .seq_iter_start(seq_iter_start),
    .seq_run       (seq_run),
    .ex_valid      (ex_valid),
    .ex_kind       (ex_kind),
    .ex_data       (ex_data),
    .tile_sat      (tile_sat)
  );

  always #(CLK_HALF_NS) clk = ~clk;

  real reset_ns = 30.0;
  real run_ns = 1000.0;
  bit  checking = 1'b0;
  int  control_unknown = 0;
  int  samples = 0;
  int  data_unknown[string];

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
  task automatic data_x(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      if (!data_unknown.exists(name)) begin
        data_unknown[name] = 0;
        $display("note: %s first unknown at %0.3f ns", name, $realtime);
      end
      data_unknown[name]++;
    end
  endtask

  // Sample in the middle of every cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      control_x("ex_valid", 3'(ex_valid));
      control_x("ex_kind", ex_kind);
      control_x("tile_sat", 3'(tile_sat));
      data_x("ex_data", ex_data);
      data_x("scan_out", 64'(scan_out));
    end
  end

  initial begin
    void'($value$plusargs("reset_ns=%f", reset_ns));
    void'($value$plusargs("run_ns=%f", run_ns));
    $display("reset: rst_n low for %0.1f ns from all-X, clk running", reset_ns);

    // Check from the end of the minimum reset length on, with rst_n still low
    #(reset_ns);
    checking = 1'b1;
    $display("checking from %0.3f ns", $realtime);

    // Release rst_n after a rising edge, as the top's reset pipe does
    @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("rst_n released at %0.3f ns", $realtime);
    #(run_ns);
    checking = 1'b0;

    $display("samples: %0d", samples);
    foreach (data_unknown[name]) begin
      $display("data: %s unknown at %0d samples", name, data_unknown[name]);
    end
    if (data_unknown.size() == 0) begin
      $display("data: no unknown bit");
    end
    if (control_unknown == 0 && samples > 0) begin
      $display("X CHECK PASS");
    end else begin
      $display("%0d unknown control samples", control_unknown);
      $display("X CHECK FAIL");
    end
    $finish;
  end

endmodule
