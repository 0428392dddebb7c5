module kapiti_rde (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] in0_tdata,
  input  logic [31:0]  in0_tkeep,
  input  logic         in0_tlast,
  input  logic [9:0]   in0_tuser,
  input  logic         in0_tvalid,
  output logic         in0_tready,
  input  logic [255:0] in1_tdata,
  input  logic [31:0]  in1_tkeep,
  input  logic         in1_tlast,
  input  logic [9:0]   in1_tuser,
  input  logic         in1_tvalid,
  output logic         in1_tready,
  input  logic [255:0] in2_tdata,
  input  logic [31:0]  in2_tkeep,
  input  logic         in2_tlast,
  input  logic [9:0]   in2_tuser,
  input  logic         in2_tvalid,
  output logic         in2_tready,
  input  logic [255:0] in3_tdata,
  input  logic [31:0]  in3_tkeep,
  input  logic         in3_tlast,
  input  logic [9:0]   in3_tuser,
  input  logic         in3_tvalid,
  output logic         in3_tready,
  output logic [255:0] out0_tdata,
  output logic [31:0]  out0_tkeep,
  output logic         out0_tlast,
  output logic [26:0]  out0_tuser,
  output logic         out0_tvalid,
  input  logic         out0_tready,
  output logic [255:0] out1_tdata,
  output logic [31:0]  out1_tkeep,
  output logic         out1_tlast,
  output logic [26:0]  out1_tuser,
  output logic         out1_tvalid,
  input  logic         out1_tready,
  output logic [255:0] out2_tdata,
  output logic [31:0]  out2_tkeep,
  output logic         out2_tlast,
  output logic [26:0]  out2_tuser,
  output logic         out2_tvalid,
  input  logic         out2_tready,
  output logic [255:0] out3_tdata,
  output logic [31:0]  out3_tkeep,
  output logic         out3_tlast,
  output logic [26:0]  out3_tuser,
  output logic         out3_tvalid,
  input  logic         out3_tready,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_clk,
  input  logic [71:0]  scan_in,
  output logic [71:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  logic             core_clk;
  logic             register_clk;
  logic             register_test_clk;
  logic             core_rst_n;
  logic             register_rst_n;
  logic             shift_select;

  logic [3:0]       request_valid;
  logic [3:0][9:0]  request_flow;
  logic [3:0]       head_valid;
  logic [3:0][9:0]  head_flow;
  logic [3:0]       pop;

  logic [3:0]       grant_valid;
  logic [3:0][2:0]  grant_source;
  logic [3:0][7:0]  grant_addr;
  logic [3:0]       bank_ready;
  logic [3:0]       bank_busy;
  logic             table_grant;

  logic [3:0]       profile_ce;
  logic [3:0]       profile_we;
  logic [3:0][63:0] profile_wdata;
  logic [3:0][63:0] profile_rdata;
  logic [3:0]       state_ce;
  logic [3:0]       state_we;
  logic [3:0][63:0] state_wdata;
  logic [3:0][63:0] state_rdata;
  logic [3:0][7:0]  ram_addr;

  logic [3:0]       decision_valid;
  logic [3:0][1:0]  decision_port;
  logic [3:0]       decision_hold;
  logic [3:0]       decision_duplicate;
  logic [3:0][7:0]  decision_gap;
  logic [3:0][15:0] decision_seq;

  logic [3:0]       rsp_valid;
  logic [3:0]       rsp_hold;
  logic [3:0]       rsp_duplicate;
  logic [3:0][7:0]  rsp_gap;
  logic [3:0][15:0] rsp_seq;

  logic             clearing;
  logic             clear_write;
  logic [7:0]       clear_addr;
  logic [3:0][31:0] clear_seed;
  logic             clear_start;
  logic             tables_ready;
  logic [31:0]      seed;
  logic             credit;
  logic             credits_sent;

  logic             access_start;
  logic             access_write;
  logic [15:0]      access_addr;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_rdata;

  logic             table_valid;
  logic             table_select;
  logic             table_write;
  logic [9:0]       table_flow;
  logic [63:0]      table_word;
  logic [3:0]       table_rdata_valid;
  logic [3:0][63:0] table_rdata;
  logic [3:0]       table_done;

  logic [3:0]       cfg_valid;
  logic             cfg_write;
  logic [7:0]       cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [3:0]       cfg_ack;
  logic [3:0][31:0] cfg_rdata;

  logic [3:0]       link_dec_req_valid;
  logic [3:0][9:0]  link_dec_req_flow;
  logic [3:0]       link_dec_credit;
  logic [3:0]       link_dec_rsp_valid;
  logic [3:0]       link_dec_rsp_hold;
  logic [3:0]       link_dec_rsp_dup;
  logic [3:0][7:0]  link_dec_rsp_gap;
  logic [3:0][15:0] link_dec_rsp_seq;
  logic [3:0]       link_cfg_valid;
  logic [3:0]       link_cfg_write;
  logic [3:0][7:0]  link_cfg_addr;
  logic [3:0][31:0] link_cfg_wdata;
  logic [3:0]       link_cfg_ack;
  logic [3:0][31:0] link_cfg_rdata;

  logic             bist_sel;
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [63:0]      bist_wdata;
  logic             mbist_start;
  logic             clear_blocked;
  logic             top_mbist_done;
  logic             top_mbist_fail;
  logic [3:0]       port_mbist_done;
  logic [3:0]       port_mbist_fail;
  logic [4:0]       mbist_done_stage;
  logic [4:0]       mbist_fail_stage;

  // clock roots
  assign shift_select = test_mode && scan_en;

  kapiti_clock_mux u_core_clock_mux (
    .clk_func (clk),
    .clk_test (scan_clk[4]),
    .select   (shift_select),
    .clk_out  (core_clk)
  );

  // the register domain shifts on scan_clk[4] and captures on clk like the core,
  // but through a test mux of its own, because a root taken from the core
  // root's output made the simulator order the two domains wrongly
  kapiti_clock_mux u_register_test_mux (
    .clk_func (clk),
    .clk_test (scan_clk[4]),
    .select   (shift_select),
    .clk_out  (register_test_clk)
  );

  kapiti_clock_mux u_register_clock_mux (
    .clk_func (reg_clk),
    .clk_test (register_test_clk),
    .select   (test_mode),
    .clk_out  (register_clk)
  );

  // resets
  kapiti_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // a core reset also clears the register clock side of the handshake
  kapiti_reset_sync u_register_reset_sync (
    .clk       (register_clk),
    .rst_n_in  (reg_rst_n && rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // partitions
  kapiti_port u_port0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tdata      (in0_tdata),
    .in_tkeep      (in0_tkeep),
    .in_tlast      (in0_tlast),
    .in_tuser      (in0_tuser),
    .in_tvalid     (in0_tvalid),
    .in_tready     (in0_tready),
    .out_tdata     (out0_tdata),
    .out_tkeep     (out0_tkeep),
    .out_tlast     (out0_tlast),
    .out_tuser     (out0_tuser),
    .out_tvalid    (out0_tvalid),
    .out_tready    (out0_tready),
    .dec_req_valid (link_dec_req_valid[0]),
    .dec_req_flow  (link_dec_req_flow[0]),
    .dec_credit    (link_dec_credit[0]),
    .dec_rsp_valid (link_dec_rsp_valid[0]),
    .dec_rsp_hold  (link_dec_rsp_hold[0]),
    .dec_rsp_dup   (link_dec_rsp_dup[0]),
    .dec_rsp_gap   (link_dec_rsp_gap[0]),
    .dec_rsp_seq   (link_dec_rsp_seq[0]),
    .cfg_valid     (link_cfg_valid[0]),
    .cfg_write     (link_cfg_write[0]),
    .cfg_addr      (link_cfg_addr[0]),
    .cfg_wdata     (link_cfg_wdata[0]),
    .cfg_ack       (link_cfg_ack[0]),
    .cfg_rdata     (link_cfg_rdata[0]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk[0]),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_out[15:0]),
    .mbist_en      (mbist_en),
    .mbist_done    (port_mbist_done[0]),
    .mbist_fail    (port_mbist_fail[0])
  );

  kapiti_port u_port1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tdata      (in1_tdata),
    .in_tkeep      (in1_tkeep),
    .in_tlast      (in1_tlast),
    .in_tuser      (in1_tuser),
    .in_tvalid     (in1_tvalid),
    .in_tready     (in1_tready),
    .out_tdata     (out1_tdata),
    .out_tkeep     (out1_tkeep),
    .out_tlast     (out1_tlast),
    .out_tuser     (out1_tuser),
    .out_tvalid    (out1_tvalid),
    .out_tready    (out1_tready),
    .dec_req_valid (link_dec_req_valid[1]),
    .dec_req_flow  (link_dec_req_flow[1]),
    .dec_credit    (link_dec_credit[1]),
    .dec_rsp_valid (link_dec_rsp_valid[1]),
    .dec_rsp_hold  (link_dec_rsp_hold[1]),
    .dec_rsp_dup   (link_dec_rsp_dup[1]),
    .dec_rsp_gap   (link_dec_rsp_gap[1]),
    .dec_rsp_seq   (link_dec_rsp_seq[1]),
    .cfg_valid     (link_cfg_valid[1]),
    .cfg_write     (link_cfg_write[1]),
    .cfg_addr      (link_cfg_addr[1]),
    .cfg_wdata     (link_cfg_wdata[1]),
    .cfg_ack       (link_cfg_ack[1]),
    .cfg_rdata     (link_cfg_rdata[1]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk[1]),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_out[31:16]),
    .mbist_en      (mbist_en),
    .mbist_done    (port_mbist_done[1]),
    .mbist_fail    (port_mbist_fail[1])
  );

  kapiti_port u_port2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tdata      (in2_tdata),
    .in_tkeep      (in2_tkeep),
    .in_tlast      (in2_tlast),
    .in_tuser      (in2_tuser),
    .in_tvalid     (in2_tvalid),
    .in_tready     (in2_tready),
    .out_tdata     (out2_tdata),
    .out_tkeep     (out2_tkeep),
    .out_tlast     (out2_tlast),
    .out_tuser     (out2_tuser),
    .out_tvalid    (out2_tvalid),
    .out_tready    (out2_tready),
    .dec_req_valid (link_dec_req_valid[2]),
    .dec_req_flow  (link_dec_req_flow[2]),
    .dec_credit    (link_dec_credit[2]),
    .dec_rsp_valid (link_dec_rsp_valid[2]),
    .dec_rsp_hold  (link_dec_rsp_hold[2]),
    .dec_rsp_dup   (link_dec_rsp_dup[2]),
    .dec_rsp_gap   (link_dec_rsp_gap[2]),
    .dec_rsp_seq   (link_dec_rsp_seq[2]),
    .cfg_valid     (link_cfg_valid[2]),
    .cfg_write     (link_cfg_write[2]),
    .cfg_addr      (link_cfg_addr[2]),
    .cfg_wdata     (link_cfg_wdata[2]),
    .cfg_ack       (link_cfg_ack[2]),
    .cfg_rdata     (link_cfg_rdata[2]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk[2]),
    .scan_in       (scan_in[47:32]),
    .scan_out      (scan_out[47:32]),
    .mbist_en      (mbist_en),
    .mbist_done    (port_mbist_done[2]),
    .mbist_fail    (port_mbist_fail[2])
  );

  kapiti_port u_port3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_tdata      (in3_tdata),
    .in_tkeep      (in3_tkeep),
    .in_tlast      (in3_tlast),
    .in_tuser      (in3_tuser),
    .in_tvalid     (in3_tvalid),
    .in_tready     (in3_tready),
    .out_tdata     (out3_tdata),
    .out_tkeep     (out3_tkeep),
    .out_tlast     (out3_tlast),
    .out_tuser     (out3_tuser),
    .out_tvalid    (out3_tvalid),
    .out_tready    (out3_tready),
    .dec_req_valid (link_dec_req_valid[3]),
    .dec_req_flow  (link_dec_req_flow[3]),
    .dec_credit    (link_dec_credit[3]),
    .dec_rsp_valid (link_dec_rsp_valid[3]),
    .dec_rsp_hold  (link_dec_rsp_hold[3]),
    .dec_rsp_dup   (link_dec_rsp_dup[3]),
    .dec_rsp_gap   (link_dec_rsp_gap[3]),
    .dec_rsp_seq   (link_dec_rsp_seq[3]),
    .cfg_valid     (link_cfg_valid[3]),
    .cfg_write     (link_cfg_write[3]),
    .cfg_addr      (link_cfg_addr[3]),
    .cfg_wdata     (link_cfg_wdata[3]),
    .cfg_ack       (link_cfg_ack[3]),
    .cfg_rdata     (link_cfg_rdata[3]),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk[3]),
    .scan_in       (scan_in[63:48]),
    .scan_out      (scan_out[63:48]),
    .mbist_en      (mbist_en),
    .mbist_done    (port_mbist_done[3]),
    .mbist_fail    (port_mbist_fail[3])
  );

  // outer partitions, one corridor stage each way
  top_corridor_pipe u_corridor_p0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .top_dec_credit     (credit),
    .top_dec_rsp_valid  (rsp_valid[0]),
    .top_dec_rsp_hold   (rsp_hold[0]),
    .top_dec_rsp_dup    (rsp_duplicate[0]),
    .top_dec_rsp_gap    (rsp_gap[0]),
    .top_dec_rsp_seq    (rsp_seq[0]),
    .top_cfg_valid      (cfg_valid[0]),
    .top_cfg_write      (cfg_write),
    .top_cfg_addr       (cfg_addr),
    .top_cfg_wdata      (cfg_wdata),
    .top_dec_req_valid  (request_valid[0]),
    .top_dec_req_flow   (request_flow[0]),
    .top_cfg_ack        (cfg_ack[0]),
    .top_cfg_rdata      (cfg_rdata[0]),
    .port_dec_credit    (link_dec_credit[0]),
    .port_dec_rsp_valid (link_dec_rsp_valid[0]),
    .port_dec_rsp_hold  (link_dec_rsp_hold[0]),
    .port_dec_rsp_dup   (link_dec_rsp_dup[0]),
    .port_dec_rsp_gap   (link_dec_rsp_gap[0]),
    .port_dec_rsp_seq   (link_dec_rsp_seq[0]),
    .port_cfg_valid     (link_cfg_valid[0]),
    .port_cfg_write     (link_cfg_write[0]),
    .port_cfg_addr      (link_cfg_addr[0]),
    .port_cfg_wdata     (link_cfg_wdata[0]),
    .port_dec_req_valid (link_dec_req_valid[0]),
    .port_dec_req_flow  (link_dec_req_flow[0]),
    .port_cfg_ack       (link_cfg_ack[0]),
    .port_cfg_rdata     (link_cfg_rdata[0])
  );

  top_corridor_pipe u_corridor_p3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .top_dec_credit     (credit),
    .top_dec_rsp_valid  (rsp_valid[3]),
    .top_dec_rsp_hold   (rsp_hold[3]),
    .top_dec_rsp_dup    (rsp_duplicate[3]),
    .top_dec_rsp_gap    (rsp_gap[3]),
    .top_dec_rsp_seq    (rsp_seq[3]),
    .top_cfg_valid      (cfg_valid[3]),
    .top_cfg_write      (cfg_write),
    .top_cfg_addr       (cfg_addr),
    .top_cfg_wdata      (cfg_wdata),
    .top_dec_req_valid  (request_valid[3]),
    .top_dec_req_flow   (request_flow[3]),
    .top_cfg_ack        (cfg_ack[3]),
    .top_cfg_rdata      (cfg_rdata[3]),
    .port_dec_credit    (link_dec_credit[3]),
    .port_dec_rsp_valid (link_dec_rsp_valid[3]),
    .port_dec_rsp_hold  (link_dec_rsp_hold[3]),
    .port_dec_rsp_dup   (link_dec_rsp_dup[3]),
    .port_dec_rsp_gap   (link_dec_rsp_gap[3]),
    .port_dec_rsp_seq   (link_dec_rsp_seq[3]),
    .port_cfg_valid     (link_cfg_valid[3]),
    .port_cfg_write     (link_cfg_write[3]),
    .port_cfg_addr      (link_cfg_addr[3]),
    .port_cfg_wdata     (link_cfg_wdata[3]),
    .port_dec_req_valid (link_dec_req_valid[3]),
    .port_dec_req_flow  (link_dec_req_flow[3]),
    .port_cfg_ack       (link_cfg_ack[3]),
    .port_cfg_rdata     (link_cfg_rdata[3])
  );

  // inner partitions
  assign request_valid[1] = link_dec_req_valid[1];
  assign request_flow[1] = link_dec_req_flow[1];
  assign link_dec_credit[1] = credit;
  assign link_dec_rsp_valid[1] = rsp_valid[1];
  assign link_dec_rsp_hold[1] = rsp_hold[1];
  assign link_dec_rsp_dup[1] = rsp_duplicate[1];
  assign link_dec_rsp_gap[1] = rsp_gap[1];
  assign link_dec_rsp_seq[1] = rsp_seq[1];
  assign link_cfg_valid[1] = cfg_valid[1];
  assign link_cfg_write[1] = cfg_write;
  assign link_cfg_addr[1] = cfg_addr;
  assign link_cfg_wdata[1] = cfg_wdata;
  assign cfg_ack[1] = link_cfg_ack[1];
  assign cfg_rdata[1] = link_cfg_rdata[1];

  assign request_valid[2] = link_dec_req_valid[2];
  assign request_flow[2] = link_dec_req_flow[2];
  assign link_dec_credit[2] = credit;
  assign link_dec_rsp_valid[2] = rsp_valid[2];
  assign link_dec_rsp_hold[2] = rsp_hold[2];
  assign link_dec_rsp_dup[2] = rsp_duplicate[2];
  assign link_dec_rsp_gap[2] = rsp_gap[2];
  assign link_dec_rsp_seq[2] = rsp_seq[2];
  assign link_cfg_valid[2] = cfg_valid[2];
  assign link_cfg_write[2] = cfg_write;
  assign link_cfg_addr[2] = cfg_addr;
  assign link_cfg_wdata[2] = cfg_wdata;
  assign cfg_ack[2] = link_cfg_ack[2];
  assign cfg_rdata[2] = link_cfg_rdata[2];

  // request queues
  top_request_queue u_queue0 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (request_valid[0]),
    .push_flow  (request_flow[0]),
    .pop        (pop[0]),
    .head_valid (head_valid[0]),
    .head_flow  (head_flow[0])
  );

  top_request_queue u_queue1 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (request_valid[1]),
    .push_flow  (request_flow[1]),
    .pop        (pop[1]),
    .head_valid (head_valid[1]),
    .head_flow  (head_flow[1])
  );

  top_request_queue u_queue2 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (request_valid[2]),
    .push_flow  (request_flow[2]),
    .pop        (pop[2]),
    .head_valid (head_valid[2]),
    .head_flow  (head_flow[2])
  );

  top_request_queue u_queue3 (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .push       (request_valid[3]),
    .push_flow  (request_flow[3]),
    .pop        (pop[3]),
    .head_valid (head_valid[3]),
    .head_flow  (head_flow[3])
  );

  top_bank_arbiter u_arbiter (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .head_valid   (head_valid),
    .head_flow    (head_flow),
    .table_valid  (table_valid),
    .table_flow   (table_flow),
    .bank_ready   (bank_ready),
    .clearing     (clearing),
    .pop          (pop),
    .table_grant  (table_grant),
    .grant_valid  (grant_valid),
    .grant_source (grant_source),
    .grant_addr   (grant_addr)
  );

  // draw banks
  top_draw_bank u_bank0 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_valid        (grant_valid[0]),
    .grant_source       (grant_source[0]),
    .grant_addr         (grant_addr[0]),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_word         (table_word),
    .ready              (bank_ready[0]),
    .busy               (bank_busy[0]),
    .clear_write        (clear_write),
    .clear_addr         (clear_addr),
    .clear_seed         (clear_seed[0]),
    .profile_ce         (profile_ce[0]),
    .profile_we         (profile_we[0]),
    .profile_wdata      (profile_wdata[0]),
    .profile_rdata      (profile_rdata[0]),
    .state_ce           (state_ce[0]),
    .state_we           (state_we[0]),
    .state_wdata        (state_wdata[0]),
    .state_rdata        (state_rdata[0]),
    .ram_addr           (ram_addr[0]),
    .decision_valid     (decision_valid[0]),
    .decision_port      (decision_port[0]),
    .decision_hold      (decision_hold[0]),
    .decision_duplicate (decision_duplicate[0]),
    .decision_gap       (decision_gap[0]),
    .decision_seq       (decision_seq[0]),
    .table_rdata_valid  (table_rdata_valid[0]),
    .table_rdata        (table_rdata[0]),
    .table_done         (table_done[0])
  );

  top_draw_bank u_bank1 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_valid        (grant_valid[1]),
    .grant_source       (grant_source[1]),
    .grant_addr         (grant_addr[1]),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_word         (table_word),
    .ready              (bank_ready[1]),
    .busy               (bank_busy[1]),
    .clear_write        (clear_write),
    .clear_addr         (clear_addr),
    .clear_seed         (clear_seed[1]),
    .profile_ce         (profile_ce[1]),
    .profile_we         (profile_we[1]),
    .profile_wdata      (profile_wdata[1]),
    .profile_rdata      (profile_rdata[1]),
    .state_ce           (state_ce[1]),
    .state_we           (state_we[1]),
    .state_wdata        (state_wdata[1]),
    .state_rdata        (state_rdata[1]),
    .ram_addr           (ram_addr[1]),
    .decision_valid     (decision_valid[1]),
    .decision_port      (decision_port[1]),
    .decision_hold      (decision_hold[1]),
    .decision_duplicate (decision_duplicate[1]),
    .decision_gap       (decision_gap[1]),
    .decision_seq       (decision_seq[1]),
    .table_rdata_valid  (table_rdata_valid[1]),
    .table_rdata        (table_rdata[1]),
    .table_done         (table_done[1])
  );

  top_draw_bank u_bank2 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_valid        (grant_valid[2]),
    .grant_source       (grant_source[2]),
    .grant_addr         (grant_addr[2]),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_word         (table_word),
    .ready              (bank_ready[2]),
    .busy               (bank_busy[2]),
    .clear_write        (clear_write),
    .clear_addr         (clear_addr),
    .clear_seed         (clear_seed[2]),
    .profile_ce         (profile_ce[2]),
    .profile_we         (profile_we[2]),
    .profile_wdata      (profile_wdata[2]),
    .profile_rdata      (profile_rdata[2]),
    .state_ce           (state_ce[2]),
    .state_we           (state_we[2]),
    .state_wdata        (state_wdata[2]),
    .state_rdata        (state_rdata[2]),
    .ram_addr           (ram_addr[2]),
    .decision_valid     (decision_valid[2]),
    .decision_port      (decision_port[2]),
    .decision_hold      (decision_hold[2]),
    .decision_duplicate (decision_duplicate[2]),
    .decision_gap       (decision_gap[2]),
    .decision_seq       (decision_seq[2]),
    .table_rdata_valid  (table_rdata_valid[2]),
    .table_rdata        (table_rdata[2]),
    .table_done         (table_done[2])
  );

  top_draw_bank u_bank3 (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .grant_valid        (grant_valid[3]),
    .grant_source       (grant_source[3]),
    .grant_addr         (grant_addr[3]),
    .table_select       (table_select),
    .table_write        (table_write),
    .table_word         (table_word),
    .ready              (bank_ready[3]),
    .busy               (bank_busy[3]),
    .clear_write        (clear_write),
    .clear_addr         (clear_addr),
    .clear_seed         (clear_seed[3]),
    .profile_ce         (profile_ce[3]),
    .profile_we         (profile_we[3]),
    .profile_wdata      (profile_wdata[3]),
    .profile_rdata      (profile_rdata[3]),
    .state_ce           (state_ce[3]),
    .state_we           (state_we[3]),
    .state_wdata        (state_wdata[3]),
    .state_rdata        (state_rdata[3]),
    .ram_addr           (ram_addr[3]),
    .decision_valid     (decision_valid[3]),
    .decision_port      (decision_port[3]),
    .decision_hold      (decision_hold[3]),
    .decision_duplicate (decision_duplicate[3]),
    .decision_gap       (decision_gap[3]),
    .decision_seq       (decision_seq[3]),
    .table_rdata_valid  (table_rdata_valid[3]),
    .table_rdata        (table_rdata[3]),
    .table_done         (table_done[3])
  );

  // flow table SRAMs
  kapiti_sram u_profile_ram0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (profile_ce[0]),
    .we         (profile_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (profile_wdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (profile_rdata[0])
  );

  kapiti_sram u_profile_ram1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (profile_ce[1]),
    .we         (profile_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (profile_wdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (profile_rdata[1])
  );

  kapiti_sram u_profile_ram2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (profile_ce[2]),
    .we         (profile_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (profile_wdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (profile_rdata[2])
  );

  kapiti_sram u_profile_ram3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (profile_ce[3]),
    .we         (profile_we[3]),
    .addr       (ram_addr[3]),
    .wdata      (profile_wdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (profile_rdata[3])
  );

  kapiti_sram u_state_ram0 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (state_ce[0]),
    .we         (state_we[0]),
    .addr       (ram_addr[0]),
    .wdata      (state_wdata[0]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (state_rdata[0])
  );

  kapiti_sram u_state_ram1 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (state_ce[1]),
    .we         (state_we[1]),
    .addr       (ram_addr[1]),
    .wdata      (state_wdata[1]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (state_rdata[1])
  );

  kapiti_sram u_state_ram2 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (state_ce[2]),
    .we         (state_we[2]),
    .addr       (ram_addr[2]),
    .wdata      (state_wdata[2]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (state_rdata[2])
  );

  kapiti_sram u_state_ram3 (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ce         (state_ce[3]),
    .we         (state_we[3]),
    .addr       (ram_addr[3]),
    .wdata      (state_wdata[3]),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (state_rdata[3])
  );

  top_response u_response (
    .bank_valid     (decision_valid),
    .bank_port      (decision_port),
    .bank_hold      (decision_hold),
    .bank_duplicate (decision_duplicate),
    .bank_gap       (decision_gap),
    .bank_seq       (decision_seq),
    .rsp_valid      (rsp_valid),
    .rsp_hold       (rsp_hold),
    .rsp_duplicate  (rsp_duplicate),
    .rsp_gap        (rsp_gap),
    .rsp_seq        (rsp_seq)
  );

  // A clear asked for once memory BIST has started is dropped, so that it
  // never writes the table SRAMs under the BIST's patterns.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_blocked <= 1'b0;
    end else begin
      clear_blocked <= mbist_start;
    end
  end

  top_table_clear u_clear (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .start       (clear_start && !clear_blocked),
    .seed        (seed),
    .banks_busy  (bank_busy != '0),
    .clearing    (clearing),
    .clear_write (clear_write),
    .clear_addr  (clear_addr),
    .clear_seed  (clear_seed),
    .ready       (tables_ready)
  );

  top_credits u_credits (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .ready     (tables_ready),
    .test_mode (test_mode),
    .mbist_en  (mbist_en),
    .credit    (credit),
    .sent      (credits_sent)
  );

  // register port
  top_regport u_regport (
    .reg_clk      (register_clk),
    .reg_rst_n    (register_rst_n),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .mbist_en     (mbist_en),
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .ready        (tables_ready),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_rdata (access_rdata)
  );

  top_reg_decode u_decode (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .access_start      (access_start),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_wdata      (access_wdata),
    .access_done       (access_done),
    .access_rdata      (access_rdata),
    .clearing          (clearing),
    .port_ready        ({4{credits_sent}}),
    .clear_start       (clear_start),
    .seed              (seed),
    .table_valid       (table_valid),
    .table_select      (table_select),
    .table_write       (table_write),
    .table_flow        (table_flow),
    .table_word        (table_word),
    .table_grant       (table_grant),
    .table_rdata_valid (table_rdata_valid),
    .table_rdata       (table_rdata),
    .table_done        (table_done),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata)
  );

  // The BIST start passes the same two-flop synchronizer as in each
  // partition, so that all five controllers start from one edge of mbist_en.
  kapiti_sync u_mbist_sync (
    .clk (core_clk),
    .d   (mbist_en),
    .q   (mbist_start)
  );

  // memory BIST of the eight table SRAMs
  kapiti_mbist #(
    .RAMS (8)
  ) u_mbist (
    .clk        (core_clk),
    .rst        (!core_rst_n),
    .start      (mbist_start),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      ({state_rdata, profile_rdata}),
    .done       (top_mbist_done),
    .fail       (top_mbist_fail)
  );

  // Two register stages carry the far partitions' results across the strip
  // to the west pins.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      mbist_done_stage <= '0;
      mbist_fail_stage <= '0;
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      mbist_done_stage <= {top_mbist_done, port_mbist_done};
      mbist_fail_stage <= {top_mbist_fail, port_mbist_fail};
      mbist_done <= &mbist_done_stage;
      mbist_fail <= |mbist_fail_stage;
    end
  end

  // the top's own chains are stitched after synthesis
  assign scan_out[71:64] = '0;

endmodule
