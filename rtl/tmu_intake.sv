module tmu_intake
  import tmu_pkg::*;
  import tmu_front_pkg::*;
(
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,

  // west edge
  input  logic [3:0]   tap_valid,
  input  logic [191:0] tap_data,
  output logic         tap_ready,
  input  logic         fill_valid,
  input  logic [9:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         fill_ready,
  input  logic         intake_stop,

  // tag slots
  input  logic [15:0]  slot_freed,
  output logic [15:0]  slot_opened,

  // window
  input  logic [4:1]   window_room,
  input  logic         fill_slot_valid,
  input  logic         fill_issue,
  output logic         beat_move,
  output logic [3:0]   beat_count,
  output logic [15:0]  beat_select,
  output tap_t [3:0]   beat_tap,
  output logic         fill_enter,
  output logic [9:0]   fill_address,
  output logic [127:0] fill_texels
);

  logic tap_ready_register;
  logic fill_ready_register;

  // no transfer is taken while the synchronised reset is active
  assign tap_ready  = tap_ready_register & core_reset_n;
  assign fill_ready = fill_ready_register & core_reset_n;

  logic tap_take;
  logic fill_take;

  assign tap_take  = tap_ready & (|tap_valid);
  assign fill_take = fill_valid & fill_ready;

  // shape of a beat, worked out at the pins: select bit 4m+k says that tap k is the m-th
  // valid tap, and count is a thermometer with bit m set for at least m+1 taps
  typedef struct packed {
    logic [3:0]  valid;
    logic [15:0] select;
    logic [3:0]  count;
  } shape_t;

  logic [3:0]      below_one;
  logic [3:0]      below_two;
  logic [3:0]      below_three;
  logic [3:0][3:0] pin_below;
  shape_t          pin_shape;

  assign below_one   = {3'b000, tap_valid[0]};
  assign below_two   = count_merge(below_one, {3'b000, tap_valid[1]});
  assign below_three = count_merge(below_two, {3'b000, tap_valid[2]});
  assign pin_below   = {below_three, below_two, below_one, 4'b0000};

  for (genvar m = 0; m < 4; m++) begin : g_pin_place
    for (genvar k = 0; k < 4; k++) begin : g_pin_tap
      if (k < m) begin : g_none
        assign pin_shape.select[4*m+k] = 1'b0;
      end else if (m == 0) begin : g_first
        assign pin_shape.select[4*m+k] = tap_valid[k] & !pin_below[k][0];
      end else begin : g_later
        assign pin_shape.select[4*m+k] = tap_valid[k] & pin_below[k][m-1] & !pin_below[k][m];
      end
    end
  end

  assign pin_shape.valid = tap_valid;
  assign pin_shape.count = count_merge(below_three, {3'b000, tap_valid[3]});

  // head and skid registers; the skid takes the beat that the registered ready lets in
  // while the head waits
  shape_t       head_shape;
  logic [191:0] head_data;
  shape_t       tail_shape;
  logic [191:0] tail_data;

  logic head_any;
  logic tail_any;
  logic head_free;
  logic tail_load;
  logic head_next_any;
  logic tail_next_any;

  assign head_any  = head_shape.count[0];
  assign tail_any  = tail_shape.count[0];
  assign head_free = !head_any | beat_move;

  // a taken beat goes to the tail when the head stays or the tail moves up
  assign tail_load     = tap_take & (tail_any == head_free);
  assign head_next_any = head_free ? (tail_any | tap_take) : 1'b1;
  assign tail_next_any = tail_load | (tail_any & !head_free);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      head_shape <= '0;
      tail_shape <= '0;
    end else begin
      if (head_free) begin
        if (tail_any) begin
          head_shape <= tail_shape;
        end else if (tap_take) begin
          head_shape <= pin_shape;
        end else begin
          head_shape <= '0;
        end
      end
      if (tail_load) begin
        tail_shape <= pin_shape;
      end else if (head_free) begin
        tail_shape <= '0;
      end
    end
  end

  logic head_clk;
  logic tail_clk;

  tmu_clock_gate u_head_gate (
    .clk      (clk),
    .enable   (head_free),
    .scan_en  (scan_en),
    .gated_clk(head_clk)
  );

  tmu_clock_gate u_tail_gate (
    .clk      (clk),
    .enable   (tail_load),
    .scan_en  (scan_en),
    .gated_clk(tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= tail_any ? tail_data : tap_data;
  end

  always_ff @(posedge tail_clk) begin
    tail_data <= tap_data;
  end

  assign beat_count  = head_shape.count;
  assign beat_select = head_shape.select;
  assign beat_tap    = head_data;

  // tag slots: 32 taps close a slot until its warp has left
  logic [3:0]      head_valid;
  logic [3:0][3:0] head_warp;
  logic [15:0]     tag_closed;
  logic [15:0]     tag_fits;

  assign head_valid = head_shape.valid;

  for (genvar k = 0; k < 4; k++) begin : g_head_warp
    assign head_warp[k] = head_data[48*k+44 +: 4];
  end

  for (genvar t = 0; t < 16; t++) begin : g_tag
    logic [2:0] taps;
    logic [5:0] count;

    logic [3:0] hit;

    for (genvar k = 0; k < 4; k++) begin : g_tap
      assign hit[k] = head_valid[k] & (head_warp[k] == 4'(t));
    end

    assign taps = 3'(hit[0]) + 3'(hit[1]) + 3'(hit[2]) + 3'(hit[3]);

    always_ff @(posedge clk) begin
      if (!core_reset_n) begin
        count          <= '0;
        slot_opened[t] <= 1'b0;
      end else begin
        if (slot_freed[t]) begin
          count <= '0;
        end else if (beat_move) begin
          count <= count + 6'(taps);
        end
        slot_opened[t] <= beat_move & (taps != '0) & (count == '0);
      end
    end

    assign tag_closed[t] = count[5];
    assign tag_fits[t]   = (7'(count) + 7'(taps)) <= 7'd32;
  end

  intake_one_warp_per_tag: assert property (@(posedge clk) disable iff (!core_reset_n)
    !beat_move || (&tag_fits));

  // the head enters the window when its tags are open and the window has room
  logic head_blocked;
  logic room_ok;

  logic [3:0] tap_blocked;

  for (genvar k = 0; k < 4; k++) begin : g_blocked
    assign tap_blocked[k] = head_valid[k] & tag_closed[head_warp[k]];
  end

  assign head_blocked = |tap_blocked;

  assign room_ok = (head_shape.count[0] & !head_shape.count[1] & window_room[1])
                 | (head_shape.count[1] & !head_shape.count[2] & window_room[2])
                 | (head_shape.count[2] & !head_shape.count[3] & window_room[3])
                 | (head_shape.count[3] & window_room[4]);

  assign beat_move = head_any & !head_blocked & room_ok;

  // fill: it enters the fill slot with the last beat taken at or before its edge
  logic fill_held;
  logic fill_wait_head;
  logic fill_wait_tail;

  assign fill_enter = fill_held & (fill_wait_head ? beat_move : !fill_wait_tail);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      fill_held      <= 1'b0;
      fill_wait_head <= 1'b0;
      fill_wait_tail <= 1'b0;
    end else if (fill_take) begin
      fill_held      <= 1'b1;
      fill_wait_head <= head_next_any & !tail_next_any;
      fill_wait_tail <= tail_next_any;
    end else if (fill_enter) begin
      fill_held      <= 1'b0;
      fill_wait_head <= 1'b0;
    end else if (fill_wait_tail & beat_move) begin
      fill_wait_head <= 1'b1;
      fill_wait_tail <= 1'b0;
    end
  end

  logic fill_clk;

  tmu_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_take),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_address <= fill_addr;
    fill_texels  <= fill_data;
  end

  // ready registers
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tap_ready_register  <= 1'b0;
      fill_ready_register <= 1'b0;
    end else begin
      tap_ready_register  <= !intake_stop & !tail_next_any;
      fill_ready_register <= !fill_take & !fill_held & !(fill_slot_valid & !fill_issue);
    end
  end

endmodule
