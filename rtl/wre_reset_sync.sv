// Reset synchroniser

module wre_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_sync_n
);

  logic first;

  // Keep these two flops out of the scan chains, because the scan flops have no
  // asynchronous clear.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      first <= 1'b0;
      rst_sync_n <= 1'b0;
    end else begin
      first <= 1'b1;
      rst_sync_n <= first;
    end
  end

endmodule
