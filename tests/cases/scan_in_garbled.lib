/* ============================================================================
   scan_in_garbled.lib  Scan flop with an unparsable next-state function
   ============================================================================ */

library (scan_in_garbled) {
  delay_model             : table_lookup;
  time_unit               : "1ps";
  voltage_unit            : "1V";
  current_unit            : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit      : "1pW";
  capacitive_load_unit (1, ff);
  nom_process             : 1;
  nom_temperature         : 100;
  nom_voltage             : 0.63;

  cell (SDF_GARBLED) {
    area : 0.3645;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) % (SE * !SI)";
    }
    pin (CLK) {
      direction : input;
      clock : true;
      capacitance : 0.6;
    }
    pin (D) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (SE) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (SI) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (QN) {
      direction : output;
      function : "IQN";
      timing () {
        related_pin : "CLK";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("40"); }
        cell_fall (scalar) { values ("40"); }
        rise_transition (scalar) { values ("15"); }
        fall_transition (scalar) { values ("15"); }
      }
    }
  }
}
