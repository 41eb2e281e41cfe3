/* ==========================================================================
 * qce_pll_tt.lib -- timing view of the core clock PLL, typical corner
 * ========================================================================== */

/* Output range 100 to 900 MHz: fb_div 1 to 9 times the 100 MHz reference,
 * which covers the 800 MHz and 900 MHz speed grades. */

library (qce_pll_TT_nldm) {

  /* Units and thresholds */
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  slew_derate_from_library : 1;
  default_max_transition : 320;
  default_fanout_load : 1;
  default_cell_leakage_power : 0;

  /* Operating point */
  nom_process : 1;
  nom_temperature : 25;
  nom_voltage : 0.7;
  voltage_map (VDDPLL, 0.7);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P7V_25C) {
    process : 1;
    temperature : 25;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_25C;

  /* Templates */
  lu_table_template (pll_delay_3x4) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("10, 80, 320");
    index_2 ("1, 8, 32, 64");
  }

  type (fb_div_bus) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }

  cell (qce_pll) {
    area : 3600;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;

    pg_pin (VDDPLL) {
      voltage_name : VDDPLL;
      pg_type : primary_power;
    }
    pg_pin (VSSPLL) {
      voltage_name : VSSPLL;
      pg_type : primary_ground;
    }

    /* Reference clock */
    pin (ref_clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }

    /* Clock output: the VCO when running, the reference through the bypass mux */
    pin (clk_out) {
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_sense : positive_unate;
        timing_type : combinational;
        when : "bypass";
        sdf_cond : "bypass == 1'b1";
        cell_rise (pll_delay_3x4) {
          values ( \
            "43.55, 49.5, 69.9, 97.1", \
            "48.45, 54.4, 74.8, 102.0", \
            "65.25, 71.2, 91.6, 118.8");
        }
        cell_fall (pll_delay_3x4) {
          values ( \
            "43.55, 49.5, 69.9, 97.1", \
            "48.45, 54.4, 74.8, 102.0", \
            "65.25, 71.2, 91.6, 118.8");
        }
        rise_transition (pll_delay_3x4) {
          values ( \
            "5.8, 15.6, 49.2, 94.0", \
            "8.6, 18.4, 52.0, 96.8", \
            "18.2, 28.0, 61.6, 106.4");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "5.8, 15.6, 49.2, 94.0", \
            "8.6, 18.4, 52.0, 96.8", \
            "18.2, 28.0, 61.6, 106.4");
        }
      }
    }

    /* Lock detector output, counted on the reference clock and cleared by reset */
    pin (lock) {
      direction : output;
      max_capacitance : 64;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : rising_edge;
        cell_rise (pll_delay_3x4) {
          values ( \
            "64.55, 70.5, 90.9, 118.1", \
            "69.45, 75.4, 95.8, 123", \
            "86.25, 92.2, 112.6, 139.8");
        }
        cell_fall (pll_delay_3x4) {
          values ( \
            "64.55, 70.5, 90.9, 118.1", \
            "69.45, 75.4, 95.8, 123", \
            "86.25, 92.2, 112.6, 139.8");
        }
        rise_transition (pll_delay_3x4) {
          values ( \
            "5.8, 15.6, 49.2, 94.0", \
            "8.6, 18.4, 52.0, 96.8", \
            "18.2, 28.0, 61.6, 106.4");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "5.8, 15.6, 49.2, 94.0", \
            "8.6, 18.4, 52.0, 96.8", \
            "18.2, 28.0, 61.6, 106.4");
        }
      }
      timing () {
        related_pin : "reset";
        timing_type : clear;
        timing_sense : negative_unate;
        cell_fall (pll_delay_3x4) {
          values ( \
            "64.55, 70.5, 90.9, 118.1", \
            "69.45, 75.4, 95.8, 123", \
            "86.25, 92.2, 112.6, 139.8");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "5.8, 15.6, 49.2, 94.0", \
            "8.6, 18.4, 52.0, 96.8", \
            "18.2, 28.0, 61.6, 106.4");
        }
      }
    }

    /* Controls, sampled on the reference clock and changed only under core reset */
    bus (fb_div) {
      bus_type : fb_div_bus;
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("30"); }
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (bypass) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
    }
    pin (reset) {
      direction : input;
      capacitance : 0.6;
      max_transition : 320;
      related_power_pin : VDDPLL;
      related_ground_pin : VSSPLL;
      timing () {
        related_pin : "ref_clk";
        timing_type : recovery_rising;
        fall_constraint (scalar) { values ("30"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : removal_rising;
        fall_constraint (scalar) { values ("15"); }
      }
    }
  }
}
