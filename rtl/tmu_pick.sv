module tmu_pick
  import tmu_pkg::*;
  import tmu_front_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    core_reset_n,

  // window state
  input  logic [WINDOW_TAPS-1:0]                  entry_valid,
  input  footprint_t [WINDOW_TAPS-1:0]            entry,
  input  logic [WINDOW_TAPS-1:0][WINDOW_TAPS-1:0] older,
  input  logic [WINDOW_TAPS-1:0][WINDOW_TAPS-1:0] conflict,
  input  logic [WINDOW_TAPS-1:0][WINDOW_TAPS-1:0] same_lane_bank,
  input  logic [WINDOW_TAPS-1:0]                  fill_older,
  input  logic [WINDOW_TAPS-1:0]                  fill_hold,
  input  logic                                    fill_slot_settled,
  input  logic [1:0]                              fill_slice,
  input  logic [3:0]                              credit_four,
  input  logic [3:0]                              credit_one,

  // this cycle's choice, back to the window
  output logic [WINDOW_TAPS-1:0]                  issue,
  output logic [WINDOW_TAPS-1:0]                  round_one,
  output logic                                    fill_issue,

  // issue register; a round-1 pick's entry may take a new tap at the same edge, so the
  // slot keeps the whole tap
  output logic [3:0]                              issue_valid,
  output footprint_t [3:0]                        issue_tap,
  output logic [3:0][3:0]                         issue_lane_bank,
  output logic                                    fill_issued
);

  localparam int W = WINDOW_TAPS;

  // the fill goes once every older reader of its tile has issued, and takes its slice
  assign fill_issue = fill_slot_settled & !(|(fill_older & entry_valid));

  // eligible: valid, credit (four free, or one free for the oldest entry of its lane bank),
  // not held by the fill, and clear of the fill's slice in the cycle the fill issues
  logic [W-1:0] eligible;

  for (genvar i = 0; i < W; i++) begin : g_eligible
    logic [3:0] lane_bank;
    logic [3:0] slice_used;
    logic       lane_bank_oldest;
    logic       credit_ok;
    logic       uses_fill_slice;

    assign lane_bank = 4'b0001 << entry[i].lane[1:0];
    assign lane_bank_oldest = !(|(entry_valid & same_lane_bank[i] & older[i]));
    assign credit_ok = |(lane_bank & (credit_four | (credit_one & {4{lane_bank_oldest}})));

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign slice_used[b] = (entry[i].slice[b] == fill_slice);
    end

    assign uses_fill_slice = |slice_used;
    assign eligible[i] = entry_valid[i] & credit_ok & !fill_hold[i] & !(fill_issue & uses_fill_slice);
  end

  // round 1: an eligible entry is picked unless an older eligible one conflicts. Round 2:
  // of the eligible entries that round 1 left and that share no port with a round-1 pick,
  // each is picked unless an older one of them conflicts.
  logic [W-1:0] candidate;
  logic [W-1:0] round_two;

  for (genvar i = 0; i < W; i++) begin : g_round
    assign round_one[i] = eligible[i] & !(|(eligible & older[i] & conflict[i]));
    assign candidate[i] = eligible[i] & !round_one[i] & !(|(round_one & conflict[i]));
    assign round_two[i] = candidate[i] & !(|(candidate & older[i] & conflict[i]));
  end

  assign issue = round_one | round_two;

  // slot s takes the issuing entry whose bank-0 texel is in slice s; picked entries never
  // share a port, so each slot has at most one. The lane bank is also kept one-hot, for
  // the credit count of the next cycle.
  logic [3:0]       slot_taken;
  footprint_t [3:0] slot_tap;
  logic [3:0][3:0]  slot_lane_bank;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [W-1:0] select;

    for (genvar i = 0; i < W; i++) begin : g_entry
      assign select[i] = issue[i] & (entry[i].slice[0] == 2'(s));
    end

    always_comb begin
      slot_tap[s] = '0;
      slot_lane_bank[s] = '0;
      for (int i = 0; i < W; i++) begin
        slot_tap[s] = slot_tap[s] | ({$bits(footprint_t){select[i]}} & entry[i]);
        slot_lane_bank[s] = slot_lane_bank[s] | ({4{select[i]}} & (4'b0001 << entry[i].lane[1:0]));
      end
    end

    assign slot_taken[s] = |select;
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      issue_valid     <= '0;
      issue_lane_bank <= '0;
      fill_issued     <= 1'b0;
    end else begin
      issue_valid     <= slot_taken;
      issue_lane_bank <= slot_lane_bank;
      fill_issued     <= fill_issue;
    end
  end

  always_ff @(posedge clk) begin
    issue_tap <= slot_tap;
  end

endmodule
