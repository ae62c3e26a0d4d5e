module tmu_fill_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fill_valid,
  input  logic [7:0]   fill_addr,
  input  logic [127:0] fill_data,
  output logic         valid,
  output logic [7:0]   addr,
  output logic [127:0] data
);

  logic load_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= fill_valid;
  end

  // fields load only with a fill; they are read only while valid is set,
  // so they have no reset
  tmu_clock_gate u_load_gate (
    .clk      (clk),
    .enable   (fill_valid),
    .scan_en  (scan_en),
    .gated_clk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    addr <= fill_addr;
    data <= fill_data;
  end

endmodule
