library (cse_top_func_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  nom_process : 1.0;
  nom_temperature : 100.0;
  nom_voltage : 0.63;
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40");
    index_2("0,10");
  }
  cell ("cse_top") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 2.0;
    }
    pin("bus_out[0]") {
      direction : output;
      capacitance : 0.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) {
 values("620,640",\
 "630,650");
        }
        cell_fall(delay) {
 values("615,635",\
 "625,645");
        }
      }
    }
  }
}
