package tmu_pkg;

  // sizing, set by the cycle model
  localparam int WINDOW_TAPS = 16;
  localparam int ROB_CREDITS = 12;

  // tap word fields
  localparam int TAP_BITS = 48;

  typedef struct packed {
    logic [3:0] warp;
    logic [4:0] lane;
    logic [2:0] slot;
    logic [9:0] u;
    logic [9:0] v;
    logic [7:0] fu;
    logic [7:0] fv;
  } tap_t;

  // slice of a tile: (tx[1:0] + 2*ty[0]) mod 4
  function automatic logic [1:0] tile_slice(input logic [7:0] tx, input logic [7:0] ty);
    tile_slice = tx[1:0] + {ty[0], 1'b0};
  endfunction

  // tile index fold, shared with the residency tracker
  function automatic logic [5:0] tile_index(input logic [2:0] slot, input logic [7:0] tx, input logic [7:0] ty);
    tile_index[0] = tx[2] ^ tx[5] ^ slot[0];
    tile_index[1] = tx[3] ^ tx[6] ^ slot[1];
    tile_index[2] = tx[4] ^ tx[7] ^ ty[3] ^ slot[2];
    tile_index[3] = ty[0] ^ ty[3] ^ ty[5];
    tile_index[4] = ty[1] ^ ty[4] ^ ty[6];
    tile_index[5] = ty[2] ^ ty[7];
  endfunction

endpackage
