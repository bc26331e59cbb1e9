/* ============================================================================
   scan_in_through.lib  Scan flops that pass SI to a second output
   ============================================================================ */

/* Each flop ignores SI with SE at 0, but its SO output follows SI. SDF_SO_ARC
   has a function and a combinational arc from SI, SDF_SO_BARE the function
   alone, SDF_SO_OPAQUE the arc alone and SDF_SO_ENABLE a three-state
   condition on SI. */

library (scan_in_through) {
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

  cell (SDF_SO_ARC) {
    area : 0.3645;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + (SI * SE)";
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
    pin (SO) {
      direction : output;
      function : "SI";
      timing () {
        related_pin : "SI";
        timing_type : combinational;
        cell_rise (scalar) { values ("30"); }
        cell_fall (scalar) { values ("30"); }
        rise_transition (scalar) { values ("15"); }
        fall_transition (scalar) { values ("15"); }
      }
    }
  }

  cell (SDF_SO_BARE) {
    area : 0.3645;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + (SI * SE)";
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
    pin (SO) {
      direction : output;
      function : "SI";
    }
  }

  cell (SDF_SO_OPAQUE) {
    area : 0.3645;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + (SI * SE)";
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
    pin (SO) {
      direction : output;
      timing () {
        related_pin : "SI";
        timing_type : combinational;
        cell_rise (scalar) { values ("30"); }
        cell_fall (scalar) { values ("30"); }
        rise_transition (scalar) { values ("15"); }
        fall_transition (scalar) { values ("15"); }
      }
    }
  }

  cell (SDF_SO_ENABLE) {
    area : 0.3645;
    ff (IQ, IQN) {
      clocked_on : "CLK";
      next_state : "(D * !SE) + (SI * SE)";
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
    pin (SO) {
      direction : output;
      function : "IQ";
      three_state : "!SI";
    }
  }
}
