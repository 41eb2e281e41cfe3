/* ==========================================================================
 * qce_pll_ss.lib -- timing view of the core clock PLL, slow corner
 * ========================================================================== */

/* Output range 100 to 900 MHz: fb_div 1 to 9 times the 100 MHz reference,
 * which covers the 800 MHz and 900 MHz speed grades. */

library (qce_pll_SS_nldm) {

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
  nom_temperature : 100;
  nom_voltage : 0.63;
  voltage_map (VDDPLL, 0.63);
  voltage_map (VSSPLL, 0);
  operating_conditions (PVT_0P63V_100C) {
    process : 1;
    temperature : 100;
    voltage : 0.63;
  }
  default_operating_conditions : PVT_0P63V_100C;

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
            "62.2, 70.6, 99.4, 137.8", \
            "69.2, 77.6, 106.4, 144.8", \
            "93.2, 101.6, 130.4, 168.8");
        }
        cell_fall (pll_delay_3x4) {
          values ( \
            "62.2, 70.6, 99.4, 137.8", \
            "69.2, 77.6, 106.4, 144.8", \
            "93.2, 101.6, 130.4, 168.8");
        }
        rise_transition (pll_delay_3x4) {
          values ( \
            "8.5, 22.5, 70.5, 134.5", \
            "12.0, 26.0, 74.0, 138.0", \
            "24.0, 38.0, 86.0, 150.0");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "8.5, 22.5, 70.5, 134.5", \
            "12.0, 26.0, 74.0, 138.0", \
            "24.0, 38.0, 86.0, 150.0");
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
            "92.2, 100.6, 129.4, 167.8", \
            "99.2, 107.6, 136.4, 174.8", \
            "123.2, 131.6, 160.4, 198.8");
        }
        cell_fall (pll_delay_3x4) {
          values ( \
            "92.2, 100.6, 129.4, 167.8", \
            "99.2, 107.6, 136.4, 174.8", \
            "123.2, 131.6, 160.4, 198.8");
        }
        rise_transition (pll_delay_3x4) {
          values ( \
            "8.5, 22.5, 70.5, 134.5", \
            "12.0, 26.0, 74.0, 138.0", \
            "24.0, 38.0, 86.0, 150.0");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "8.5, 22.5, 70.5, 134.5", \
            "12.0, 26.0, 74.0, 138.0", \
            "24.0, 38.0, 86.0, 150.0");
        }
      }
      timing () {
        related_pin : "reset";
        timing_type : clear;
        timing_sense : negative_unate;
        cell_fall (pll_delay_3x4) {
          values ( \
            "92.2, 100.6, 129.4, 167.8", \
            "99.2, 107.6, 136.4, 174.8", \
            "123.2, 131.6, 160.4, 198.8");
        }
        fall_transition (pll_delay_3x4) {
          values ( \
            "8.5, 22.5, 70.5, 134.5", \
            "12.0, 26.0, 74.0, 138.0", \
            "24.0, 38.0, 86.0, 150.0");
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
        rise_constraint (scalar) { values ("40"); }
        fall_constraint (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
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
        fall_constraint (scalar) { values ("40"); }
      }
      timing () {
        related_pin : "ref_clk";
        timing_type : removal_rising;
        fall_constraint (scalar) { values ("20"); }
      }
    }
  }
}
