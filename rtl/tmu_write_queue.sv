module tmu_write_queue #(
  parameter int ENTRY_BITS = 39,
  parameter int TAG_BITS   = 4
) (
  input  logic                    clk,
  input  logic                    core_reset_n,
  input  logic                    scan_en,
  input  logic [3:0]              push,
  input  logic [4*ENTRY_BITS-1:0] push_entry,
  output logic                    pop,
  output logic [ENTRY_BITS-1:0]   head_entry,
  output logic [TAG_BITS-1:0]     head_tag
);

  // entry i sits in column i mod 4 and row i / 4, so the up to four pushes of a
  // cycle land in four different columns and each column needs one input mux
  localparam int DEPTH = tmu_pkg::ROB_CREDITS;
  localparam int ROWS = DEPTH / 4;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] head;
  logic [INDEX_BITS-1:0] head_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [ENTRY_BITS-1:0] entry [DEPTH];

  function automatic logic [INDEX_BITS-1:0] advance(input logic [INDEX_BITS-1:0] index, input logic [2:0] steps);
    logic [INDEX_BITS:0] moved;
    moved = {1'b0, index} + (INDEX_BITS+1)'(steps);
    if (moved >= (INDEX_BITS+1)'(DEPTH)) begin
      moved = moved - (INDEX_BITS+1)'(DEPTH);
    end
    return moved[INDEX_BITS-1:0];
  endfunction

  // rank of each pushing slot among this cycle's pushes
  logic [2:0] rank [5];

  always_comb begin
    rank[0] = '0;
    for (int k = 0; k < 4; k++) begin
      rank[k+1] = rank[k] + 3'(push[k]);
    end
  end

  assign head_entry = entry[head];
  assign count_next = count + COUNT_BITS'(rank[4]) - COUNT_BITS'(pop);
  assign head_next = pop ? advance(head, 3'd1) : head;

  // the head's tag and the write enable come from their own flip-flops, so that the
  // result counters behind them start from a register and not from the entry mux
  logic [TAG_BITS-1:0] tag_next;

  always_comb begin
    if (count == COUNT_BITS'(pop)) begin
      tag_next = head_tag;
      for (int k = 3; k >= 0; k--) begin
        if (push[k]) begin
          tag_next = push_entry[ENTRY_BITS*k + ENTRY_BITS - 1 -: TAG_BITS];
        end
      end
    end else begin
      tag_next = entry[head_next][ENTRY_BITS-1 -: TAG_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      tail     <= '0;
      head     <= '0;
      count    <= '0;
      pop      <= 1'b0;
      head_tag <= '0;
    end else begin
      tail     <= advance(tail, rank[4]);
      head     <= head_next;
      count    <= count_next;
      pop      <= (count_next != '0);
      head_tag <= tag_next;
    end
  end

  // column j takes the push of rank (j - tail) mod 4
  for (genvar j = 0; j < 4; j++) begin : g_column
    logic [1:0]            offset;
    logic                  column_write;
    logic [INDEX_BITS-1:0] place;
    logic [ENTRY_BITS-1:0] incoming;

    assign offset = 2'(j) - tail[1:0];
    assign column_write = ({1'b0, offset} < rank[4]);
    assign place = advance(tail, {1'b0, offset});

    always_comb begin
      incoming = '0;
      for (int k = 0; k < 4; k++) begin
        if (push[k] && rank[k][1:0] == offset) begin
          incoming = incoming | push_entry[ENTRY_BITS*k +: ENTRY_BITS];
        end
      end
    end

    for (genvar q = 0; q < ROWS; q++) begin : g_row
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      tmu_clock_gate u_gate (
        .clk      (clk),
        .enable   (column_write && place[INDEX_BITS-1:2] == (INDEX_BITS-2)'(q)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[4*q + j] = stored;
    end

    column_place: assert property (@(posedge clk) disable iff (!core_reset_n)
      !column_write || place[1:0] == 2'(j));
  end

  write_queue_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    (int'(count) + int'(rank[4]) - int'(pop)) <= DEPTH);

  head_tag_matches: assert property (@(posedge clk) disable iff (!core_reset_n)
    !pop || head_tag == head_entry[ENTRY_BITS-1 -: TAG_BITS]);

  write_queue_depth: assert property (@(posedge clk) DEPTH % 4 == 0);

endmodule
