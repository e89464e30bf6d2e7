library (case_part) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1pW";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;

  cell (case_part) {
    pin (clk_a) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (clk_b) {
      direction : input;
      clock : true;
      capacitance : 0.5;
    }
    pin (d_in) {
      direction : input;
      capacitance : 0.5;
    }
    pin (q_out) {
      direction : output;
    }
    pin (VDD) {
      direction : input;
      capacitance : 0.0;
    }
    pin (VSS) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
