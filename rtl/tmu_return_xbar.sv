module tmu_return_xbar (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          scan_en,
  input  logic [3:0]    issue_valid,
  input  logic [15:0]   issue_warp,
  input  logic [19:0]   issue_lane,
  input  logic [31:0]   issue_slice,
  input  logic [15:0]   slice_ret_valid,
  input  logic [1087:0] slice_ret_data,
  output logic [3:0]    crossbar_valid,
  output logic [15:0]   crossbar_warp,
  output logic [19:0]   crossbar_lane,
  output logic [511:0]  crossbar_pair
);

  // request, slice input, bank read and slice output registers
  localparam int STAGES = 4;

  // Slot k holds the tap whose bank-0 texel is in slice k. The bank-1 texel is in that
  // tile or the tile to its left (slice k-1), the bank-2 texel in that tile or the tile
  // above (slice k+2), and the bank-3 texel one step for each. Two bits per slot
  // therefore name all four slices.
  logic [3:0] issue_left;
  logic [3:0] issue_above;

  for (genvar k = 0; k < 4; k++) begin : g_issue
    logic [1:0] left_slice;
    logic [1:0] above_slice;

    assign issue_left[k]  = (issue_slice[8*k + 2 +: 2] != 2'(k));
    assign issue_above[k] = (issue_slice[8*k + 4 +: 2] != 2'(k));
    assign left_slice     = 2'(k) - 2'(issue_left[k]);
    assign above_slice    = 2'(k) + {issue_above[k], 1'b0};

    slot_slices: assert property (@(posedge clk) disable iff (!core_reset_n)
      !issue_valid[k]
      || (issue_slice[8*k +: 2] == 2'(k)
          && issue_slice[8*k + 2 +: 2] == left_slice
          && issue_slice[8*k + 4 +: 2] == above_slice
          && issue_slice[8*k + 6 +: 2] == left_slice + {issue_above[k], 1'b0}));
  end

  logic [3:0]  stage_valid [STAGES+1];
  logic [15:0] stage_warp  [STAGES+1];
  logic [19:0] stage_lane  [STAGES+1];
  logic [3:0]  stage_left  [STAGES];
  logic [3:0]  stage_above [STAGES];
  logic        stage_clk   [1:STAGES];

  assign stage_valid[0] = issue_valid;
  assign stage_warp[0]  = issue_warp;
  assign stage_lane[0]  = issue_lane;
  assign stage_left[0]  = issue_left;
  assign stage_above[0] = issue_above;

  // issue tags travel beside the slices
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    logic [15:0] warp;
    logic [19:0] lane;

    tmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (|stage_valid[i-1]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk[i])
    );

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        stage_valid[i] <= '0;
      end else begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end

    always_ff @(posedge stage_clk[i]) begin
      warp <= stage_warp[i-1];
      lane <= stage_lane[i-1];
    end

    assign stage_warp[i] = warp;
    assign stage_lane[i] = lane;
  end

  for (genvar i = 1; i < STAGES; i++) begin : g_select_stage
    logic [3:0] left;
    logic [3:0] above;

    always_ff @(posedge stage_clk[i]) begin
      left  <= stage_left[i-1];
      above <= stage_above[i-1];
    end

    assign stage_left[i]  = left;
    assign stage_above[i] = above;
  end

  // at the slice output station the selects are held one-hot for each bank, so that a
  // select bit drives the 64 bits of one bank only
  logic [1:0] select1 [4];
  logic [1:0] select2 [4];
  logic [3:0] select3 [4];

  for (genvar k = 0; k < 4; k++) begin : g_select
    logic left;
    logic above;

    assign left  = stage_left[STAGES-1][k];
    assign above = stage_above[STAGES-1][k];

    always_ff @(posedge stage_clk[STAGES]) begin
      select1[k] <= {left, !left};
      select2[k] <= {above, !above};
      select3[k] <= {left & above, !left & above, left & !above, !left & !above};
    end
  end

  // partials of slice s, bank b, channel c; bit 16 is always 0 (255 x 256 < 2^16)
  logic [15:0] ret_partial [4][4][4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int b = 0; b < 4; b++) begin
        for (int c = 0; c < 4; c++) begin
          ret_partial[s][b][c] = slice_ret_data[272*s + 68*b + 17*c +: 16];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      crossbar_valid <= '0;
    end else begin
      crossbar_valid <= stage_valid[STAGES];
    end
  end

  // crossbar register, one group per issue slot: the sums of the partials of banks 0+1
  // and 2+3. The four weights of a tap sum to 256, so every sum of its partials fits 16 bits.
  for (genvar k = 0; k < 4; k++) begin : g_slot
    localparam int LEFT = (k + 3) % 4;
    localparam int ABOVE = (k + 2) % 4;
    localparam int LEFT_ABOVE = (k + 1) % 4;

    logic         slot_clk;
    logic         valid;
    logic [1:0]   bank_slice [4];
    logic [127:0] pair;
    logic [3:0]   warp;
    logic [4:0]   lane;
    logic [127:0] pair_inverted;

    assign valid = stage_valid[STAGES][k];

    assign bank_slice[0] = 2'(k);
    assign bank_slice[1] = select1[k][1] ? 2'(LEFT) : 2'(k);
    assign bank_slice[2] = select2[k][1] ? 2'(ABOVE) : 2'(k);
    assign bank_slice[3] = ({2{select3[k][0]}} & 2'(k))
                         | ({2{select3[k][1]}} & 2'(LEFT))
                         | ({2{select3[k][2]}} & 2'(ABOVE))
                         | ({2{select3[k][3]}} & 2'(LEFT_ABOVE));

    tmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (valid),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    for (genvar c = 0; c < 4; c++) begin : g_channel
      logic [15:0] bank1;
      logic [15:0] bank2;
      logic [15:0] bank3;
      logic [16:0] low_sum;
      logic [16:0] high_sum;

      assign bank1 = ({16{select1[k][0]}} & ret_partial[k][1][c])
                   | ({16{select1[k][1]}} & ret_partial[LEFT][1][c]);
      assign bank2 = ({16{select2[k][0]}} & ret_partial[k][2][c])
                   | ({16{select2[k][1]}} & ret_partial[ABOVE][2][c]);
      assign bank3 = ({16{select3[k][0]}} & ret_partial[k][3][c])
                   | ({16{select3[k][1]}} & ret_partial[LEFT][3][c])
                   | ({16{select3[k][2]}} & ret_partial[ABOVE][3][c])
                   | ({16{select3[k][3]}} & ret_partial[LEFT_ABOVE][3][c]);

      assign low_sum  = {1'b0, ret_partial[k][0][c]} + {1'b0, bank1};
      assign high_sum = {1'b0, bank2} + {1'b0, bank3};

      assign pair[32*c +: 16]      = low_sum[15:0];
      assign pair[32*c + 16 +: 16] = high_sum[15:0];

      pair_fits: assert property (@(posedge clk) disable iff (!core_reset_n)
        !valid || (low_sum[16] == 1'b0 && high_sum[16] == 1'b0));
    end

    for (genvar b = 0; b < 4; b++) begin : g_bank
      return_present: assert property (@(posedge clk) disable iff (!core_reset_n)
        !valid || slice_ret_valid[4*bank_slice[b] + b]);

      partial_fits: assert property (@(posedge clk) disable iff (!core_reset_n)
        !valid
        || (slice_ret_data[272*bank_slice[b] + 68*b + 16] == 1'b0
            && slice_ret_data[272*bank_slice[b] + 68*b + 33] == 1'b0
            && slice_ret_data[272*bank_slice[b] + 68*b + 50] == 1'b0
            && slice_ret_data[272*bank_slice[b] + 68*b + 67] == 1'b0));
    end

    // the sums are held inverted: the flip-flop's only output is inverting, so the port then
    // needs no inverter
    always_ff @(posedge slot_clk) begin
      warp          <= stage_warp[STAGES][4*k +: 4];
      lane          <= stage_lane[STAGES][5*k +: 5];
      pair_inverted <= ~pair;
    end

    assign crossbar_warp[4*k +: 4]     = warp;
    assign crossbar_lane[5*k +: 5]     = lane;
    assign crossbar_pair[128*k +: 128] = ~pair_inverted;
  end

endmodule
