module tmu (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,

  input  logic [3:0]   tap_valid,
  input  logic [191:0] tap_data,
  output logic         tap_ready,
  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         fill_ready,

  output logic         res_valid,
  output logic [3:0]   res_warp,
  output logic [2:0]   res_beat,
  output logic [127:0] res_data,

  input  logic         ring_in_valid,
  output logic         ring_in_ready,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  input  logic         ring_out_ready,
  output logic [15:0]  ring_out_data,

  input  logic         scan_en,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // resets
  logic core_reset_n;
  logic ring_reset_n;

  tmu_reset_sync u_core_reset_sync (
    .clk         (clk),
    .rst_n_async (rst_n),
    .reset_n_sync(core_reset_n)
  );

  tmu_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_n_async (rst_n),
    .reset_n_sync(ring_reset_n)
  );

  // one reset register beside each slice
  logic [3:0] slice_reset_n;

  always_ff @(posedge clk) begin
    slice_reset_n <= {4{core_reset_n}};
  end

  // front: intake, window, pick, request crossbar
  logic          intake_stop;
  logic [3:0]    credit_return;
  logic [15:0]   slot_freed;
  logic [15:0]   slot_opened;
  logic [3:0]    issue_valid;
  logic [15:0]   issue_warp;
  logic [19:0]   issue_lane;
  logic [31:0]   issue_slice;
  logic [15:0]   slice_req_valid;
  logic [127:0]  slice_req_addr;
  logic [255:0]  slice_req_frac;
  logic [31:0]   slice_req_corner;
  logic [3:0]    slice_fill_valid;
  logic [7:0]    slice_fill_addr;
  logic [127:0]  slice_fill_data;

  tmu_front u_front (
    .clk             (clk),
    .core_reset_n    (core_reset_n),
    .scan_en         (scan_en),
    .tap_valid       (tap_valid),
    .tap_data        (tap_data),
    .tap_ready       (tap_ready),
    .fill_valid      (fill_valid),
    .fill_addr       (fill_addr),
    .fill_data       (fill_data),
    .fill_ready      (fill_ready),
    .intake_stop     (intake_stop),
    .credit_return   (credit_return),
    .slot_freed      (slot_freed),
    .slot_opened     (slot_opened),
    .issue_valid     (issue_valid),
    .issue_warp      (issue_warp),
    .issue_lane      (issue_lane),
    .issue_slice     (issue_slice),
    .slice_req_valid (slice_req_valid),
    .slice_req_addr  (slice_req_addr),
    .slice_req_frac  (slice_req_frac),
    .slice_req_corner(slice_req_corner),
    .slice_fill_valid(slice_fill_valid),
    .slice_fill_addr (slice_fill_addr),
    .slice_fill_data (slice_fill_data)
  );

  // slices
  logic [15:0]   slice_ret_valid;
  logic [1087:0] slice_ret_data;

  tmu_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_reset_n[0]),
    .req_valid (slice_req_valid[3:0]),
    .req_addr  (slice_req_addr[31:0]),
    .req_frac  (slice_req_frac[63:0]),
    .req_corner(slice_req_corner[7:0]),
    .fill_valid(slice_fill_valid[0]),
    .fill_addr (slice_fill_addr),
    .fill_data (slice_fill_data),
    .ret_valid (slice_ret_valid[3:0]),
    .ret_data  (slice_ret_data[271:0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  tmu_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_reset_n[1]),
    .req_valid (slice_req_valid[7:4]),
    .req_addr  (slice_req_addr[63:32]),
    .req_frac  (slice_req_frac[127:64]),
    .req_corner(slice_req_corner[15:8]),
    .fill_valid(slice_fill_valid[1]),
    .fill_addr (slice_fill_addr),
    .fill_data (slice_fill_data),
    .ret_valid (slice_ret_valid[7:4]),
    .ret_data  (slice_ret_data[543:272]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  tmu_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_reset_n[2]),
    .req_valid (slice_req_valid[11:8]),
    .req_addr  (slice_req_addr[95:64]),
    .req_frac  (slice_req_frac[191:128]),
    .req_corner(slice_req_corner[23:16]),
    .fill_valid(slice_fill_valid[2]),
    .fill_addr (slice_fill_addr),
    .fill_data (slice_fill_data),
    .ret_valid (slice_ret_valid[11:8]),
    .ret_data  (slice_ret_data[815:544]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  tmu_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_reset_n[3]),
    .req_valid (slice_req_valid[15:12]),
    .req_addr  (slice_req_addr[127:96]),
    .req_frac  (slice_req_frac[255:192]),
    .req_corner(slice_req_corner[31:24]),
    .fill_valid(slice_fill_valid[3]),
    .fill_addr (slice_fill_addr),
    .fill_data (slice_fill_data),
    .ret_valid (slice_ret_valid[15:12]),
    .ret_data  (slice_ret_data[1087:816]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[24:16] = '0;

  // back: return crossbar, accumulate, reorder buffer, release
  logic warp_released;

  tmu_back u_back (
    .clk            (clk),
    .core_reset_n   (core_reset_n),
    .scan_en        (scan_en),
    .issue_valid    (issue_valid),
    .issue_warp     (issue_warp),
    .issue_lane     (issue_lane),
    .issue_slice    (issue_slice),
    .slice_ret_valid(slice_ret_valid),
    .slice_ret_data (slice_ret_data),
    .credit_return  (credit_return),
    .slot_freed     (slot_freed),
    .slot_opened    (slot_opened),
    .res_valid      (res_valid),
    .res_warp       (res_warp),
    .res_beat       (res_beat),
    .res_data       (res_data),
    .warp_released  (warp_released)
  );

  // droop sensor and alert stop
  logic       sensor_enable_ring;
  logic       stop_enable_ring;
  logic [7:0] threshold_droop;
  logic [7:0] threshold_temp;
  logic       sensor_enable;
  logic       sensor_alert;
  logic       alert_captured;
  logic [7:0] alert_count_gray;

  droop_sensor u_sensor (
    .clk      (clk),
    .en       (sensor_enable),
    .thr_droop(threshold_droop),
    .thr_temp (threshold_temp),
    .alert    (sensor_alert)
  );

  tmu_alert u_alert (
    .clk               (clk),
    .core_reset_n      (core_reset_n),
    .sensor_alert      (sensor_alert),
    .sensor_enable_ring(sensor_enable_ring),
    .stop_enable_ring  (stop_enable_ring),
    .sensor_enable     (sensor_enable),
    .intake_stop       (intake_stop),
    .alert_captured    (alert_captured),
    .alert_count_gray  (alert_count_gray)
  );

  logic [7:0] warp_count_gray;

  tmu_gray_counter #(
    .WIDTH(8)
  ) u_warp_counter (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .increment(warp_released),
    .gray     (warp_count_gray)
  );

  // register ring
  tmu_ring_node u_ring (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .ring_out_data   (ring_out_data),
    .sensor_enable   (sensor_enable_ring),
    .stop_enable     (stop_enable_ring),
    .threshold_droop (threshold_droop),
    .threshold_temp  (threshold_temp),
    .alert_captured  (alert_captured),
    .alert_count_gray(alert_count_gray),
    .warp_count_gray (warp_count_gray)
  );

endmodule
