// Round and saturate

module wre_round_sat
  import wre_pkg::*;
(
  input  logic [ACC_BITS-1:0]   sum,
  output logic [VALUE_BITS-1:0] value,
  output logic                  saturated
);

  localparam int QUOTIENT_BITS = ACC_BITS - ROUND_SHIFT;

  logic [QUOTIENT_BITS-1:0]         quotient;
  logic                             round_up;
  logic [QUOTIENT_BITS:0]           rounded;
  logic [QUOTIENT_BITS-VALUE_BITS+1:0] high_bits;
  logic                             in_range;

  assign quotient = sum[ACC_BITS-1:ROUND_SHIFT];

  // Round half to even
  assign round_up = sum[ROUND_SHIFT-1] & ((|sum[ROUND_SHIFT-2:0]) | sum[ROUND_SHIFT]);
  assign rounded = {quotient[QUOTIENT_BITS-1], quotient} + (QUOTIENT_BITS + 1)'(round_up);

  // Saturate when the bits above the value do not all copy its sign
  assign high_bits = rounded[QUOTIENT_BITS:VALUE_BITS-1];
  assign in_range = (high_bits == '0) || (high_bits == '1);
  assign saturated = !in_range;
  assign value = in_range ? rounded[VALUE_BITS-1:0] : {rounded[QUOTIENT_BITS], {(VALUE_BITS - 1){!rounded[QUOTIENT_BITS]}}};

endmodule
