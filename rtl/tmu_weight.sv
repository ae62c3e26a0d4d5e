module tmu_weight (
  input  logic [16:0] sum_row,
  input  logic [16:0] carry_row,
  output logic [95:0] odd_multiples
);

  logic [16:0] total;
  logic [8:0]  weight;
  logic [9:0]  times3;
  logic [10:0] times5;
  logic [10:0] times7;
  logic [11:0] times9;
  logic [11:0] times11;
  logic [11:0] times13;
  logic [11:0] times15;
  logic [11:0] eight_less_one;
  logic [12:0] sixteen_less_one;

  // the rows sum to less than 2^17, so the wrapped sum is exact
  assign total  = sum_row + carry_row;
  assign weight = total[16:8];

  // odd multiples of a weight of at most 256, each at its own width
  assign eight_less_one   = {weight, 3'b0} - {3'b0, weight};
  assign sixteen_less_one = {weight, 4'b0} - {4'b0, weight};

  assign times3  = {weight, 1'b0} + {1'b0, weight};
  assign times5  = {weight, 2'b0} + {2'b0, weight};
  assign times7  = eight_less_one[10:0];
  assign times9  = {weight, 3'b0} + {3'b0, weight};
  assign times11 = {weight, 3'b0} + {2'b0, weight, 1'b0} + {3'b0, weight};
  assign times13 = {weight, 3'b0} + {1'b0, weight, 2'b0} + {3'b0, weight};
  assign times15 = sixteen_less_one[11:0];

  assign odd_multiples = {times15, times13, times11, times9, 1'b0, times7, 1'b0, times5, 2'b0, times3, 3'b0, weight};

endmodule
