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

 wire zero;
 wire quiet_n;
 wire quiet;
 wire credit_n;

 TIELOx1_ASAP7_75t_R tie_zero (.L(zero));
 SDFHx1_ASAP7_75t_R \quiet_q  (.CLK(clk),
    .QN(quiet_n),
    .D(zero),
    .SE(scan_en),
    .SI(scan_in[0]));
 INVx1_ASAP7_75t_R quiet_inverter (.A(quiet_n),
    .Y(quiet));
 BUFx2_ASAP7_75t_R req0_ready_buffer (.A(quiet),
    .Y(req0_ready));
 BUFx2_ASAP7_75t_R req1_ready_buffer (.A(quiet),
    .Y(req1_ready));
 BUFx2_ASAP7_75t_R req2_ready_buffer (.A(quiet),
    .Y(req2_ready));
 BUFx2_ASAP7_75t_R req3_ready_buffer (.A(quiet),
    .Y(req3_ready));
 BUFx2_ASAP7_75t_R ret0_valid_buffer (.A(quiet),
    .Y(ret0_valid));
 BUFx2_ASAP7_75t_R ret1_valid_buffer (.A(quiet),
    .Y(ret1_valid));
 BUFx2_ASAP7_75t_R ret2_valid_buffer (.A(quiet),
    .Y(ret2_valid));
 BUFx2_ASAP7_75t_R ret3_valid_buffer (.A(quiet),
    .Y(ret3_valid));
 BUFx2_ASAP7_75t_R l2_req_valid_buffer (.A(quiet),
    .Y(l2_req_valid));
 BUFx2_ASAP7_75t_R pt_out_valid_buffer (.A(quiet),
    .Y(pt_out_valid));
 SDFHx1_ASAP7_75t_R \credit_q  (.CLK(clk),
    .QN(credit_n),
    .D(credit_n),
    .SE(scan_en),
    .SI(scan_in[1]));
 INVx1_ASAP7_75t_R credit_inverter (.A(credit_n),
    .Y(l2_fill_credit));
endmodule
