module tmu_slice_return (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [67:0] partials,
  output logic        ret_valid,
  output logic [67:0] ret_data
);

  logic load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ret_valid <= 1'b0;
    else
      ret_valid <= valid;
  end

  // partials load only with a read, and in reset
  tmu_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (valid | !rst_n),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    if (!rst_n)
      ret_data <= '0;
    else
      ret_data <= partials;
  end

endmodule
