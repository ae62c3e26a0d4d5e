module tmu_alert (
  input  logic       clk,
  input  logic       core_reset_n,
  input  logic       sensor_alert,
  input  logic       sensor_enable_ring,
  input  logic       stop_enable_ring,
  output logic       sensor_enable,
  output logic       intake_stop,
  output logic       alert_captured,
  output logic [7:0] alert_count_gray
);

  logic stop_enable;

  // configuration from ring_clk
  tmu_sync2 #(
    .WIDTH(1)
  ) u_sensor_enable_sync (
    .clk    (clk),
    .reset_n(core_reset_n),
    .d      (sensor_enable_ring),
    .q      (sensor_enable)
  );

  tmu_sync2 #(
    .WIDTH(1)
  ) u_stop_enable_sync (
    .clk    (clk),
    .reset_n(core_reset_n),
    .d      (stop_enable_ring),
    .q      (stop_enable)
  );

  // flop A and the stop register sit beside the sensor and take the alert at the same edge
  logic alert_previous;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      alert_captured <= 1'b0;
      alert_previous <= 1'b0;
      intake_stop    <= 1'b0;
    end else begin
      alert_captured <= sensor_alert;
      alert_previous <= alert_captured;
      intake_stop    <= sensor_alert && stop_enable;
    end
  end

  // the count steps at most once in 8 cycles for the ring_clk synchroniser;
  // rising edges that come sooner wait in the backlog
  logic       alert_rise;
  logic [7:0] backlog;
  logic [2:0] quiet;
  logic       count_step;

  assign alert_rise = alert_captured && !alert_previous;
  assign count_step = (quiet == 3'd7) && (alert_rise || backlog != '0);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      backlog <= '0;
      quiet   <= 3'd7;
    end else begin
      backlog <= backlog + 8'(alert_rise) - 8'(count_step);
      if (count_step) begin
        quiet <= '0;
      end else if (quiet != 3'd7) begin
        quiet <= quiet + 3'd1;
      end
    end
  end

  tmu_gray_counter #(
    .WIDTH(8)
  ) u_alert_counter (
    .clk      (clk),
    .reset_n  (core_reset_n),
    .increment(count_step),
    .gray     (alert_count_gray)
  );

endmodule
