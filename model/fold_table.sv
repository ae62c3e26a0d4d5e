module fold_table;
  import tmu_pkg::*;

  logic [2:0] slot;
  logic [7:0] tx;
  logic [7:0] ty;

  initial begin
    for (int s = 0; s < 8; s++) begin
      for (int y = 0; y < 256; y++) begin
        for (int x = 0; x < 256; x++) begin
          slot = s[2:0];
          tx = x[7:0];
          ty = y[7:0];
          $display("%0d %0d %0d %0d %0d", slot, tx, ty, tile_slice(tx, ty), tile_index(slot, tx, ty));
        end
      end
    end
    $finish;
  end
endmodule
