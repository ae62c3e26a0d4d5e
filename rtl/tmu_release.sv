module tmu_release (
  input  logic         clk,
  input  logic         core_reset_n,
  input  logic         scan_en,
  input  logic         release_valid,
  input  logic [3:0]   release_tag,
  output logic         release_take,
  output logic         read_enable,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data,
  output logic         res_valid,
  output logic [3:0]   res_warp,
  output logic [2:0]   res_beat,
  output logic [127:0] res_data,
  output logic [15:0]  slot_freed,
  output logic         warp_released
);

  // read address register: warp and beat being read
  logic       active;
  logic [3:0] warp;
  logic [2:0] beat;

  assign release_take = release_valid && (!active || beat == 3'd7);

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      active <= 1'b0;
      warp   <= '0;
      beat   <= '0;
    end else if (release_take) begin
      active <= 1'b1;
      warp   <= release_tag;
      beat   <= '0;
    end else if (beat == 3'd7) begin
      active <= 1'b0;
      beat   <= '0;
    end else if (active) begin
      beat   <= beat + 3'd1;
    end
  end

  // all four lane banks read word {warp, beat[2:1]}
  assign read_enable = active;
  assign read_addr   = {warp, beat[2:1]};

  // read data stage
  logic       read_valid;
  logic [3:0] read_warp;
  logic [2:0] read_beat;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      read_valid <= 1'b0;
      read_warp  <= '0;
      read_beat  <= '0;
    end else begin
      read_valid <= active;
      read_warp  <= warp;
      read_beat  <= beat;
    end
  end

  // result register: lane 4*beat + m from bank m, half beat[0]
  logic [127:0] beat_data;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      beat_data[32*m +: 32] = read_beat[0] ? read_data[64*m + 32 +: 32] : read_data[64*m +: 32];
    end
  end

  logic result_valid;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      result_valid  <= 1'b0;
      slot_freed    <= '0;
      warp_released <= 1'b0;
    end else begin
      result_valid  <= read_valid;
      slot_freed    <= '0;
      warp_released <= 1'b0;
      if (read_valid && read_beat == 3'd7) begin
        slot_freed[read_warp] <= 1'b1;
        warp_released         <= 1'b1;
      end
    end
  end

  // the beat fields change only with a beat; the data is held inverted, because the
  // flip-flop's only output is inverting and the port then needs no inverter
  logic         beat_clk;
  logic [127:0] data_inverted;

  tmu_clock_gate u_beat_gate (
    .clk      (clk),
    .enable   (read_valid || !core_reset_n),
    .scan_en  (scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!core_reset_n) begin
      res_warp      <= '0;
      res_beat      <= '0;
      data_inverted <= '1;
    end else begin
      res_warp      <= read_warp;
      res_beat      <= read_beat;
      data_inverted <= ~beat_data;
    end
  end

  assign res_data = ~data_inverted;

  // the synchronised reset reaches the register only at the next edge; no beat is
  // driven in the cycle in between
  assign res_valid = result_valid && core_reset_n;

endmodule
