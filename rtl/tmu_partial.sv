module tmu_partial (
  input  logic [7:0]  channel,
  input  logic [95:0] odd_multiples,
  output logic [16:0] partial
);

  // Each nibble of the channel selects one of the sixteen multiples of the
  // weight, which are registered beside the bank access, so the bank data
  // that arrives late in the cycle passes two selects and one adder.
  logic [11:0] table_entry [16];
  logic [11:0] high;
  logic [11:0] low;

  always_comb begin
    table_entry[0] = '0;
    for (int k = 0; k < 8; k++) begin
      table_entry[2*k+1] = odd_multiples[12*k +: 12];
    end
    for (int k = 1; k < 8; k++) begin
      table_entry[2*k] = {table_entry[k][10:0], 1'b0};
    end
  end

  assign high    = table_entry[channel[7:4]];
  assign low     = table_entry[channel[3:0]];
  assign partial = {1'b0, high, 4'd0} + {5'd0, low};

endmodule
