module tmu_accumulate (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          scan_en,
  input  logic [3:0]    crossbar_valid,
  input  logic [15:0]   crossbar_warp,
  input  logic [19:0]   crossbar_lane,
  input  logic [511:0]  crossbar_pair,
  output logic [3:0]    sum_valid,
  output logic [15:0]   sum_warp,
  output logic [19:0]   sum_lane,
  output logic [127:0]  sum_result
);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= crossbar_valid;
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic        slot_clk;
    logic [31:0] rounded;
    logic [3:0]  warp;
    logic [4:0]  lane;
    logic [31:0] result_inverted;

    tmu_clock_gate u_gate (
      .clk      (clk),
      .enable   (crossbar_valid[k]),
      .scan_en  (scan_en),
      .gated_clk(slot_clk)
    );

    // the four weights sum to 256, so the rounded sum fits 16 bits
    for (genvar c = 0; c < 4; c++) begin : g_channel
      assign rounded[8*c +: 8] = 8'((crossbar_pair[128*k + 32*c +: 16]
                                    + crossbar_pair[128*k + 32*c + 16 +: 16]
                                    + 16'd128) >> 8);
    end

    // the result is held inverted: the flip-flop's only output is inverting, so the port
    // then needs no inverter
    always_ff @(posedge slot_clk) begin
      warp            <= crossbar_warp[4*k +: 4];
      lane            <= crossbar_lane[5*k +: 5];
      result_inverted <= ~rounded;
    end

    assign sum_warp[4*k +: 4]     = warp;
    assign sum_lane[5*k +: 5]     = lane;
    assign sum_result[32*k +: 32] = ~result_inverted;
  end

endmodule
