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

 wire chain0_1;
 wire chain0_2;
 wire chain1_0;
 wire chain1_1;
 wire chain1_2;
 wire chain2_1;
 wire chain2_2;
 wire chain3_1;
 wire chain3_2;

 SDFHx1_ASAP7_75t_R \chain0_first_q  (.CLK(clk),
    .QN(chain0_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[0]));
 SDFHx1_ASAP7_75t_L \chain0_last_q  (.CLK(clk),
    .QN(chain0_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain0_1));
 BUFx2_ASAP7_75t_R scan_out_driver_0 (.A(chain0_2),
    .Y(scan_out[0]));
 INVx1_ASAP7_75t_R scan_in_inverter_1 (.A(scan_in[1]),
    .Y(chain1_0));
 SDFHx1_ASAP7_75t_R \chain1_first_q  (.CLK(clk),
    .QN(chain1_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_0));
 SDFHx1_ASAP7_75t_SL \chain1_last_q  (.CLK(clk),
    .QN(chain1_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain1_1));
 BUFx2_ASAP7_75t_R scan_out_driver_1 (.A(chain1_2),
    .Y(scan_out[2]));
 SDFHx1_ASAP7_75t_R \chain2_first_q  (.CLK(clk),
    .QN(chain2_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[2]));
 SDFHx1_ASAP7_75t_R \chain2_last_q  (.CLK(clk),
    .QN(chain2_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain2_1));
 BUFx2_ASAP7_75t_R scan_out_driver_2 (.A(chain2_2),
    .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R \chain3_first_q  (.CLK(clk),
    .QN(chain3_1),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[3]));
 SDFHx1_ASAP7_75t_R \chain3_last_q  (.CLK(clk),
    .QN(chain3_2),
    .D(rst_n),
    .SE(scan_en),
    .SI(chain3_1));
 BUFx2_ASAP7_75t_R scan_out_driver_3 (.A(chain3_2),
    .Y(scan_out[3]));
endmodule
