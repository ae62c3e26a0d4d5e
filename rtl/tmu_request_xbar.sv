module tmu_request_xbar
  import tmu_front_pkg::*;
(
  input  logic                             clk,
  input  logic                             core_reset_n,
  input  logic                             scan_en,

  // issue register
  input  logic [3:0]                       issue_valid,
  input  footprint_t [3:0]                 issue_tap,
  input  logic                             fill_issued,
  input  logic [9:0]                       fill_address,
  input  logic [127:0]                     fill_texels,

  // request registers at the slice ports
  output logic [15:0]                      slice_req_valid,
  output logic [127:0]                     slice_req_addr,
  output logic [255:0]                     slice_req_frac,
  output logic [31:0]                      slice_req_corner,
  output logic [3:0]                       slice_fill_valid,
  output logic [7:0]                       slice_fill_addr,
  output logic [127:0]                     slice_fill_data
);

  // port (s, b) takes the slot whose bank-b texel is in slice s; issuing taps never share a port
  logic [15:0]       port_valid;
  logic [15:0][7:0]  port_word;
  logic [15:0][15:0] port_frac;
  logic [15:0][1:0]  port_corner;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar b = 0; b < 4; b++) begin : g_bank
      logic [3:0] hit;

      for (genvar k = 0; k < 4; k++) begin : g_slot_hit
        assign hit[k] = issue_valid[k] & (issue_tap[k].slice[b] == 2'(s));
      end

      always_comb begin
        port_word[4*s+b]   = '0;
        port_frac[4*s+b]   = '0;
        port_corner[4*s+b] = '0;
        for (int k = 0; k < 4; k++) begin
          port_word[4*s+b]   = port_word[4*s+b]
                             | ({8{hit[k]}} & bank_word(issue_tap[k].index[b], issue_tap[k].u_low, issue_tap[k].v_low, 2'(b)));
          port_frac[4*s+b]   = port_frac[4*s+b] | ({16{hit[k]}} & {issue_tap[k].fu, issue_tap[k].fv});
          port_corner[4*s+b] = port_corner[4*s+b]
                             | ({2{hit[k]}} & bank_corner(issue_tap[k].u_low[0], issue_tap[k].v_low[0], 2'(b)));
        end
      end

      assign port_valid[4*s+b] = |hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      slice_req_valid  <= '0;
      slice_fill_valid <= '0;
    end else begin
      slice_req_valid <= port_valid;
      for (int s = 0; s < 4; s++) begin
        slice_fill_valid[s] <= fill_issued & (fill_address[9:8] == 2'(s));
      end
    end
  end

  // request fields hold while no slot issues
  logic request_clk;

  tmu_clock_gate u_request_gate (
    .clk      (clk),
    .enable   (|issue_valid),
    .scan_en  (scan_en),
    .gated_clk(request_clk)
  );

  always_ff @(posedge request_clk) begin
    slice_req_addr   <= port_word;
    slice_req_frac   <= port_frac;
    slice_req_corner <= port_corner;
  end

  // the fill register at the intake holds its fill until this copy is taken
  logic fill_clk;

  tmu_clock_gate u_fill_gate (
    .clk      (clk),
    .enable   (fill_issued),
    .scan_en  (scan_en),
    .gated_clk(fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    slice_fill_addr <= fill_address[7:0];
    slice_fill_data <= fill_texels;
  end

endmodule
