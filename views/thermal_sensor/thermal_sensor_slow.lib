library (thermal_sensor_slow) {
  comment : "Timing model of the thermal sensor, written from its stated figures (150 ps setup, 300 ps clock to output, 1.5 mA supply). Every corner carries the same figures, an estimate.";
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1mW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 0.320;

  type (byte) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (thermal_sensor) {
    area : 192;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 0.9450;

    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.001;
      max_transition : 0.320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.001;
      max_transition : 0.320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.010");
        }
        fall_constraint (scalar) {
          values ("0.010");
        }
      }
    }
    pin (enable) {
      direction : input;
      capacitance : 0.001;
      max_transition : 0.320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.010");
        }
        fall_constraint (scalar) {
          values ("0.010");
        }
      }
    }
    bus (threshold) {
      bus_type : byte;
      direction : input;
      capacitance : 0.001;
      max_transition : 0.320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("0.150");
        }
        fall_constraint (scalar) {
          values ("0.150");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("0.010");
        }
        fall_constraint (scalar) {
          values ("0.010");
        }
      }
    }
    bus (temperature) {
      bus_type : byte;
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.300");
        }
        cell_fall (scalar) {
          values ("0.300");
        }
        rise_transition (scalar) {
          values ("0.020");
        }
        fall_transition (scalar) {
          values ("0.020");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 0.050;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("0.300");
        }
        cell_fall (scalar) {
          values ("0.300");
        }
        rise_transition (scalar) {
          values ("0.020");
        }
        fall_transition (scalar) {
          values ("0.020");
        }
      }
    }
  }
}
