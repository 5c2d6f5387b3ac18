/* Corner order case: a partition with one clocked output and its clock tree, at SS */
library (case_SS) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(template_1) {
    variable_1 : input_net_transition;
    index_1("0,20,80");
  }
  cell ("case") {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(template_1) {
 values("90.0,100.0,100.0");
        }
        cell_fall(template_1) {
 values("90.0,100.0,100.0");
        }
      }
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(template_1) {
 values("120.0,110.0,150.0");
        }
        cell_fall(template_1) {
 values("120.0,\
 130.0,150.0");
        }
      }
    }
  }
}
