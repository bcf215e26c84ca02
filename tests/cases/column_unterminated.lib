library (column_unterminated) {
  delay_model : table_lookup ;
  time_unit : "1ns" ;
  capacitive_load_unit (1, pf) ;
  cell ("cgra_column") {
    area : 1137600 ;
    pin ("core_clk") {
      direction : input ;
      capacitance : 0.012 ;
    }
  }
