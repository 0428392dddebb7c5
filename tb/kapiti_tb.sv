`timescale 1ns / 1ps

module kapiti_tb;
  import kapiti_model_pkg::*;
  import fakeram_fault_pkg::*;

  localparam int PORTS = 4;
  localparam longint CLEAR_CYCLES = 256;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 2;
  localparam longint MARCH_CYCLES = 10 * 256;
  localparam int BIST_PHASES = 8;
  localparam int BIST_SRAMS = 40;
  localparam int REG_TIMEOUT = 400;

  // Cycles of clk from mbist_en to mbist_done, the edge that first samples
  // mbist_en being cycle 1, as the final netlists gave in the integration
  // notes (Memory BIST). A partition's start and the top's now pass the same
  // synchronizer, so the figure holds at every phase of mbist_en.
  localparam int BIST_CYCLES = 2567;

  // sustained rates and latency
  localparam real DECISION_BOUND = 5.0;
  localparam int LATENCY_BOUND = 20;
  localparam real RESUME_BOUND = 1.25;

  // bank contention
  localparam int SLOT_SEGMENTS = 5;
  localparam int AFTER_SLOTS = 14;
  localparam int RANDOM_SLOTS = 2400;
  localparam int SHARE_WINDOW = 3000;
  localparam int SHARE_PERCENT = 80;
  // A first segment may wait three times the even grant interval of two cycles a port on the bank.
  localparam int SHARE_WAIT_PER_PORT = 6;
  localparam int LINE_PACKETS = 1000;
  localparam int LINE_CYCLES = 7;
  // longest wait of a request at the bank arbiter
  localparam int BANK_WAIT = 11;
  localparam int TABLE_WAIT_GIVE_UP = 1000;

  // entries aged this long fill most of the held table when packets come 540 to 600 cycles apart
  localparam int AGE_SLOTS_LIMIT = 32;

  localparam bit [15:0] ADDR_ID = 16'h0000;
  localparam bit [15:0] ADDR_CONTROL = 16'h0001;
  localparam bit [15:0] ADDR_SEED = 16'h0002;
  localparam bit [15:0] ADDR_STATUS = 16'h0003;
  localparam bit [15:0] ADDR_REVISION = 16'h0004;
  localparam bit [31:0] REVISION = 32'h00000201;
  localparam bit [7:0] HOLD_CAP = 8'h00;
  localparam bit [7:0] AGE_LIMIT = 8'h01;
  localparam bit [7:0] HELD_PAGES = 8'h02;
  localparam bit [7:0] HELD_COUNT = 8'h03;
  localparam bit [7:0] PARAMETERS = 8'h04;
  localparam bit [7:0] PACKETS_IN = 8'h10;
  localparam bit [7:0] PACKETS_OUT = 8'h11;
  localparam bit [7:0] HOLDS = 8'h12;
  localparam bit [7:0] DUPLICATES = 8'h13;
  localparam bit [7:0] HOLD_REFUSED = 8'h14;
  localparam bit [7:0] CAP_RELEASES = 8'h15;
  localparam bit [7:0] AGE_RELEASES = 8'h16;
  localparam bit [7:0] CUT = 8'h17;

  typedef enum int {EXACT, FREE, LOOSE} check_mode_t;

  typedef struct {
    int      flow;
    int      length;
    int      last_bytes;
    int      idle;
    longint  not_before;
    int      tag;
  } plan_t;

  typedef struct {
    int        port;
    int        flow;
    int        tag;
    int        length;
    int        last_bytes;
    int        out_length;
    decision_t d;
    bit        decided;
    longint    accept_cycle;
    longint    last_cycle;
    longint    out_cycle;
    int        copies;
    int        order;
  } packet_t;

  // clocks and resets
  real period_ns = 1.176;
  real reg_phase_ns = 3.25;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

  // streams
  logic [255:0] in_tdata [PORTS];
  logic [31:0]  in_tkeep [PORTS];
  logic         in_tlast [PORTS];
  logic [9:0]   in_tuser [PORTS];
  logic         in_tvalid [PORTS];
  logic         in_tready [PORTS];
  logic [255:0] out_tdata [PORTS];
  logic [31:0]  out_tkeep [PORTS];
  logic         out_tlast [PORTS];
  logic [26:0]  out_tuser [PORTS];
  logic         out_tvalid [PORTS];
  logic         out_tready [PORTS];

  // register port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  // test
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [4:0]  scan_clk = '0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  kapiti_rde dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .in0_tdata    (in_tdata[0]),
    .in0_tkeep    (in_tkeep[0]),
    .in0_tlast    (in_tlast[0]),
    .in0_tuser    (in_tuser[0]),
    .in0_tvalid   (in_tvalid[0]),
    .in0_tready   (in_tready[0]),
    .in1_tdata    (in_tdata[1]),
    .in1_tkeep    (in_tkeep[1]),
    .in1_tlast    (in_tlast[1]),
    .in1_tuser    (in_tuser[1]),
    .in1_tvalid   (in_tvalid[1]),
    .in1_tready   (in_tready[1]),
    .in2_tdata    (in_tdata[2]),
    .in2_tkeep    (in_tkeep[2]),
    .in2_tlast    (in_tlast[2]),
    .in2_tuser    (in_tuser[2]),
    .in2_tvalid   (in_tvalid[2]),
    .in2_tready   (in_tready[2]),
    .in3_tdata    (in_tdata[3]),
    .in3_tkeep    (in_tkeep[3]),
    .in3_tlast    (in_tlast[3]),
    .in3_tuser    (in_tuser[3]),
    .in3_tvalid   (in_tvalid[3]),
    .in3_tready   (in_tready[3]),
    .out0_tdata   (out_tdata[0]),
    .out0_tkeep   (out_tkeep[0]),
    .out0_tlast   (out_tlast[0]),
    .out0_tuser   (out_tuser[0]),
    .out0_tvalid  (out_tvalid[0]),
    .out0_tready  (out_tready[0]),
    .out1_tdata   (out_tdata[1]),
    .out1_tkeep   (out_tkeep[1]),
    .out1_tlast   (out_tlast[1]),
    .out1_tuser   (out_tuser[1]),
    .out1_tvalid  (out_tvalid[1]),
    .out1_tready  (out_tready[1]),
    .out2_tdata   (out_tdata[2]),
    .out2_tkeep   (out_tkeep[2]),
    .out2_tlast   (out_tlast[2]),
    .out2_tuser   (out_tuser[2]),
    .out2_tvalid  (out_tvalid[2]),
    .out2_tready  (out_tready[2]),
    .out3_tdata   (out_tdata[3]),
    .out3_tkeep   (out_tkeep[3]),
    .out3_tlast   (out_tlast[3]),
    .out3_tuser   (out_tuser[3]),
    .out3_tvalid  (out_tvalid[3]),
    .out3_tready  (out_tready[3]),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_clk     (scan_clk),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .mbist_en     (mbist_en),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail)
  );

  // bench state
  string test_name = "workload";
  int unsigned seed = 1;
  bit [31:0] random_state = 32'h2545F491;
  longint cycle = 0;
  longint watchdog_cycles = 20000;
  longint release_cycle = 0;
  bit core_in_reset = 1'b1;
  bit released_once = 1'b0;
  int misses = 0;

  flow_tables tables = new();
  port_model models [PORTS];
  check_mode_t mode [PORTS];
  packet_t packets [$];
  int lookup [bit [31:0]];

  // input side
  plan_t plan [PORTS][$];
  int in_seg [PORTS];
  int in_idle [PORTS];
  int in_packet [PORTS];
  int in_every [PORTS];
  int in_gap_pct [PORTS];
  int in_count [PORTS];
  int in_firsts [PORTS];
  int in_order [PORTS];
  bit presenting [PORTS];
  int pending [PORTS];
  int most_pending [PORTS];
  longint most_pending_cycle [PORTS];
  int drawn_holds [PORTS];
  int drawn_dups [PORTS];
  int cuts [PORTS];
  int next_tag = 1;
  int watch_flow = -1;
  bit [63:0] watch_states [$];

  // output side
  int out_seg [PORTS];
  int out_packet [PORTS];
  bit out_copy [PORTS];
  logic [26:0] out_user [PORTS];
  bit out_held [PORTS];
  logic [255:0] held_tdata [PORTS];
  logic [31:0] held_tkeep [PORTS];
  logic held_tlast [PORTS];
  logic [26:0] held_tuser [PORTS];
  longint present_cycle [PORTS];
  int out_count [PORTS];
  int out_copies [PORTS];
  int ready_pct [PORTS];
  int stall_chance [PORTS];
  int stall_min [PORTS];
  int stall_max [PORTS];
  longint stall_until [PORTS];
  int last_done [PORTS];
  bit last_done_copy [PORTS];
  int last_pass_order [PORTS];
  int latency_max = -1;
  bit latency_on = 1'b0;
  int age_limit_check = 0;

  // segments moved in a measuring window, from cycle window_from up to window_to
  longint window_from = 0;
  longint window_to = 0;
  int window_in [PORTS];
  int window_out [PORTS];
  int window_unoffered [PORTS];
  int window_unready [PORTS];
  longint lost_in_at [PORTS][$];
  longint lost_out_at [PORTS][$];
  int first_wait [PORTS];
  int first_wait_worst [PORTS];

  // loose checking of a flow that meets a table write
  int loose_accepted [PORTS][$];
  int loose_next [PORTS];
  int loose_done [PORTS][$];
  bit [15:0] loose_seq [PORTS][$];
  bit loose_dup [PORTS][$];

  // register port monitor
  bit ack_q = 1'b0;
  bit req_q = 1'b0;
  bit resets_q = 1'b1;
  longint ack_cycle = 0;
  longint req_cycle = 0;
  int accepted_by_ack = 0;
  bit judging = 1'b0;
  int reset_cycles = 0;

  function automatic bit [31:0] random32();
    random_state = xorshift32(random_state);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit [255:0] segment_data(int tag, int segment);
    bit [255:0] data;
    bit [31:0] r = 32'(tag) * 32'h9E3779B1 ^ 32'(segment) * 32'h85EBCA6B;
    for (int w = 0; w < 8; w++) begin
      r = xorshift32(r ^ 32'(w + 1));
      data[w*32 +: 32] = r;
    end
    data[31:0] = {16'(tag), 16'(segment)};
    return data;
  endfunction

  function automatic bit [31:0] keep_mask(int bytes);
    return 32'((64'd1 << bytes) - 1);
  endfunction

  function automatic bit [31:0] packet_key(int port, int flow, bit [15:0] seq);
    return {4'(port), 12'(flow), seq};
  endfunction

  // misses are counted and the run ends with BENCH FAIL
  function automatic void miss(string what);
    misses++;
    $display("MISS cycle %0d (%0t): %s", cycle, $realtime, what);
  endfunction

  task automatic finish_run();
    // a descriptor is given back only when the last copy has left the port
    for (int p = 0; p < PORTS; p++)
      if (most_pending[p] > DESCRIPTORS)
        miss($sformatf("port %0d held %0d accepted packets not yet sent at cycle %0d, with %0d descriptors", p,
                       most_pending[p], most_pending_cycle[p], DESCRIPTORS));
    if (misses == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d misses", misses);
      $display("BENCH FAIL");
      $error("%0d misses in test %s", misses, test_name);
    end
    $finish;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      miss($sformatf("watchdog at %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (misses > 20) begin
      $display("too many misses, stopping");
      finish_run();
    end
  end

  // the SRAM model's count for the first write of each SRAM
  always @(negedge clk)
    watch_cycle <= watch_cycle + 1;

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // the register clock's phase against clk follows the seed
  initial begin
    int unsigned phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    reg_phase_ns = 1.0 + real'((phase_seed * 37) % 800) / 100.0;
    #(reg_phase_ns);
    forever #5.0 reg_clk = ~reg_clk;
  end

  // streams must be idle in reset, in test, in memory BIST and until the clear after a reset is done
  function automatic bit streams_closed();
    return core_in_reset || test_mode || mbist_en || cycle < release_cycle + CLEAR_CYCLES;
  endfunction

  // outputs are judged once a reset has acted
  always @(posedge clk) begin
    if (rst_n && core_in_reset) begin
      core_in_reset <= 1'b0;
      release_cycle <= cycle;
    end
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 1;
      if (reset_cycles >= CORE_RESET_CYCLES - 1)
        judging <= 1'b1;
    end
  end

  // input drivers and the accept monitor
  task automatic present(int p);
    plan_t pl = plan[p][0];
    int s = in_seg[p];
    bit last = s == pl.length - 1;
    presenting[p] = 1'b1;
    in_tvalid[p] <= 1'b1;
    in_tdata[p] <= segment_data(pl.tag, s);
    in_tlast[p] <= last;
    in_tkeep[p] <= last ? keep_mask(pl.last_bytes) : random32();
    in_tuser[p] <= s == 0 ? 10'(pl.flow) : 10'(random32());
  endtask

  function automatic int copies_needed(int index);
    return packets[index].d.dup ? 2 : 1;
  endfunction

  function automatic void accept_packet(int p);
    plan_t pl = plan[p][0];
    packet_t k;
    int index = packets.size();
    k.port = p;
    k.flow = pl.flow;
    k.tag = pl.tag;
    k.length = pl.length;
    k.last_bytes = pl.last_bytes;
    k.out_length = pl.length > MAX_SEGMENTS ? MAX_SEGMENTS : pl.length;
    k.accept_cycle = cycle;
    k.last_cycle = -1;
    k.out_cycle = -1;
    k.copies = 0;
    k.order = in_order[p]++;
    k.decided = 0;
    k.d = '0;
    if (mode[p] != LOOSE) begin
      k.d = tables.draw(pl.flow);
      k.decided = 1;
      if (pl.flow == watch_flow)
        watch_states.push_back(tables.state[pl.flow]);
    end
    packets.push_back(k);
    in_packet[p] = index;
    in_firsts[p]++;
    pending[p]++;
    if (pending[p] > most_pending[p]) begin
      most_pending[p] = pending[p];
      most_pending_cycle[p] = cycle;
    end
    if (k.d.hold)
      drawn_holds[p]++;
    if (k.d.dup)
      drawn_dups[p]++;
    if (pl.length > MAX_SEGMENTS)
      cuts[p]++;
    if (k.decided) begin
      bit [31:0] key = packet_key(p, k.flow, k.d.seq);
      if (lookup.exists(key))
        miss($sformatf("bench: port %0d flow %0d sequence %0d still in flight", p, k.flow, k.d.seq));
      lookup[key] = index;
    end
    if (mode[p] == EXACT) begin
      models[p].apply(index, k.flow, k.out_length, k.d);
      if (models[p].inexact) begin
        miss($sformatf("bench: port %0d held pages reach the cap in an exact test", p));
        models[p].inexact = 0;
      end
    end else if (mode[p] == LOOSE) begin
      loose_accepted[p].push_back(index);
    end
  endfunction

  always @(posedge clk) if (judging) begin
    for (int p = 0; p < PORTS; p++) begin
      bit seen;
      bit took;
      seen = in_tvalid[p] === 1'b1 && in_tready[p] === 1'b1;
      took = seen && presenting[p];
      if (released_once && !core_in_reset && !test_mode && $isunknown(in_tready[p]))
        miss($sformatf("in%0d_tready unknown", p));
      if (seen && streams_closed())
        miss($sformatf("in%0d transfer while the core is in reset, in test or clearing", p));
      if (cycle >= window_from && cycle < window_to) begin
        if (in_tvalid[p] !== 1'b1)
          window_unoffered[p]++;
        else if (in_tready[p] === 1'b1)
          window_in[p]++;
        else
          lost_in_at[p].push_back(cycle);
        if (presenting[p] && in_seg[p] == 0 && in_tvalid[p] === 1'b1) begin
          if (in_tready[p] === 1'b1) begin
            first_wait[p] = 0;
          end else begin
            first_wait[p]++;
            if (first_wait[p] > first_wait_worst[p])
              first_wait_worst[p] = first_wait[p];
          end
        end
      end
      if (took) begin
        in_count[p]++;
        if (in_seg[p] == 0)
          accept_packet(p);
        if (in_packet[p] >= 0 && in_seg[p] == packets[in_packet[p]].out_length - 1)
          packets[in_packet[p]].last_cycle = cycle;
        if (in_seg[p] == plan[p][0].length - 1) begin
          void'(plan[p].pop_front());
          in_seg[p] = 0;
          in_packet[p] = -1;
          in_idle[p] = plan[p].size() > 0 ? plan[p][0].idle : 0;
        end else begin
          in_seg[p]++;
          in_idle[p] = in_every[p] - 1;
          if (in_gap_pct[p] > 0 && random_range(1, 100) <= in_gap_pct[p])
            in_idle[p] += random_range(1, 4);
        end
      end
      if (presenting[p] && !took) begin
        // a presented segment stays until it is taken
      end else if (in_idle[p] > 0) begin
        in_idle[p]--;
        presenting[p] = 1'b0;
        in_tvalid[p] <= 1'b0;
      end else if (plan[p].size() > 0 && cycle >= plan[p][0].not_before) begin
        present(p);
      end else begin
        presenting[p] = 1'b0;
        in_tvalid[p] <= 1'b0;
      end
    end
  end

  // output monitor
  function automatic int identify(int p, int flow, bit [15:0] seq, bit copy);
    bit [31:0] key = packet_key(p, flow, seq);
    int index = -1;
    if (mode[p] == LOOSE) begin
      if (copy) begin
        if (last_done[p] < 0 || last_done_copy[p])
          miss($sformatf("out%0d copy 1 of sequence %0d not behind its copy 0", p, seq));
        else
          index = last_done[p];
        if (index >= 0 && packets[index].copies == 1 && loose_done[p].size() > 0) begin
          loose_dup[p][loose_dup[p].size() - 1] = 1'b1;
        end
      end else begin
        if (loose_next[p] >= loose_accepted[p].size()) begin
          miss($sformatf("out%0d packet of flow %0d sequence %0d before any packet was accepted", p, flow, seq));
        end else begin
          index = loose_accepted[p][loose_next[p]++];
          packets[index].d.seq = seq;
          loose_done[p].push_back(index);
          loose_seq[p].push_back(seq);
          loose_dup[p].push_back(1'b0);
          if (flow != packets[index].flow)
            miss($sformatf("out%0d flow %0d, expected %0d in accept order", p, flow, packets[index].flow));
        end
      end
      return index;
    end

    if (lookup.exists(key))
      index = lookup[key];

    if (mode[p] == EXACT) begin
      out_entry_t e;
      if (models[p].expected.size() == 0) begin
        miss($sformatf("out%0d packet of flow %0d sequence %0d copy %0d when none is expected", p, flow, seq, copy));
        return index;
      end
      e = models[p].expected.pop_front();
      if (e.packet != index || e.copy != copy) begin
        packet_t x = packets[e.packet];
        miss($sformatf("out%0d packet flow %0d sequence %0d copy %0d, expected flow %0d sequence %0d copy %0d",
                       p, flow, seq, copy, x.flow, x.d.seq, e.copy));
      end
      return index;
    end

    // free order: every packet once, copies back to back, drawn passes in accept order
    if (index < 0) begin
      miss($sformatf("out%0d packet of flow %0d sequence %0d was never accepted", p, flow, seq));
      return index;
    end
    if (last_done[p] >= 0 && !last_done_copy[p] && packets[last_done[p]].d.dup && (index != last_done[p] || !copy))
      miss($sformatf("out%0d copy 1 of flow %0d sequence %0d missing", p, packets[last_done[p]].flow,
                     packets[last_done[p]].d.seq));
    if (copy && (!packets[index].d.dup || last_done[p] != index || last_done_copy[p]))
      miss($sformatf("out%0d unexpected copy 1 of flow %0d sequence %0d", p, flow, seq));
    if (!copy && packets[index].copies != 0)
      miss($sformatf("out%0d flow %0d sequence %0d sent again", p, flow, seq));
    if (!copy && !packets[index].d.hold) begin
      if (packets[index].order < last_pass_order[p])
        miss($sformatf("out%0d passed packet flow %0d sequence %0d overtook a later passed packet", p, flow, seq));
      last_pass_order[p] = packets[index].order;
    end
    return index;
  endfunction

  function automatic void take_segment(int p);
    int index;
    packet_t k;
    if (out_seg[p] == 0) begin
      out_user[p] = out_tuser[p];
      out_copy[p] = out_tuser[p][26];
      out_packet[p] = identify(p, int'(out_tuser[p][9:0]), out_tuser[p][25:10], out_tuser[p][26]);
      if (out_packet[p] >= 0 && packets[out_packet[p]].d.dup && !out_copy[p]
          && (packets[out_packet[p]].last_cycle < 0 || present_cycle[p] <= packets[out_packet[p]].last_cycle))
        miss($sformatf("out%0d duplicated packet flow %0d sequence %0d started before its last segment was in", p,
                       packets[out_packet[p]].flow, packets[out_packet[p]].d.seq));
      if (age_limit_check > 0 && out_packet[p] >= 0 && packets[out_packet[p]].d.hold && !out_copy[p]) begin
        longint held_for = present_cycle[p] - packets[out_packet[p]].accept_cycle;
        if (held_for < longint'((age_limit_check - 1) * 256) || held_for > longint'(age_limit_check * 256 + 48))
          miss($sformatf("out%0d flow %0d sequence %0d left %0d cycles after it was accepted with AGE_LIMIT %0d", p,
                         packets[out_packet[p]].flow, packets[out_packet[p]].d.seq, held_for, age_limit_check));
      end
      if (out_packet[p] >= 0 && !out_copy[p])
        packets[out_packet[p]].out_cycle = present_cycle[p];
      if (latency_on && out_packet[p] >= 0 && !out_copy[p]) begin
        longint latency = present_cycle[p] - packets[out_packet[p]].accept_cycle;
        if (latency > longint'(latency_max))
          latency_max = int'(latency);
      end
    end else if (out_tuser[p] !== out_user[p]) begin
      miss($sformatf("out%0d tuser changed inside a packet", p));
    end
    index = out_packet[p];
    out_count[p]++;
    if (index >= 0) begin
      k = packets[index];
      if (out_tdata[p] !== segment_data(k.tag, out_seg[p]))
        miss($sformatf("out%0d flow %0d sequence %0d segment %0d data wrong", p, k.flow, k.d.seq, out_seg[p]));
      if (out_seg[p] == k.out_length - 1) begin
        bit [31:0] keep = k.length > MAX_SEGMENTS ? 32'hFFFFFFFF : keep_mask(k.last_bytes);
        if (out_tlast[p] !== 1'b1)
          miss($sformatf("out%0d flow %0d sequence %0d no tlast on segment %0d", p, k.flow, k.d.seq, out_seg[p]));
        if (out_tkeep[p] !== keep)
          miss($sformatf("out%0d flow %0d sequence %0d last tkeep %h, expected %h", p, k.flow, k.d.seq,
                         out_tkeep[p], keep));
      end else begin
        if (out_tlast[p] !== 1'b0)
          miss($sformatf("out%0d flow %0d sequence %0d tlast on segment %0d of %0d", p, k.flow, k.d.seq,
                         out_seg[p], k.out_length));
        if (out_tkeep[p] !== 32'hFFFFFFFF)
          miss($sformatf("out%0d flow %0d sequence %0d tkeep %h inside the packet", p, k.flow, k.d.seq,
                         out_tkeep[p]));
      end
    end
    if (out_tlast[p] === 1'b1 || (index >= 0 && out_seg[p] >= packets[index].out_length - 1)) begin
      if (index >= 0) begin
        packets[index].copies++;
        if (mode[p] == LOOSE) begin
          if (!out_copy[p])
            pending[p]--;
        end else if (packets[index].copies == copies_needed(index)) begin
          pending[p]--;
          lookup.delete(packet_key(p, packets[index].flow, packets[index].d.seq));
        end
        out_copies[p]++;
      end
      last_done[p] = index;
      last_done_copy[p] = out_copy[p];
      out_seg[p] = 0;
      if (out_tlast[p] !== 1'b1) begin
        // resynchronise on the real end of the packet
        out_seg[p] = -1;
      end
    end else begin
      out_seg[p]++;
    end
  endfunction

  always @(posedge clk) if (judging) begin
    for (int p = 0; p < PORTS; p++) begin
      bit took;
      took = out_tvalid[p] === 1'b1 && out_tready[p] === 1'b1;
      if (released_once && !core_in_reset && $isunknown(out_tvalid[p]))
        miss($sformatf("out%0d_tvalid unknown", p));
      if (cycle >= window_from && cycle < window_to) begin
        if (out_tready[p] !== 1'b1)
          window_unready[p]++;
        else if (out_tvalid[p] === 1'b1)
          window_out[p]++;
        else
          lost_out_at[p].push_back(cycle);
      end
      if (out_held[p] && !core_in_reset && !test_mode && !mbist_en) begin
        if (out_tvalid[p] !== 1'b1)
          miss($sformatf("out%0d segment withdrawn before it was taken", p));
        else if (out_tdata[p] !== held_tdata[p] || out_tkeep[p] !== held_tkeep[p] || out_tlast[p] !== held_tlast[p]
                 || out_tuser[p] !== held_tuser[p])
          miss($sformatf("out%0d segment changed before it was taken", p));
      end
      if (out_tvalid[p] === 1'b1 && streams_closed())
        miss($sformatf("out%0d_tvalid high while the core is in reset, in test or clearing", p));
      if (out_tvalid[p] === 1'b1 && out_seg[p] == 0 && !out_held[p])
        present_cycle[p] = cycle;
      if (took) begin
        if (out_seg[p] < 0) begin
          if (out_tlast[p] === 1'b1)
            out_seg[p] = 0;
        end else begin
          take_segment(p);
        end
      end
      out_held[p] = out_tvalid[p] === 1'b1 && out_tready[p] !== 1'b1;
      held_tdata[p] = out_tdata[p];
      held_tkeep[p] = out_tkeep[p];
      held_tlast[p] = out_tlast[p];
      held_tuser[p] = out_tuser[p];

      if (stall_chance[p] > 0 && cycle >= stall_until[p] && random_range(1, stall_chance[p]) == 1)
        stall_until[p] = cycle + longint'(random_range(stall_min[p], stall_max[p]));
      out_tready[p] <= cycle + 1 >= stall_until[p] && (ready_pct[p] >= 100 || random_range(1, 100) <= ready_pct[p]);
    end
  end

  // register port: four-phase handshake checks
  // an acknowledge rises only for a request that was high at the edge that raised it
  always @(posedge reg_clk) if (judging) begin
    bit resets;
    resets = !rst_n || !reg_rst_n;
    if (reg_ack === 1'b1 && !ack_q) begin
      if (!req_q)
        miss("reg_ack rose without a request or for a withdrawn request");
      ack_cycle = cycle;
      accepted_by_ack = loose_accepted[0].size();
    end
    if (reg_ack === 1'b1 && resets)
      miss("reg_ack high while a domain is in reset");
    if (reg_ack === 1'b1 && (test_mode || mbist_en))
      miss("reg_ack high in test or memory BIST");
    if (reg_ack === 1'b1 && !ack_q && (core_in_reset || cycle < release_cycle + CLEAR_CYCLES))
      miss("reg_ack rose before the table clear after the core reset could be done");
    if (reg_ack === 1'b0 && ack_q && req_q && !resets && !resets_q)
      miss("reg_ack fell while reg_req was still high");
    if (released_once && !resets && $isunknown(reg_ack))
      miss("reg_ack unknown");
    ack_q <= reg_ack === 1'b1;
    req_q <= reg_req === 1'b1;
    resets_q <= resets;
  end

  // the host drives the port half a nanosecond after a reg_clk edge and reads what that edge left
  task automatic reg_edge();
    @(posedge reg_clk);
    #0.5;
  endtask

  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            input int timeout = REG_TIMEOUT);
    int waited = 0;
    reg_edge();
    while (reg_ack === 1'b1 && waited < timeout) begin
      reg_edge();
      waited++;
    end
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    reg_req = 1'b1;
    req_cycle = cycle;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b1 && waited < timeout);
    if (reg_ack !== 1'b1) begin
      miss($sformatf("no acknowledge of the %s of %h after %0d reg_clk cycles", write ? "write" : "read", addr, waited));
      reg_req = 1'b0;
      rdata = 'x;
      return;
    end
    rdata = reg_rdata;

    // a slow host keeps the request up a while, and the acknowledge and data must hold
    repeat (random_range(0, 2)) begin
      reg_edge();
      if (reg_ack !== 1'b1 || reg_rdata !== rdata)
        miss($sformatf("reg_ack or reg_rdata changed while the request to %h was still high", addr));
    end
    reg_req = 1'b0;
    waited = 0;
    do begin
      reg_edge();
      waited++;
    end while (reg_ack !== 1'b0 && waited < timeout);
    if (reg_ack !== 1'b0)
      miss($sformatf("reg_ack stays high after the access to %h", addr));
  endtask

  task automatic reg_write_word(bit [15:0] addr, bit [31:0] data);
    bit [31:0] unused;
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic reg_read_word(input bit [15:0] addr, output bit [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] data;
    reg_read_word(addr, data);
    if (data !== expected)
      miss($sformatf("%s (%h) reads %h, expected %h", what, addr, data, expected));
  endtask

  function automatic bit [15:0] port_addr(int p, bit [7:0] register);
    return 16'h1000 | 16'(p << 10) | 16'(register);
  endfunction

  function automatic bit [15:0] profile_addr(int flow, bit high);
    return 16'h8000 | 16'(flow << 1) | 16'(high);
  endfunction

  function automatic bit [15:0] state_addr(int flow, bit high);
    return 16'hC000 | 16'(flow << 1) | 16'(high);
  endfunction

  task automatic write_profile(int flow, bit [63:0] word);
    reg_write_word(profile_addr(flow, 0), word[31:0]);
    reg_write_word(profile_addr(flow, 1), word[63:32]);
    tables.profile[flow] = word;
  endtask

  task automatic read_table(input bit [15:0] low_addr, output bit [63:0] word);
    bit [31:0] low;
    bit [31:0] high;
    reg_read_word(low_addr, low);
    reg_read_word(low_addr | 16'h0001, high);
    word = {high, low};
  endtask

  // the first access after a core reset waits for the clear
  task automatic wait_ready();
    bit [31:0] status;
    int tries = 0;
    do begin
      reg_read_word(ADDR_STATUS, status);
      tries++;
    end while (status !== 32'h000000F0 && tries < 20);
    if (status !== 32'h000000F0)
      miss($sformatf("STATUS reads %h after the clear, expected 000000f0", status));
  endtask

  // traffic
  function automatic void forget_traffic();
    lookup.delete();
    for (int p = 0; p < PORTS; p++) begin
      models[p].reset();
      if (in_seg[p] > 0) begin
        void'(plan[p].pop_front());
        in_seg[p] = 0;
      end
      presenting[p] = 1'b0;
      pending[p] = 0;
      in_packet[p] = -1;
      out_seg[p] = 0;
      out_packet[p] = -1;
      out_held[p] = 0;
      last_done[p] = -1;
      last_done_copy[p] = 0;
      last_pass_order[p] = -1;
      loose_accepted[p].delete();
      loose_done[p].delete();
      loose_seq[p].delete();
      loose_dup[p].delete();
      loose_next[p] = 0;
    end
  endfunction

  function automatic void add_packet(int p, int flow, int length, int idle = 0, longint not_before = 0,
                                     int last_bytes = 0);
    plan_t pl;
    pl.flow = flow;
    pl.length = length;
    pl.last_bytes = last_bytes > 0 ? last_bytes : random_range(1, 32);
    pl.idle = idle;
    pl.not_before = not_before;
    pl.tag = next_tag++;
    if (plan[p].size() == 0 && in_seg[p] == 0 && !presenting[p])
      in_idle[p] = idle;
    plan[p].push_back(pl);
  endfunction

  function automatic bit port_quiet(int p);
    if (plan[p].size() > 0 || in_seg[p] != 0 || out_seg[p] != 0 || out_held[p])
      return 0;
    if (mode[p] == EXACT)
      return models[p].expected.size() == 0;
    return pending[p] == 0;
  endfunction

  task automatic wait_quiet(int timeout, string what);
    longint start = cycle;
    bit quiet;
    do begin
      @(posedge clk);
      quiet = 1;
      for (int p = 0; p < PORTS; p++)
        if (!port_quiet(p))
          quiet = 0;
    end while (!quiet && cycle < start + longint'(timeout));
    if (!quiet) begin
      for (int p = 0; p < PORTS; p++)
        if (!port_quiet(p))
          miss($sformatf("%s: port %0d still busy after %0d cycles (%0d planned, %0d expected outputs)", what, p,
                         timeout, plan[p].size(), models[p].expected.size()));
    end
    repeat (8) @(posedge clk);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  // resets
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    forget_traffic();
    tables.reset();
  endtask

  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(negedge clk);
    #(period_ns * 0.1 * real'(random_range(1, 4)));
    assert_core_reset();
    repeat (cycles) @(posedge clk);
    #(period_ns * 0.1 * real'(random_range(1, 4)));
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(int cycles = REG_RESET_CYCLES);
    @(negedge reg_clk);
    #(real'(random_range(1, 40)) * 0.1);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(real'(random_range(1, 40)) * 0.1);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    repeat (4) @(posedge reg_clk);
    #1.3;
    reg_rst_n = 1'b1;
    repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    released_once = 1'b1;
  endtask

  task automatic clear_counters(int p);
    for (int r = int'(PACKETS_IN); r <= int'(CUT); r++)
      reg_write_word(port_addr(p, 8'(r)), 32'h0);
    in_firsts[p] = 0;
    out_copies[p] = 0;
    drawn_holds[p] = 0;
    drawn_dups[p] = 0;
    cuts[p] = 0;
    models[p].decisions = 0;
    models[p].holds = 0;
    models[p].refused = 0;
    models[p].duplicates = 0;
  endtask

  // counters of an exact port against the model
  task automatic check_counters(int p, int cut = 0);
    reg_expect(port_addr(p, PACKETS_IN), 32'(in_firsts[p]), $sformatf("port %0d PACKETS_IN", p));
    reg_expect(port_addr(p, PACKETS_OUT), 32'(out_copies[p]), $sformatf("port %0d PACKETS_OUT", p));
    reg_expect(port_addr(p, HOLDS), 32'(models[p].holds), $sformatf("port %0d HOLDS", p));
    reg_expect(port_addr(p, DUPLICATES), 32'(models[p].duplicates), $sformatf("port %0d DUPLICATES", p));
    reg_expect(port_addr(p, HOLD_REFUSED), 32'(models[p].refused), $sformatf("port %0d HOLD_REFUSED", p));
    reg_expect(port_addr(p, CAP_RELEASES), 32'h0, $sformatf("port %0d CAP_RELEASES", p));
    reg_expect(port_addr(p, AGE_RELEASES), 32'h0, $sformatf("port %0d AGE_RELEASES", p));
    reg_expect(port_addr(p, CUT), 32'(cut), $sformatf("port %0d CUT", p));
    reg_expect(port_addr(p, HELD_COUNT), 32'(models[p].held.size()), $sformatf("port %0d HELD_COUNT", p));
    reg_expect(port_addr(p, HELD_PAGES), 32'(models[p].held_pages()), $sformatf("port %0d HELD_PAGES", p));
  endtask

  // release what an exact port still holds by age, in free order
  task automatic flush_held(int p);
    bit [31:0] count;
    int held = models[p].held.size();
    mode[p] = FREE;
    last_pass_order[p] = 1 << 30;
    reg_write_word(port_addr(p, AGE_RELEASES), 32'h0);
    reg_write_word(port_addr(p, AGE_LIMIT), 32'h1);
    wait_quiet(4000, $sformatf("age release of port %0d", p));
    reg_write_word(port_addr(p, AGE_LIMIT), 32'h0);
    reg_expect(port_addr(p, AGE_RELEASES), 32'(held), $sformatf("port %0d AGE_RELEASES after the age release", p));
    reg_expect(port_addr(p, HELD_COUNT), 32'h0, $sformatf("port %0d HELD_COUNT after the age release", p));
    reg_expect(port_addr(p, HELD_PAGES), 32'h0, $sformatf("port %0d HELD_PAGES after the age release", p));
    reg_write_word(port_addr(p, AGE_RELEASES), 32'h0);
    models[p].held.delete();
    mode[p] = EXACT;
    last_pass_order[p] = -1;
  endtask

  // flows of port p: the port in bits 9:8, the bank in bits 1:0
  function automatic int flow_of(int p, int k);
    return (p << 8) | (k & 255);
  endfunction

  function automatic void set_ready(int p, int pct, int chance = 0, int low = 0, int high = 0);
    ready_pct[p] = pct;
    stall_chance[p] = chance;
    stall_min[p] = low;
    stall_max[p] = high;
  endfunction

  // background traffic
  bit traffic_on = 1'b0;
  bit traffic_port [PORTS] = '{1'b1, 1'b1, 1'b1, 1'b1};
  int traffic_flows [PORTS][$];
  int traffic_min = 2;
  int traffic_max = 6;
  int traffic_idle = 3;
  int traffic_bytes = 0;

  task automatic keep_traffic();
    while (traffic_on) begin
      for (int p = 0; p < PORTS; p++)
        if (traffic_port[p] && plan[p].size() < 3 && traffic_flows[p].size() > 0)
          add_packet(p, traffic_flows[p][random_range(0, traffic_flows[p].size() - 1)],
                     random_range(traffic_min, traffic_max), random_range(0, traffic_idle), 0, traffic_bytes);
      @(posedge clk);
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      keep_traffic();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    @(posedge clk);
  endtask

  function automatic void use_flows(int p, int first, int count, int step = 1);
    traffic_flows[p].delete();
    for (int k = 0; k < count; k++)
      traffic_flows[p].push_back(flow_of(p, first + k * step));
  endfunction

  function automatic real per_count(longint cycles, int count);
    if (count <= 0)
      return real'(cycles);
    return real'(cycles) / real'(count);
  endfunction

  function automatic void open_window(longint from, longint cycles);
    window_from = from;
    window_to = from + cycles;
    for (int p = 0; p < PORTS; p++) begin
      window_in[p] = 0;
      window_out[p] = 0;
      window_unoffered[p] = 0;
      window_unready[p] = 0;
      lost_in_at[p].delete();
      lost_out_at[p].delete();
      first_wait[p] = 0;
      first_wait_worst[p] = 0;
    end
  endfunction

  task automatic wait_window();
    while (cycle <= window_to)
      @(posedge clk);
  endtask

  function automatic string first_cycles(longint at [$]);
    string text = "";
    for (int i = 0; i < at.size() && i < 6; i++)
      text = {text, $sformatf(" %0d", at[i])};
    if (at.size() > 6)
      text = {text, " ..."};
    return text;
  endfunction

  // With the input offered in every cycle and out_tready high, every cycle of the window should move one
  // segment each way. A cycle that moves none is lost.
  function automatic int lost_in_window();
    int cycles = int'(window_to - window_from);
    int lost = 0;
    for (int p = 0; p < PORTS; p++) begin
      int lost_in = cycles - window_in[p];
      int lost_out = cycles - window_out[p];
      string at = "";
      if (lost_in_at[p].size() > 0)
        at = {at, ", input at", first_cycles(lost_in_at[p])};
      if (lost_out_at[p].size() > 0)
        at = {at, ", output at", first_cycles(lost_out_at[p])};
      $display("port %0d: %0d input and %0d output cycles lost of %0d%s", p, lost_in, lost_out, cycles, at);
      if (window_unoffered[p] > 0)
        miss($sformatf("bench: port %0d offered no segment in %0d cycles of the window", p, window_unoffered[p]));
      if (window_unready[p] > 0)
        miss($sformatf("bench: out%0d_tready low in %0d cycles of the window", p, window_unready[p]));
      lost += lost_in + lost_out;
    end
    return lost;
  endfunction

  task automatic run_throughput();
    longint window;
    int in_base [PORTS];
    int out_base [PORTS];
    int fewest;
    int planned;
    int lost;
    watchdog_cycles = 18000;
    power_up();
    wait_ready();

    // long packets of odd and even lengths on eight flows a port, two of each bank
    for (int p = 0; p < PORTS; p++) begin
      planned = 0;
      for (int i = 0; i < 110; i++) begin
        int length = random_range(9, 64);
        add_packet(p, flow_of(p, i % 8), length);
        planned += length;
      end
      $display("port %0d: 110 packets of %0d segments", p, planned);
    end
    wait_cycles(400);

    window = 3000;
    open_window(cycle + 2, window);
    wait_window();
    lost = lost_in_window();
    if (lost > 0)
      miss($sformatf("%0d segment cycles lost in a window of %0d", lost, window));
    fewest = int'(window);
    for (int p = 0; p < PORTS; p++) begin
      if (window_in[p] < fewest)
        fewest = window_in[p];
      if (window_out[p] < fewest)
        fewest = window_out[p];
    end
    $display("segment rate: %0d cycles for %0d segments at worst", window, fewest);
    $display("FIGURE segment_cycles %0.5f", per_count(window, fewest));

    // egress stopped until the buffer is full, then both directions back at full rate
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 40; i++)
        add_packet(p, flow_of(p, i % 8), random_range(9, 64));
    for (int p = 0; p < PORTS; p++)
      set_ready(p, 0);
    wait_cycles(700);
    for (int p = 0; p < PORTS; p++)
      set_ready(p, 100);
    wait_cycles(20);
    for (int p = 0; p < PORTS; p++) begin
      in_base[p] = in_count[p];
      out_base[p] = out_count[p];
    end
    window = 600;
    wait_cycles(int'(window));
    for (int p = 0; p < PORTS; p++) begin
      real in_rate = per_count(window, in_count[p] - in_base[p]);
      real out_rate = per_count(window, out_count[p] - out_base[p]);
      $display("port %0d after the stall: %0.3f cycles a segment in, %0.3f out", p, in_rate, out_rate);
      if (in_rate > RESUME_BOUND || out_rate > RESUME_BOUND)
        miss($sformatf("port %0d moved a segment every %0.3f cycles in and %0.3f out after egress resumed, over %0.2f",
                       p, in_rate, out_rate, RESUME_BOUND));
    end
    wait_quiet(8000, "throughput");
  endtask

  // A port's decision request reaches the bank arbiter a cycle later from an outer port (0 or 3), so an outer
  // port starts its packet a cycle early to meet an inner port there. A port marked late arrives a cycle after
  // the others.
  typedef struct packed {
    bit [1:0] bank;
    bit [3:0] ports;
    bit [3:0] late;
  } collision_t;

  localparam int SLOT_CYCLES = 32;
  localparam int COLLIDE_SLOT = 2;
  localparam int COLLIDE_SLOTS = 5;

  // In the slots before the collision port p asks bank (p + slot) % 4, so that every bank's round robin then
  // starts at the port of its own number.
  task automatic collide_once(collision_t c, output int lost);
    int bank [COLLIDE_SLOTS][PORTS];
    int offset [COLLIDE_SLOTS + 1][PORTS];
    longint start;
    for (int k = 0; k <= COLLIDE_SLOTS; k++) begin
      int other = 0;
      for (int p = 0; p < PORTS; p++) begin
        offset[k][p] = 0;
        if (k == COLLIDE_SLOTS)
          continue;
        bank[k][p] = (p + k) % 4;
        if (k != COLLIDE_SLOT)
          continue;
        if (c.ports[p]) begin
          bank[k][p] = int'(c.bank);
          offset[k][p] = int'(c.late[p]) - (p == 0 || p == 3 ? 1 : 0);
        end else begin
          if (other == int'(c.bank))
            other++;
          bank[k][p] = other++;
        end
      end
    end

    // back-to-back packets whose lengths keep every port's starts on the slots
    start = cycle + 20;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < COLLIDE_SLOTS; k++)
        add_packet(p, flow_of(p, bank[k][p] + 4 * k), SLOT_CYCLES + offset[k + 1][p] - offset[k][p], 0,
                   k == 0 ? start : 0, 32);
    $display("ports %b ask bank %0d, late %b, in the slot at cycle %0d", c.ports, c.bank, c.late,
             start + COLLIDE_SLOT * SLOT_CYCLES);

    open_window(start + SLOT_CYCLES, (COLLIDE_SLOTS - 2) * SLOT_CYCLES + 16);
    wait_window();
    lost = lost_in_window();
    wait_quiet(1000, test_name);
  endtask

  task automatic run_collide(bit four_way);
    collision_t events [$];
    string figure = "collide";
    int lost;
    int total = 0;
    int losing = 0;
    watchdog_cycles = 20000;
    power_up();
    wait_ready();

    if (four_way) begin
      // together, then all asking in one cycle
      figure = "collide4";
      events.push_back('{2'd0, 4'b1111, 4'b0000});
      events.push_back('{2'd2, 4'b1111, 4'b1001});
    end else begin
      // one outer and one inner port, with the round robin starting at either
      events.push_back('{2'd0, 4'b0011, 4'b0000});
      events.push_back('{2'd1, 4'b0011, 4'b0000});
      events.push_back('{2'd2, 4'b1100, 4'b0000});
      events.push_back('{2'd3, 4'b1100, 4'b0000});

      // the same, a cycle apart
      events.push_back('{2'd0, 4'b0011, 4'b0001});
      events.push_back('{2'd1, 4'b0011, 4'b0010});
      events.push_back('{2'd3, 4'b1100, 4'b1000});
      events.push_back('{2'd2, 4'b1100, 4'b0100});

      // both inner, both outer
      events.push_back('{2'd1, 4'b0110, 4'b0000});
      events.push_back('{2'd0, 4'b1001, 4'b0000});
      events.push_back('{2'd3, 4'b1001, 4'b0000});

      // three ports
      events.push_back('{2'd1, 4'b1011, 4'b0000});
      events.push_back('{2'd0, 4'b1011, 4'b0000});
      events.push_back('{2'd3, 4'b1011, 4'b0000});
      events.push_back('{2'd2, 4'b0111, 4'b0000});
      events.push_back('{2'd1, 4'b1110, 4'b0000});

      // three ports, inner first and outer first
      events.push_back('{2'd1, 4'b1011, 4'b1001});
      events.push_back('{2'd0, 4'b1011, 4'b0010});
      events.push_back('{2'd2, 4'b1110, 4'b0110});
    end

    foreach (events[e]) begin
      collide_once(events[e], lost);
      total += lost;
      if (lost > 0)
        losing++;
    end
    $display("FIGURE %s_lost_cycles %0d", figure, total);
    if (total > 0)
      miss($sformatf("%0d segment cycles lost in %0d of %0d collisions", total, losing, events.size()));
  endtask

  task automatic run_decisions();
    longint window = 2000;
    int base [PORTS];
    real worst = 0.0;
    watchdog_cycles = 8000;
    power_up();
    wait_ready();

    // 64-byte packets back to back, flows over all four banks
    for (int p = 0; p < PORTS; p++)
      use_flows(p, 0, 16);
    traffic_min = 2;
    traffic_max = 2;
    traffic_idle = 0;
    traffic_bytes = 32;
    start_traffic();
    wait_cycles(300);
    for (int p = 0; p < PORTS; p++)
      base[p] = in_firsts[p];
    wait_cycles(int'(window));
    for (int p = 0; p < PORTS; p++) begin
      real rate = per_count(window, in_firsts[p] - base[p]);
      $display("port %0d: %0.3f cycles a packet", p, rate);
      if (in_firsts[p] == base[p])
        miss($sformatf("port %0d accepted no packet in the window", p));
      else if (rate > DECISION_BOUND)
        miss($sformatf("port %0d took %0.3f cycles a packet, over %0.1f", p, rate, DECISION_BOUND));
      if (rate > worst)
        worst = rate;
    end
    $display("FIGURE decision_cycles %0.3f", worst);
    stop_traffic();
    wait_quiet(4000, "decisions");
  endtask

  task automatic run_latency();
    watchdog_cycles = 6000;
    power_up();
    wait_ready();

    // one packet at a time, every port in turn
    latency_on = 1'b1;
    for (int round = 0; round < 6; round++)
      for (int p = 0; p < PORTS; p++) begin
        add_packet(p, flow_of(p, round * 4 + p), round == 0 ? 1 : random_range(2, 8));
        wait_quiet(300, "latency");
        wait_cycles(12);
      end
    latency_on = 1'b0;
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max < 0)
      miss("no latency was measured");
    else if (latency_max > LATENCY_BOUND)
      miss($sformatf("latency %0d cycles, over %0d", latency_max, LATENCY_BOUND));
  endtask

  task automatic run_workload();
    longint start;
    int packets_per_port = 800;
    watchdog_cycles = 16000;
    power_up();
    wait_ready();

    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < 4; k++)
        write_profile(flow_of(p, k), profile_word(16'd19661, 16'd6554, 8'd32, 8'd1, 8'd6));

    // one 64-byte packet every five cycles on every port
    start = cycle + 20;
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < packets_per_port; i++)
        add_packet(p, flow_of(p, random_range(0, 3)), 2, 0, start + 5 * i, 32);
    wait_cycles(220);
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    wait_cycles(5 * packets_per_port - 300);
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    wait_quiet(4000, "workload");

    for (int p = 0; p < PORTS; p++) begin
      $display("port %0d: %0d packets, %0d holds, %0d refused, %0d duplicates, %0d held at the end", p, in_firsts[p],
               models[p].holds, models[p].refused, models[p].duplicates, models[p].held.size());
      check_counters(p);
    end
    for (int p = 0; p < PORTS; p++)
      flush_held(p);
  endtask

  task automatic poll_clear_done();
    bit [31:0] control;
    bit [31:0] status;
    int tries = 0;
    reg_read_word(ADDR_STATUS, status);
    if (status[0] !== 1'b1)
      miss($sformatf("STATUS reads %h right after CONTROL.CLEAR was written", status));
    do begin
      reg_read_word(ADDR_CONTROL, control);
      if (tries == 0 && control !== 32'h1)
        miss($sformatf("CONTROL reads %h while the clear runs", control));
      tries++;
    end while (control[0] !== 1'b0 && tries < 20);
    if (control !== 32'h0)
      miss($sformatf("CONTROL reads %h after the clear", control));
  endtask

  task automatic run_order();
    int flow_e = flow_of(3, 16);
    int flow_f = flow_of(3, 33);
    bit [63:0] same = profile_word(16'h8000, 16'h4000, 8'd0, 8'd1, 8'd2);
    bit [1:0] draws_e [$];
    bit [1:0] draws_f [$];
    watchdog_cycles = 70000;
    power_up();
    wait_ready();

    // a clear with another seed
    reg_write_word(ADDR_SEED, 32'h1234ABCD);
    reg_write_word(ADDR_CONTROL, 32'h1);
    poll_clear_done();
    tables.seed = 32'h1234ABCD;
    tables.clear();
    reg_expect(ADDR_SEED, 32'h1234ABCD, "SEED after the clear");

    // gap 1 to 1, gap 0 to 3, correlated, and two flows sharing one profile
    for (int k = 0; k < 4; k++) begin
      write_profile(flow_of(0, k), profile_word(16'h8000, 16'd6554, 8'd0, 8'd1, 8'd1));
      write_profile(flow_of(1, k), profile_word(16'd26214, 16'd0, 8'd0, 8'd0, 8'd3));
      write_profile(flow_of(2, k), profile_word(16'd39321, 16'd13107, 8'd128, 8'd1, 8'd4));
    end
    write_profile(flow_e, same);
    write_profile(flow_f, same);

    // long egress stalls, gaps inside packets
    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 90, 250, 300, 900);
      in_gap_pct[p] = 10;
    end
    for (int i = 0; i < 150; i++) begin
      for (int p = 0; p < 3; p++)
        add_packet(p, flow_of(p, random_range(0, 3)), random_range(2, 5), random_range(0, 3));
      add_packet(3, i % 2 == 1 ? flow_f : flow_e, random_range(2, 5), random_range(0, 3));
    end
    wait_quiet(30000, "order under backpressure");
    for (int p = 0; p < PORTS; p++)
      set_ready(p, 100);
    for (int p = 0; p < PORTS; p++)
      check_counters(p);

    foreach (packets[i]) begin
      if (packets[i].flow == flow_e && draws_e.size() < 24)
        draws_e.push_back({packets[i].d.hold, packets[i].d.dup});
      if (packets[i].flow == flow_f && draws_f.size() < 24)
        draws_f.push_back({packets[i].d.hold, packets[i].d.dup});
    end
    if (draws_e == draws_f)
      miss("two flows with one profile drew the same decisions after the clear");
    for (int p = 0; p < PORTS; p++)
      flush_held(p);

    // a low page cap refuses holds on every port
    for (int p = 0; p < PORTS; p++) begin
      in_gap_pct[p] = 0;
      clear_counters(p);
      reg_write_word(port_addr(p, HOLD_CAP), 32'd12);
      models[p].hold_cap = 12;
      write_profile(flow_of(p, 12), profile_word(16'hC000, 16'h2000, 8'd0, 8'd4, 8'd8));
      write_profile(flow_of(p, 13), profile_word(16'hC000, 16'h0000, 8'd0, 8'd2, 8'd6));
    end
    for (int i = 0; i < 60; i++)
      for (int p = 0; p < PORTS; p++)
        add_packet(p, flow_of(p, 12 + i % 3), 2, random_range(0, 2));
    wait_quiet(3000, "low page cap");
    for (int p = 0; p < PORTS; p++) begin
      check_counters(p);
      if (models[p].refused == 0)
        miss($sformatf("bench: no hold was refused on port %0d under a page cap of 12", p));
      flush_held(p);
      reg_write_word(port_addr(p, HOLD_CAP), 32'd224);
      models[p].hold_cap = HOLD_CAP_MAX;
    end

    // a full held table on every port, its entries counted down through every slot
    for (int p = 0; p < PORTS; p++) begin
      models[p].most_held = 0;
      write_profile(flow_of(p, 24), profile_word(16'hFFFF, 16'h1000, 8'd0, 8'd12, 8'd20));
      write_profile(flow_of(p, 25), profile_word(16'h8000, 16'h0000, 8'd0, 8'd1, 8'd4));
    end
    for (int i = 0; i < 80; i++)
      for (int p = 0; p < PORTS; p++)
        add_packet(p, flow_of(p, random_range(0, 3) == 0 ? 25 : 24), random_range(1, 2), random_range(0, 3));
    wait_quiet(4000, "full held table");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_addr(p, HELD_COUNT), 32'(models[p].held.size()), $sformatf("port %0d HELD_COUNT", p));
      if (models[p].most_held < HELD_ENTRIES)
        miss($sformatf("bench: port %0d held at most %0d entries in the full-table test", p,
                       models[p].most_held));
      flush_held(p);
    end

    // every held entry leaves by age within one tick of AGE_LIMIT, whichever slot it aged in
    age_limit_check = AGE_SLOTS_LIMIT;
    for (int p = 0; p < PORTS; p++) begin
      mode[p] = FREE;
      write_profile(flow_of(p, 20), profile_word(16'hFFFF, 16'h0000, 8'd0, 8'd255, 8'd255));
      reg_write_word(port_addr(p, AGE_RELEASES), 32'h0);
      reg_write_word(port_addr(p, AGE_LIMIT), 32'(AGE_SLOTS_LIMIT));
    end
    for (int i = 0; i < HELD_ENTRIES; i++)
      for (int p = 0; p < PORTS; p++)
        add_packet(p, flow_of(p, 20), 2, i == 0 ? 0 : random_range(540, 600));
    wait_quiet(AGE_SLOTS_LIMIT * 256 + HELD_ENTRIES * 600 + 1000, "age release");
    for (int p = 0; p < PORTS; p++) begin
      reg_write_word(port_addr(p, AGE_LIMIT), 32'd0);
      reg_expect(port_addr(p, AGE_RELEASES), 32'(HELD_ENTRIES),
                 $sformatf("port %0d AGE_RELEASES after %0d held packets aged out", p, HELD_ENTRIES));
      mode[p] = EXACT;
    end
    age_limit_check = 0;

    // all 512 pages in use, twice
    // The held pages at the cap and one largest duplicated packet need every page, so a page that the
    // first round loses stalls the second.
    for (int p = 0; p < PORTS; p++) begin
      write_profile(flow_of(p, 40), profile_word(16'hFFFF, 16'h0000, 8'd0, 8'd255, 8'd255));
      write_profile(flow_of(p, 41), profile_word(16'h0000, 16'hFFFF, 8'd0, 8'd1, 8'd1));
    end
    for (int round = 0; round < 2; round++) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < HOLD_CAP_MAX / 32; i++)
          add_packet(p, flow_of(p, 40), 32);
        add_packet(p, flow_of(p, 41), MAX_SEGMENTS);
      end
      wait_quiet(4000, $sformatf("every page in use, round %0d", round));
      for (int p = 0; p < PORTS; p++) begin
        reg_expect(port_addr(p, HELD_PAGES), 32'(models[p].held_pages()), $sformatf("port %0d HELD_PAGES", p));
        flush_held(p);
      end
    end

    // a long passed packet on a slow input, egress caught up, out_tready falling now and then
    in_every[0] = 2;
    set_ready(0, 100, 30, 2, 8);
    add_packet(0, flow_of(0, 8), 200);
    add_packet(0, flow_of(0, 9), 151);
    add_packet(0, flow_of(0, 10), 97);
    wait_quiet(3000, "slow input");
    in_every[0] = 1;
    set_ready(0, 100);
  endtask

  task automatic run_review();
    int length_choice [5] = '{2, 3, 77, 288, 300};
    bit [31:0] value;
    watchdog_cycles = 60000;
    power_up();
    wait_ready();

    for (int p = 0; p < PORTS; p++) begin
      mode[p] = FREE;
      write_profile(flow_of(p, 0), profile_word(16'hFFFF, 16'h0000, 8'd0, 8'd200, 8'd255));
      write_profile(flow_of(p, 1), profile_word(16'h8000, 16'h8000, 8'd0, 8'd1, 8'd8));
      write_profile(flow_of(p, 2), profile_word(16'h0000, 16'hFFFF, 8'd0, 8'd1, 8'd1));
      write_profile(flow_of(p, 3), profile_word(16'hFFFF, 16'hFFFF, 8'd0, 8'd1, 8'd3));
    end

    // port 0: a full held table, then a mix up to the cut length
    for (int i = 0; i < 36; i++)
      add_packet(0, flow_of(0, 0), 2);
    for (int i = 0; i < 16; i++)
      add_packet(0, flow_of(0, random_range(1, 3)), length_choice[random_range(0, 4)]);

    // port 1: held pages over the cap, a 288-segment pass and duplicate behind
    for (int i = 0; i < 3; i++)
      add_packet(1, flow_of(1, 0), 100);
    add_packet(1, flow_of(1, 2), 288);
    add_packet(1, flow_of(1, 2), 300);
    for (int i = 0; i < 5; i++)
      add_packet(1, flow_of(1, 1), 2);

    // port 2: 120 pages held, then a 282-segment pass and duplicate, then a held 288-segment duplicate
    add_packet(2, flow_of(2, 0), 60);
    add_packet(2, flow_of(2, 0), 60);
    add_packet(2, flow_of(2, 2), 282);
    add_packet(2, flow_of(2, 3), 288);
    for (int i = 0; i < 10; i++)
      add_packet(2, flow_of(2, random_range(1, 3)), 2);

    // port 3: held duplicates on a full table
    for (int i = 0; i < 40; i++)
      add_packet(3, flow_of(3, i % 3 == 0 ? 0 : 3), random_range(2, 4));
    add_packet(3, flow_of(3, 3), 288);
    add_packet(3, flow_of(3, 1), 290);

    for (int p = 0; p < PORTS; p++) begin
      set_ready(p, 95, 400, 500, 2500);
      in_gap_pct[p] = 5;
    end
    begin
      longint start = cycle;
      while ((plan[0].size() + plan[1].size() + plan[2].size() + plan[3].size()) > 0 && cycle < start + 40000)
        @(posedge clk);
    end
    for (int p = 0; p < PORTS; p++)
      set_ready(p, 100);
    wait_cycles(1500);

    // what is still held leaves by age
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_addr(p, AGE_LIMIT), 32'h1);
    wait_quiet(6000, "review");
    for (int p = 0; p < PORTS; p++)
      reg_write_word(port_addr(p, AGE_LIMIT), 32'h0);

    for (int p = 0; p < PORTS; p++) begin
      bit [31:0] holds;
      bit [31:0] refused;
      bit [31:0] cap_releases;
      bit [31:0] age_releases;
      reg_expect(port_addr(p, PACKETS_IN), 32'(in_firsts[p]), $sformatf("port %0d PACKETS_IN", p));
      reg_expect(port_addr(p, PACKETS_OUT), 32'(out_copies[p]), $sformatf("port %0d PACKETS_OUT", p));
      reg_expect(port_addr(p, DUPLICATES), 32'(drawn_dups[p]), $sformatf("port %0d DUPLICATES", p));
      reg_expect(port_addr(p, CUT), 32'(cuts[p]), $sformatf("port %0d CUT", p));
      reg_expect(port_addr(p, HELD_COUNT), 32'h0, $sformatf("port %0d HELD_COUNT", p));
      reg_expect(port_addr(p, HELD_PAGES), 32'h0, $sformatf("port %0d HELD_PAGES", p));
      reg_read_word(port_addr(p, HOLDS), holds);
      reg_read_word(port_addr(p, HOLD_REFUSED), refused);
      reg_read_word(port_addr(p, CAP_RELEASES), cap_releases);
      reg_read_word(port_addr(p, AGE_RELEASES), age_releases);
      $display("port %0d: %0d packets, %0d drawn holds, HOLDS %0d, HOLD_REFUSED %0d, CAP_RELEASES %0d, AGE_RELEASES %0d, CUT %0d",
               p, in_firsts[p], drawn_holds[p], holds, refused, cap_releases, age_releases, cuts[p]);
      if (holds + refused != 32'(drawn_holds[p]))
        miss($sformatf("port %0d HOLDS %0d and HOLD_REFUSED %0d do not add up to the %0d holds drawn", p, holds,
                       refused, drawn_holds[p]));
      if (cap_releases + age_releases > holds)
        miss($sformatf("port %0d released %0d entries early out of %0d holds", p, cap_releases + age_releases, holds));
      if (p == 0 && refused < 32'(36 - HELD_ENTRIES))
        miss($sformatf("port 0 HOLD_REFUSED %0d with 36 long holds on a table of %0d", refused, HELD_ENTRIES));
      if (p == 1 && cap_releases == 0)
        miss("port 1 CAP_RELEASES 0 with 300 pages held");
    end
  endtask

  function automatic void start_loose(int p);
    mode[p] = LOOSE;
    loose_accepted[p].delete();
    loose_done[p].delete();
    loose_seq[p].delete();
    loose_dup[p].delete();
    loose_next[p] = 0;
    pending[p] = 0;
  endfunction

  function automatic bit search_splits(int p, bit [63:0] state_start, bit [63:0] state_new, bit [63:0] profile_old,
                                       bit [63:0] profile_new, int low1, int high1, int low2, int high2,
                                       output bit [63:0] state_end);
    int k1;
    int k2;
    if (!match_writes(state_start, state_new, profile_old, profile_new, loose_seq[p], loose_dup[p], low1, high1, low2,
                      high2, k1, k2, state_end))
      return 0;
    $display("table writes met decisions %0d and %0d of %0d", k1, k2, loose_seq[p].size());
    return 1;
  endfunction

  task automatic run_tables();
    int flow_w = flow_of(0, 5);
    int flow_b = flow_of(0, 1);
    int flow_x = flow_of(1, 1);
    int flow_c = flow_of(2, 6);
    int flow_d = flow_of(2, 7);
    bit [63:0] word_w = profile_word(16'h6000, 16'h3000, 8'h40, 8'd2, 8'd5) | {8'h5A, 56'h0};
    bit [63:0] profile_old = profile_word(16'h0000, 16'h8000, 8'd0, 8'd1, 8'd1);
    bit [63:0] profile_new = profile_word(16'h0000, 16'hE000, 8'hC0, 8'd1, 8'd1);
    bit [63:0] state_new = state_word(16'h8000, 32'h5EED1234);
    bit [63:0] state_start;
    bit [63:0] state_end;
    bit [63:0] word;
    bit [31:0] value;
    bit [31:0] write_patterns [3] = '{32'h1, 32'hFFFFFFFF, 32'hA5A5A5A5};
    int low1;
    int high1;
    int low2;
    int high2;
    int n_watch;
    longint clear_start;
    watchdog_cycles = 40000;

    // a table write in the first reg_clk cycle after the core reset survives the clear
    power_up();
    write_profile(flow_w, word_w);
    read_table(profile_addr(flow_w, 0), word);
    if (word !== word_w)
      miss($sformatf("profile written after the reset reads %h, expected %h", word, word_w));
    wait_ready();

    // register map
    reg_expect(ADDR_ID, 32'h4B524445, "ID");
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL");
    reg_expect(ADDR_SEED, 32'h1, "SEED");
    reg_write_word(ADDR_ID, 32'h0);
    reg_expect(ADDR_ID, 32'h4B524445, "ID after a write");
    reg_write_word(ADDR_SEED, 32'hDEADBEEF);
    reg_expect(ADDR_SEED, 32'hDEADBEEF, "SEED");
    reg_write_word(ADDR_SEED, 32'h1);
    reg_expect(ADDR_REVISION, REVISION, "REVISION");
    reg_expect(ADDR_STATUS, 32'h000000F0, "STATUS");
    reg_expect(16'h2000, 32'h0, "unmapped address");
    reg_expect(16'h8800, 32'h0, "address above the profile table");
    reg_expect(port_addr(3, 8'h05), 32'h0, "unmapped port register");
    for (int p = 0; p < PORTS; p++) begin
      reg_expect(port_addr(p, HOLD_CAP), 32'd224, $sformatf("port %0d HOLD_CAP", p));
      reg_expect(port_addr(p, AGE_LIMIT), 32'd0, $sformatf("port %0d AGE_LIMIT", p));
      reg_expect(port_addr(p, HELD_PAGES), 32'd0, $sformatf("port %0d HELD_PAGES", p));
      reg_expect(port_addr(p, HELD_COUNT), 32'd0, $sformatf("port %0d HELD_COUNT", p));
      reg_expect(port_addr(p, PARAMETERS), 32'(DESCRIPTORS << 8 | HELD_ENTRIES), $sformatf("port %0d PARAMETERS", p));
      reg_expect(port_addr(p, PACKETS_IN), 32'd0, $sformatf("port %0d PACKETS_IN", p));
    end
    reg_write_word(port_addr(1, HOLD_CAP), 32'd300);
    reg_expect(port_addr(1, HOLD_CAP), 32'd224, "HOLD_CAP written 300");
    reg_write_word(port_addr(1, HOLD_CAP), 32'd100);
    reg_expect(port_addr(1, HOLD_CAP), 32'd100, "HOLD_CAP written 100");
    reg_write_word(port_addr(1, HOLD_CAP), 32'd224);
    reg_write_word(port_addr(2, AGE_LIMIT), 32'h1FF);
    reg_expect(port_addr(2, AGE_LIMIT), 32'hFF, "AGE_LIMIT written 1ff");
    reg_write_word(port_addr(2, AGE_LIMIT), 32'h0);
    read_table(state_addr(17, 0), word);
    if (word !== state_word(16'h0, flow_seed(32'h1, 17)))
      miss($sformatf("draw state of flow 17 after the clear reads %h, expected %h", word,
                     state_word(16'h0, flow_seed(32'h1, 17))));

    // the profile written after the reset is used
    for (int i = 0; i < 30; i++)
      add_packet(0, flow_w, random_range(1, 3));
    wait_quiet(2000, "profile written after the reset");
    check_counters(0);
    reg_write_word(port_addr(0, PACKETS_IN), 32'h0);
    reg_expect(port_addr(0, PACKETS_IN), 32'h0, "PACKETS_IN after a write");
    reg_expect(port_addr(0, PACKETS_OUT), 32'(out_copies[0]), "PACKETS_OUT after a write to PACKETS_IN");
    in_firsts[0] = 0;
    flush_held(0);

    // the two tables stage their words apart
    reg_write_word(profile_addr(flow_of(3, 9), 0), 32'h11112222);
    reg_write_word(state_addr(flow_of(3, 9), 0), 32'h33334444);
    reg_write_word(state_addr(flow_of(3, 9), 1), 32'h55556666);
    reg_write_word(profile_addr(flow_of(3, 9), 1), 32'h00778899);
    tables.profile[flow_of(3, 9)] = 64'h0077889911112222;
    tables.state[flow_of(3, 9)] = 64'h5555666633334444;
    reg_read_word(profile_addr(flow_of(3, 9), 0), value);
    if (value !== 32'h11112222)
      miss($sformatf("profile low half reads %h", value));
    read_table(state_addr(flow_of(3, 9), 0), word);
    if (word !== 64'h5555666633334444)
      miss($sformatf("draw state staged between the profile halves reads %h", word));
    reg_read_word(profile_addr(flow_of(3, 9), 1), value);
    if (value !== 32'h00778899)
      miss($sformatf("profile high half from its read stage reads %h", value));
    for (int i = 0; i < 12; i++)
      add_packet(3, flow_of(3, 9), 2);
    wait_quiet(1000, "words staged apart");

    // writes on a busy flow: port 0 sends flow B back to back, the other ports share its bank
    write_profile(flow_b, profile_old);
    for (int p = 1; p < PORTS; p++) begin
      write_profile(flow_of(p, 1), profile_word(16'h5000, 16'h2000, 8'd0, 8'd1, 8'd3));
      write_profile(flow_of(p, 5), profile_word(16'h3000, 16'h1000, 8'd64, 8'd1, 8'd2));
      traffic_flows[p].delete();
      traffic_flows[p].push_back(flow_of(p, 1));
      traffic_flows[p].push_back(flow_of(p, 5));
      traffic_flows[p].push_back(flow_of(p, 2));
    end
    traffic_flows[0].delete();
    traffic_flows[0].push_back(flow_b);
    start_loose(0);
    state_start = tables.state[flow_b];
    watch_flow = flow_x;
    watch_states.delete();
    watch_states.push_back(tables.state[flow_x]);
    traffic_min = 2;
    traffic_max = 2;
    traffic_idle = 0;
    start_traffic();
    wait_cycles(150);

    reg_write_word(state_addr(flow_b, 0), state_new[31:0]);
    low1 = loose_done[0].size();
    reg_write_word(state_addr(flow_b, 1), state_new[63:32]);
    high1 = accepted_by_ack;
    wait_cycles(150);
    reg_write_word(profile_addr(flow_b, 0), profile_new[31:0]);
    low2 = loose_done[0].size();
    reg_write_word(profile_addr(flow_b, 1), profile_new[63:32]);
    high2 = accepted_by_ack;
    wait_cycles(150);

    // a read of a busy flow's state returns one whole word of its chain
    n_watch = watch_states.size();
    read_table(state_addr(flow_x, 0), word);
    begin
      bit found = 0;
      // the model draws at accept, so up to four requests of the port may still wait for their grant
      for (int i = (n_watch > 5 ? n_watch - 5 : 0); i < watch_states.size(); i++)
        if (watch_states[i] === word)
          found = 1;
      if (!found)
        miss($sformatf("draw state of busy flow %0d reads %h, which no decision left", flow_x, word));
    end
    watch_flow = -1;

    stop_traffic();
    wait_quiet(3000, "writes on a busy flow");
    wait_cycles(40);
    if (!search_splits(0, state_start, state_new, profile_old, profile_new, low1, high1, low2, high2, state_end))
      miss($sformatf("decisions of flow %0d match no order of its table writes (state write between %0d and %0d, profile write between %0d and %0d, %0d decisions)",
                     flow_b, low1, high1, low2, high2, loose_done[0].size()));
    tables.state[flow_b] = state_end;
    tables.profile[flow_b] = profile_new;
    mode[0] = EXACT;
    for (int p = 1; p < PORTS; p++)
      flush_held(p);

    // a register reset while a table read waits behind the clear, then a write elsewhere
    reg_write_word(ADDR_CONTROL, 32'h1);
    clear_start = req_cycle;
    start_access(1'b0, profile_addr(flow_c, 0), 32'h0);
    repeat (3) @(posedge reg_clk);
    #2.7;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge reg_clk);
    #3.1;
    reg_rst_n = 1'b1;
    tables.clear();
    reg_write_word(profile_addr(flow_d, 0), 32'h4000C000);
    if (ack_cycle < clear_start + CLEAR_CYCLES)
      miss("write acknowledged before the clear it waited for could end");
    reg_write_word(profile_addr(flow_d, 1), 32'h00020100);
    tables.profile[flow_d] = 64'h000201004000C000;
    read_table(profile_addr(flow_d, 0), word);
    if (word !== 64'h000201004000C000)
      miss($sformatf("profile written after the register reset reads %h", word));
    reg_expect(ADDR_CONTROL, 32'h0, "CONTROL after the clear");
    for (int i = 0; i < 40; i++)
      add_packet(2, flow_d, 2);
    wait_quiet(2000, "profile written after the register reset");
    check_counters(2);
    flush_held(2);

    // a SEED written during a clear reaches only the flows not yet cleared
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_write_word(ADDR_SEED, 32'hA5A50F0F);
    poll_clear_done();
    for (int f = 0; f < FLOWS; f += 1023) begin
      bit [63:0] expected = state_word(16'h0, flow_seed(f == 0 ? 32'h1 : 32'hA5A50F0F, f));
      read_table(state_addr(f, 0), word);
      if (word !== expected)
        miss($sformatf("draw state of flow %0d reads %h after a SEED write during the clear, expected %h", f, word,
                       expected));
    end

    // a clear started again from flow 0 takes the new SEED everywhere
    reg_write_word(ADDR_CONTROL, 32'h1);
    reg_write_word(ADDR_SEED, 32'h0BADF00D);
    reg_write_word(ADDR_CONTROL, 32'h1);
    poll_clear_done();
    tables.seed = 32'h0BADF00D;
    tables.clear();
    for (int f = 0; f < FLOWS; f += 341) begin
      read_table(state_addr(f, 0), word);
      if (word !== tables.state[f])
        miss($sformatf("draw state of flow %0d reads %h after a restarted clear, expected %h", f, word,
                       tables.state[f]));
    end

    // decisions queued behind a clear use the cleared words
    write_profile(flow_b, profile_old);
    start_loose(0);
    state_start = tables.state[flow_b];
    for (int p = 1; p < PORTS; p++)
      traffic_port[p] = 1'b0;
    start_traffic();
    wait_cycles(100);
    low1 = loose_done[0].size();
    reg_write_word(ADDR_CONTROL, 32'h1);
    high1 = accepted_by_ack;
    wait_cycles(400);
    stop_traffic();
    wait_quiet(3000, "decisions across a clear");
    wait_cycles(40);
    tables.clear();
    if (!search_splits(0, state_start, tables.state[flow_b], profile_old, 64'h0, low1, high1, low1, high1, state_end))
      miss($sformatf("decisions of flow %0d across a clear match no split between %0d and %0d of %0d", flow_b, low1,
                     high1, loose_done[0].size()));
    tables.state[flow_b] = state_end;
    mode[0] = EXACT;

    // global decode on the whole address
    // These accesses come last. Each draws a hold time from the random stream,
    // and earlier they would change the traffic of the sections above.
    // SEED holds a value that none of the written patterns has, so an aliased write shows.
    reg_write_word(ADDR_SEED, 32'h13579BDF);
    for (int a = 5; a < 16; a++)
      reg_expect(16'(a), 32'h0, "unmapped global address");
    for (int a = 4; a < 8; a++)
      foreach (write_patterns[i]) begin
        string what = $sformatf("after %h was written to %h", write_patterns[i], 16'(a));
        reg_write_word(16'(a), write_patterns[i]);
        reg_expect(ADDR_CONTROL, 32'h0, {"CONTROL ", what});
        reg_expect(ADDR_STATUS, 32'h000000F0, {"STATUS ", what});
        reg_expect(ADDR_SEED, 32'h13579BDF, {"SEED ", what});
        if (a == 4)
          reg_expect(ADDR_REVISION, REVISION, {"REVISION ", what});
        else
          reg_expect(16'(a), 32'h0, {"unmapped global address ", what});
      end
    reg_expect(ADDR_REVISION, REVISION, "REVISION after the writes");
    for (int a = 5; a < 16; a++)
      reg_expect(16'(a), 32'h0, "unmapped global address after the writes");
    reg_expect(ADDR_ID, 32'h4B524445, "ID after the writes");
    reg_write_word(ADDR_SEED, tables.seed);
    reg_expect(ADDR_SEED, tables.seed, "SEED written back");
  endtask

  task automatic scan_shift(int cycles);
    int order [5] = '{0, 2, 3, 4, 1};
    for (int i = 0; i < cycles; i++)
      for (int j = 0; j < 5; j++) begin
        scan_in = {8'(random32()), random32(), random32()};
        scan_clk[order[j]] = 1'b1;
        #0.6;
        scan_clk[order[j]] = 1'b0;
        #0.2;
      end
  endtask

  // scan_en and test_mode change only while clk and every scan clock are low
  task automatic at_clock_low();
    @(negedge clk);
    #(period_ns * 0.2);
  endtask

  task automatic pending_access_after_reset();
    int waited = 0;
    while (reg_ack !== 1'b1 && waited < REG_TIMEOUT) begin
      reg_edge();
      waited++;
    end
    if (reg_ack !== 1'b1)
      miss("an access held over the reset was not taken after it");
    else if (reg_rdata !== 32'h4B524445)
      miss($sformatf("an access held over the reset read %h from ID", reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < REG_TIMEOUT) begin
      reg_edge();
      waited++;
    end
  endtask

  task automatic run_modes();
    bit [63:0] word;
    longint start;
    watchdog_cycles = 30000;
    power_up();
    wait_ready();
    for (int p = 0; p < PORTS; p++) begin
      write_profile(flow_of(p, 0), profile_word(16'h6000, 16'h2000, 8'd0, 8'd1, 8'd3));
      use_flows(p, 0, 4);
    end
    start_traffic();
    wait_cycles(600);

    // memory BIST in mid-traffic, with an access waiting
    at_clock_low();
    mbist_en = 1'b1;
    forget_traffic();
    start_access(1'b0, ADDR_ID, 32'h0);
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + 45000)
      @(posedge clk);
    if (mbist_done !== 1'b1)
      miss("mbist_done did not rise in mid-traffic");
    else if (mbist_fail !== 1'b0)
      miss("mbist_fail high after BIST in mid-traffic");
    wait_cycles(20);
    at_clock_low();
    assert_core_reset();
    wait_cycles(4);
    at_clock_low();
    mbist_en = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    pending_access_after_reset();
    wait_ready();
    read_table(profile_addr(flow_of(0, 0), 0), word);
    if (word !== 64'h0)
      miss($sformatf("profile reads %h after BIST and the reset, expected the clear", word));
    wait_cycles(800);

    // scan test in mid-traffic
    at_clock_low();
    test_mode = 1'b1;
    forget_traffic();
    start_access(1'b0, ADDR_ID, 32'h0);
    for (int round = 0; round < 3; round++) begin
      at_clock_low();
      scan_en = 1'b1;
      scan_shift(24);
      at_clock_low();
      scan_en = 1'b0;
      wait_cycles(3);
    end
    at_clock_low();
    assert_core_reset();
    wait_cycles(4);
    at_clock_low();
    test_mode = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    pending_access_after_reset();
    wait_ready();
    wait_cycles(800);
    stop_traffic();
    wait_quiet(3000, "traffic after scan test");
  endtask

  task automatic run_mbist();
    bit [63:0] word;
    longint start;
    longint took;
    watchdog_cycles = 200000;
    power_up();
    wait_ready();
    write_profile(flow_of(1, 3), profile_word(16'h1234, 16'h5678, 8'h9A, 8'h01, 8'h02));

    if (mbist_done !== 1'b0)
      miss("mbist_done high before BIST");
    at_clock_low();
    mbist_en = 1'b1;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + 16 * MARCH_CYCLES)
      @(posedge clk);
    took = cycle - start;
    $display("FIGURE mbist_cycles %0d", took);
    if (mbist_done !== 1'b1)
      miss($sformatf("mbist_done not high %0d cycles after mbist_en", took));
    else if (took < MARCH_CYCLES)
      miss($sformatf("mbist_done after %0d cycles, shorter than one March C- pass of 256 words", took));
    if (mbist_fail !== 1'b0)
      miss("mbist_fail high");
    wait_cycles(50);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      miss("mbist_done or mbist_fail changed while mbist_en stayed high");

    at_clock_low();
    assert_core_reset();
    wait_cycles(4);
    at_clock_low();
    mbist_en = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_ready();
    read_table(profile_addr(flow_of(1, 3), 0), word);
    if (word !== 64'h0)
      miss($sformatf("profile reads %h after BIST and the reset, expected the clear", word));
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 20; i++)
        add_packet(p, flow_of(p, i % 4), random_range(1, 4));
    wait_quiet(2000, "traffic after BIST");

    // a stuck bit in one SRAM alone must show on mbist_fail, for each of the 40
    for (int k = 0; k < 4; k++) begin
      fault_in(1, '{$sformatf("profile_ram%0d", k), ""});
      fault_in(1, '{$sformatf("state_ram%0d", k), ""});
    end
    for (int k = 0; k < 8 * PORTS; k++)
      fault_in(2, '{$sformatf("port%0d", k / 8), $sformatf("bank%0d_ram%0d", k % 8 / 4, k % 4)});
  endtask

  task automatic fault_in(int words, string site [2]);
    longint start;
    string name = words == 2 ? {site[0], " ", site[1]} : site[0];
    fault_site.delete();
    for (int i = 0; i < words; i++)
      fault_site.push_back(site[i]);
    fault_address = 8'(random32());
    fault_bit = random_range(0, 63);
    fault_reads = 0;
    fault_path = "";
    fault_spread = 1'b0;
    fault_on = 1'b1;

    at_clock_low();
    mbist_en = 1'b1;
    start = cycle;
    while (mbist_done !== 1'b1 && cycle < start + 2 * MARCH_CYCLES)
      @(posedge clk);
    if (mbist_done !== 1'b1)
      miss($sformatf("mbist_done not high %0d cycles after mbist_en with a stuck bit in %s", cycle - start, name));
    else if (mbist_fail !== 1'b1)
      miss($sformatf("mbist_fail low with bit %0d of word %0d stuck at 1 in %s", fault_bit, fault_address, name));
    if (fault_reads == 0)
      miss($sformatf("bench: no SRAM took the fault placed in %s", name));
    else if (fault_spread)
      miss($sformatf("bench: the fault placed in %s reached more than one SRAM", name));
    fault_on = 1'b0;

    at_clock_low();
    assert_core_reset();
    wait_cycles(4);
    at_clock_low();
    mbist_en = 1'b0;
    wait_cycles(CORE_RESET_CYCLES);
    #(period_ns * 0.4);
    rst_n = 1'b1;
    wait_cycles(int'(CLEAR_CYCLES) + 16);
  endtask

  // memory BIST with mbist_en rising at eight phases of the clk period
  task automatic run_mbist_phase();
    int period_ps = int'(period_ns * 1000.0);
    longint start_cycle = -1;
    watchdog_cycles = cycle + 40000;
    power_up();

    // never on a clk edge, from 1 ps after one to 1 ps before the next
    for (int phase = 0; phase < BIST_PHASES; phase++) begin
      int offset_ps = 1 + phase * (period_ps - 2) / (BIST_PHASES - 1);
      traffic_then_quiet($sformatf("traffic before BIST phase %0d", phase));
      for (int p = 0; p < PORTS; p++)
        if (in_tready[p] !== 1'b1)
          miss($sformatf("phase %0d: in%0d_tready low before mbist_en", phase, p));
      bist_at_phase(phase, offset_ps, start_cycle);

      at_clock_low();
      assert_core_reset();
      wait_cycles(4);
      at_clock_low();
      mbist_en = 1'b0;
      wait_cycles(CORE_RESET_CYCLES);
      #(period_ns * 0.4);
      rst_n = 1'b1;
    end
    traffic_then_quiet("traffic after the last BIST");
  endtask

  task automatic traffic_then_quiet(string what);
    wait_ready();
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 4; i++)
        add_packet(p, flow_of(p, i), random_range(1, 4));
    wait_quiet(2000, what);
  endtask

  // The first BIST write of every SRAM must fall in one cycle, the same at
  // every phase, and mbist_done must rise after exactly BIST_CYCLES.
  task automatic bist_at_phase(int phase, int offset_ps, inout longint start_cycle);
    longint first_edge;
    longint took;
    longint first;
    real since_edge;
    int count_at [longint];
    string path_at [longint];

    watch_arm();
    wait_cycles(4);
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    if (mbist_done !== 1'b0)
      miss($sformatf("phase %0d: mbist_done high before BIST", phase));
    mbist_en = 1'b1;
    since_edge = $realtime - period_ns / 2.0;
    since_edge = since_edge - $floor(since_edge / period_ns) * period_ns;
    if (since_edge < 0.0005 || since_edge > period_ns - 0.0005)
      miss($sformatf("phase %0d: mbist_en rose on a clk edge", phase));

    // mbist_done is sampled at the falling edge, clear of its update
    took = 0;
    do begin
      @(posedge clk);
      took++;
      if (took == 1)
        first_edge = watch_cycle;
      @(negedge clk);
    end while (mbist_done !== 1'b1 && took < 2 * MARCH_CYCLES);
    $display("mbist_phase %0d: mbist_en %0.0f ps after a clk edge, mbist_done after %0d cycles, mbist_fail %b", phase,
             since_edge * 1000.0, took, mbist_fail);
    if (mbist_done !== 1'b1)
      miss($sformatf("phase %0d: mbist_done not high %0d cycles after mbist_en", phase, took));
    else if (took != BIST_CYCLES)
      miss($sformatf("phase %0d: mbist_done after %0d cycles, expected %0d", phase, took, BIST_CYCLES));
    if (mbist_fail !== 1'b0)
      miss($sformatf("phase %0d: mbist_fail is %b", phase, mbist_fail));
    wait_cycles(8);
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      miss($sformatf("phase %0d: mbist_done or mbist_fail changed while mbist_en stayed high", phase));
    watch_on = 1'b0;

    // first writes by cycle, counting the edge that first samples mbist_en as 1
    foreach (first_write[path]) begin
      longint at = first_write[path] - first_edge + 1;
      if (!count_at.exists(at)) begin
        count_at[at] = 0;
        path_at[at] = path;
      end
      count_at[at]++;
    end
    if (first_write.size() != BIST_SRAMS)
      miss($sformatf("phase %0d: %0d SRAMs written in BIST, expected %0d", phase, first_write.size(), BIST_SRAMS));
    if (count_at.first(first) && first < 1)
      miss($sformatf("phase %0d: %0d SRAMs written in cycle %0d, before the edge that first samples mbist_en", phase,
                     count_at[first], first));
    if (count_at.size() == 1) begin
      $display("mbist_phase %0d: first BIST write of %0d SRAMs in cycle %0d", phase, first_write.size(), first);
      if (start_cycle < 0)
        start_cycle = first;
      else if (first != start_cycle)
        miss($sformatf("phase %0d: first BIST writes in cycle %0d, in cycle %0d at phase 0", phase, first,
                       start_cycle));
    end else begin
      string spread = "";
      foreach (count_at[at])
        spread = {spread, $sformatf("; cycle %0d: %0d SRAMs (%s)", at, count_at[at], path_at[at])};
      miss($sformatf("phase %0d: first BIST writes in %0d cycles%s", phase, count_at.size(), spread));
    end
  endtask

  // an access of each kind, from request to the acknowledge falling, in reg_clk cycles
  task automatic start_access(bit write, bit [15:0] addr, bit [31:0] data);
    reg_edge();
    reg_write = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    req_cycle = cycle;
  endtask

  task automatic sweep_access(int kind, bit [31:0] data);
    case (kind)
      0: start_access(1'b1, ADDR_SEED, data);
      1: start_access(1'b0, profile_addr(flow_of(0, 64), 0), 32'h0);
      default: start_access(1'b1, port_addr(2, HOLD_CAP), 32'd200);
    endcase
  endtask

  task automatic access_length(input int kind, output int length);
    int waited = 0;
    sweep_access(kind, 32'h1);
    length = 0;
    do begin
      reg_edge();
      length++;
    end while (reg_ack !== 1'b1 && length < REG_TIMEOUT);
    reg_req = 1'b0;
    do begin
      reg_edge();
      length++;
    end while (reg_ack !== 1'b0 && length < 2 * REG_TIMEOUT);
    if (kind == 2)
      reg_write_word(port_addr(2, HOLD_CAP), 32'd224);
  endtask

  // an asynchronous assertion that lands on a clk edge is a race of the simulation, not of the design
  task automatic clear_of_clk_edge();
    real since_edge;
    since_edge = $realtime - period_ns / 2.0;
    since_edge = since_edge - $floor(since_edge / period_ns) * period_ns;
    if (since_edge < 0.05 || since_edge > period_ns - 0.05)
      #0.1;
  endtask

  task automatic reset_in_access(int kind, int offset, inout bit [31:0] seed_now);
    bit [31:0] value = random32();
    bit [31:0] data;
    sweep_access(kind, value);
    repeat (offset) @(posedge reg_clk);
    #(0.5 + real'(random_range(0, 90)) * 0.1);

    // withdraw the request as the reset is asserted, never on a clk edge
    clear_of_clk_edge();
    reg_req = 1'b0;
    if (kind != 1) begin
      reg_rst_n = 1'b0;
    end
    if (kind != 0)
      assert_core_reset();
    fork
      if (kind != 1) begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #(real'(random_range(1, 90)) * 0.1);
        reg_rst_n = 1'b1;
      end
      if (kind != 0) begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns * 0.1 * real'(random_range(1, 9)));
        rst_n = 1'b1;
      end
    join

    // an access in the first reg_clk cycle after the reset, answered with its own data
    reg_expect(ADDR_ID, 32'h4B524445, "ID read in the first cycle after the reset");
    if (kind == 0) begin
      reg_read_word(ADDR_SEED, data);
      if (data !== seed_now && data !== value)
        miss($sformatf("SEED reads %h after a register reset in a write of %h over %h", data, value, seed_now));
      seed_now = data;
    end else begin
      reg_write_word(ADDR_SEED, value);
      reg_expect(ADDR_SEED, value, "SEED written in the first cycle after the reset");
      seed_now = value;
      if (kind == 2) begin
        reg_read_word(port_addr(2, HOLD_CAP), data);
        if (data !== 32'd224 && data !== 32'd200)
          miss($sformatf("HOLD_CAP reads %d after a reset in its write", data));
        reg_write_word(port_addr(2, HOLD_CAP), 32'd224);
      end
    end
  endtask

  task automatic run_resets();
    bit [31:0] seed_now = 32'h1;
    int length;
    watchdog_cycles = 120000;

    // from whatever state the design starts in, both resets at their minimum length
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    wait_cycles(5);
    #0.37;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    core_in_reset = 1'b1;
    released_once = 1'b1;
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge reg_clk);
        #2.1;
        reg_rst_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
      end
    join
    wait_ready();

    for (int p = 0; p < PORTS; p++) begin
      write_profile(flow_of(p, 0), profile_word(16'h6000, 16'h2000, 8'd0, 8'd1, 8'd3));
      use_flows(p, 0, 4);
    end
    traffic_min = 1;
    traffic_max = 5;
    for (int p = 0; p < PORTS; p++) begin
      in_gap_pct[p] = 10;
      set_ready(p, 80);
    end
    start_traffic();
    wait_cycles(300);

    // each reset alone and both together, asserted in every reg_clk cycle of an access
    for (int kind = 0; kind < 3; kind++) begin
      access_length(kind, length);
      $display("reset %s: access of %0d reg_clk cycles", kind == 0 ? "reg_rst_n" : kind == 1 ? "rst_n" : "both", length);
      for (int offset = 0; offset <= length; offset++) begin
        reset_in_access(kind, offset, seed_now);
        wait_cycles(random_range(20, 120));
      end
    end
    stop_traffic();
    wait_quiet(3000, "traffic after the resets");
  endtask

  function automatic string port_list(bit [3:0] ports);
    string text = "";
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        text = {text, text == "" ? "" : ",", $sformatf("%0d", p)};
    return text;
  endfunction

  function automatic void window_losses(output int lost_in, output int lost_out, output string where);
    int cycles = int'(window_to - window_from);
    lost_in = 0;
    lost_out = 0;
    where = "";
    for (int p = 0; p < PORTS; p++) begin
      int port_in = cycles - window_in[p];
      int port_out = cycles - window_out[p];
      if (window_unoffered[p] > 0)
        miss($sformatf("bench: port %0d offered no segment in %0d cycles of the window", p, window_unoffered[p]));
      if (window_unready[p] > 0)
        miss($sformatf("bench: out%0d_tready low in %0d cycles of the window", p, window_unready[p]));
      if (port_in + port_out > 0)
        where = {where, $sformatf(", port %0d %0d in %0d out", p, port_in, port_out)};
      lost_in += port_in;
      lost_out += port_out;
    end
  endfunction

  // Port p asks bank (p + slot + b) % 4, except that port `earlier` alone asks bank b in slot 6, the ports
  // `ports` ask it in slot 7 and no port asks it in slot 8. A port moved off bank b in slot 8 takes a bank
  // that slot 7 left idle.
  task automatic slots_once(int b, int earlier, bit [3:0] ports, output int lost_in, output int lost_out,
                            output int worst);
    int bank [AFTER_SLOTS][PORTS];
    bit [3:0] used;
    longint start;
    string where;
    for (int k = 0; k < AFTER_SLOTS; k++)
      for (int p = 0; p < PORTS; p++)
        bank[k][p] = (p + k + b) % 4;

    for (int p = 0; p < PORTS; p++)
      if (bank[6][p] == b)
        bank[6][p] = bank[6][earlier];
    bank[6][earlier] = b;

    used = 4'(1 << b);
    for (int p = 0; p < PORTS; p++)
      if (ports[p])
        bank[7][p] = b;
      else if (bank[7][p] != b)
        used[bank[7][p]] = 1'b1;
    for (int p = 0; p < PORTS; p++)
      if (!ports[p] && bank[7][p] == b)
        for (int other = 0; other < 4; other++)
          if (!used[other]) begin
            bank[7][p] = other;
            used[other] = 1'b1;
            break;
          end

    for (int p = 0; p < PORTS; p++)
      if (bank[8][p] == b) begin
        bank[8][p] = (b + 1) % 4;
        for (int other = 0; other < 4; other++)
          if (!used[other]) begin
            bank[8][p] = other;
            break;
          end
      end

    start = cycle + 20;
    for (int p = 0; p < PORTS; p++)
      for (int k = 0; k < AFTER_SLOTS; k++)
        add_packet(p, flow_of(p, bank[k][p] + 4 * k), SLOT_SEGMENTS, 0, k == 0 ? start : 0, 32);
    latency_max = -1;
    latency_on = 1'b1;
    open_window(start + 30, AFTER_SLOTS * SLOT_SEGMENTS - 30);
    wait_window();
    window_losses(lost_in, lost_out, where);
    wait_quiet(1000, test_name);
    latency_on = 1'b0;
    worst = latency_max;
    $display("bank_slots bank %0d: port %0d in slot 6, ports %s in slot 7: %0d input and %0d output cycles lost, worst latency %0d%s",
             b, earlier, port_list(ports), lost_in, lost_out, worst, where);
  endtask

  // Back-to-back packets in slots of random banks. In a confined run no slot puts four ports on one bank, and
  // no bank is asked by two or more ports in two slots running. Each loss is put down to the slot whose packet
  // came late.
  task automatic random_slots(input bit confined, output int collisions [5], output int lost_in,
                              output int lost_out);
    int banks [RANDOM_SLOTS][PORTS];
    int tags [RANDOM_SLOTS][PORTS];
    int most [RANDOM_SLOTS];
    int index_of [int];
    int first_packet = packets.size();
    int shown = 0;
    int elsewhere = 0;
    int near_four = 0;
    string kind = confined ? "confined" : "free";
    string where;
    longint start = cycle + 20;
    collisions = '{0, 0, 0, 0, 0};
    for (int k = 0; k < RANDOM_SLOTS; k++) begin
      int flows [PORTS];
      bit good;
      do begin
        int on_bank [4] = '{0, 0, 0, 0};
        most[k] = 0;
        for (int p = 0; p < PORTS; p++) begin
          flows[p] = flow_of(p, random_range(0, 63));
          banks[k][p] = flows[p] % 4;
          on_bank[banks[k][p]]++;
        end
        good = 1'b1;
        for (int bank = 0; bank < 4; bank++) begin
          int before_count = 0;
          if (on_bank[bank] > most[k])
            most[k] = on_bank[bank];
          if (k > 0)
            for (int p = 0; p < PORTS; p++)
              if (banks[k - 1][p] == bank)
                before_count++;
          if (on_bank[bank] == 4 || (on_bank[bank] >= 2 && before_count >= 2))
            good = 1'b0;
        end
      end while (confined && !good);
      collisions[most[k]]++;
      for (int p = 0; p < PORTS; p++) begin
        tags[k][p] = next_tag;
        add_packet(p, flows[p], SLOT_SEGMENTS, 0, k == 0 ? start : 0, 32);
      end
    end
    latency_max = -1;
    latency_on = 1'b1;
    open_window(start + 30, RANDOM_SLOTS * SLOT_SEGMENTS - 30);
    wait_window();
    window_losses(lost_in, lost_out, where);
    wait_quiet(3000, test_name);
    latency_on = 1'b0;

    for (int i = first_packet; i < packets.size(); i++)
      index_of[packets[i].tag] = i;
    for (int k = 1; k < RANDOM_SLOTS; k++)
      for (int p = 0; p < PORTS; p++) begin
        int late_out;
        int late_in;
        if (!index_of.exists(tags[k][p]) || !index_of.exists(tags[k - 1][p]))
          continue;
        late_out = int'(packets[index_of[tags[k][p]]].out_cycle - packets[index_of[tags[k - 1][p]]].out_cycle)
                   - SLOT_SEGMENTS;
        late_in = int'(packets[index_of[tags[k][p]]].accept_cycle - packets[index_of[tags[k - 1][p]]].accept_cycle)
                  - SLOT_SEGMENTS;
        if (late_out + late_in <= 0)
          continue;
        if (late_out > 0) begin
          if (most[k] < 4 && most[k - 1] < 4)
            elsewhere += late_out;
          else
            near_four += late_out;
        end
        if (shown < 5) begin
          shown++;
          $display("bank_slots %s: port %0d slot %0d %0d output and %0d input cycles late, banks by port %0d%0d%0d%0d then %0d%0d%0d%0d",
                   kind, p, k, late_out, late_in, banks[k - 1][0], banks[k - 1][1], banks[k - 1][2], banks[k - 1][3],
                   banks[k][0], banks[k][1], banks[k][2], banks[k][3]);
        end
      end
    $display("bank_slots random %s: %0d slots, %0d of four ports on one bank, %0d of three, %0d of two; %0d input and %0d output cycles lost of %0d, packets late by %0d output cycles at or after a four-way collision and %0d elsewhere, worst latency %0d%s",
             kind, RANDOM_SLOTS, collisions[4], collisions[3], collisions[2], lost_in, lost_out,
             window_to - window_from, near_four, elsewhere, latency_max, where);
  endtask

  task automatic run_bank_slots();
    int lost_in;
    int lost_out;
    int worst;
    int cases = 0;
    int losing = 0;
    int total_in = 0;
    int total_out = 0;
    int worst_latency = 0;
    string first_losing = "";
    int collisions [5];
    watchdog_cycles = cycle + 90000;
    power_up();
    wait_ready();

    // three and two ports on a bank that one port asked in the slot before
    for (int count = 3; count >= 2; count--)
      for (int ports = 1; ports < 16; ports++) begin
        if ($countones(4'(ports)) != count)
          continue;
        for (int b = 0; b < 4; b++)
          for (int earlier = 0; earlier < PORTS; earlier++) begin
            slots_once(b, earlier, 4'(ports), lost_in, lost_out, worst);
            cases++;
            if (worst > worst_latency)
              worst_latency = worst;
            if (lost_in + lost_out > 0) begin
              if (losing == 0)
                first_losing = $sformatf("bank %0d, port %0d then ports %s", b, earlier, port_list(4'(ports)));
              losing++;
            end
            total_in += lost_in;
            total_out += lost_out;
          end
      end
    $display("bank_slots: %0d collisions after a same-bank request, %0d input and %0d output cycles lost in %0d of them, worst latency %0d",
             cases, total_in, total_out, losing, worst_latency);
    if (losing > 0)
      miss($sformatf("bank_slots: %0d input and %0d output cycles lost in %0d of %0d collisions after a same-bank request (first: %s)",
                     total_in, total_out, losing, cases, first_losing));

    // flows at random, first inside the collisions that must cost nothing, then over the whole choice
    random_slots(1'b1, collisions, lost_in, lost_out);
    if (lost_in + lost_out > 0)
      miss($sformatf("bank_slots random: %0d input and %0d output cycles lost with no collision of four ports and no bank asked by two or more ports in two slots running",
                     lost_in, lost_out));
    random_slots(1'b0, collisions, lost_in, lost_out);
    if (lost_out > collisions[4] || lost_in > collisions[4])
      miss($sformatf("bank_slots random: %0d input and %0d output cycles lost against %0d collisions of four ports",
                     lost_in, lost_out, collisions[4]));
  endtask

  // ports on one bank, one-segment packets back to back or 64-byte packets at line rate
  task automatic shares_once(bit [3:0] ports, int b, bit line_rate, output bit fair);
    int base [PORTS];
    int count [PORTS];
    int total = 0;
    int n = $countones(ports);
    int bound = SHARE_WAIT_PER_PORT * n;
    real even;
    string counts = "";
    string waits = "";
    fair = 1'b1;
    for (int p = 0; p < PORTS; p++)
      base[p] = in_firsts[p];
    if (line_rate) begin
      longint start = cycle + 20;
      for (int p = 0; p < PORTS; p++)
        if (ports[p])
          for (int i = 0; i < LINE_PACKETS; i++)
            add_packet(p, flow_of(p, b + 4 * (i % 4)), 2, 0, start + longint'(LINE_CYCLES * i), 32);
      open_window(start, LINE_PACKETS * LINE_CYCLES);
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        traffic_port[p] = ports[p];
        traffic_flows[p].delete();
        for (int j = 0; j < 4; j++)
          traffic_flows[p].push_back(flow_of(p, b + 4 * j));
      end
      traffic_min = 1;
      traffic_max = 1;
      traffic_idle = 0;
      traffic_bytes = 0;
      start_traffic();
      wait_cycles(100);
      for (int p = 0; p < PORTS; p++)
        base[p] = in_firsts[p];
      open_window(cycle, SHARE_WINDOW);
    end
    wait_window();
    for (int p = 0; p < PORTS; p++) begin
      count[p] = in_firsts[p] - base[p];
      total += count[p];
    end
    if (!line_rate) begin
      stop_traffic();
      for (int p = 0; p < PORTS; p++)
        traffic_port[p] = 1'b1;
    end
    wait_quiet(line_rate ? 8000 : 2000, test_name);

    even = real'(total) / real'(n);
    for (int p = 0; p < PORTS; p++)
      if (ports[p]) begin
        counts = {counts, $sformatf(" %0d", count[p])};
        waits = {waits, $sformatf(" %0d", first_wait_worst[p])};
        if (100 * count[p] < SHARE_PERCENT * total / n || first_wait_worst[p] > bound)
          fair = 1'b0;
      end
    $display("bank_shares ports %s on bank %0d%s: packets%s in %0d cycles, even share %0.1f, worst first-segment wait%s (bound %0d)",
             port_list(ports), b, line_rate ? " at line rate" : "", counts, window_to - window_from, even, waits,
             bound);
    if (!fair) begin
      int fewest = total;
      int longest = 0;
      for (int p = 0; p < PORTS; p++)
        if (ports[p]) begin
          if (count[p] < fewest)
            fewest = count[p];
          if (first_wait_worst[p] > longest)
            longest = first_wait_worst[p];
        end
      miss($sformatf("bank_shares ports %s on bank %0d%s: fewest packets %0d against an even share of %0.1f (at least %0d%%), longest first-segment wait %0d cycles against %0d",
                     port_list(ports), b, line_rate ? " at line rate" : "", fewest, even, SHARE_PERCENT, longest,
                     bound));
    end
  endtask

  task automatic run_bank_shares();
    bit fair;
    int cases = 0;
    int unfair = 0;
    watchdog_cycles = cycle + 80000;
    power_up();
    wait_ready();

    for (int count = 4; count >= 2; count--)
      for (int ports = 1; ports < 16; ports++) begin
        if ($countones(4'(ports)) != count)
          continue;
        shares_once(4'(ports), cases % 4, 1'b0, fair);
        cases++;
        if (!fair)
          unfair++;
      end
    shares_once(4'b1111, 0, 1'b1, fair);
    cases++;
    if (!fair)
      unfair++;
    $display("bank_shares: %0d of %0d port sets on one bank below %0d%% of an even share or over the wait bound",
             unfair, cases, SHARE_PERCENT);
  endtask

  // a table read timed from reg_req rising to reg_ack seen high, in clk cycles
  task automatic timed_read(input bit [15:0] addr, input longint give_up, output longint waited);
    start_access(1'b0, addr, 32'h0);
    while (reg_ack !== 1'b1 && cycle < req_cycle + give_up)
      reg_edge();
    waited = reg_ack === 1'b1 ? cycle - req_cycle : -1;
  endtask

  task automatic end_read(output bit [31:0] data, output longint waited);
    int edges = 0;
    while (reg_ack !== 1'b1 && edges < REG_TIMEOUT) begin
      reg_edge();
      edges++;
    end
    waited = cycle - req_cycle;
    data = reg_ack === 1'b1 ? reg_rdata : 'x;
    if (reg_ack !== 1'b1)
      miss($sformatf("no acknowledge of the read of %h after %0d cycles", reg_addr, waited));
    reg_req = 1'b0;
    edges = 0;
    do begin
      reg_edge();
      edges++;
    end while (reg_ack !== 1'b0 && edges < REG_TIMEOUT);
    if (reg_ack !== 1'b0)
      miss($sformatf("reg_ack stays high after the access to %h", reg_addr));
  endtask

  // one table read while the ports in `ports` keep bank b busy
  task automatic wait_once(bit [3:0] ports, int b, bit state, bit line_rate, output longint waited);
    int flow = state ? flow_of(1, 32 + b) : flow_of(0, 32 + b);
    bit [15:0] addr = state ? state_addr(flow, 0) : profile_addr(flow, 0);
    bit [31:0] expected = state ? tables.state[flow][31:0] : tables.profile[flow][31:0];
    bit [31:0] data;
    longint give_up = line_rate ? 8000 : TABLE_WAIT_GIVE_UP;
    longint total;
    longint start = cycle + 20;
    if (line_rate) begin
      for (int p = 0; p < PORTS; p++) begin
        start_loose(p);
        for (int i = 0; i < LINE_PACKETS; i++)
          add_packet(p, 0, 2, 0, start + longint'(LINE_CYCLES * i), 32);
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        traffic_port[p] = ports[p];
        traffic_flows[p].delete();
        for (int j = 0; j < 4; j++)
          traffic_flows[p].push_back(flow_of(p, b + 4 * j));
      end
      traffic_min = 1;
      traffic_max = 1;
      traffic_idle = 0;
      traffic_bytes = 0;
      start_traffic();
    end
    while (cycle < start + 200)
      @(posedge clk);

    timed_read(addr, give_up, waited);
    if (!line_rate)
      stop_traffic();
    end_read(data, total);
    if (data !== expected)
      miss($sformatf("%s of flow %0d reads %h, expected %h", state ? "draw state" : "profile", flow, data, expected));
    wait_quiet(line_rate ? 8000 : 2000, test_name);
    for (int p = 0; p < PORTS; p++) begin
      traffic_port[p] = 1'b1;
      mode[p] = EXACT;
    end
    if (waited >= 0)
      $display("table_wait %s read of flow %0d, ports %s on bank %0d%s: acknowledged after %0d cycles",
               state ? "draw-state" : "profile", flow, port_list(ports), b, line_rate ? " at line rate" : "", waited);
    else
      $display("table_wait %s read of flow %0d, ports %s on bank %0d%s: no acknowledge in %0d cycles, %0d cycles once the ports stopped",
               state ? "draw-state" : "profile", flow, port_list(ports), b, line_rate ? " at line rate" : "", give_up,
               total);
  endtask

  task automatic run_table_wait();
    longint waited;
    longint idle [2];
    longint worst = 0;
    int accesses = 0;
    int late = 0;
    int unanswered = 0;
    int bound;
    watchdog_cycles = cycle + 120000;
    power_up();
    wait_ready();
    for (int b = 0; b < 4; b++)
      write_profile(flow_of(0, 32 + b), {8'hA5, 8'd9, 8'd3, 8'h40, 16'(16'h1357 + b), 16'h2468});

    // the same reads with the bank idle
    for (int state = 0; state < 2; state++) begin
      bit [31:0] data;
      wait_cycles(200);
      timed_read(state ? state_addr(flow_of(1, 32), 0) : profile_addr(flow_of(0, 32), 0), TABLE_WAIT_GIVE_UP,
                 idle[state]);
      end_read(data, waited);
    end
    // A grant up to BANK_WAIT cycles late moves the acknowledge by as many reg_clk edges as fit in that time.
    bound = int'(idle[0] > idle[1] ? idle[0] : idle[1])
            + int'($ceil($ceil(real'(BANK_WAIT) * period_ns / 10.0) * 10.0 / period_ns));
    $display("table_wait idle bank: profile read acknowledged after %0d cycles, draw-state read after %0d, bound %0d",
             idle[0], idle[1], bound);

    for (int ports = 1; ports < 16; ports++)
      for (int state = 0; state < 2; state++) begin
        wait_once(4'(ports), ports % 4, state[0], 1'b0, waited);
        accesses++;
        if (waited < 0 || waited > bound)
          late++;
        if (waited < 0)
          unanswered++;
        else if (waited > worst)
          worst = waited;
      end
    for (int state = 0; state < 2; state++) begin
      wait_once(4'b1111, 0, state[0], 1'b1, waited);
      accesses++;
      if (waited < 0 || waited > bound)
        late++;
      if (waited < 0)
        unanswered++;
      else if (waited > worst)
        worst = waited;
    end
    $display("table_wait: %0d table reads on a busy bank, %0d over %0d cycles, %0d of them unanswered while the ports ran, worst answered wait %0d cycles",
             accesses, late, bound, unanswered, worst);
    if (late > 0)
      miss($sformatf("table_wait: %0d of %0d table reads on a busy bank not acknowledged within %0d cycles", late,
                     accesses, bound));
  endtask

  initial begin
    int model_misses;
    for (int p = 0; p < PORTS; p++) begin
      models[p] = new();
      mode[p] = EXACT;
      in_tvalid[p] = 1'b0;
      in_tdata[p] = '0;
      in_tkeep[p] = '0;
      in_tlast[p] = 1'b0;
      in_tuser[p] = '0;
      out_tready[p] = 1'b0;
      in_seg[p] = 0;
      in_idle[p] = 0;
      in_packet[p] = -1;
      in_every[p] = 1;
      in_gap_pct[p] = 0;
      in_count[p] = 0;
      in_firsts[p] = 0;
      in_order[p] = 0;
      presenting[p] = 0;
      pending[p] = 0;
      most_pending[p] = 0;
      most_pending_cycle[p] = 0;
      drawn_holds[p] = 0;
      drawn_dups[p] = 0;
      cuts[p] = 0;
      out_seg[p] = 0;
      out_packet[p] = -1;
      out_copy[p] = 0;
      out_user[p] = '0;
      out_held[p] = 0;
      present_cycle[p] = 0;
      out_count[p] = 0;
      out_copies[p] = 0;
      ready_pct[p] = 100;
      stall_chance[p] = 0;
      stall_min[p] = 0;
      stall_max[p] = 0;
      stall_until[p] = 0;
      last_done[p] = -1;
      last_done_copy[p] = 0;
      last_pass_order[p] = -1;
      loose_next[p] = 0;
    end

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = xorshift32(32'h2545F491 ^ (32'(seed) * 32'h9E3779B1));
    if (random_state == 0)
      random_state = 32'h1;
    void'($value$plusargs("period_ns=%f", period_ns));

    model_misses = check_model();
    if (model_misses != 0)
      miss($sformatf("reference model fails %0d of its own cases", model_misses));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      // the sign-off runs at most 12 bench runs, so the collisions follow the throughput run and the bank
      // tests follow the decision, latency and modes runs
      "throughput": begin
        run_throughput();
        assert_core_reset();
        run_collide(1'b0);
      end
      "collide": run_collide(1'b0);
      "collide4": run_collide(1'b1);
      "decisions": begin
        run_decisions();
        assert_core_reset();
        run_bank_slots();
      end
      "latency": begin
        run_latency();
        assert_core_reset();
        run_bank_shares();
      end
      "workload": run_workload();
      "resets": run_resets();
      "order": run_order();
      "review": run_review();
      "tables": run_tables();
      "modes": begin
        run_modes();
        assert_core_reset();
        run_table_wait();
      end
      // the BIST run also sweeps the phase of mbist_en, for the same limit of 12 runs
      "mbist": begin
        run_mbist();
        run_mbist_phase();
      end
      "mbist_phase": run_mbist_phase();
      "bank_slots": run_bank_slots();
      "bank_shares": run_bank_shares();
      "table_wait": run_table_wait();
      default: miss($sformatf("no test named %s", test_name));
    endcase
    finish_run();
  end

endmodule
