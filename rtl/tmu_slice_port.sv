module tmu_slice_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic [7:0]  req_word,
  input  logic [16:0] req_sum_row,
  input  logic [16:0] req_carry_row,
  output logic        valid,
  output logic [7:0]  word,
  output logic [16:0] sum_row,
  output logic [16:0] carry_row
);

  logic load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= req_valid;
  end

  // fields load only with a request; they are read only while valid is set,
  // so they have no reset
  tmu_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (req_valid),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    word      <= req_word;
    sum_row   <= req_sum_row;
    carry_row <= req_carry_row;
  end

endmodule
