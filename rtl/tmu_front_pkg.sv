package tmu_front_pkg;

  // a tap after footprint expansion, as the window holds it
  typedef struct packed {
    logic [3:0]      warp;
    logic [4:0]      lane;
    logic [7:0]      fu;
    logic [7:0]      fv;
    logic [1:0]      u_low;
    logic [1:0]      v_low;
    logic [3:0][1:0] slice;
    logic [3:0][5:0] index;
  } footprint_t;

  // corner {dy, dx} of the texel of bank b
  function automatic logic [1:0] bank_corner(input logic u_odd, input logic v_odd, input logic [1:0] bank);
    bank_corner[0] = u_odd ^ bank[0];
    bank_corner[1] = v_odd ^ bank[1];
  endfunction

  // bank word {tile index, y[1], x[1]} of the texel of bank b; the texel right of or below
  // an odd coordinate carries into bit 1
  function automatic logic [7:0] bank_word(input logic [5:0] index, input logic [1:0] u_low, input logic [1:0] v_low,
                                           input logic [1:0] bank);
    logic x1;
    logic y1;
    x1 = u_low[1] ^ (u_low[0] & !bank[0]);
    y1 = v_low[1] ^ (v_low[0] & !bank[1]);
    bank_word = {index, y1, x1};
  endfunction

  // counts up to four as thermometers: bit m-1 is set for a count of at least m
  function automatic logic [3:0] count_merge(input logic [3:0] a, input logic [3:0] b);
    count_merge[0] = a[0] | b[0];
    count_merge[1] = a[1] | b[1] | (a[0] & b[0]);
    count_merge[2] = a[2] | b[2] | (a[1] & b[0]) | (a[0] & b[1]);
    count_merge[3] = a[3] | b[3] | (a[2] & b[0]) | (a[1] & b[1]) | (a[0] & b[2]);
  endfunction

endpackage
