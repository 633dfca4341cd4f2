/* views_bad in func mode at slow_1p08V_125C.
   The setup of d is 2 ns where the netlist needs about 0.2, the clock to
   output of q 0.3 ns where it gives about 0.5, and d has no hold arc. */
library (views_bad_func_slow_1p08V_125C) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1, pf);
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 20;
  slew_lower_threshold_pct_fall : 20;
  slew_upper_threshold_pct_rise : 80;
  slew_upper_threshold_pct_fall : 80;
  nom_process : 1.0;
  nom_temperature : 125.0;
  nom_voltage : 1.08;
  cell (views_bad) {
    area : 1600;
    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 0.002;
    }
    pin (rst_n) {
      direction : input;
      capacitance : 0.002;
    }
    pin (d) {
      direction : input;
      capacitance : 0.002;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("2.0"); }
        fall_constraint (scalar) { values ("2.0"); }
      }
    }
    pin (q) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("0.3"); }
        cell_fall (scalar) { values ("0.3"); }
        rise_transition (scalar) { values ("0.05"); }
        fall_transition (scalar) { values ("0.05"); }
      }
    }
  }
}
