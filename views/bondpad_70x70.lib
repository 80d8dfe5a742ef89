/* Bond pad: metal only, with no timing arcs or power, and its pin an input as in the LEF */
library (bondpad_70x70) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25.0;

  cell (bondpad_70x70) {
    area : 4900.0;
    dont_use : true;
    dont_touch : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
