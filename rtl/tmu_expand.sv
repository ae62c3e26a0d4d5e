module tmu_expand
  import tmu_pkg::*;
  import tmu_front_pkg::*;
(
  input  tap_t       tap,
  output footprint_t footprint
);

  // tile coordinates of the column right of and the row below an odd u or v
  logic [7:0] column_up;
  logic [7:0] row_up;

  assign column_up = tap.u[9:2] + 8'(&tap.u[1:0]);
  assign row_up    = tap.v[9:2] + 8'(&tap.v[1:0]);

  // bank b holds the texel whose parity is b: (u, v) or a neighbour
  logic [3:0][1:0] slice;
  logic [3:0][5:0] index;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [7:0] tx;
    logic [7:0] ty;

    assign tx = (!b[0] && tap.u[0]) ? column_up : tap.u[9:2];
    assign ty = (!b[1] && tap.v[0]) ? row_up : tap.v[9:2];
    assign slice[b] = tile_slice(tx, ty);
    assign index[b] = tile_index(tap.slot, tx, ty);
  end

  assign footprint.warp  = tap.warp;
  assign footprint.lane  = tap.lane;
  assign footprint.fu    = tap.fu;
  assign footprint.fv    = tap.fv;
  assign footprint.u_low = tap.u[1:0];
  assign footprint.v_low = tap.v[1:0];
  assign footprint.slice = slice;
  assign footprint.index = index;

endmodule
