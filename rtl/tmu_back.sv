module tmu_back (
  input  logic          clk,
  input  logic          core_reset_n,
  input  logic          scan_en,
  input  logic [3:0]    issue_valid,
  input  logic [15:0]   issue_warp,
  input  logic [19:0]   issue_lane,
  input  logic [31:0]   issue_slice,
  input  logic [15:0]   slice_ret_valid,
  input  logic [1087:0] slice_ret_data,
  output logic [3:0]    credit_return,
  output logic [15:0]   slot_freed,
  input  logic [15:0]   slot_opened,
  output logic          res_valid,
  output logic [3:0]    res_warp,
  output logic [2:0]    res_beat,
  output logic [127:0]  res_data,
  output logic          warp_released
);

  // queue entry: warp, lane[4:2], result
  localparam int ENTRY_BITS = 39;

  // return crossbar
  logic [3:0]    crossbar_valid;
  logic [15:0]   crossbar_warp;
  logic [19:0]   crossbar_lane;
  logic [511:0]  crossbar_pair;

  tmu_return_xbar u_return_xbar (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue_warp      (issue_warp),
    .issue_lane      (issue_lane),
    .issue_slice     (issue_slice),
    .slice_ret_valid (slice_ret_valid),
    .slice_ret_data  (slice_ret_data),
    .crossbar_valid  (crossbar_valid),
    .crossbar_warp   (crossbar_warp),
    .crossbar_lane   (crossbar_lane),
    .crossbar_pair   (crossbar_pair)
  );

  // sum and round
  logic [3:0]   sum_valid;
  logic [15:0]  sum_warp;
  logic [19:0]  sum_lane;
  logic [127:0] sum_result;

  tmu_accumulate u_accumulate (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .crossbar_valid  (crossbar_valid),
    .crossbar_warp   (crossbar_warp),
    .crossbar_lane   (crossbar_lane),
    .crossbar_pair   (crossbar_pair),
    .sum_valid       (sum_valid),
    .sum_warp        (sum_warp),
    .sum_lane        (sum_lane),
    .sum_result      (sum_result)
  );

  logic [4*ENTRY_BITS-1:0] sum_entry;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_entry[ENTRY_BITS*k +: ENTRY_BITS] = {sum_warp[4*k +: 4], sum_lane[5*k + 2 +: 3], sum_result[32*k +: 32]};
    end
  end

  // write queue and macro of each lane bank
  logic [3:0]   write_enable;
  logic [15:0]  write_warp;
  logic [255:0] read_data;
  logic         read_enable;
  logic [5:0]   read_addr;

  for (genvar r = 0; r < 4; r++) begin : g_lane_bank
    logic [3:0]            push;
    logic [ENTRY_BITS-1:0] head_entry;
    logic [3:0]            warp;
    logic [2:0]            lane_high;
    logic [31:0]           result;

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign push[k] = sum_valid[k] && (sum_lane[5*k +: 2] == 2'(r));
    end

    tmu_write_queue #(
      .ENTRY_BITS(ENTRY_BITS)
    ) u_write_queue (
      .clk         (clk),
      .core_reset_n(core_reset_n),
      .scan_en     (scan_en),
      .push        (push),
      .push_entry  (sum_entry),
      .pop         (write_enable[r]),
      .head_entry  (head_entry),
      .head_tag    (write_warp[4*r +: 4])
    );

    assign {warp, lane_high, result} = head_entry;

    // word {warp, lane[4:3]}, half lane[2]
    tmu_rob_macro u_macro (
      .clk         (clk),
      .write_enable(write_enable[r]),
      .write_addr  ({warp, lane_high[2:1]}),
      .write_data  ({result, result}),
      .write_mask  ({{32{lane_high[0]}}, {32{!lane_high[0]}}}),
      .read_enable (read_enable),
      .read_addr   (read_addr),
      .read_data   (read_data[64*r +: 64])
    );
  end

  // a credit comes back with each macro write
  assign credit_return = write_enable;

  // completion and release order
  logic       release_valid;
  logic [3:0] release_tag;
  logic       release_take;

  tmu_rob u_rob (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .slot_opened  (slot_opened),
    .write_enable (write_enable),
    .write_warp   (write_warp),
    .release_take (release_take),
    .release_valid(release_valid),
    .release_tag  (release_tag)
  );

  tmu_release u_release (
    .clk          (clk),
    .core_reset_n (core_reset_n),
    .scan_en      (scan_en),
    .release_valid(release_valid),
    .release_tag  (release_tag),
    .release_take (release_take),
    .read_enable  (read_enable),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .res_valid    (res_valid),
    .res_warp     (res_warp),
    .res_beat     (res_beat),
    .res_data     (res_data),
    .slot_freed   (slot_freed),
    .warp_released(warp_released)
  );

endmodule
