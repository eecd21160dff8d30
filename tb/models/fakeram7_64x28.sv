module fakeram7_64x28 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [5:0]  addr_in,
  input  logic [27:0] wd_in,
  output logic [27:0] rd_out
);

  logic [27:0] mem [0:63];
  int          bank;

  initial bank = tl1_sim_pkg::register_sram($sformatf("%m"));

  // Every instance bumps the shared count with a blocking update, so writes of
  // several instances at one edge are all counted.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in ^ tl1_sim_pkg::tag_flip_mask;
        tl1_sim_pkg::tag_write_count = tl1_sim_pkg::tag_write_count + 1;
      end else begin
        rd_out <= mem[addr_in];
      end
      tl1_sim_pkg::note_sram(bank, tl1_sim_pkg::TAG_SRAM, we_in, int'(addr_in), 128'(wd_in));
    end
  end

endmodule
