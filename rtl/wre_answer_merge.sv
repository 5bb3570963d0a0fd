// Merge of drain and save answers

module wre_answer_merge
  import wre_pkg::TILES;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [TILES-1:0]       answer_drain,
  input  logic [TILES-1:0]       answer_save,
  input  logic [TILES-1:0][63:0] answer_word,
  input  logic [TILES-1:0]       tile_sat,
  output logic                   drain_answer_valid,
  output logic                   save_answer_valid,
  output logic [63:0]            answer_data,
  output logic                   sat_any
);

  logic [63:0] merged;

  // OR the masked words, since at most one tile answers in a cycle
  always_comb begin
    merged = '0;
    for (int t = 0; t < TILES; t++) begin
      merged = merged | answer_word[t];
    end
  end

  // Register the merged answer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_answer_valid <= 1'b0;
      save_answer_valid <= 1'b0;
      sat_any <= 1'b0;
    end else begin
      drain_answer_valid <= |answer_drain;
      save_answer_valid <= |answer_save;
      sat_any <= |tile_sat;
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= merged;
  end

endmodule
