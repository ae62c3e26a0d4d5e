module tmu_rob (
  input  logic        clk,
  input  logic        core_reset_n,
  input  logic [15:0] slot_opened,
  input  logic [3:0]  write_enable,
  input  logic [15:0] write_warp,
  input  logic        release_take,
  output logic        release_valid,
  output logic [3:0]  release_tag
);

  localparam int TAGS = 16;
  localparam int PAIRS = TAGS * (TAGS - 1) / 2;

  // bit of the pair (low, high), low < high, in a triangle matrix
  function automatic int pair(input int low, input int high);
    return low * (TAGS - 1) - (low * (low - 1)) / 2 + (high - low - 1);
  endfunction

  // results written, per tag; the 32nd result wraps the count to 0 and completes the warp
  logic [4:0]  result_count [TAGS];
  logic [4:0]  count_next [TAGS];
  logic [15:0] complete;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic [2:0] increment;
      increment = '0;
      for (int r = 0; r < 4; r++) begin
        increment = increment + 3'(write_enable[r] && (write_warp[4*r +: 4] == 4'(t)));
      end
      {complete[t], count_next[t]} = {1'b0, result_count[t]} + 6'(increment);
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      for (int t = 0; t < TAGS; t++) begin
        result_count[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        result_count[t] <= count_next[t];
      end
    end
  end

  // slot age: older[pair(i, j)] = 1 when tag i opened before tag j; same edge: lower tag older
  logic [PAIRS-1:0] older;

  // release order: ahead[pair(i, j)] = 1 when tag i leaves before tag j
  logic [PAIRS-1:0] ahead;

  // complete warps not yet taken by the release
  logic [15:0] waiting;

  // The matrices have no reset: a pair is written when its later tag opens or completes,
  // before it is read. A pair of the release order is read only while both tags wait, so
  // the tag that completes alone goes behind the other whether or not that one waits.
  always_ff @(posedge clk) begin
    for (int i = 0; i < TAGS; i++) begin
      for (int j = i + 1; j < TAGS; j++) begin
        if (slot_opened[j]) begin
          older[pair(i, j)] <= 1'b1;
        end else if (slot_opened[i]) begin
          older[pair(i, j)] <= 1'b0;
        end

        if (complete[i] && complete[j]) begin
          ahead[pair(i, j)] <= older[pair(i, j)];
        end else if (complete[j]) begin
          ahead[pair(i, j)] <= 1'b1;
        end else if (complete[i]) begin
          ahead[pair(i, j)] <= 1'b0;
        end
      end
    end
  end

  // head of the release order
  logic [15:0] head;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic blocked;
      blocked = 1'b0;
      for (int u = 0; u < TAGS; u++) begin
        if (u < t) begin
          blocked = blocked | (waiting[u] & ahead[pair(u, t)]);
        end else if (u > t) begin
          blocked = blocked | (waiting[u] & !ahead[pair(t, u)]);
        end
      end
      head[t] = waiting[t] & !blocked;
    end
  end

  always_comb begin
    release_tag = '0;
    for (int t = 0; t < TAGS; t++) begin
      release_tag = release_tag | ({4{head[t]}} & 4'(t));
    end
  end

  assign release_valid = |waiting;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      waiting <= '0;
    end else begin
      waiting <= complete | (waiting & ~({TAGS{release_take}} & head));
    end
  end

  release_order_total: assert property (@(posedge clk) disable iff (!core_reset_n)
    waiting == '0 || (head != '0 && (head & (head - 16'd1)) == '0));

  results_per_warp: assert property (@(posedge clk) disable iff (!core_reset_n)
    (complete & waiting) == '0);

endmodule
