/* PVT monitor black-box timing view */
library (pvt_monitor_typ_1p20V_25C) {
  technology (cmos) ;
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  voltage_unit : "1V" ;
  current_unit : "1uA" ;
  leakage_power_unit : "1nW" ;
  pulling_resistance_unit : "1kohm" ;
  capacitive_load_unit (1, pf) ;
  nom_process : 1 ;
  nom_temperature : 25 ;
  nom_voltage : 1.2 ;
  voltage_map (VDD, 1.2) ;
  voltage_map (VSS, 0.0) ;
  operating_conditions (typ_1p20V_25C) {
    process : 1 ;
    temperature : 25 ;
    voltage : 1.2 ;
  }
  default_operating_conditions : typ_1p20V_25C ;
  default_max_transition : 1.0 ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 30 ;
  slew_upper_threshold_pct_rise : 70 ;
  slew_lower_threshold_pct_fall : 30 ;
  slew_upper_threshold_pct_fall : 70 ;
  slew_derate_from_library : 0.5 ;
  lu_table_template (output_load) {
    variable_1 : total_output_net_capacitance ;
    index_1 ("0.005, 0.05, 0.2") ;
  }
  lu_table_template (constraint_slew) {
    variable_1 : related_pin_transition ;
    variable_2 : constrained_pin_transition ;
    index_1 ("0.05, 0.5") ;
    index_2 ("0.05, 0.5") ;
  }
  type (code_bus) {
    base_type : array ;
    data_type : bit ;
    bit_width : 10 ;
    bit_from : 9 ;
    bit_to : 0 ;
    downto : true ;
  }
  cell (pvt_monitor) {
    area : 183184 ;
    dont_touch : true ;
    dont_use : true ;
    is_macro_cell : true ;
    pg_pin (VDD) {
      voltage_name : VDD ;
      pg_type : primary_power ;
    }
    pg_pin (VSS) {
      voltage_name : VSS ;
      pg_type : primary_ground ;
    }
    pin (clk) {
      direction : input ;
      clock : true ;
      capacitance : 0.01 ;
      max_transition : 0.5 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
    }
    pin (rst_n) {
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 1.0 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : recovery_rising ;
        rise_constraint (constraint_slew) {
          values ("0.200, 0.200", "0.200, 0.200") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : removal_rising ;
        rise_constraint (constraint_slew) {
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
      }
    }
    pin (start) {
      direction : input ;
      capacitance : 0.005 ;
      max_transition : 1.0 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : setup_rising ;
        rise_constraint (constraint_slew) {
          values ("0.200, 0.200", "0.200, 0.200") ;
        }
        fall_constraint (constraint_slew) {
          values ("0.200, 0.200", "0.200, 0.200") ;
        }
      }
      timing () {
        related_pin : "clk" ;
        timing_type : hold_rising ;
        rise_constraint (constraint_slew) {
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
        fall_constraint (constraint_slew) {
          values ("0.060, 0.060", "0.060, 0.060") ;
        }
      }
    }
    pin (valid) {
      direction : output ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        cell_fall (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        rise_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
        fall_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
      }
    }
    bus (temp_code) {
      bus_type : code_bus ;
      direction : output ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        cell_fall (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        rise_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
        fall_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
      }
    }
    bus (proc_code) {
      bus_type : code_bus ;
      direction : output ;
      max_capacitance : 0.2 ;
      related_power_pin : VDD ;
      related_ground_pin : VSS ;
      timing () {
        related_pin : "clk" ;
        timing_type : rising_edge ;
        cell_rise (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        cell_fall (output_load) {
          values ("0.750, 0.822, 1.020") ;
        }
        rise_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
        fall_transition (output_load) {
          values ("0.150, 0.270, 0.675") ;
        }
      }
    }
  }
}
