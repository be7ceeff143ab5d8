/* rlp_pll, FF corner */
library (rlp_pll_ff) {
  technology (cmos);
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, ff);
  voltage_map (VDDA, 0.77);
  voltage_map (VSSA, 0);
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.77;
  operating_conditions (PVT_0P77V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.77;
  }
  default_operating_conditions : PVT_0P77V_0C;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;

  lu_table_template (rlp_pll_load_4) {
    variable_1 : total_output_net_capacitance;
    index_1 ("1, 4, 16, 64");
  }

  type (rlp_pll_div) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (rlp_pll) {
    area : 900;
    is_macro_cell : true;
    dont_touch : true;
    cell_leakage_power : 4000000000;

    pg_pin (VDDA) {
      pg_type : primary_power;
      voltage_name : VDDA;
    }
    pg_pin (VSSA) {
      pg_type : primary_ground;
      voltage_name : VSSA;
    }

    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 80;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (cfg_clk) {
      direction : input;
      clock : true;
      capacitance : 0.8;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (cfg_div) {
      bus_type : rlp_pll_div;
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
      timing () {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50.0");
        }
        fall_constraint (scalar) {
          values ("50.0");
        }
      }
    }

    pin (cfg_enable) {
      direction : input;
      capacitance : 0.6;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "cfg_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) {
          values ("100.0");
        }
        fall_constraint (scalar) {
          values ("100.0");
        }
      }
      timing () {
        related_pin : "cfg_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) {
          values ("50.0");
        }
        fall_constraint (scalar) {
          values ("50.0");
        }
      }
    }

    /* The output is a clock source with no arc: the constraints create
       clk_core on this pin. One buffer within 20 um is its whole load. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 6.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 16.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (rlp_pll_load_4) {
          values ("27.3, 31.2, 42.9, 84.5");
        }
        cell_fall (rlp_pll_load_4) {
          values ("27.3, 31.2, 42.9, 84.5");
        }
        rise_transition (rlp_pll_load_4) {
          values ("9.1, 14.3, 33.8, 117.0");
        }
        fall_transition (rlp_pll_load_4) {
          values ("9.1, 14.3, 33.8, 117.0");
        }
      }
    }
  }
}
