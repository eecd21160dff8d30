package tl1_sim_pkg;

  // TAG ERROR INJECTION
  logic [27:0] tag_flip_mask = '0;        // XORed into every tag SRAM write while nonzero
  int unsigned tag_write_count = 0;       // tag SRAM writes seen by the models

  // SENSOR STIMULUS
  logic [5:0] sensor_droop = '0;

endpackage
