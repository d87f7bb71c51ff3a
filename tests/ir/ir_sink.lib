library (ir_sink) {
  delay_model : table_lookup;
  time_unit : "1ns";
  voltage_unit : "1V";
  current_unit : "1mA";
  capacitive_load_unit (1, pf);
  leakage_power_unit : "1nW";
  nom_voltage : 0.7;
  voltage_map (VDD, 0.7);
  voltage_map (VSS, 0.0);

  cell (ir_sink) {
    area : 0.087;
    pg_pin (VDD) {
      voltage_name : VDD;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
  }
}
