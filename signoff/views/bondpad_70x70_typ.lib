/* Timing view of the kit's 70 um bond pad, written for this project: the pad
   is metal alone, so it has one pin, no arcs and no power. The pin is an
   input, as in the LEF. Its capacitance comes from extraction. */
library (bondpad_70x70_typ_1p20V_25C) {
  delay_model : table_lookup;
  capacitive_load_unit (1,pf);
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1uA";
  leakage_power_unit : "1pW";
  nom_process : 1.0;
  nom_voltage : 1.2;
  nom_temperature : 25;
  operating_conditions (typ_1p20V_25C) {
    process : 1.0;
    voltage : 1.2;
    temperature : 25;
  }
  default_operating_conditions : typ_1p20V_25C;
  cell (bondpad_70x70) {
    area : 4900.0;
    dont_touch : true;
    dont_use : true;
    pin (pad) {
      direction : input;
      capacitance : 0.0;
    }
  }
}
