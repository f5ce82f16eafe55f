/* Stand-in view written from the block's PLL figures; the clocking team's view replaces it. */

library (kiensa_pll_TT) {
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDDA, 0.7);
  voltage_map (VSSA, 0);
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
  nom_temperature : 25;
  nom_voltage : 0.7;
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  type (kiensa_pll_fb_div) {
    base_type : array;
    data_type : bit;
    bit_width : 7;
    bit_from : 6;
    bit_to : 0;
    downto : true;
  }

  type (kiensa_pll_ref_div) {
    base_type : array;
    data_type : bit;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
    downto : true;
  }

  cell (kiensa_pll) {
    area : 750;
    interface_timing : true;

    pg_pin (VDDA) {
      voltage_name : VDDA;
      pg_type : primary_power;
    }

    pg_pin (VSSA) {
      voltage_name : VSSA;
      pg_type : primary_ground;
    }

    /* REFERENCE */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.0;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* STATIC SETTINGS, NO ARCS */
    bus (fb_div) {
      bus_type : kiensa_pll_fb_div;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    bus (ref_div) {
      bus_type : kiensa_pll_ref_div;
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (en) {
      direction : input;
      capacitance : 0.5;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    /* OUTPUTS */
    /* clk_out has no arc from ref_clk. The core clock is defined on this pin. */
    pin (clk_out) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
    }

    pin (lock) {
      direction : output;
      max_capacitance : 46.08;
      related_power_pin : VDDA;
      related_ground_pin : VSSA;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (scalar) {
          values ("90");
        }
        cell_fall (scalar) {
          values ("90");
        }
        rise_transition (scalar) {
          values ("30");
        }
        fall_transition (scalar) {
          values ("30");
        }
      }
    }
  }
}
