library (hvr_tile_stub) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, ff);
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  input_threshold_pct_rise : 50;
  input_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  output_threshold_pct_fall : 50;
  slew_lower_threshold_pct_rise : 10;
  slew_lower_threshold_pct_fall : 10;
  slew_upper_threshold_pct_rise : 90;
  slew_upper_threshold_pct_fall : 90;

  type (two_bits) {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
    downto : true;
  }

  cell (hvr_tile) {
    area : 8618.4;
    dont_use : true;

    /* supply pins, as the timing model lists them */
    pin (VDD) {
      direction : input;
      capacitance : 0;
    }
    pin (VSS) {
      direction : input;
      capacitance : 0;
    }

    pin (clk) {
      direction : input;
      clock : true;
      capacitance : 1.2;
    }

    /* inputs, one register each */
    pin (hv_in_valid) {
      direction : input;
      max_transition : 250;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    bus (hv_in_data) {
      bus_type : two_bits;
      direction : input;
      max_transition : 250;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (result_valid) {
      direction : input;
      max_transition : 250;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (cfg_commit) {
      direction : input;
      max_transition : 200;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (rst_n) {
      direction : input;
      max_transition : 100;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    pin (scan_en) {
      direction : input;
      max_transition : 250;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
    }
    bus (scan_in) {
      bus_type : two_bits;
      direction : input;
      capacitance : 0.6;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (scalar) { values ("15"); }
        fall_constraint (scalar) { values ("15"); }
      }
      pin ("scan_in[1]") {
        direction : input;
        max_transition : 250;
      }
      pin ("scan_in[0]") {
        direction : input;
        max_transition : 250;
      }
    }

    /* outputs, from a register each */
    pin (hv_out_valid) {
      direction : output;
      max_capacitance : 40;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (hv_out_data) {
      bus_type : two_bits;
      direction : output;
      max_capacitance : 40;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (key_valid) {
      direction : output;
      max_capacitance : 40;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    pin (blk_valid) {
      direction : output;
      max_capacitance : 40;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
    }
    bus (scan_out) {
      bus_type : two_bits;
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise (scalar) { values ("60"); }
        cell_fall (scalar) { values ("60"); }
        rise_transition (scalar) { values ("20"); }
        fall_transition (scalar) { values ("20"); }
      }
      pin ("scan_out[1]") {
        direction : output;
        max_capacitance : 40;
      }
      pin ("scan_out[0]") {
        direction : output;
        max_capacitance : 40;
      }
    }
  }
}
