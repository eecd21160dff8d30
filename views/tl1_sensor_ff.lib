library (tl1_sensor_ff) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD, 0.77);
  voltage_map (VSS, 0);
  default_max_transition : 320;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  lu_table_template (sensor_output_7x7) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 10, 20, 40, 80, 160, 320");
    index_2 ("0.72, 1.44, 2.88, 5.76, 11.52, 23.04, 46.08");
  }
  type (sensor_code) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (tl1_sensor) {
    area : 400;
    is_macro_cell : true;
    dont_use : true;
    dont_touch : true;
    cell_leakage_power : 2000000000;
    pg_pin (VDD) {
      pg_type : primary_power;
      voltage_name : VDD;
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : VSS;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (trim) {
      bus_type : sensor_code;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120");
        }
        fall_constraint (scalar) {
          values ("120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("10");
        }
        fall_constraint (scalar) {
          values ("10");
        }
      }
    }
    bus (level) {
      bus_type : sensor_code;
      direction : input;
      capacitance : 1.0;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("120");
        }
        fall_constraint (scalar) {
          values ("120");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("10");
        }
        fall_constraint (scalar) {
          values ("10");
        }
      }
    }
    pin (alarm) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (sensor_output_7x7) {
          values ( \
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350" \
          );
        }
        rise_transition (sensor_output_7x7) {
          values ( \
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127" \
          );
        }
        cell_fall (sensor_output_7x7) {
          values ( \
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350",
            "350, 350, 350, 350, 350, 350, 350" \
          );
        }
        fall_transition (sensor_output_7x7) {
          values ( \
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127",
            "9, 11, 15, 22, 37, 67, 127" \
          );
        }
      }
    }
  }
}
