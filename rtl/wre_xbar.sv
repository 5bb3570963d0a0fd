// Exchange crossbar

module wre_xbar (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        coupling_we,
  input  logic [4:0]  coupling_index,
  input  logic [5:0]  coupling_data,
  input  logic        exchange_valid,
  input  logic [11:0][63:0] exchange_word,
  output logic        iface_valid,
  output logic [11:0][63:0] iface_word
);

  import wre_pkg::TILES;
  import wre_pkg::PORTS;
  import wre_pkg::VALUE_BITS;

  localparam int SOURCES = 32;

  logic [5:0]            coupling [PORTS];
  logic [VALUE_BITS-1:0] port_value [PORTS];
  logic [VALUE_BITS-1:0] source_value [SOURCES];
  logic [VALUE_BITS-1:0] input_value [PORTS];
  logic                  captured;
  logic                  capture_clk;
  logic                  route_clk;

  // Coupling entries
  for (genvar q = 0; q < PORTS; q++) begin : g_coupling
    logic       entry_enable;
    logic       entry_clk;
    logic [5:0] entry;

    assign entry_enable = coupling_we && coupling_index == 5'(q);

    wre_clock_gate u_gate (
      .clk        (clk),
      .enable     (entry_enable),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= coupling_data;
    end

    assign coupling[q] = entry;
  end

  // Capture the exchange ports
  wre_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (exchange_valid),
    .test_enable(scan_en),
    .gated_clk  (capture_clk)
  );

  for (genvar t = 0; t < TILES; t++) begin : g_capture
    logic [VALUE_BITS-1:0] value0;
    logic [VALUE_BITS-1:0] value1;

    always_ff @(posedge capture_clk) begin
      value0 <= exchange_word[t][VALUE_BITS-1:0];
      value1 <= exchange_word[t][32 +: VALUE_BITS];
    end

    assign port_value[2*t] = value0;
    assign port_value[2*t+1] = value1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      captured <= 1'b0;
    else
      captured <= exchange_valid;
  end

  // Pad the source list with zeros so that a source index above 23 selects 0.
  for (genvar p = 0; p < SOURCES; p++) begin : g_source
    if (p < PORTS) begin : g_port
      assign source_value[p] = port_value[p];
    end else begin : g_unused
      assign source_value[p] = '0;
    end
  end

  // Route every interface input
  wre_clock_gate u_route_gate (
    .clk        (clk),
    .enable     (captured),
    .test_enable(scan_en),
    .gated_clk  (route_clk)
  );

  for (genvar q = 0; q < PORTS; q++) begin : g_route
    logic [VALUE_BITS-1:0] selected;
    logic [VALUE_BITS-1:0] routed;

    assign selected = coupling[q][5] ? source_value[coupling[q][4:0]] : '0;

    always_ff @(posedge route_clk) begin
      routed <= selected;
    end

    assign input_value[q] = routed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      iface_valid <= 1'b0;
    else
      iface_valid <= captured;
  end

  // Pack the interface words
  for (genvar t = 0; t < TILES; t++) begin : g_pack
    assign iface_word[t] = {5'b0, input_value[2*t+1], 5'b0, input_value[2*t]};
  end

endmodule
