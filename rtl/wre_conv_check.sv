// Convergence check

module wre_conv_check (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        threshold_we,
  input  logic [4:0]  threshold_index,
  input  logic [26:0] threshold_data,
  input  logic        iteration_start,
  input  logic        change_valid,
  input  logic [11:0][63:0] change_word,
  output logic        exceeded
);

  import wre_pkg::TILES;
  import wre_pkg::PORTS;
  import wre_pkg::VALUE_BITS;

  logic [VALUE_BITS-1:0] threshold [PORTS];
  logic [VALUE_BITS-1:0] change [PORTS];
  logic [PORTS-1:0]      over;
  logic [PORTS-1:0]      flags;
  logic                  captured;
  logic                  capture_clk;

  // Threshold entries
  for (genvar p = 0; p < PORTS; p++) begin : g_threshold
    logic                  entry_enable;
    logic                  entry_clk;
    logic [VALUE_BITS-1:0] entry;

    assign entry_enable = threshold_we && threshold_index == 5'(p);

    wre_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= threshold_data;
    end

    assign threshold[p] = entry;
  end

  // Capture the port changes
  wre_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (change_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_capture
    logic [VALUE_BITS-1:0] change0;
    logic [VALUE_BITS-1:0] change1;

    always_ff @(posedge capture_clk) begin
      change0 <= change_word[t][VALUE_BITS-1:0];
      change1 <= change_word[t][32 +: VALUE_BITS];
    end

    assign change[2*t] = change0;
    assign change[2*t+1] = change1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      captured <= 1'b0;
    else
      captured <= change_valid;
  end

  // Compare unsigned against the thresholds
  for (genvar p = 0; p < PORTS; p++) begin : g_compare
    assign over[p] = change[p] > threshold[p];
  end

  // Keep sticky flags. A clear wins over a compare in the same cycle and drops a change sent
  // in the cycle before iteration_start.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flags <= '0;
    else if (iteration_start)
      flags <= '0;
    else if (captured)
      flags <= flags | over;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      exceeded <= 1'b0;
    else
      exceeded <= |flags;
  end

endmodule
