(* blackbox *)
module thermal_sensor (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [7:0] threshold,
  output logic [7:0] temperature,
  output logic alarm
);
endmodule
