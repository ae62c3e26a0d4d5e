module tmu_gray_counter #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             increment,
  output logic [WIDTH-1:0] gray
);

  logic [WIDTH-1:0] count;
  logic [WIDTH-1:0] count_next;

  assign count_next = count + WIDTH'(increment);

  // gray is read in another clock domain, so it comes straight from flip-flops
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      gray  <= '0;
    end else begin
      count <= count_next;
      gray  <= count_next ^ (count_next >> 1);
    end
  end

endmodule
