// Booth multiplier front end

module wre_booth_mult
  import wre_pkg::*;
(
  input  logic [VALUE_BITS-1:0]   multiplicand,
  input  logic [COEF_BITS-1:0]    multiplier,
  output logic [PRODUCT_BITS-1:0] sum,
  output logic [PRODUCT_BITS-1:0] carry
);

  localparam int DIGITS = COEF_BITS / 2;
  localparam int PARTIAL_BITS = VALUE_BITS + 2;
  localparam int PARTIAL_ROWS = DIGITS + 1;

  // Each partial product has its sign bit inverted, which adds 2^(PARTIAL_BITS-1)
  // at its weight. This constant takes those additions back out, so no row
  // needs sign extension.
  function automatic logic [PRODUCT_BITS-1:0] sign_correction();
    logic [PRODUCT_BITS-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (PRODUCT_BITS'(1) << (PARTIAL_BITS - 1 + 2 * i));
    end
    return total;
  endfunction

  localparam logic [PRODUCT_BITS-1:0] SIGN_CORRECTION = sign_correction();

  function automatic logic [PRODUCT_BITS-1:0] majority(
    input logic [PRODUCT_BITS-1:0] a,
    input logic [PRODUCT_BITS-1:0] b,
    input logic [PRODUCT_BITS-1:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [COEF_BITS:0]        recoded;
  logic [VALUE_BITS:0]       single_value;
  logic [VALUE_BITS:0]       double_value;
  logic [PRODUCT_BITS-1:0]   negative_bits;
  logic [PRODUCT_BITS-1:0]   rows [PARTIAL_ROWS];
  logic [PRODUCT_BITS-1:0]   level1 [7];
  logic [PRODUCT_BITS-1:0]   level2 [5];
  logic [PRODUCT_BITS-1:0]   level3 [4];
  logic [PRODUCT_BITS-1:0]   level4 [3];

  assign recoded = {multiplier, 1'b0};
  assign single_value = {multiplicand[VALUE_BITS-1], multiplicand};
  assign double_value = {multiplicand, 1'b0};

  // Radix-4 recoding and partial products
  for (genvar i = 0; i < DIGITS; i++) begin : g_digit
    logic [2:0]              triplet;
    logic                    one;
    logic                    two;
    logic [VALUE_BITS:0]     magnitude;
    logic [PARTIAL_BITS-1:0] partial;

    assign triplet = recoded[2*i +: 3];
    assign one = triplet[1] ^ triplet[0];
    assign two = (triplet == 3'b100) || (triplet == 3'b011);
    assign magnitude = ({(VALUE_BITS + 1){one}} & single_value) | ({(VALUE_BITS + 1){two}} & double_value);
    assign partial = {PARTIAL_BITS{triplet[2]}} ^ {magnitude[VALUE_BITS], magnitude};
    assign rows[i] = PRODUCT_BITS'({~partial[PARTIAL_BITS-1], partial[PARTIAL_BITS-2:0]}) << (2 * i);
    assign negative_bits[2*i] = triplet[2];
    assign negative_bits[2*i+1] = 1'b0;
  end

  assign negative_bits[PRODUCT_BITS-1:2*DIGITS] = '0;

  // The increments of negated rows sit below bit 2*DIGITS and the correction
  // above bit PARTIAL_BITS-2, so they share one row.
  assign rows[DIGITS] = SIGN_CORRECTION | negative_bits;

  // Compress ten rows to two
  always_comb begin
    level1[0] = rows[0] ^ rows[1] ^ rows[2];
    level1[1] = majority(rows[0], rows[1], rows[2]);
    level1[2] = rows[3] ^ rows[4] ^ rows[5];
    level1[3] = majority(rows[3], rows[4], rows[5]);
    level1[4] = rows[6] ^ rows[7] ^ rows[8];
    level1[5] = majority(rows[6], rows[7], rows[8]);
    level1[6] = rows[9];

    level2[0] = level1[0] ^ level1[1] ^ level1[2];
    level2[1] = majority(level1[0], level1[1], level1[2]);
    level2[2] = level1[3] ^ level1[4] ^ level1[5];
    level2[3] = majority(level1[3], level1[4], level1[5]);
    level2[4] = level1[6];

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = majority(level2[0], level2[1], level2[2]);
    level3[2] = level2[3];
    level3[3] = level2[4];

    level4[0] = level3[0] ^ level3[1] ^ level3[2];
    level4[1] = majority(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    sum = level4[0] ^ level4[1] ^ level4[2];
    carry = majority(level4[0], level4[1], level4[2]);
  end

endmodule
