library (td_sensor_SS) {
  delay_model : table_lookup;
  revision : "1.0";
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.63);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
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
  nom_temperature : 100;
  nom_voltage : 0.63;
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

  lu_table_template (constraint_template_2x2) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 320");
    index_2 ("5, 320");
  }
  lu_table_template (delay_template_2x2) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 320");
    index_2 ("0.5, 50");
  }

  type (temp_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 10;
    bit_from : 9;
    bit_to : 0;
    downto : true;
  }
  type (droop_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }

  cell (td_sensor) {
    area : 144;
    interface_timing : true;
    pg_pin (VDD_SNS) {
      pg_type : primary_power;
      voltage_name : "VDD_SNS";
    }
    pg_pin (VSS) {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1;
      related_power_pin : "VDD_SNS";
      related_ground_pin : "VSS";
    }

    pin (start) {
      direction : input;
      capacitance : 1;
      related_power_pin : "VDD_SNS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (constraint_template_2x2) {
          values ("60, 60", "60, 60");
        }
        fall_constraint (constraint_template_2x2) {
          values ("60, 60", "60, 60");
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (constraint_template_2x2) {
          values ("20, 20", "20, 20");
        }
        fall_constraint (constraint_template_2x2) {
          values ("20, 20", "20, 20");
        }
      }
    }

    pin (valid) {
      direction : output;
      capacitance : 1;
      related_power_pin : "VDD_SNS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        cell_fall (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        rise_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
        fall_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
      }
    }

    bus (temp) {
      bus_type : temp_bus;
      direction : output;
      capacitance : 1;
      related_power_pin : "VDD_SNS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        cell_fall (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        rise_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
        fall_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
      }
    }

    bus (droop) {
      bus_type : droop_bus;
      direction : output;
      capacitance : 1;
      related_power_pin : "VDD_SNS";
      related_ground_pin : "VSS";
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        cell_fall (delay_template_2x2) {
          values ("250, 250", "250, 250");
        }
        rise_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
        fall_transition (delay_template_2x2) {
          values ("20, 60", "20, 60");
        }
      }
    }
  }
}
