module mtt_sensor_if (
  input  logic clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic scan_en,

  // core side, THERM_CONTROL and THERM_TEMP
  input  logic [7:0] threshold,
  input  logic enable,
  output logic [7:0] temperature,
  output logic alarm,

  // top ports
  output logic therm_alarm,
  output logic therm_clk,

  // sensor pins
  output logic sensor_clk_pin,
  output logic sensor_rst_n,
  output logic sensor_enable,
  output logic [7:0] sensor_threshold,
  input  logic [7:0] sensor_temperature,
  input  logic sensor_alarm
);

  logic core_rst_previous;
  logic core_release;
  logic [2:0] divide_count;
  logic divide_edge;
  logic sensor_clk;
  logic interface_clk;
  logic hold_first_period;
  logic hold_rst_n;
  logic converting;
  logic alarm_held;
  logic [15:0] reset_age;
  logic alarm_shown;
  logic temperature_clk;

  // divide by 8
  // the counter runs on through a core reset so that the sensor domain keeps a clock to see its
  // reset, and clearing it at the release can only lengthen the sensor period under way
  always_ff @(posedge clk) begin
    core_rst_previous <= core_rst_n;
  end

  assign core_release = core_rst_n && !core_rst_previous;

  always_ff @(posedge clk) begin
    if (core_release) begin
      divide_count <= '0;
    end else begin
      divide_count <= divide_count + 3'd1;
    end
  end

  assign divide_edge = divide_count == 3'd7;

  // sensor clock, stopped in test mode
  mtt_clock_gate u_sensor_clock_gate (
    .clk(clk),
    .enable(divide_edge && !test_mode),
    .test_enable(1'b0),
    .gated_clk(sensor_clk)
  );

  assign sensor_clk_pin = sensor_clk;
  assign therm_clk = sensor_clk;

  mtt_clock_mux u_interface_clock_mux (
    .functional_clk(sensor_clk),
    .test_clk(clk),
    .test_mode(test_mode),
    .clk_out(interface_clk)
  );

  // core reset held for two sensor periods
  always_ff @(posedge clk) begin
    if (!core_rst_n || core_release) begin
      hold_first_period <= 1'b0;
      hold_rst_n <= 1'b0;
    end else if (divide_edge) begin
      hold_first_period <= 1'b1;
      hold_rst_n <= hold_first_period;
    end
  end

  // sensor-domain reset, asserted at once so that it does not wait for a sensor clock edge
  mtt_reset_sync u_sensor_reset_sync (
    .clk(interface_clk),
    .async_rst_n(hold_rst_n),
    .sync_rst_n(sensor_rst_n)
  );

  // sensor inputs
  always_ff @(posedge interface_clk) begin
    if (!sensor_rst_n) begin
      sensor_enable <= 1'b0;
    end else begin
      sensor_enable <= enable;
    end
  end

  always_ff @(posedge interface_clk) begin
    sensor_threshold <= threshold;
  end

  // outputs are taken only from edges at which the sensor was out of reset and clocked, because a
  // stopped sensor holds its last alarm
  always_ff @(posedge interface_clk) begin
    if (!sensor_rst_n) begin
      converting <= 1'b0;
    end else begin
      converting <= sensor_enable && !test_mode;
    end
  end

  // The alarm register clears at the first sensor clock edge of a core reset, so the port moves only
  // on therm_clk.
  always_ff @(posedge interface_clk) begin
    if (!core_rst_n || !sensor_rst_n || !sensor_enable) begin
      alarm_held <= 1'b0;
    end else if (converting) begin
      alarm_held <= sensor_alarm;
    end
  end

  // At power-up the divider has no known phase, so the alarm register has no value until the first
  // sensor clock edge after the reset. The port shows the register only while alarm_shown is 1, which
  // falls after 16 cycles of a core reset and rises once the sensor-domain reset has ended. The
  // register is 0 at both times (cleared at the first sensor clock edge of the reset, and held at 0
  // for two sensor clock edges after the sensor-domain reset), so the port still changes only after a
  // therm_clk rise, and it is 0 from the 17th cycle of a reset at power-up.
  always_ff @(posedge clk) begin
    if (core_rst_n) begin
      reset_age <= '0;
    end else begin
      reset_age <= {reset_age[14:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (reset_age[15]) begin
      alarm_shown <= 1'b0;
    end else if (sensor_rst_n) begin
      alarm_shown <= 1'b1;
    end
  end

  assign therm_alarm = alarm_held && alarm_shown;
  assign alarm = alarm_held;

  // temperature capture
  mtt_clock_gate u_temperature_gate (
    .clk(interface_clk),
    .enable(converting || !sensor_rst_n),
    .test_enable(scan_en),
    .gated_clk(temperature_clk)
  );

  always_ff @(posedge temperature_clk) begin
    if (!sensor_rst_n) begin
      temperature <= '0;
    end else begin
      temperature <= sensor_temperature;
    end
  end

endmodule
