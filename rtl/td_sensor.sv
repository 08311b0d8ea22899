(* blackbox *)
module td_sensor (
  input  logic       clk,
  input  logic       start,
  output logic       valid,
  output logic [9:0] temp,
  output logic [7:0] droop
);
endmodule
