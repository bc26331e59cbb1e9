/* ============================================================================
   scan_in_leaky.lib  Scan cells that fail the next-state check
   ============================================================================ */

/* SDF_SI_LEAK loads SI whenever D is 1, even with SE at 0. SCAN_LATCH has a
   latch group and no ff group. */

library (scan_in_leaky) {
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

  cell (SDF_SI_LEAK) {
    area : 0.3645;
    ff (IQN, IQNN) {
      clocked_on : "CLK";
      next_state : "(!D * !SE) + (!SI * SE) + (!SI * D)";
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

  cell (SCAN_LATCH) {
    area : 0.3645;
    latch (IQN, IQNN) {
      enable  : "CLK";
      data_in : "(!D * !SE) + (!SI * SE)";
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
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (SE) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
        rise_constraint (scalar) { values ("20"); }
        fall_constraint (scalar) { values ("20"); }
      }
    }
    pin (SI) {
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "CLK";
        timing_type : setup_falling;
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
