module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];
  bit          written [0:63];
  int          bank;

  initial begin
    longint unsigned key;
    bank = tl1_sim_pkg::register_sram($sformatf("%m"));
    key = tl1_sim_pkg::start_key($sformatf("%m"));
    for (int row = 0; row < 64; row++)
      written[row] = 0;
    if (key != 0) begin
      for (int row = 0; row < 64; row++)
        mem[row] = 28'(tl1_sim_pkg::start_word(key, row));
      rd_out = 28'(tl1_sim_pkg::start_word(key, 64));
    end
  end

  // Every instance bumps the shared count with a blocking update, so writes of
  // several instances at one edge are all counted.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ tl1_sim_pkg::tag_flip_mask;
        written[addr_in] = 1;
        tl1_sim_pkg::tag_write_count = tl1_sim_pkg::tag_write_count + 1;
      end else begin
        rd_out <= mem[addr_in];
        if (tl1_sim_pkg::start_zero_check && !written[addr_in])
          tl1_sim_pkg::check_unwritten($sformatf("%m"), int'(addr_in), 128'(mem[addr_in]));
      end
      tl1_sim_pkg::note_sram(bank, tl1_sim_pkg::TAG_SRAM, we_in, int'(addr_in), 128'(wd_in));
    end
  end

endmodule
