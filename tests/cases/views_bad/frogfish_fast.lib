/* ============================================================================
   frogfish_fast.lib : broken fast view for the bad views case
   ============================================================================
   Written with both corners loaded: fetch_valid carries the slow
   corner's clock-to-output, and axi_clk checks no input. */
library (frogfish_fast) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1,fF);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : 1pW;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;
  nom_process : 1.0;
  nom_temperature : 25.0;
  nom_voltage : 0.77;
  type (fetch_entry_type) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  cell (frogfish) {
    pin (core_clk) {
      direction : input;
      clock : true;
      capacitance : 4.0;
    }
    pin (axi_clk) {
      direction : input;
      clock : true;
      capacitance : 4.0;
    }
    pin (fetch_valid) {
      direction : output;
      timing () {
        related_pin : "core_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("614.5"); }
        cell_fall (scalar) { values ("614.5"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (redirect_valid) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "core_clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("-9.6"); }
        fall_constraint (scalar) { values ("-9.6"); }
      }
      timing () {
        related_pin : "core_clk";
        timing_type : hold_rising;
        rise_constraint (scalar) { values ("78.1"); }
        fall_constraint (scalar) { values ("78.1"); }
      }
    }
    bus (fetch_entry) {
      bus_type : fetch_entry_type;
      direction : output;
      timing () {
        related_pin : "axi_clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("300.0"); }
        cell_fall (scalar) { values ("300.0"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
  }
}
