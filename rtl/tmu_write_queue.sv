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

  // Depth. A lane bank has C = 12 credits. One is taken at issue and returned with the
  // macro write, and can be taken again at the next edge. A result reaches the queue 7
  // edges after its issue, and the queue writes one result a cycle. The fullest case is
  // all C issued four at a time on edges in a row: they arrive on C/4 = 3 edges in a row
  // with a write between each, so the queue holds C - 3 + 1 = 10. The first credit back
  // returns a result 8 edges after its write, when the queue holds 4. A search of every
  // issue pattern that the credit rule allows gives the same bound.
  localparam int DEPTH = tmu_pkg::ROB_CREDITS - (tmu_pkg::ROB_CREDITS + 3) / 4 + 1;

  // position p sits in column p mod COLUMNS and row p / COLUMNS; four consecutive positions
  // are in four columns, so the up to four pushes of a cycle need one input mux per column
  localparam int COLUMNS = 5;
  localparam int ROWS = DEPTH / COLUMNS;
  localparam int COLUMN_BITS = $clog2(COLUMNS);
  localparam int ROW_BITS = (ROWS > 1) ? $clog2(ROWS) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef struct packed {
    logic [ROW_BITS-1:0]    row;
    logic [COLUMN_BITS-1:0] column;
  } place_t;

  function automatic place_t advance(input place_t place, input logic [2:0] steps);
    place_t                 moved;
    logic [COLUMN_BITS:0]   column;
    column = {1'b0, place.column} + (COLUMN_BITS+1)'(steps);
    moved.row = place.row;
    if (column >= (COLUMN_BITS+1)'(COLUMNS)) begin
      column = column - (COLUMN_BITS+1)'(COLUMNS);
      moved.row = (place.row == ROW_BITS'(ROWS - 1)) ? '0 : place.row + ROW_BITS'(1);
    end
    moved.column = column[COLUMN_BITS-1:0];
    return moved;
  endfunction

  place_t                tail;
  place_t                head;
  place_t                head_next;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_next;
  logic [ENTRY_BITS-1:0] entry [ROWS][COLUMNS];

  // rank of each pushing slot among this cycle's pushes
  logic [2:0] rank [5];

  always_comb begin
    rank[0] = '0;
    for (int k = 0; k < 4; k++) begin
      rank[k+1] = rank[k] + 3'(push[k]);
    end
  end

  assign head_entry = entry[head.row][head.column];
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
      tag_next = entry[head_next.row][head_next.column][ENTRY_BITS-1 -: TAG_BITS];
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

  // column j takes the push of rank (j - tail) mod COLUMNS
  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    logic [2:0]            offset;
    logic                  column_write;
    place_t                place;
    logic [ENTRY_BITS-1:0] incoming;

    assign offset = (3'(j) >= tail.column) ? 3'(j) - tail.column : 3'(4'(COLUMNS + j) - 4'(tail.column));
    assign column_write = (offset < rank[4]);
    assign place = advance(tail, offset);

    always_comb begin
      incoming = '0;
      for (int k = 0; k < 4; k++) begin
        if (push[k] && rank[k] == offset) begin
          incoming = incoming | push_entry[ENTRY_BITS*k +: ENTRY_BITS];
        end
      end
    end

    for (genvar q = 0; q < ROWS; q++) begin : g_row
      logic                  entry_clk;
      logic [ENTRY_BITS-1:0] stored;

      tmu_clock_gate u_gate (
        .clk      (clk),
        .enable   (column_write && place.row == ROW_BITS'(q)),
        .scan_en  (scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= incoming;
      end

      assign entry[q][j] = stored;
    end

    column_place: assert property (@(posedge clk) disable iff (!core_reset_n)
      !column_write || place.column == COLUMN_BITS'(j));
  end

  write_queue_no_overflow: assert property (@(posedge clk) disable iff (!core_reset_n)
    (int'(count) + int'(rank[4]) - int'(pop)) <= DEPTH);

  head_tag_matches: assert property (@(posedge clk) disable iff (!core_reset_n)
    !pop || head_tag == head_entry[ENTRY_BITS-1 -: TAG_BITS]);

  write_queue_shape: assert property (@(posedge clk) COLUMNS >= 4 && DEPTH % COLUMNS == 0);

endmodule
