// Coefficient bank slice of one lane

module wre_coef_bank
  import wre_pkg::*;
#(
  // The module's own LANES hides the package default on purpose
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = wre_pkg::LANES,
  /* verilator lint_on VARHIDDEN */
  parameter int LANE = 0,
  localparam int DOTS = dots_per_lane(LANES)
) (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 write_valid,
  input  logic [6:0]           write_index,
  input  logic [COEF_BITS-1:0] write_data,
  input  logic [TERMS-1:0]     term_select,
  // The select of a dot without a row is left unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [DOTS-1:0]      dot_select,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [COEF_BITS-1:0] coefficient
);

  // Outputs come first in the dot order, then the states
  function automatic int slice_row(int dot);
    int position;
    position = dot * LANES + LANE;
    return (position < 2) ? STATES + position : position - 2;
  endfunction

  logic [COEF_BITS-1:0] selected [DOTS * TERMS];

  for (genvar d = 0; d < DOTS; d++) begin : g_dot
    for (genvar j = 0; j < TERMS; j++) begin : g_term
      if (d * LANES + LANE < ROWS) begin : g_entry
        localparam int INDEX = slice_row(d) * TERMS + j;

        logic                 entry_clk;
        logic [COEF_BITS-1:0] value;

        wre_clock_gate u_gate (
          .clk(clk),
          .enable(write_valid && write_index == 7'(INDEX)),
          .test_enable(scan_en),
          .gated_clk(entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= write_data;
        end

        assign selected[d*TERMS+j] = (dot_select[d] && term_select[j]) ? value : '0;
      end else begin : g_empty
        assign selected[d*TERMS+j] = '0;
      end
    end
  end

  // Select the term of the current dot
  always_comb begin
    coefficient = '0;
    for (int i = 0; i < DOTS * TERMS; i++) begin
      coefficient = coefficient | selected[i];
    end
  end

endmodule
