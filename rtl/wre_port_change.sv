// Port change

module wre_port_change
  import wre_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          step,
  input  logic                          exchange_valid,
  input  logic [2*VALUE_BITS-1:0]       exchange_word,
  input  logic [1:0]                    output_valid,
  input  logic [1:0][VALUE_BITS-1:0]    output_value,
  output logic                          change_valid,
  output logic [2*VALUE_BITS-1:0]       change_word
);

  logic [2*VALUE_BITS-1:0]  last_exchange;
  logic [2*VALUE_BITS-1:0]  old_word;
  logic [1:0][VALUE_BITS:0] difference;

  // Keep the last exchanged word
  always_ff @(posedge clk) begin
    if (exchange_valid) begin
      last_exchange <= exchange_word;
    end
  end

  // Take y_old over at the step; an answer landing at the same edge is the newer word
  always_ff @(posedge clk) begin
    if (step) begin
      old_word <= exchange_valid ? exchange_word : last_exchange;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_port
    logic [VALUE_BITS-1:0] old_value;
    logic [VALUE_BITS:0]   magnitude;

    assign old_value = old_word[p*VALUE_BITS +: VALUE_BITS];

    // Subtract at full width
    always_ff @(posedge clk) begin
      if (output_valid[p]) begin
        difference[p] <= {output_value[p][VALUE_BITS-1], output_value[p]} - {old_value[VALUE_BITS-1], old_value};
      end
    end

    // Take the magnitude and saturate it to 27 unsigned bits
    assign magnitude = difference[p][VALUE_BITS] ? -difference[p] : difference[p];
    assign change_word[p*VALUE_BITS +: VALUE_BITS] = magnitude[VALUE_BITS] ? '1 : magnitude[VALUE_BITS-1:0];
  end

  // Port 1 is never computed before port 0
  always_ff @(posedge clk) begin
    if (reset) begin
      change_valid <= 1'b0;
    end else begin
      change_valid <= output_valid[1];
    end
  end

endmodule
