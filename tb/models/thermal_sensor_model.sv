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

  logic [7:0] code;
  logic over;

  // zero-delay outputs, the 300 ps clock-to-output is left to timing analysis
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      code <= 8'd0;
      over <= 1'b0;
    end else if (enable) begin
      code <= thermal_env::temperature;
      over <= thermal_env::temperature >= threshold;
    end
  end

  // Outputs are defined only after an edge at which the sensor converted or was reset, so at other times the
  // model drives the inverse of its last result. This shows any capture of the outputs at a stopped sensor.
  logic defined;

  always_ff @(posedge clk) begin
    defined <= !rst_n || enable;
  end

  assign temperature = defined ? code : ~code;
  assign alarm = defined ? over : !over;

endmodule
