library (rdh_top_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  voltage_unit : "1V";
  current_unit : "1mA";
  pulling_resistance_unit : "1kohm";
  leakage_power_unit : "1nW";
  capacitive_load_unit (1, ff);
  nom_process : 1;
  nom_temperature : 100;
  nom_voltage : 0.63;
  /* the timing view lacks the abstract's m_axis_tvalid */
  cell ("rdh_top") {
    area : 5000;
    pin ("clk") {
      direction : input;
      clock : true;
      capacitance : 1;
    }
    pin ("ahb_hsel") {
      direction : input;
      capacitance : 1;
    }
    pin ("scan_en") {
      direction : input;
      capacitance : 1;
    }
    pin ("s_axis_tdata[0]") {
      direction : input;
      capacitance : 1;
    }
  }
}
