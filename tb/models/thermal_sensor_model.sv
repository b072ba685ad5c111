package thermal_env;
  logic [7:0] temperature = 8'd40;
endpackage

module thermal_sensor (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic [7:0] threshold,
  output logic [7:0] temperature,
  output logic alarm
);

  // zero-delay outputs, the 300 ps clock-to-output is left to timing analysis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temperature <= 8'd0;
      alarm <= 1'b0;
    end else if (enable) begin
      temperature <= thermal_env::temperature;
      alarm <= thermal_env::temperature >= threshold;
    end
  end

endmodule
