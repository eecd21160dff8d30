module tl1_top (clk,
    l2_fill_credit,
    l2_fill_valid,
    l2_req_ready,
    l2_req_valid,
    pt_in_valid,
    pt_out_valid,
    req0_cfg,
    req0_ready,
    req0_valid,
    req1_ready,
    req1_valid,
    req2_ready,
    req2_valid,
    req3_ready,
    req3_valid,
    ret0_valid,
    ret1_valid,
    ret2_valid,
    ret3_valid,
    rst_n,
    scan_en,
    l2_fill_data,
    l2_fill_id,
    l2_req_addr,
    l2_req_id,
    pt_in_data,
    pt_out_data,
    req0_addr,
    req0_quad,
    req0_tag,
    req1_addr,
    req1_quad,
    req1_tag,
    req2_addr,
    req2_quad,
    req2_tag,
    req3_addr,
    req3_quad,
    req3_tag,
    ret0_data,
    ret0_tag,
    ret1_data,
    ret1_tag,
    ret2_data,
    ret2_tag,
    ret3_data,
    ret3_tag,
    scan_in,
    scan_out);
 input clk;
 output l2_fill_credit;
 input l2_fill_valid;
 input l2_req_ready;
 output l2_req_valid;
 input pt_in_valid;
 output pt_out_valid;
 input req0_cfg;
 output req0_ready;
 input req0_valid;
 output req1_ready;
 input req1_valid;
 output req2_ready;
 input req2_valid;
 output req3_ready;
 input req3_valid;
 output ret0_valid;
 output ret1_valid;
 output ret2_valid;
 output ret3_valid;
 input rst_n;
 input scan_en;
 input [127:0] l2_fill_data;
 input [1:0] l2_fill_id;
 output [25:0] l2_req_addr;
 output [1:0] l2_req_id;
 input [287:0] pt_in_data;
 output [287:0] pt_out_data;
 input [25:0] req0_addr;
 input [1:0] req0_quad;
 input [5:0] req0_tag;
 input [25:0] req1_addr;
 input [1:0] req1_quad;
 input [5:0] req1_tag;
 input [25:0] req2_addr;
 input [1:0] req2_quad;
 input [5:0] req2_tag;
 input [25:0] req3_addr;
 input [1:0] req3_quad;
 input [5:0] req3_tag;
 output [127:0] ret0_data;
 output [5:0] ret0_tag;
 output [127:0] ret1_data;
 output [5:0] ret1_tag;
 output [127:0] ret2_data;
 output [5:0] ret2_tag;
 output [127:0] ret3_data;
 output [5:0] ret3_tag;
 input [25:0] scan_in;
 output [25:0] scan_out;

 tl1_bank u_bank0 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[3], scan_in[2], scan_in[1], scan_in[0]}),
    .scan_out({scan_out[3], scan_out[2], scan_out[1], scan_out[0]}));
 tl1_bank u_bank1 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[7], scan_in[6], scan_in[5], scan_in[4]}),
    .scan_out({scan_out[7], scan_out[6], scan_out[5], scan_out[4]}));
 tl1_bank u_bank2 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[11], scan_in[10], scan_in[9], scan_in[8]}),
    .scan_out({scan_out[11], scan_out[10], scan_out[9], scan_out[8]}));
 tl1_bank u_bank3 (.clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in({scan_in[15], scan_in[14], scan_in[13], scan_in[12]}),
    .scan_out({scan_out[15], scan_out[14], scan_out[13], scan_out[12]}));
 SDFHx1_ASAP7_75t_R \spine12_q  (.CLK(clk),
    .QN(scan_out[16]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[16]));
 SDFHx1_ASAP7_75t_R \spine13_q  (.CLK(clk),
    .QN(scan_out[17]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[17]));
 SDFHx1_ASAP7_75t_R \spine14_q  (.CLK(clk),
    .QN(scan_out[18]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[18]));
 SDFHx1_ASAP7_75t_R \spine15_q  (.CLK(clk),
    .QN(scan_out[19]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[19]));
 SDFHx1_ASAP7_75t_R \spine16_q  (.CLK(clk),
    .QN(scan_out[20]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[20]));
 SDFHx1_ASAP7_75t_R \spine17_q  (.CLK(clk),
    .QN(scan_out[21]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[21]));
 SDFHx1_ASAP7_75t_R \spine18_q  (.CLK(clk),
    .QN(scan_out[22]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[22]));
 SDFHx1_ASAP7_75t_R \spine19_q  (.CLK(clk),
    .QN(scan_out[23]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[23]));
 SDFHx1_ASAP7_75t_R \spine20_q  (.CLK(clk),
    .QN(scan_out[24]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[24]));
 SDFHx1_ASAP7_75t_R \spine21_q  (.CLK(clk),
    .QN(scan_out[25]),
    .D(rst_n),
    .SE(scan_en),
    .SI(scan_in[25]));
 wire spare_n;

 SDFHx1_ASAP7_75t_R \spare_q  (.CLK(clk),
    .QN(spare_n),
    .D(rst_n),
    .SE(scan_en),
    .SI(1'b0));
endmodule
