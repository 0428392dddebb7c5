module kapiti_port #(
  parameter int HELD_ENTRIES = 16
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] in_tdata,
  input  logic [31:0]  in_tkeep,
  input  logic         in_tlast,
  input  logic [9:0]   in_tuser,
  input  logic         in_tvalid,
  output logic         in_tready,

  output logic [255:0] out_tdata,
  output logic [31:0]  out_tkeep,
  output logic         out_tlast,
  output logic [26:0]  out_tuser,
  output logic         out_tvalid,
  input  logic         out_tready,

  output logic         dec_req_valid,
  output logic [9:0]   dec_req_flow,
  input  logic         dec_credit,
  input  logic         dec_rsp_valid,
  input  logic         dec_rsp_hold,
  input  logic         dec_rsp_dup,
  input  logic [7:0]   dec_rsp_gap,
  input  logic [15:0]  dec_rsp_seq,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         scan_clk,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  localparam int DESCRIPTORS = 64;

  logic         core_clk;
  logic         rst_n_sync;
  logic         rst_n_gate;
  logic         rst;
  logic         mbist_start;
  logic         enable;

  logic         req_valid;
  logic [5:0]   req_desc;
  logic [9:0]   req_flow;
  logic         decision_valid;
  logic [5:0]   decision_desc;
  logic [9:0]   decision_flow;
  logic         decision_hold;
  logic         decision_dup;
  logic [7:0]   decision_gap;
  logic [15:0]  decision_seq;
  logic         take;

  logic [1:0]   page_ready;
  logic [7:0]   page0;
  logic [7:0]   page1;
  logic [1:0]   page_take;
  logic         write_valid;
  logic         write_bank;
  logic [7:0]   write_address;
  logic [255:0] write_data;
  logic         link_valid;
  logic         link_first;
  logic         link_last;
  logic [5:0]   link_desc;
  logic [8:0]   link_page;
  logic [8:0]   link_prev;
  logic [8:0]   link_count;
  logic [4:0]   link_bytes;
  logic [9:0]   link_flow;
  logic [5:0]   linked_desc;
  logic [8:0]   linked_count;
  logic         linked_complete;
  logic [4:0]   linked_bytes;

  logic         read_issue;
  logic [8:0]   read_page;
  logic [8:0]   next_page;
  logic [255:0] read_data;
  logic         free_valid;
  logic [8:0]   free_page;
  logic         desc_free_valid;
  logic [5:0]   desc_free_id;

  logic [5:0]   pages_index;
  logic [8:0]   pages_length;
  logic         append_valid;
  logic [5:0]   append_desc;
  logic         head_valid;
  logic [5:0]   head_desc;
  logic         pop;
  logic [8:0]   load_head;
  logic [8:0]   load_length;
  logic         load_complete;
  logic [4:0]   load_bytes;
  logic [9:0]   load_flow;
  logic         load_dup;
  logic [15:0]  load_seq;

  logic [8:0]   hold_cap;
  logic [7:0]   age_limit;
  logic [9:0]   held_pages;
  logic [5:0]   held_count;
  logic         packet_in;
  logic         packet_out;
  logic         packet_cut;
  logic         hold_granted;
  logic         dup_applied;
  logic         hold_refused;
  logic         cap_release;
  logic         age_release;

  logic         bist_sel;
  logic         bist_ce;
  logic         bist_we;
  logic [7:0]   bist_addr;
  logic [63:0]  bist_wdata;
  logic [511:0] bist_rdata;

  // clock and reset
  kapiti_clock_mux u_clock_mux (
    .clk_func (clk),
    .clk_test (scan_clk),
    .select   (test_mode & scan_en),
    .clk_out  (core_clk)
  );

  kapiti_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_sync)
  );

  assign rst = ~rst_n_sync;

  // A second synchronizer gates the ports, so that the reset tree does not
  // lie on the output paths.
  kapiti_reset_sync u_gate_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n_gate)
  );

  kapiti_sync u_mbist_sync (
    .clk (core_clk),
    .d   (mbist_en),
    .q   (mbist_start)
  );

  // streams and credits stay quiet in test, in memory BIST and in reset
  assign enable = rst_n_gate & ~test_mode & ~mbist_en;

  // chains are stitched in the layout
  assign scan_out = 16'd0;

  port_ingress #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_ingress (
    .clk             (core_clk),
    .rst             (rst),
    .enable          (enable),
    .in_tdata        (in_tdata),
    .in_tkeep        (in_tkeep),
    .in_tlast        (in_tlast),
    .in_tuser        (in_tuser),
    .in_tvalid       (in_tvalid),
    .in_tready       (in_tready),
    .credit_grant    (dec_credit & enable),
    .credit_return   (take),
    .desc_free_valid (desc_free_valid),
    .desc_free_id    (desc_free_id),
    .page_ready      (page_ready),
    .page0           (page0),
    .page1           (page1),
    .page_take       (page_take),
    .read_issue      (read_issue),
    .read_bank       (read_page[8]),
    .write_valid     (write_valid),
    .write_bank      (write_bank),
    .write_address   (write_address),
    .write_data      (write_data),
    .link_valid      (link_valid),
    .link_first      (link_first),
    .link_last       (link_last),
    .link_desc       (link_desc),
    .link_page       (link_page),
    .link_prev       (link_prev),
    .link_count      (link_count),
    .link_bytes      (link_bytes),
    .link_flow       (link_flow),
    .linked_desc        (linked_desc),
    .linked_count       (linked_count),
    .linked_complete    (linked_complete),
    .linked_bytes       (linked_bytes),
    .req_valid       (req_valid),
    .req_desc        (req_desc),
    .req_flow        (req_flow),
    .packet_in       (packet_in),
    .packet_cut      (packet_cut)
  );

  assign dec_req_valid = req_valid;
  assign dec_req_flow = req_flow;

  port_decision u_decision (
    .clk            (core_clk),
    .rst            (rst),
    .req_valid      (req_valid),
    .req_desc       (req_desc),
    .req_flow       (req_flow),
    .rsp_valid      (dec_rsp_valid & enable),
    .rsp_hold       (dec_rsp_hold),
    .rsp_dup        (dec_rsp_dup),
    .rsp_gap        (dec_rsp_gap),
    .rsp_seq        (dec_rsp_seq),
    .take           (take),
    .decision_valid (decision_valid),
    .decision_desc  (decision_desc),
    .decision_flow  (decision_flow),
    .decision_hold  (decision_hold),
    .decision_dup   (decision_dup),
    .decision_gap   (decision_gap),
    .decision_seq   (decision_seq)
  );

  port_held #(
    .ENTRIES     (HELD_ENTRIES),
    .DESCRIPTORS (DESCRIPTORS)
  ) u_held (
    .clk            (core_clk),
    .rst            (rst),
    .decision_valid (decision_valid),
    .decision_desc  (decision_desc),
    .decision_flow  (decision_flow),
    .decision_hold  (decision_hold),
    .decision_dup   (decision_dup),
    .decision_gap   (decision_gap),
    .take           (take),
    .hold_cap       (hold_cap),
    .age_limit      (age_limit),
    .link_valid     (link_valid),
    .link_desc      (link_desc),
    .pages_index    (pages_index),
    .pages_length   (pages_length),
    .append_valid   (append_valid),
    .append_desc    (append_desc),
    .held_pages     (held_pages),
    .held_count     (held_count),
    .hold_granted   (hold_granted),
    .dup_applied    (dup_applied),
    .hold_refused   (hold_refused),
    .cap_release    (cap_release),
    .age_release    (age_release)
  );

  port_descriptors #(
    .DESCRIPTORS (DESCRIPTORS)
  ) u_descriptors (
    .clk            (core_clk),
    .link_valid     (link_valid),
    .link_first     (link_first),
    .link_last      (link_last),
    .link_desc      (link_desc),
    .link_page      (link_page),
    .link_count     (link_count),
    .link_bytes     (link_bytes),
    .link_flow      (link_flow),
    .decision_write (take),
    .decision_desc  (decision_desc),
    .decision_dup   (decision_dup),
    .decision_seq   (decision_seq),
    .pages_index    (pages_index),
    .pages_length   (pages_length),
    .load_index     (head_desc),
    .load_head      (load_head),
    .load_length    (load_length),
    .load_complete  (load_complete),
    .load_bytes     (load_bytes),
    .load_flow      (load_flow),
    .load_dup       (load_dup),
    .load_seq       (load_seq)
  );

  port_egress_queue u_egress_queue (
    .clk          (core_clk),
    .rst          (rst),
    .append_valid (append_valid),
    .append_desc  (append_desc),
    .pop          (pop),
    .head_valid   (head_valid),
    .head_desc    (head_desc)
  );

  port_egress u_egress (
    .clk             (core_clk),
    .rst             (rst),
    .enable          (enable),
    .head_valid      (head_valid),
    .head_desc       (head_desc),
    .pop             (pop),
    .load_head       (load_head),
    .load_length     (load_length),
    .load_complete   (load_complete),
    .load_bytes      (load_bytes),
    .load_flow       (load_flow),
    .load_dup        (load_dup),
    .load_seq        (load_seq),
    .link_valid      (link_valid),
    .link_first      (link_first),
    .link_desc       (link_desc),
    .linked_desc        (linked_desc),
    .linked_count       (linked_count),
    .linked_complete    (linked_complete),
    .linked_bytes       (linked_bytes),
    .read_issue      (read_issue),
    .read_page       (read_page),
    .next_page       (next_page),
    .read_data       (read_data),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .desc_free_valid (desc_free_valid),
    .desc_free_id    (desc_free_id),
    .out_tdata       (out_tdata),
    .out_tkeep       (out_tkeep),
    .out_tlast       (out_tlast),
    .out_tuser       (out_tuser),
    .out_tvalid      (out_tvalid),
    .out_tready      (out_tready),
    .packet_out      (packet_out)
  );

  port_buffer u_buffer (
    .clk           (core_clk),
    .rst           (rst),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .page_ready    (page_ready),
    .page0         (page0),
    .page1         (page1),
    .page_take     (page_take),
    .write_valid   (write_valid),
    .write_bank    (write_bank),
    .write_address (write_address),
    .write_data    (write_data),
    .link_valid    (link_valid),
    .link_first    (link_first),
    .link_prev     (link_prev),
    .link_page     (link_page),
    .read_issue    (read_issue),
    .read_page     (read_page),
    .next_page     (next_page),
    .read_data     (read_data),
    .free_valid    (free_valid),
    .free_page     (free_page),
    .bist_sel      (bist_sel),
    .bist_ce       (bist_ce),
    .bist_we       (bist_we),
    .bist_addr     (bist_addr),
    .bist_wdata    (bist_wdata),
    .bist_rdata    (bist_rdata)
  );

  port_regs #(
    .HELD_ENTRIES (HELD_ENTRIES),
    .DESCRIPTORS  (DESCRIPTORS)
  ) u_regs (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .cap_limit    (hold_cap),
    .age_limit    (age_limit),
    .held_pages   (held_pages),
    .held_count   (held_count),
    .packet_in    (packet_in),
    .packet_out   (packet_out),
    .hold_granted (hold_granted),
    .dup_applied  (dup_applied),
    .hold_refused (hold_refused),
    .cap_release  (cap_release),
    .age_release  (age_release),
    .packet_cut   (packet_cut)
  );

  // memory BIST
  kapiti_mbist #(
    .RAMS (8)
  ) u_mbist (
    .clk        (core_clk),
    .rst        (rst),
    .start      (mbist_start),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata (bist_wdata),
    .rdata      (bist_rdata),
    .done       (mbist_done),
    .fail       (mbist_fail)
  );

endmodule
