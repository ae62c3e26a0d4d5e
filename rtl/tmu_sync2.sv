module tmu_sync2 #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] data_sync_stage1;
  logic [WIDTH-1:0] data_sync_stage2;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_sync_stage1 <= '0;
      data_sync_stage2 <= '0;
    end else begin
      data_sync_stage1 <= d;
      data_sync_stage2 <= data_sync_stage1;
    end
  end

  assign q = data_sync_stage2;

endmodule
