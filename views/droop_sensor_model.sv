module droop_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thr_droop,
  input  logic [7:0] thr_temp,
  output logic       alert
);

  always_ff @(posedge clk) begin
    alert <= en && ((droop_stim_pkg::droop_level > int'(thr_droop)) || (droop_stim_pkg::temp_level > int'(thr_temp)));
  end

endmodule
