library (droop_sensor_tt) {
  comment : "droop and temperature sensor, black box; 0.7 V, 25 C";
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;
  default_max_transition : 320;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  type (threshold_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 60;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    /* 1 mA drawn at the corner's supply */
    cell_leakage_power : 700000000;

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
      capacitance : 0.45;
      max_transition : 320;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (en) {
      direction : input;
      capacitance : 0.52;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("30");
        }
        fall_constraint (scalar) {
          values ("30");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("20");
        }
        fall_constraint (scalar) {
          values ("20");
        }
      }
    }

    /* thresholds are static while en is high, so they have no arc */
    bus (thr_droop) {
      bus_type : threshold_bus;
      direction : input;
      capacitance : 0.52;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }
    bus (thr_temp) {
      bus_type : threshold_bus;
      direction : input;
      capacitance : 0.52;
      related_power_pin : VDD;
      related_ground_pin : VSS;
    }

    pin (alert) {
      direction : output;
      max_capacitance : 5;
      related_power_pin : VDD;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("150");
        }
        cell_fall (scalar) {
          values ("150");
        }
        rise_transition (scalar) {
          values ("40");
        }
        fall_transition (scalar) {
          values ("40");
        }
      }
    }
  }
}
