`timescale 1ns/1ps

module mbist_tb;

  `include "instance.svh"

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime REGISTER_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 2;

  // March C- makes ten passes over 256 words, one access a cycle. The margin
  // covers the start synchronizer and the result pipeline.
  localparam int MARCH_CYCLES = 10 * 256;
  localparam int MARGIN_CYCLES = 16;
  localparam int TIMEOUT_CYCLES = 2 * MARCH_CYCLES;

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

  initial begin
    int cycles;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = '0;
    scan_in = '0;
    mbist_en = 1'b0;
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (4) @(negedge clk);

    mbist_en = 1'b1;
    cycles = 0;
    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
      @(negedge clk);
      cycles++;
    end

    // the result must hold once done
    repeat (8) @(negedge clk);
    $display("mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
    if (mbist_done !== 1'b1) begin
      $error("MBIST FAIL: mbist_done is %b after %0d cycles", mbist_done, cycles);
    end else if (mbist_fail !== 1'b0) begin
      $error("MBIST FAIL: mbist_fail is %b", mbist_fail);
    end else if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARGIN_CYCLES) begin
      $error("MBIST FAIL: %0d cycles, expected %0d to %0d", cycles, MARCH_CYCLES, MARCH_CYCLES + MARGIN_CYCLES);
    end else begin
      $display("MBIST PASS: %0d cycles", cycles);
    end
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
