module tmu_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   req_valid,
  input  logic [31:0]  req_addr,
  input  logic [63:0]  req_frac,
  input  logic [7:0]   req_corner,
  input  logic         fill_valid,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic [3:0]   ret_valid,
  output logic [271:0] ret_data,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic [3:0]   read_valid;
  logic [3:0]   access_valid;

  // chains are stitched in the layout
  assign scan_out = '0;

  // fill input register
  tmu_fill_port u_fill_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .fill_valid(fill_valid),
    .fill_addr (fill_addr),
    .fill_data (fill_data),
    .valid     (write_valid),
    .addr      (write_addr),
    .data      (write_data)
  );

  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic [16:0] request_sum_row;
    logic [16:0] request_carry_row;
    logic [7:0]  word;
    logic [16:0] sum_row;
    logic [16:0] carry_row;
    logic [95:0] odd_multiples;
    logic        access_clk;
    logic [95:0] access_multiples;
    logic [31:0] texel;
    logic [67:0] partials;

    // weight product in carry-save form, ahead of the input register
    tmu_weight_product u_weight_product (
      .frac     (req_frac[16*b +: 16]),
      .corner   (req_corner[2*b +: 2]),
      .sum_row  (request_sum_row),
      .carry_row(request_carry_row)
    );

    tmu_slice_port u_port (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .req_valid    (req_valid[b]),
      .req_word     (req_addr[8*b +: 8]),
      .req_sum_row  (request_sum_row),
      .req_carry_row(request_carry_row),
      .valid        (read_valid[b]),
      .word         (word),
      .sum_row      (sum_row),
      .carry_row    (carry_row)
    );

    // bank access, with the multiples of the weight beside it
    tmu_weight u_weight (
      .sum_row      (sum_row),
      .carry_row    (carry_row),
      .odd_multiples(odd_multiples)
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        access_valid[b] <= 1'b0;
      else
        access_valid[b] <= read_valid[b];
    end

    // multiples load only with a read, and are used only with it
    tmu_clock_gate u_access_gate (
      .clk      (clk),
      .enable   (read_valid[b]),
      .scan_en  (scan_en),
      .gated_clk(access_clk)
    );

    always_ff @(posedge access_clk) begin
      access_multiples <= odd_multiples;
    end

    // reset holds the bank like the registers, so a fill in flight is dropped
    tmu_bank u_bank (
      .clk       (clk),
      .ce        ((read_valid[b] | write_valid) & rst_n),
      .we        (write_valid),
      .addr      (write_valid ? write_addr : word),
      .write_data(write_data[32*b +: 32]),
      .read_data (texel)
    );

    // partials into the output register
    for (genvar c = 0; c < 4; c++) begin : g_channel
      tmu_partial u_partial (
        .channel      (texel[8*c +: 8]),
        .odd_multiples(access_multiples),
        .partial      (partials[17*c +: 17])
      );
    end

    tmu_slice_return u_return (
      .clk      (clk),
      .rst_n    (rst_n),
      .scan_en  (scan_en),
      .valid    (access_valid[b]),
      .partials (partials),
      .ret_valid(ret_valid[b]),
      .ret_data (ret_data[68*b +: 68])
    );

    // a bank's partials change only with their valid; reset loads zero, so
    // the check starts one edge after reset ends
    ret_data_holds: assert property (@(posedge clk) disable iff (!rst_n)
      $past(rst_n) && !ret_valid[b] |-> $stable(ret_data[68*b +: 68]));
  end

  // the top issues a fill only when no read of this slice is in the same cycle
  always_ff @(posedge clk) begin
    if (rst_n) begin
      slice_fill_read_exclusive: assert (!(write_valid && read_valid != 4'b0));
    end
  end

endmodule
