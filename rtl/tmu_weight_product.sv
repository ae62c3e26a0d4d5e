module tmu_weight_product (
  input  logic [15:0] frac,
  input  logic [1:0]  corner,
  output logic [16:0] sum_row,
  output logic [16:0] carry_row
);

  // The weight of corner {dy, dx} is (X*Y + K) >> 8 with X = dx ? fu : 256 - fu,
  // Y = dy ? fv : 256 - fv, and K = 128 where dx = dy and 127 otherwise. This
  // equals w11 = (fu*fv + 128) >> 8, fu - w11, fv - w11 and 256 - fu - fv + w11,
  // and leaves no subtraction after the product. With F = fu or ~fu and G = fv
  // or ~fv, X*Y = F*G + ex*G + ey*F + ex*ey.

  typedef struct packed {
    logic [16:0] sum;
    logic [16:0] carry;
  } rows_t;

  function automatic rows_t compress(input logic [16:0] a, input logic [16:0] b, input logic [16:0] c);
    rows_t rows;
    rows.sum   = a ^ b ^ c;
    rows.carry = ((a & b) | (a & c) | (b & c)) << 1;
    return rows;
  endfunction

  logic        dx;
  logic        dy;
  logic        ex;
  logic        ey;
  logic [7:0]  f;
  logic [7:0]  g;
  logic [7:0]  k;
  logic [16:0] term [11];
  rows_t       level1 [3];
  rows_t       level2 [2];
  rows_t       level3 [2];
  rows_t       level4;
  rows_t       level5;

  assign dx = corner[0];
  assign dy = corner[1];
  assign ex = !dx;
  assign ey = !dy;
  assign f  = frac[15:8] ^ {8{ex}};
  assign g  = frac[7:0] ^ {8{ey}};

  // K + ex*ey is 129, 127, 127 and 128 for corners 0 to 3
  assign k[7]   = dx == dy;
  assign k[6:1] = {6{dx != dy}};
  assign k[0]   = !(dx && dy);

  // partial products
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      term[i] = g[i] ? ({9'd0, f} << i) : '0;
    end
    term[8]  = ex ? {9'd0, g} : '0;
    term[9]  = ey ? {9'd0, f} : '0;
    term[10] = {9'd0, k};
  end

  // carry-save tree, eleven terms to two rows
  always_comb begin
    level1[0] = compress(term[0], term[1], term[2]);
    level1[1] = compress(term[3], term[4], term[5]);
    level1[2] = compress(term[6], term[7], term[8]);
    level2[0] = compress(level1[0].sum, level1[0].carry, level1[1].sum);
    level2[1] = compress(level1[1].carry, level1[2].sum, level1[2].carry);
    level3[0] = compress(level2[0].sum, level2[0].carry, level2[1].sum);
    level3[1] = compress(level2[1].carry, term[9], term[10]);
    level4    = compress(level3[0].sum, level3[0].carry, level3[1].sum);
    level5    = compress(level4.sum, level4.carry, level3[1].carry);
  end

  assign sum_row   = level5.sum;
  assign carry_row = level5.carry;

endmodule
