library (droop_sensor_ss) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pf);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P63V_100C;
  default_max_transition : 0.227;
  default_fanout_load : 1;
  default_inout_pin_cap : 0.0;
  default_input_pin_cap : 0.0;
  default_output_pin_cap : 0.0;
  default_cell_leakage_power : 0;
  default_leakage_power_density : 0.0;
  slew_derate_from_library : 1.0;
  slew_lower_threshold_pct_rise : 20.0;
  slew_upper_threshold_pct_rise : 80.0;
  input_threshold_pct_rise : 50.0;
  output_threshold_pct_rise : 50.0;
  slew_lower_threshold_pct_fall : 20.0;
  slew_upper_threshold_pct_fall : 80.0;
  input_threshold_pct_fall : 50.0;
  output_threshold_pct_fall : 50.0;

  lu_table_template (droop_sensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.0050, 0.0500, 0.2000");
    index_2 ("0.0005, 0.0040, 0.0160, 0.0640");
  }
  lu_table_template (droop_sensor_constraint_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1 ("0.0090, 0.2270");
    index_2 ("0.0090, 0.2270");
  }
  type (droop_sensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (droop_sensor) {
    area : 120;
    is_macro_cell : true;
    interface_timing : true;
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.0020;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
    }
    bus (trim) {
      bus_type : droop_sensor_trim;
      direction : input;
      capacitance : 0.0010;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0350, 0.0437", \
            "0.0306, 0.0394" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0350, 0.0437", \
            "0.0306, 0.0394" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0120, 0.0076", \
            "0.0164, 0.0120" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0120, 0.0076", \
            "0.0164, 0.0120" \
          );
        }
      }
    }
    pin (alert) {
      direction : output;
      max_capacitance : 0.032;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (droop_sensor_delay_template) {
          values ( \
            "0.0413, 0.0469, 0.0661, 0.1429", \
            "0.0458, 0.0514, 0.0706, 0.1474", \
            "0.0608, 0.0664, 0.0856, 0.1624" \
          );
        }
        rise_transition (droop_sensor_delay_template) {
          values ( \
            "0.0140, 0.0263, 0.0686, 0.2375", \
            "0.0163, 0.0286, 0.0708, 0.2398", \
            "0.0238, 0.0361, 0.0783, 0.2473" \
          );
        }
        cell_fall (droop_sensor_delay_template) {
          values ( \
            "0.0392, 0.0446, 0.0628, 0.1358", \
            "0.0435, 0.0488, 0.0671, 0.1400", \
            "0.0578, 0.0631, 0.0813, 0.1543" \
          );
        }
        fall_transition (droop_sensor_delay_template) {
          values ( \
            "0.0133, 0.0250, 0.0651, 0.2257", \
            "0.0154, 0.0272, 0.0673, 0.2278", \
            "0.0226, 0.0343, 0.0744, 0.2349" \
          );
        }
      }
    }
  }
}
