// Compute reset distribution

module wre_reset_pipe #(
  parameter int OUTPUTS = 13
) (
  input  logic               clk,
  input  logic               rst_async_n,
  output logic [OUTPUTS-1:0] rst_n
);

  logic rst_shared_n;

  // Sample the synchronizer output. Its assertion is asynchronous, so this
  // stage can resolve late in the first cycle of a reset, which the minimum
  // reset length covers.
  always_ff @(posedge clk) begin
    rst_shared_n <= rst_async_n;
  end

  // Give each destination its own copy
  always_ff @(posedge clk) begin
    rst_n <= {OUTPUTS{rst_shared_n}};
  end

endmodule
