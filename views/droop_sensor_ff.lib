library (droop_sensor_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1uW";
  pulling_resistance_unit : "1kohm";
  capacitive_load_unit (1,pf);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  voltage_map (VDD_SNS, 0.77);
  voltage_map (VSS, 0);
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
    tree_type : balanced_tree;
  }
  default_operating_conditions : PVT_0P77V_0C;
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
            "0.0180, 0.0267", \
            "0.0136, 0.0224" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0180, 0.0267", \
            "0.0136, 0.0224" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0080, 0.0036", \
            "0.0124, 0.0080" \
          );
        }
        fall_constraint (droop_sensor_constraint_template) {
          values ( \
            "0.0080, 0.0036", \
            "0.0124, 0.0080" \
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
            "0.0218, 0.0249, 0.0357, 0.0789", \
            "0.0244, 0.0276, 0.0384, 0.0816", \
            "0.0335, 0.0366, 0.0474, 0.0906" \
          );
        }
        rise_transition (droop_sensor_delay_template) {
          values ( \
            "0.0082, 0.0152, 0.0389, 0.1340", \
            "0.0105, 0.0174, 0.0412, 0.1362", \
            "0.0180, 0.0249, 0.0487, 0.1437" \
          );
        }
        cell_fall (droop_sensor_delay_template) {
          values ( \
            "0.0207, 0.0237, 0.0339, 0.0750", \
            "0.0232, 0.0262, 0.0365, 0.0775", \
            "0.0318, 0.0348, 0.0450, 0.0861" \
          );
        }
        fall_transition (droop_sensor_delay_template) {
          values ( \
            "0.0078, 0.0144, 0.0370, 0.1273", \
            "0.0100, 0.0165, 0.0391, 0.1294", \
            "0.0171, 0.0237, 0.0462, 0.1365" \
          );
        }
      }
    }
  }
}
