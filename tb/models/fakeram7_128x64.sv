module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];
  bit          written [0:127];
  int          bank;

  initial begin
    longint unsigned key;
    bank = tl1_sim_pkg::register_sram($sformatf("%m"));
    key = tl1_sim_pkg::start_key($sformatf("%m"));
    for (int row = 0; row < 128; row++)
      written[row] = 0;
    if (key != 0) begin
      for (int row = 0; row < 128; row++)
        mem[row] = 64'(tl1_sim_pkg::start_word(key, row));
      rd_out = 64'(tl1_sim_pkg::start_word(key, 128));
    end
  end

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        written[addr_in] = 1;
      end else begin
        rd_out <= mem[addr_in];
        if (tl1_sim_pkg::start_zero_check && !written[addr_in])
          tl1_sim_pkg::check_unwritten($sformatf("%m"), int'(addr_in), 128'(mem[addr_in]));
      end
      tl1_sim_pkg::note_sram(bank, tl1_sim_pkg::VICTIM_SRAM, we_in, int'(addr_in), 128'(wd_in));
    end
  end

endmodule
