package droop_stim_pkg;

  // set by the testbench, read by the sensor model
  int droop_level;
  int temp_level;

endpackage
