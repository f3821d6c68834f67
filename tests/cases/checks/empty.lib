/* ============================================================================
   empty.lib: Liberty library that holds no cell
   ============================================================================ */
library (empty) {
  delay_model : table_lookup ;
  time_unit : "1ps" ;
}
