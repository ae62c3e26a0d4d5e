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
  output logic [1023:0] crossbar_partial
);

  // request, slice input, bank read and slice output registers
  localparam int STAGES = 4;

  logic [3:0]  stage_valid [STAGES+1];
  logic [15:0] stage_warp  [STAGES+1];
  logic [19:0] stage_lane  [STAGES+1];
  logic [31:0] stage_slice [STAGES+1];

  assign stage_valid[0] = issue_valid;
  assign stage_warp[0]  = issue_warp;
  assign stage_lane[0]  = issue_lane;
  assign stage_slice[0] = issue_slice;

  // issue tags travel beside the slices
  for (genvar i = 1; i <= STAGES; i++) begin : g_stage
    logic stage_clk;

    tmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (|stage_valid[i-1]),
      .scan_en  (scan_en),
      .gated_clk(stage_clk)
    );

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        stage_valid[i] <= '0;
      end else begin
        stage_valid[i] <= stage_valid[i-1];
      end
    end

    logic [15:0] warp;
    logic [19:0] lane;
    logic [31:0] slice;

    always_ff @(posedge stage_clk) begin
      warp  <= stage_warp[i-1];
      lane  <= stage_lane[i-1];
      slice <= stage_slice[i-1];
    end

    assign stage_warp[i]  = warp;
    assign stage_lane[i]  = lane;
    assign stage_slice[i] = slice;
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

  // crossbar register, one group per issue slot
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic         slot_clk;
    logic [255:0] selected;
    logic [3:0]   warp;
    logic [4:0]   lane;
    logic [255:0] partial;

    tmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (stage_valid[STAGES][k]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [1:0] slice;

      assign slice = stage_slice[STAGES][8*k + 2*b +: 2];

      for (genvar c = 0; c < 4; c++) begin : g_channel
        assign selected[64*b + 16*c +: 16] = ret_partial[slice][b][c];
      end

      return_present: assert property (@(posedge clk) disable iff (!core_reset_n)
        !stage_valid[STAGES][k] || slice_ret_valid[4*slice + b]);

      partial_fits: assert property (@(posedge clk) disable iff (!core_reset_n)
        !stage_valid[STAGES][k]
        || (slice_ret_data[272*slice + 68*b + 16] == 1'b0
            && slice_ret_data[272*slice + 68*b + 33] == 1'b0
            && slice_ret_data[272*slice + 68*b + 50] == 1'b0
            && slice_ret_data[272*slice + 68*b + 67] == 1'b0));
    end

    always_ff @(posedge slot_clk) begin
      warp    <= stage_warp[STAGES][4*k +: 4];
      lane    <= stage_lane[STAGES][5*k +: 5];
      partial <= selected;
    end

    assign crossbar_warp[4*k +: 4]        = warp;
    assign crossbar_lane[5*k +: 5]        = lane;
    assign crossbar_partial[256*k +: 256] = partial;
  end

endmodule
