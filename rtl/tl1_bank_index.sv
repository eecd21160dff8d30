// Set index selection and SRAM row multiplexing for tag and data SRAMs.
module tl1_bank_index (
  input  logic        s1_valid,
  input  logic [13:2] s1_addr,
  input  logic [1:0]  s1_quad,
  input  logic [63:0] mode,
  input  logic [5:0]  miss_index,
  input  logic [1:0]  miss_beat,
  output logic        s1_mode,
  output logic [5:0]  s1_index,
  output logic [5:0]  tag_row,
  output logic [7:0]  data_row
);

  // INDEX
  assign s1_mode = mode[s1_addr[7:2]];
  assign s1_index = s1_addr[7:2] ^ (s1_addr[13:8] & {6{s1_mode}});

  // ROWS
  // The sequencer drives the rows while S1 is empty.
  assign tag_row = s1_valid ? s1_index : miss_index;
  assign data_row = s1_valid ? {s1_index, s1_quad} : {miss_index, miss_beat};

endmodule
