// Multiply-accumulate lane

module wre_lane
  import wre_pkg::*;
#(
  parameter int DOT_BITS = 2
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  run,
  input  logic                  read_valid,
  input  logic                  read_first,
  input  logic                  read_last,
  input  logic [DOT_BITS-1:0]   read_dot,
  input  logic [VALUE_BITS-1:0] operand,
  input  logic [COEF_BITS-1:0]  coefficient,
  output logic                  result_valid,
  output logic [DOT_BITS-1:0]   result_dot,
  output logic [VALUE_BITS-1:0] result,
  output logic                  result_saturated
);

  logic lane_clk;
  logic busy;

  logic                    m1_valid;
  logic                    m1_first;
  logic                    m1_last;
  logic [DOT_BITS-1:0]     m1_dot;
  logic [VALUE_BITS-1:0]   m1_operand;
  logic [COEF_BITS-1:0]    m1_coefficient;

  logic                    m2_valid;
  logic                    m2_first;
  logic                    m2_last;
  logic [DOT_BITS-1:0]     m2_dot;
  logic [PRODUCT_BITS-1:0] m2_sum;
  logic [PRODUCT_BITS-1:0] m2_carry;
  logic [PRODUCT_BITS-1:0] partial_sum;
  logic [PRODUCT_BITS-1:0] partial_carry;

  logic                    a_valid;
  logic                    a_first;
  logic                    a_last;
  logic [DOT_BITS-1:0]     a_dot;
  logic [PRODUCT_BITS-1:0] a_product;

  logic                    s_valid;
  logic [DOT_BITS-1:0]     s_dot;
  logic [ACC_BITS-1:0]     accumulator;
  logic [VALUE_BITS-1:0]   rounded;
  logic                    saturated;

  logic                    w_valid;
  logic [DOT_BITS-1:0]     w_dot;
  logic [VALUE_BITS-1:0]   w_result;
  logic                    w_saturated;

  // Clock only while a term is in flight
  assign busy = read_valid | m1_valid | m2_valid | a_valid | s_valid | w_valid;

  wre_clock_gate u_gate (
    .clk(clk),
    .enable(reset | (run & busy)),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Stage valid bits
  always_ff @(posedge lane_clk) begin
    if (reset) begin
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
      a_valid <= 1'b0;
      s_valid <= 1'b0;
      w_valid <= 1'b0;
    end else begin
      m1_valid <= read_valid;
      m2_valid <= m1_valid;
      a_valid <= m2_valid;
      s_valid <= a_valid & a_last;
      w_valid <= s_valid;
    end
  end

  // R: operands
  always_ff @(posedge lane_clk) begin
    m1_first <= read_first;
    m1_last <= read_last;
    m1_dot <= read_dot;
    m1_operand <= operand;
    m1_coefficient <= coefficient;
  end

  // M1: recode and compress
  wre_booth_mult u_mult (
    .multiplicand(m1_operand),
    .multiplier(m1_coefficient),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  always_ff @(posedge lane_clk) begin
    m2_first <= m1_first;
    m2_last <= m1_last;
    m2_dot <= m1_dot;
    m2_sum <= partial_sum;
    m2_carry <= partial_carry;
  end

  // M2: carry-propagate add
  always_ff @(posedge lane_clk) begin
    a_first <= m2_first;
    a_last <= m2_last;
    a_dot <= m2_dot;
    a_product <= m2_sum + m2_carry;
  end

  // A: accumulate, restarting at the first term
  always_ff @(posedge lane_clk) begin
    s_dot <= a_dot;
    if (a_valid) begin
      accumulator <= (a_first ? '0 : accumulator) + {{(ACC_BITS - PRODUCT_BITS){a_product[PRODUCT_BITS-1]}}, a_product};
    end
  end

  // S: round and saturate
  wre_round_sat u_round (
    .sum(accumulator),
    .value(rounded),
    .saturated(saturated)
  );

  always_ff @(posedge lane_clk) begin
    w_dot <= s_dot;
    w_result <= rounded;
    w_saturated <= saturated;
  end

  // W: a frozen lane must not repeat its write
  assign result_valid = w_valid & run;
  assign result_dot = w_dot;
  assign result = w_result;
  assign result_saturated = w_saturated;

endmodule
