`timescale 1ns/1ps

module mbist_tb;

  import fakeram_fault_pkg::*;

  `include "instance.svh"

  localparam realtime CORE_PERIOD = 1.0;  // the 1 GHz grade
  localparam realtime REGISTER_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 2;

  // March C- makes ten passes over 256 words, one access a cycle.
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int TIMEOUT_CYCLES = 2 * MARCH_CYCLES;
  localparam int CLEAR_CYCLES = 400;
  localparam int READY_CYCLES = 600;
  localparam int PHASES = 8;

  // Only the top has the register port. Its five controllers test 40 SRAMs, and
  // it registers mbist_done two stages behind them, so the top's count is the
  // one given for the final netlists in the integration notes (Memory BIST) and
  // a partition's is two cycles less. A count starts with the clk edge that
  // first samples mbist_en as cycle 1.
  localparam int SRAMS = REGISTER_PORT ? 40 : 8;
  localparam int BIST_CYCLES = REGISTER_PORT ? 2567 : 2565;

  int first_cycle = -1;

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  initial begin
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end

  // the SRAM model's count for the first write of each SRAM
  always @(negedge clk)
    watch_cycle <= watch_cycle + 1;

  function automatic bit streams_ready();
    for (int index = 0; index < CONTROLS; index++)
      if (CONTROL_NAMES[index].substr(CONTROL_NAMES[index].len() - 6, CONTROL_NAMES[index].len() - 1) == "tready"
          && controls[index] !== 1'b1)
        return 1'b0;
    return 1'b1;
  endfunction

  // Each phase starts from a reset. The top clears its tables after the
  // release, which writes its SRAMs, so the watch is armed only after the
  // clear. The top's in<p>_tready show its end where the controls hold them. A
  // partition alone gets no credits and keeps in_tready low, so every run also
  // waits at least CLEAR_CYCLES.
  task automatic reset_core();
    int waited = 0;
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    mbist_en = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    if (REGISTER_PORT) begin
      while (!streams_ready() && waited < READY_CYCLES) begin
        @(negedge clk);
        waited++;
      end
      if (!streams_ready()) begin
        $error("MBIST FAIL: stream readies not high %0d cycles after reset", waited);
        $finish;
      end
    end
    repeat (CLEAR_CYCLES - waited) @(negedge clk);
  endtask

  // mbist_en rises offset_ps after a rising edge of clk
  task automatic bist_at(int phase, int offset_ps);
    int cycles;
    int first_edge;
    int count_at [int];
    string path_at [int];
    string failure = "";

    watch_arm();
    repeat (4) @(negedge clk);
    @(posedge clk);
    #(real'(offset_ps) / 1000.0);
    if (mbist_done !== 1'b0)
      failure = $sformatf("mbist_done is %b before mbist_en", mbist_done);
    mbist_en = 1'b1;

    // sampled at the falling edge, clear of the outputs' update
    cycles = 0;
    do begin
      @(posedge clk);
      cycles++;
      if (cycles == 1)
        first_edge = int'(watch_cycle);
      @(negedge clk);
    end while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES);

    // the result must hold once done
    repeat (8) @(negedge clk);
    watch_on = 1'b0;
    $display("phase %0d: mbist_en %0d ps after a clk edge", phase, offset_ps);
    $display("mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
    foreach (first_write[path]) begin
      int at = int'(first_write[path]) - first_edge + 1;
      if (!count_at.exists(at)) begin
        count_at[at] = 0;
        path_at[at] = path;
      end
      count_at[at]++;
    end
    void'(count_at.first(first_cycle));
    foreach (count_at[at])
      $display("phase %0d: first BIST write of %0d SRAMs in cycle %0d, %s among them", phase, count_at[at], at,
               path_at[at]);

    if (failure != "") begin
      $error("MBIST FAIL: %s", failure);
    end else if (mbist_done !== 1'b1) begin
      $error("MBIST FAIL: mbist_done is %b after %0d cycles", mbist_done, cycles);
    end else if (mbist_fail !== 1'b0) begin
      $error("MBIST FAIL: mbist_fail is %b", mbist_fail);
    end else if (cycles != BIST_CYCLES) begin
      $error("MBIST FAIL: %0d cycles, expected %0d", cycles, BIST_CYCLES);
    end else if (first_write.size() != SRAMS) begin
      $error("MBIST FAIL: %0d SRAMs written, expected %0d", first_write.size(), SRAMS);
    end else if (first_cycle < 1) begin
      $error("MBIST FAIL: SRAMs written in cycle %0d, before the edge that first samples mbist_en", first_cycle);
    end else if (count_at.size() != 1) begin
      $error("MBIST FAIL: first BIST writes in %0d different cycles", count_at.size());
    end else begin
      return;
    end
    $finish;
  endtask

  initial begin
    int start_cycle = -1;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = '0;
    scan_in = '0;
    mbist_en = 1'b0;

    // never on a clk edge, from 1 ps after one to 1 ps before the next
    for (int phase = 0; phase < PHASES; phase++) begin
      int period_ps = int'(CORE_PERIOD * 1000.0);
      reset_core();
      bist_at(phase, 1 + phase * (period_ps - 2) / (PHASES - 1));
      if (start_cycle < 0) begin
        start_cycle = first_cycle;
      end else if (first_cycle != start_cycle) begin
        $error("MBIST FAIL: first BIST writes in cycle %0d, in cycle %0d at phase 0", first_cycle, start_cycle);
        $finish;
      end
    end
    $display("MBIST PASS: %0d cycles at each of %0d phases of mbist_en, %0d SRAMs first written in cycle %0d",
             BIST_CYCLES, PHASES, SRAMS, start_cycle);
    $finish;
  end

endmodule

// A read bit stuck at 1 in the SRAM whose instance path holds every word of
// +fault_site (separated by commas), and the failure and mismatch flops that
// rose. Only the single-SRAM fault runs bind it into the top.
module mbist_fault_monitor #(
  parameter int GROUPS = 5,
  parameter int LANES = 40
) (
  input logic              clk,
  input logic [GROUPS-1:0] group_fail,
  input logic [LANES-1:0]  lane_mismatch
);
  import fakeram_fault_pkg::*;

  logic [GROUPS-1:0] groups_seen = '0;
  logic [LANES-1:0]  lanes_seen = '0;

  initial begin
    string site;
    int start;
    int address;

    if ($value$plusargs("fault_site=%s", site)) begin
      start = 0;
      for (int i = 0; i <= site.len(); i++) begin
        if (i == site.len() || site[i] == ",") begin
          fault_site.push_back(site.substr(start, i - 1));
          start = i + 1;
        end
      end
      if ($value$plusargs("fault_address=%d", address))
        fault_address = 8'(address);
      void'($value$plusargs("fault_bit=%d", fault_bit));
      fault_on = 1'b1;
    end
  end

  // A mismatch lasts one cycle, so every rise is kept. Sampling at the falling
  // edge stays clear of the flops' update.
  always @(negedge clk) begin
    for (int i = 0; i < GROUPS; i++)
      if (group_fail[i] === 1'b1)
        groups_seen[i] <= 1'b1;
    for (int i = 0; i < LANES; i++)
      if (lane_mismatch[i] === 1'b1)
        lanes_seen[i] <= 1'b1;
  end

  final begin
    $display("FAULT %s address %0d bit %0d reads %0d spread %0b path %s",
             fault_on ? "on" : "off", fault_address, fault_bit, fault_reads, fault_spread, fault_path);
    $display("FAULT groups %b lanes %b", groups_seen, lanes_seen);
  end

endmodule
