library (droop_sensor_tt) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pf);
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDD_SNS, 0.7);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P7V_25C;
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
            "0.0250, 0.0337", \
            "0.0206, 0.0294" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0250, 0.0337", \
            "0.0206, 0.0294" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0100, 0.0056", \
            "0.0144, 0.0100" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0100, 0.0056", \
            "0.0144, 0.0100" \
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
            "0.0290, 0.0332, 0.0476, 0.1052", \
            "0.0326, 0.0368, 0.0512, 0.1088", \
            "0.0446, 0.0488, 0.0632, 0.1208" \
          );
        }
        rise_transition (droop_sensor_delay_template) {
          values ( \
            "0.0106, 0.0198, 0.0515, 0.1782", \
            "0.0128, 0.0221, 0.0537, 0.1805", \
            "0.0203, 0.0296, 0.0612, 0.1880" \
          );
        }
        cell_fall (droop_sensor_delay_template) {
          values ( \
            "0.0276, 0.0315, 0.0452, 0.0999", \
            "0.0310, 0.0350, 0.0486, 0.1034", \
            "0.0424, 0.0464, 0.0600, 0.1148" \
          );
        }
        fall_transition (droop_sensor_delay_template) {
          values ( \
            "0.0100, 0.0188, 0.0489, 0.1693", \
            "0.0122, 0.0210, 0.0511, 0.1714", \
            "0.0193, 0.0281, 0.0582, 0.1786" \
          );
        }
      }
    }
  }
}
