library (case_top_ss) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  cell ("case_top") {
    pg_pin("VDD") {
      pg_type : primary_power;
      voltage_name : "VDD";
    }
    pg_pin("VSS") {
      pg_type : primary_ground;
      voltage_name : "VSS";
    }
    pin("a") {
      direction : input;
      capacitance : 0.6;
    }
    pin("y") {
      direction : output;
    }
    pin("z") {
      direction : output;
    }
  }
}
