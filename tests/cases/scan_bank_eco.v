// Gated bank: each chain end reaches its scan_out through an AND-type gate that scan_en opens, as release 1.4's ECO
// made them (AO22 on chains 0 and 2, NAND2 and inverter on chain 1, AND3 with a tie-high input behind a hold buffer on
// chain 3). Chain 1 inverts at its scan_in.
module tl1_bank (cfg_invalidate,
    cfg_victim_en,
    clk,
    fill_ready,
    fill_valid,
    idle,
    miss_valid,
    req_ready,
    req_valid,
    resp_valid,
    rst_n,
    scan_en,
    cfg_threshold,
    fill_data,
    miss_addr,
    req_addr,
    req_port,
    req_quad,
    req_slot,
    resp_data,
    resp_port,
    resp_slot,
    scan_in,
    scan_out);
 input cfg_invalidate;
 input cfg_victim_en;
 input clk;
 output fill_ready;
 input fill_valid;
 output idle;
 output miss_valid;
 output req_ready;
 input req_valid;
 output resp_valid;
 input rst_n;
 input scan_en;
 input [3:0] cfg_threshold;
 input [127:0] fill_data;
 output [25:0] miss_addr;
 input [25:0] req_addr;
 input [1:0] req_port;
 input [1:0] req_quad;
 input [2:0] req_slot;
 output [127:0] resp_data;
 output [1:0] resp_port;
 output [2:0] resp_slot;
 input [3:0] scan_in;
 output [3:0] scan_out;

 wire scan_en_0;
 wire scan_en_n;
 wire scan_en_1;
 wire chain0_1;
 wire chain0_2;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;
 wire chain2_1;
 wire chain2_2;
 wire chain3_1;
 wire chain3_2;
 wire chain3_held;
 wire eco_scan_out_0;
 wire eco_scan_nand_1;
 wire eco_scan_out_1;
 wire eco_scan_out_2;
 wire eco_scan_out_3;
 wire spare_00_lo;
 wire spare_01_hi;
 wire spare_01_lo;
 wire spare_02_lo;
 wire spare_03_hi;

 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_en_0));
 INVx1_ASAP7_75t_R scan_en_inverter_0 (.A(scan_en_0),
    .Y(scan_en_n));
 INVx1_ASAP7_75t_R scan_en_inverter_1 (.A(scan_en_n),
    .Y(scan_en_1));
 NOR2xp33_ASAP7_75t_R idle_gate (.A(req_valid),
    .B(fill_valid),
    .Y(idle));

 SDFHx1_ASAP7_75t_R \chain0_first_q  (.CLK(clk),
    .QN(chain0_1),
    .D(rst_n),
    .SE(scan_en_0),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_last_q  (.CLK(clk),
    .QN(chain0_2),
    .D(rst_n),
    .SE(scan_en_0),
    .SI(chain0_1));
 INVx1_ASAP7_75t_R scan_in_inverter_1 (.A(scan_in[1]),
    .Y(chain1_0));
 SDFHx1_ASAP7_75t_R \chain1_first_q  (.CLK(clk),
    .QN(chain1_1),
    .D(rst_n),
    .SE(scan_en_1),
    .SI(chain1_0));
 SDFHx1_ASAP7_75t_L \chain1_last_q  (.CLK(clk),
    .QN(chain1_2),
    .D(rst_n),
    .SE(scan_en_1),
    .SI(chain1_1));
 SDFHx1_ASAP7_75t_R \chain2_first_q  (.CLK(clk),
    .QN(chain2_1),
    .D(rst_n),
    .SE(scan_en_0),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_L \chain2_last_q  (.CLK(clk),
    .QN(chain2_2),
    .D(rst_n),
    .SE(scan_en_0),
    .SI(chain2_1));
 SDFHx1_ASAP7_75t_R \chain3_first_q  (.CLK(clk),
    .QN(chain3_1),
    .D(rst_n),
    .SE(scan_en_1),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_L \chain3_last_q  (.CLK(clk),
    .QN(chain3_2),
    .D(rst_n),
    .SE(scan_en_1),
    .SI(chain3_1));
 TIELOx1_ASAP7_75t_L spare_00_tielo (.L(spare_00_lo));
 AO22x2_ASAP7_75t_L spare_00_ao22 (.A1(chain0_2), .A2(scan_en_0), .B1(spare_00_lo), .B2(spare_00_lo), .Y(eco_scan_out_0));
 BUFx2_ASAP7_75t_R scan_out_driver_0 (.A(eco_scan_out_0), .Y(scan_out[0]));
 TIEHIx1_ASAP7_75t_L spare_01_tiehi (.H(spare_01_hi));
 TIELOx1_ASAP7_75t_L spare_01_tielo (.L(spare_01_lo));
 NAND2x2_ASAP7_75t_L spare_01_nand2_0 (.A(chain1_2), .B(scan_en_1), .Y(eco_scan_nand_1));
 NAND2x2_ASAP7_75t_L spare_01_nand2_1 (.A(spare_01_hi), .B(spare_01_hi));
 INVx2_ASAP7_75t_L spare_01_inv_0 (.A(eco_scan_nand_1), .Y(eco_scan_out_1));
 INVx2_ASAP7_75t_L spare_01_inv_1 (.A(spare_01_lo));
 BUFx3_ASAP7_75t_R scan_out_driver_1 (.A(eco_scan_out_1), .Y(scan_out[1]));
 TIELOx1_ASAP7_75t_L spare_02_tielo (.L(spare_02_lo));
 AO22x2_ASAP7_75t_L spare_02_ao22 (.A1(spare_02_lo), .A2(spare_02_lo), .B1(scan_en_1), .B2(chain2_2), .Y(eco_scan_out_2));
 BUFx2_ASAP7_75t_R scan_out_driver_2 (.A(eco_scan_out_2), .Y(scan_out[2]));
 TIEHIx1_ASAP7_75t_L spare_03_tiehi (.H(spare_03_hi));
 HB1xp67_ASAP7_75t_R hold_3 (.A(chain3_2), .Y(chain3_held));
 AND3x1_ASAP7_75t_L spare_03_and3 (.A(spare_03_hi), .B(chain3_held), .C(scan_en_0), .Y(eco_scan_out_3));
 BUFx2_ASAP7_75t_R scan_out_driver_3 (.A(eco_scan_out_3), .Y(scan_out[3]));
endmodule
