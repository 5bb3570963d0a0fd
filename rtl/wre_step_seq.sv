// Step sequencer

module wre_step_seq
  import wre_pkg::*;
#(
  // The module's own LANES hides the package default on purpose
  /* verilator lint_off VARHIDDEN */
  parameter int LANES = wre_pkg::LANES,
  /* verilator lint_on VARHIDDEN */
  localparam int DOTS = dots_per_lane(LANES),
  localparam int DOT_BITS = (DOTS > 1) ? $clog2(DOTS) : 1
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              run,
  input  logic                              step,
  output logic [LANES-1:0]                  lane_valid,
  output logic [LANES-1:0][TERMS-1:0]       term_select,
  output logic [LANES-1:0][DOTS-1:0]        dot_select,
  output logic [LANES-1:0][DOT_BITS-1:0]    dot_index
);

  // Dots of a lane that carry a row
  function automatic logic [DOTS-1:0] used_dots(int lane);
    logic [DOTS-1:0] used;
    for (int d = 0; d < DOTS; d++) begin
      used[d] = (d * LANES + lane < ROWS);
    end
    return used;
  endfunction

  logic [TERMS-1:0]    term_q;
  logic [TERMS-1:0]    term_now;
  logic [DOTS-1:0]     dot_q;
  logic [DOT_BITS-1:0] dot_index_q;

  // Term 0 of the first dot reads in the cycle after the step pulse is captured
  assign term_now = {term_q[TERMS-1:1], term_q[0] | step};

  // Advance one term a cycle, and stop after the last dot
  always_ff @(posedge clk) begin
    if (reset) begin
      term_q <= '0;
      dot_q <= DOTS'(1);
      dot_index_q <= '0;
    end else if (run) begin
      if (term_now[TERMS-1]) begin
        term_q <= dot_q[DOTS-1] ? '0 : TERMS'(1);
        dot_q <= {dot_q[DOTS-2:0], dot_q[DOTS-1]};
        dot_index_q <= dot_q[DOTS-1] ? '0 : dot_index_q + 1'b1;
      end else begin
        term_q <= term_now << 1;
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    if (LANES == 3 && l == 2) begin : g_lagging
      // Lane 2 shares write port 1 with lane 1, so it runs a cycle behind it
      logic [TERMS-1:0]    lag_term_q;
      logic [DOTS-1:0]     lag_dot_q;
      logic [DOT_BITS-1:0] lag_index_q;

      always_ff @(posedge clk) begin
        if (reset) begin
          lag_term_q <= '0;
          lag_dot_q <= DOTS'(1);
          lag_index_q <= '0;
        end else if (run) begin
          lag_term_q <= term_now;
          lag_dot_q <= dot_q;
          lag_index_q <= dot_index_q;
        end
      end

      assign term_select[l] = lag_term_q;
      assign dot_select[l] = lag_dot_q;
      assign dot_index[l] = lag_index_q;
    end else begin : g_leading
      assign term_select[l] = term_now;
      assign dot_select[l] = dot_q;
      assign dot_index[l] = dot_index_q;
    end

    assign lane_valid[l] = (|term_select[l]) && (|(dot_select[l] & used_dots(l)));
  end

endmodule
