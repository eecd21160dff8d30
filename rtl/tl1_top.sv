// Top level of the texture L1: spine logic, four banks and the sensor.
module tl1_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]   scan_in,        // bits 25:16 feed spine chains, stitched in layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [25:0]   scan_out,

  input  logic          req0_valid,
  input  logic [25:0]   req0_addr,
  input  logic [1:0]    req0_quad,
  input  logic [5:0]    req0_tag,
  input  logic          req0_cfg,
  output logic          req0_ready,

  input  logic          req1_valid,
  input  logic [25:0]   req1_addr,
  input  logic [1:0]    req1_quad,
  input  logic [5:0]    req1_tag,
  output logic          req1_ready,

  input  logic          req2_valid,
  input  logic [25:0]   req2_addr,
  input  logic [1:0]    req2_quad,
  input  logic [5:0]    req2_tag,
  output logic          req2_ready,

  input  logic          req3_valid,
  input  logic [25:0]   req3_addr,
  input  logic [1:0]    req3_quad,
  input  logic [5:0]    req3_tag,
  output logic          req3_ready,

  output logic          ret0_valid,
  output logic [127:0]  ret0_data,
  output logic [5:0]    ret0_tag,
  output logic          ret1_valid,
  output logic [127:0]  ret1_data,
  output logic [5:0]    ret1_tag,
  output logic          ret2_valid,
  output logic [127:0]  ret2_data,
  output logic [5:0]    ret2_tag,
  output logic          ret3_valid,
  output logic [127:0]  ret3_data,
  output logic [5:0]    ret3_tag,

  output logic          l2_req_valid,
  output logic [25:0]   l2_req_addr,
  output logic [1:0]    l2_req_id,
  input  logic          l2_req_ready,

  input  logic          l2_fill_valid,
  input  logic [1:0]    l2_fill_id,
  input  logic [127:0]  l2_fill_data,
  output logic          l2_fill_credit,

  input  logic          pt_in_valid,
  input  logic [287:0]  pt_in_data,
  output logic          pt_out_valid,
  output logic [287:0]  pt_out_data
);

  // RESET
  // The pin register feeds the banks, which register it once more, and one register per spine region.
  logic rst_n_pin_q;
  logic rst_n_north_q;
  logic rst_n_centre_q;
  logic rst_n_south_q;

  always_ff @(posedge clk) begin
    rst_n_pin_q    <= rst_n;
    rst_n_north_q  <= rst_n_pin_q;
    rst_n_centre_q <= rst_n_pin_q;
    rst_n_south_q  <= rst_n_pin_q;
  end

  // NORTH PORTS
  logic [3:0][3:0]  head_bank;
  logic [3:0][25:0] head_addr;
  logic [3:0][1:0]  head_quad;
  logic [3:0][5:0]  head_tag;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       head_cfg;          // only port 0 carries configuration packets
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]       dispatch;
  logic             cfg_pop;
  logic [3:0]       head_read;
  logic [3:0]       head_any;
  logic [3:0]       second_valid;
  logic [3:0]       push_now;
  logic [3:0][3:0]  free_bank;
  logic [3:0]       take_ok;

  tl1_port_in #(
    .HAS_CFG     (1'b1)
  ) u_port_in0 (
    .clk         (clk),
    .rst_n       (rst_n_north_q),
    .rst_n_early (rst_n_pin_q),
    .scan_en     (scan_en),
    .in_valid    (req0_valid),
    .in_addr     (req0_addr),
    .in_quad     (req0_quad),
    .in_tag      (req0_tag),
    .in_cfg      (req0_cfg),
    .in_ready    (req0_ready),
    .head_bank   (head_bank[0]),
    .head_cfg    (head_cfg[0]),
    .head_addr   (head_addr[0]),
    .head_quad   (head_quad[0]),
    .head_tag    (head_tag[0]),
    .pop         (dispatch[0] | cfg_pop),
    .head_read   (head_read[0]),
    .head_any    (head_any[0]),
    .second_valid(second_valid[0]),
    .push_now    (push_now[0]),
    .free_bank   (free_bank[0]),
    .take_ok     (take_ok[0])
  );

  tl1_port_in u_port_in1 (
    .clk         (clk),
    .rst_n       (rst_n_north_q),
    .rst_n_early (rst_n_pin_q),
    .scan_en     (scan_en),
    .in_valid    (req1_valid),
    .in_addr     (req1_addr),
    .in_quad     (req1_quad),
    .in_tag      (req1_tag),
    .in_cfg      (1'b0),
    .in_ready    (req1_ready),
    .head_bank   (head_bank[1]),
    .head_cfg    (head_cfg[1]),
    .head_addr   (head_addr[1]),
    .head_quad   (head_quad[1]),
    .head_tag    (head_tag[1]),
    .pop         (dispatch[1]),
    .head_read   (head_read[1]),
    .head_any    (head_any[1]),
    .second_valid(second_valid[1]),
    .push_now    (push_now[1]),
    .free_bank   (free_bank[1]),
    .take_ok     (take_ok[1])
  );

  tl1_port_in u_port_in2 (
    .clk         (clk),
    .rst_n       (rst_n_north_q),
    .rst_n_early (rst_n_pin_q),
    .scan_en     (scan_en),
    .in_valid    (req2_valid),
    .in_addr     (req2_addr),
    .in_quad     (req2_quad),
    .in_tag      (req2_tag),
    .in_cfg      (1'b0),
    .in_ready    (req2_ready),
    .head_bank   (head_bank[2]),
    .head_cfg    (head_cfg[2]),
    .head_addr   (head_addr[2]),
    .head_quad   (head_quad[2]),
    .head_tag    (head_tag[2]),
    .pop         (dispatch[2]),
    .head_read   (head_read[2]),
    .head_any    (head_any[2]),
    .second_valid(second_valid[2]),
    .push_now    (push_now[2]),
    .free_bank   (free_bank[2]),
    .take_ok     (take_ok[2])
  );

  tl1_port_in u_port_in3 (
    .clk         (clk),
    .rst_n       (rst_n_north_q),
    .rst_n_early (rst_n_pin_q),
    .scan_en     (scan_en),
    .in_valid    (req3_valid),
    .in_addr     (req3_addr),
    .in_quad     (req3_quad),
    .in_tag      (req3_tag),
    .in_cfg      (1'b0),
    .in_ready    (req3_ready),
    .head_bank   (head_bank[3]),
    .head_cfg    (head_cfg[3]),
    .head_addr   (head_addr[3]),
    .head_quad   (head_quad[3]),
    .head_tag    (head_tag[3]),
    .pop         (dispatch[3]),
    .head_read   (head_read[3]),
    .head_any    (head_any[3]),
    .second_valid(second_valid[3]),
    .push_now    (push_now[3]),
    .free_bank   (free_bank[3]),
    .take_ok     (take_ok[3])
  );

  // CONFIGURATION
  logic [3:0] bank_idle;
  logic       l2_quiet;
  logic       rob_quiet;
  logic       drain_stall;
  logic       cfg_victim_en;
  logic [3:0] cfg_threshold;
  logic       cfg_invalidate;
  logic [5:0] sensor_trim;
  logic [5:0] alarm_level;

  tl1_cfg u_cfg (
    .clk         (clk),
    .rst_n       (rst_n_north_q),
    .head_cfg    (head_cfg[0]),
    .head_sel    (head_addr[0][10:8]),
    .head_value  (head_addr[0][5:0]),
    .pop         (cfg_pop),
    .bank_idle   (bank_idle),
    .l2_quiet    (l2_quiet),
    .rob_quiet   (rob_quiet),
    .drain_stall (drain_stall),
    .victim_en   (cfg_victim_en),
    .threshold   (cfg_threshold),
    .sensor_trim (sensor_trim),
    .alarm_level (alarm_level),
    .invalidate  (cfg_invalidate)
  );

  // REQUEST CROSSBAR
  logic             alarm_stall;
  logic             alarm_stall_next;
  logic [3:0][2:0]  alloc_slot;
  logic [3:0]       slot_drain;
  logic [3:0]       bank_req_ready;
  logic [3:0]       bank_req_valid;
  logic [3:0][25:0] bank_req_addr;
  logic [3:0][1:0]  bank_req_quad;
  logic [3:0][1:0]  bank_req_port;
  logic [3:0][2:0]  bank_req_slot;
  logic [3:0]       bank_resp_valid;
  logic [3:0][1:0]  bank_resp_port;

  tl1_req_xbar u_req_xbar (
    .clk         (clk),
    .rst_n       (rst_n_centre_q),
    .head_bank   (head_bank),
    .head_addr   (head_addr),
    .head_quad   (head_quad),
    .alarm_stall (alarm_stall),
    .alarm_stall_next (alarm_stall_next),
    .drain_stall (drain_stall),
    .dispatch    (dispatch),
    .alloc_slot  (alloc_slot),
    .slot_drain  (slot_drain),
    .head_read   (head_read),
    .head_any    (head_any),
    .second_valid(second_valid),
    .push        (push_now),
    .free_bank   (free_bank),
    .cfg_pop     (cfg_pop),
    .take_ok     (take_ok),
    .bank_ready  (bank_req_ready),
    .resp_valid  (bank_resp_valid),
    .resp_port   (bank_resp_port),
    .bank_valid  (bank_req_valid),
    .bank_addr   (bank_req_addr),
    .bank_quad   (bank_req_quad),
    .bank_port   (bank_req_port),
    .bank_slot   (bank_req_slot)
  );

  // SENSOR AND ALARM
  logic sensor_alarm;

  tl1_sensor u_sensor (
    .clk   (clk),
    .trim  (sensor_trim),
    .level (alarm_level),
    .alarm (sensor_alarm)
  );

  tl1_alarm u_alarm (
    .clk      (clk),
    .rst_n    (rst_n_centre_q),
    .alarm    (sensor_alarm),
    .dispatch (bank_req_valid),
    .stall    (alarm_stall),
    .stall_next (alarm_stall_next)
  );

  // RETURN CROSSBAR
  logic [3:0][127:0] bank_resp_data;
  logic [3:0][2:0]   bank_resp_slot;
  logic [3:0][1:0]   dispatch_bank;
  logic [3:0]        ret_valid;
  logic [3:0][127:0] ret_data;
  logic [3:0][5:0]   ret_tag;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      dispatch_bank[p] = head_addr[p][1:0];
    end
  end

  tl1_ret_xbar u_ret_xbar (
    .clk           (clk),
    .rst_n         (rst_n_south_q),
    .scan_en       (scan_en),
    .dispatch      (dispatch),
    .alloc_slot    (alloc_slot),
    .dispatch_bank (dispatch_bank),
    .dispatch_tag  (head_tag),
    .slot_drain    (slot_drain),
    .resp_valid    (bank_resp_valid),
    .resp_data     (bank_resp_data),
    .resp_port     (bank_resp_port),
    .resp_slot     (bank_resp_slot),
    .quiet         (rob_quiet),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_tag       (ret_tag)
  );

  assign ret0_valid = ret_valid[0];
  assign ret0_data  = ret_data[0];
  assign ret0_tag   = ret_tag[0];
  assign ret1_valid = ret_valid[1];
  assign ret1_data  = ret_data[1];
  assign ret1_tag   = ret_tag[1];
  assign ret2_valid = ret_valid[2];
  assign ret2_data  = ret_data[2];
  assign ret2_tag   = ret_tag[2];
  assign ret3_valid = ret_valid[3];
  assign ret3_data  = ret_data[3];
  assign ret3_tag   = ret_tag[3];

  // L2 PORT
  logic [3:0]       bank_miss_valid;
  logic [3:0][25:0] bank_miss_addr;
  logic [3:0]       bank_fill_valid;
  logic [127:0]     bank_fill_data;
  logic [3:0]       bank_fill_ready;

  tl1_l2_arb u_l2_arb (
    .clk            (clk),
    .rst_n          (rst_n_centre_q),
    .rst_n_early    (rst_n_pin_q),
    .scan_en        (scan_en),
    .miss_valid     (bank_miss_valid),
    .miss_addr      (bank_miss_addr),
    .l2_req_valid   (l2_req_valid),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_ready   (l2_req_ready),
    .l2_fill_valid  (l2_fill_valid),
    .l2_fill_id     (l2_fill_id),
    .l2_fill_data   (l2_fill_data),
    .l2_fill_credit (l2_fill_credit),
    .fill_valid     (bank_fill_valid),
    .fill_data      (bank_fill_data),
    .fill_ready     (bank_fill_ready),
    .quiet          (l2_quiet)
  );

  // PASS-THROUGH
  tl1_passthru u_passthru (
    .clk       (clk),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // BANKS
  tl1_bank u_bank0 (
    .clk            (clk),
    .rst_n          (rst_n_pin_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .req_valid      (bank_req_valid[0]),
    .req_addr       (bank_req_addr[0]),
    .req_quad       (bank_req_quad[0]),
    .req_port       (bank_req_port[0]),
    .req_slot       (bank_req_slot[0]),
    .req_ready      (bank_req_ready[0]),
    .resp_valid     (bank_resp_valid[0]),
    .resp_data      (bank_resp_data[0]),
    .resp_port      (bank_resp_port[0]),
    .resp_slot      (bank_resp_slot[0]),
    .miss_valid     (bank_miss_valid[0]),
    .miss_addr      (bank_miss_addr[0]),
    .fill_valid     (bank_fill_valid[0]),
    .fill_data      (bank_fill_data),
    .fill_ready     (bank_fill_ready[0]),
    .cfg_victim_en  (cfg_victim_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_invalidate (cfg_invalidate),
    .idle           (bank_idle[0])
  );

  tl1_bank u_bank1 (
    .clk            (clk),
    .rst_n          (rst_n_pin_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .req_valid      (bank_req_valid[1]),
    .req_addr       (bank_req_addr[1]),
    .req_quad       (bank_req_quad[1]),
    .req_port       (bank_req_port[1]),
    .req_slot       (bank_req_slot[1]),
    .req_ready      (bank_req_ready[1]),
    .resp_valid     (bank_resp_valid[1]),
    .resp_data      (bank_resp_data[1]),
    .resp_port      (bank_resp_port[1]),
    .resp_slot      (bank_resp_slot[1]),
    .miss_valid     (bank_miss_valid[1]),
    .miss_addr      (bank_miss_addr[1]),
    .fill_valid     (bank_fill_valid[1]),
    .fill_data      (bank_fill_data),
    .fill_ready     (bank_fill_ready[1]),
    .cfg_victim_en  (cfg_victim_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_invalidate (cfg_invalidate),
    .idle           (bank_idle[1])
  );

  tl1_bank u_bank2 (
    .clk            (clk),
    .rst_n          (rst_n_pin_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .req_valid      (bank_req_valid[2]),
    .req_addr       (bank_req_addr[2]),
    .req_quad       (bank_req_quad[2]),
    .req_port       (bank_req_port[2]),
    .req_slot       (bank_req_slot[2]),
    .req_ready      (bank_req_ready[2]),
    .resp_valid     (bank_resp_valid[2]),
    .resp_data      (bank_resp_data[2]),
    .resp_port      (bank_resp_port[2]),
    .resp_slot      (bank_resp_slot[2]),
    .miss_valid     (bank_miss_valid[2]),
    .miss_addr      (bank_miss_addr[2]),
    .fill_valid     (bank_fill_valid[2]),
    .fill_data      (bank_fill_data),
    .fill_ready     (bank_fill_ready[2]),
    .cfg_victim_en  (cfg_victim_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_invalidate (cfg_invalidate),
    .idle           (bank_idle[2])
  );

  tl1_bank u_bank3 (
    .clk            (clk),
    .rst_n          (rst_n_pin_q),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .req_valid      (bank_req_valid[3]),
    .req_addr       (bank_req_addr[3]),
    .req_quad       (bank_req_quad[3]),
    .req_port       (bank_req_port[3]),
    .req_slot       (bank_req_slot[3]),
    .req_ready      (bank_req_ready[3]),
    .resp_valid     (bank_resp_valid[3]),
    .resp_data      (bank_resp_data[3]),
    .resp_port      (bank_resp_port[3]),
    .resp_slot      (bank_resp_slot[3]),
    .miss_valid     (bank_miss_valid[3]),
    .miss_addr      (bank_miss_addr[3]),
    .fill_valid     (bank_fill_valid[3]),
    .fill_data      (bank_fill_data),
    .fill_ready     (bank_fill_ready[3]),
    .cfg_victim_en  (cfg_victim_en),
    .cfg_threshold  (cfg_threshold),
    .cfg_invalidate (cfg_invalidate),
    .idle           (bank_idle[3])
  );

  // Spine chains are stitched in layout.
  assign scan_out[25:16] = '0;

endmodule
