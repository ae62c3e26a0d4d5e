(* blackbox *)
module droop_sensor (
  input  logic       clk,
  input  logic       en,
  input  logic [7:0] thr_droop,
  input  logic [7:0] thr_temp,
  output logic       alert
);
endmodule
