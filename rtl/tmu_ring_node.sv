module tmu_ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset_n,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [15:0] ring_out_data,
  output logic        sensor_enable,
  output logic        stop_enable,
  output logic [7:0]  threshold_droop,
  output logic [7:0]  threshold_temp,
  input  logic        alert_captured,
  input  logic [7:0]  alert_count_gray,
  input  logic [7:0]  warp_count_gray
);

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // crossings from clk
  logic       alert_now;
  logic [7:0] alert_count_sync;
  logic [7:0] warp_count_sync;

  tmu_sync2 #(
    .WIDTH(1)
  ) u_alert_now_sync (
    .clk    (ring_clk),
    .reset_n(ring_reset_n),
    .d      (alert_captured),
    .q      (alert_now)
  );

  // the count synchronisers keep following the core during a ring reset, so the
  // node leaves reset with the core's counts and sees no false change
  tmu_sync2 #(
    .WIDTH(8)
  ) u_alert_count_sync (
    .clk    (ring_clk),
    .reset_n(1'b1),
    .d      (alert_count_gray),
    .q      (alert_count_sync)
  );

  tmu_sync2 #(
    .WIDTH(8)
  ) u_warp_count_sync (
    .clk    (ring_clk),
    .reset_n(1'b1),
    .d      (warp_count_gray),
    .q      (warp_count_sync)
  );

  logic [7:0] alert_count_previous;
  logic       alert_change;

  always_ff @(posedge ring_clk) begin
    alert_count_previous <= alert_count_sync;
  end

  assign alert_change = (alert_count_sync != alert_count_previous);

  // ring word
  logic       taken;
  logic       word_response;
  logic       word_write;
  logic [1:0] word_hop;
  logic [3:0] word_addr;
  logic [7:0] word_data;
  logic       write_access;

  assign ring_in_ready = ring_reset_n && !ring_out_valid;
  assign taken = ring_in_valid && ring_in_ready;
  assign {word_response, word_write, word_hop, word_addr, word_data} = ring_in_data;
  assign write_access = taken && !word_response && (word_hop == 2'd0) && word_write;

  // registers after the access
  logic [1:0] control_next;
  logic [7:0] threshold_droop_next;
  logic [7:0] threshold_temp_next;
  logic       alert_seen;
  logic       alert_seen_next;
  logic [7:0] value_next;

  always_comb begin
    control_next         = {stop_enable, sensor_enable};
    threshold_droop_next = threshold_droop;
    threshold_temp_next  = threshold_temp;
    alert_seen_next      = alert_seen || alert_change;

    if (write_access) begin
      case (word_addr)
        4'h0: control_next = word_data[1:0];
        4'h1: if (!sensor_enable) threshold_droop_next = word_data;
        4'h2: if (!sensor_enable) threshold_temp_next = word_data;
        4'h3: alert_seen_next = (alert_seen && !word_data[0]) || alert_change;
        default: ;
      endcase
    end

    case (word_addr)
      4'h0: value_next = {6'd0, control_next};
      4'h1: value_next = threshold_droop_next;
      4'h2: value_next = threshold_temp_next;
      4'h3: value_next = {6'd0, alert_now, alert_seen_next};
      4'h4: value_next = gray_to_binary(alert_count_sync);
      4'h5: value_next = gray_to_binary(warp_count_sync);
      default: value_next = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      sensor_enable   <= 1'b0;
      stop_enable     <= 1'b1;
      threshold_droop <= 8'hff;
      threshold_temp  <= 8'hff;
      alert_seen      <= 1'b0;
    end else begin
      {stop_enable, sensor_enable} <= control_next;
      threshold_droop <= threshold_droop_next;
      threshold_temp  <= threshold_temp_next;
      alert_seen      <= alert_seen_next;
    end
  end

  // output register: responses pass, other nodes' words pass with one hop less
  logic [15:0] outgoing;

  always_comb begin
    if (word_response) begin
      outgoing = ring_in_data;
    end else if (word_hop != 2'd0) begin
      outgoing = {word_response, word_write, word_hop - 2'd1, word_addr, word_data};
    end else begin
      outgoing = {1'b1, word_write, 2'd0, word_addr, value_next};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (taken) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= outgoing;
    end else if (ring_out_ready) begin
      ring_out_valid <= 1'b0;
    end
  end

endmodule
