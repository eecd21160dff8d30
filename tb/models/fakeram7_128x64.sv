module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] mem [0:127];
  int          bank;

  initial bank = tl1_sim_pkg::register_sram($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
      tl1_sim_pkg::note_sram(bank, tl1_sim_pkg::VICTIM_SRAM, we_in, int'(addr_in), 128'(wd_in));
    end
  end

endmodule
