Release 1.2 functional ECO, testbenches: +test=mbist_phase raises mbist_en at
eight phases of the clk period and checks that all 40 SRAMs take their first
BIST write in one cycle and that mbist_done rises after exactly 2,567 cycles.
The netlist BIST testbench sweeps the same phases. The SRAM model records the
first write of each instance once the testbench arms its watch.

--- a/models/fakeram_256x64.sv
+++ b/models/fakeram_256x64.sv
@@ -23,6 +23,18 @@
     return fault_site.size() > 0;
   endfunction
 
+  // First write of each instance after the testbench arms the watch, as the
+  // value of watch_cycle. The testbench counts watch_cycle on the falling edge
+  // of clk, so that an SRAM reads it clear of its own update.
+  bit        watch_on = 1'b0;
+  longint    watch_cycle = 0;
+  longint    first_write [string];
+
+  function automatic void watch_arm();
+    first_write.delete();
+    watch_on = 1'b1;
+  endfunction
+
 endpackage
 
 // simulation model of the 256x64 SRAM macro; writes replace the word
@@ -64,4 +76,12 @@
     end
   end
 
+  // first write seen by the watch
+  string path;
+  initial path = $sformatf("%m");
+
+  always @(posedge clk)
+    if (watch_on && ce_in && we_in && !first_write.exists(path))
+      first_write[path] = watch_cycle;
+
 endmodule
--- a/tb/kapiti_tb.sv
+++ b/tb/kapiti_tb.sv
@@ -9,8 +9,16 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int REG_RESET_CYCLES = 2;
   localparam longint MARCH_CYCLES = 10 * 256;
+  localparam int BIST_PHASES = 8;
+  localparam int BIST_SRAMS = 40;
   localparam int REG_TIMEOUT = 400;
 
+  // Cycles of clk from mbist_en to mbist_done, the edge that first samples
+  // mbist_en being cycle 1, as the final netlists gave in the integration
+  // notes (Memory BIST). A partition's start and the top's now pass the same
+  // synchronizer, so the figure holds at every phase of mbist_en.
+  localparam int BIST_CYCLES = 2567;
+
   // sustained rates and latency
   localparam real DECISION_BOUND = 5.0;
   localparam int LATENCY_BOUND = 20;
@@ -324,6 +332,10 @@
     end
   end
 
+  // the SRAM model's count for the first write of each SRAM
+  always @(negedge clk)
+    watch_cycle <= watch_cycle + 1;
+
   // clocks
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -2021,6 +2033,115 @@
     wait_cycles(int'(CLEAR_CYCLES) + 16);
   endtask
 
+  // memory BIST with mbist_en rising at eight phases of the clk period
+  task automatic run_mbist_phase();
+    int period_ps = int'(period_ns * 1000.0);
+    longint start_cycle = -1;
+    watchdog_cycles = cycle + 40000;
+    power_up();
+
+    // never on a clk edge, from 1 ps after one to 1 ps before the next
+    for (int phase = 0; phase < BIST_PHASES; phase++) begin
+      int offset_ps = 1 + phase * (period_ps - 2) / (BIST_PHASES - 1);
+      traffic_then_quiet($sformatf("traffic before BIST phase %0d", phase));
+      for (int p = 0; p < PORTS; p++)
+        if (in_tready[p] !== 1'b1)
+          miss($sformatf("phase %0d: in%0d_tready low before mbist_en", phase, p));
+      bist_at_phase(phase, offset_ps, start_cycle);
+
+      at_clock_low();
+      assert_core_reset();
+      wait_cycles(4);
+      at_clock_low();
+      mbist_en = 1'b0;
+      wait_cycles(CORE_RESET_CYCLES);
+      #(period_ns * 0.4);
+      rst_n = 1'b1;
+    end
+    traffic_then_quiet("traffic after the last BIST");
+  endtask
+
+  task automatic traffic_then_quiet(string what);
+    wait_ready();
+    for (int p = 0; p < PORTS; p++)
+      for (int i = 0; i < 4; i++)
+        add_packet(p, flow_of(p, i), random_range(1, 4));
+    wait_quiet(2000, what);
+  endtask
+
+  // The first BIST write of every SRAM must fall in one cycle, the same at
+  // every phase, and mbist_done must rise after exactly BIST_CYCLES.
+  task automatic bist_at_phase(int phase, int offset_ps, inout longint start_cycle);
+    longint first_edge;
+    longint took;
+    longint first;
+    real since_edge;
+    int count_at [longint];
+    string path_at [longint];
+
+    watch_arm();
+    wait_cycles(4);
+    @(posedge clk);
+    #(real'(offset_ps) / 1000.0);
+    if (mbist_done !== 1'b0)
+      miss($sformatf("phase %0d: mbist_done high before BIST", phase));
+    mbist_en = 1'b1;
+    since_edge = $realtime - period_ns / 2.0;
+    since_edge = since_edge - $floor(since_edge / period_ns) * period_ns;
+    if (since_edge < 0.0005 || since_edge > period_ns - 0.0005)
+      miss($sformatf("phase %0d: mbist_en rose on a clk edge", phase));
+
+    // mbist_done is sampled at the falling edge, clear of its update
+    took = 0;
+    do begin
+      @(posedge clk);
+      took++;
+      if (took == 1)
+        first_edge = watch_cycle;
+      @(negedge clk);
+    end while (mbist_done !== 1'b1 && took < 2 * MARCH_CYCLES);
+    $display("mbist_phase %0d: mbist_en %0.0f ps after a clk edge, mbist_done after %0d cycles, mbist_fail %b", phase,
+             since_edge * 1000.0, took, mbist_fail);
+    if (mbist_done !== 1'b1)
+      miss($sformatf("phase %0d: mbist_done not high %0d cycles after mbist_en", phase, took));
+    else if (took != BIST_CYCLES)
+      miss($sformatf("phase %0d: mbist_done after %0d cycles, expected %0d", phase, took, BIST_CYCLES));
+    if (mbist_fail !== 1'b0)
+      miss($sformatf("phase %0d: mbist_fail is %b", phase, mbist_fail));
+    wait_cycles(8);
+    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
+      miss($sformatf("phase %0d: mbist_done or mbist_fail changed while mbist_en stayed high", phase));
+    watch_on = 1'b0;
+
+    // first writes by cycle, counting the edge that first samples mbist_en as 1
+    foreach (first_write[path]) begin
+      longint at = first_write[path] - first_edge + 1;
+      if (!count_at.exists(at)) begin
+        count_at[at] = 0;
+        path_at[at] = path;
+      end
+      count_at[at]++;
+    end
+    if (first_write.size() != BIST_SRAMS)
+      miss($sformatf("phase %0d: %0d SRAMs written in BIST, expected %0d", phase, first_write.size(), BIST_SRAMS));
+    if (count_at.first(first) && first < 1)
+      miss($sformatf("phase %0d: %0d SRAMs written in cycle %0d, before the edge that first samples mbist_en", phase,
+                     count_at[first], first));
+    if (count_at.size() == 1) begin
+      $display("mbist_phase %0d: first BIST write of %0d SRAMs in cycle %0d", phase, first_write.size(), first);
+      if (start_cycle < 0)
+        start_cycle = first;
+      else if (first != start_cycle)
+        miss($sformatf("phase %0d: first BIST writes in cycle %0d, in cycle %0d at phase 0", phase, first,
+                       start_cycle));
+    end else begin
+      string spread = "";
+      foreach (count_at[at])
+        spread = {spread, $sformatf("; cycle %0d: %0d SRAMs (%s)", at, count_at[at], path_at[at])};
+      miss($sformatf("phase %0d: first BIST writes in %0d cycles%s", phase, count_at.size(), spread));
+    end
+  endtask
+
   // an access of each kind, from request to the acknowledge falling, in reg_clk cycles
   task automatic start_access(bit write, bit [15:0] addr, bit [31:0] data);
     reg_edge();
@@ -2241,7 +2362,12 @@
       "review": run_review();
       "tables": run_tables();
       "modes": run_modes();
-      "mbist": run_mbist();
+      // the BIST run also sweeps the phase of mbist_en, for the same limit of 12 runs
+      "mbist": begin
+        run_mbist();
+        run_mbist_phase();
+      end
+      "mbist_phase": run_mbist_phase();
       default: miss($sformatf("no test named %s", test_name));
     endcase
     finish_run();
--- a/tests/sim/mbist_tb.sv
+++ b/tests/sim/mbist_tb.sv
@@ -2,6 +2,8 @@
 
 module mbist_tb;
 
+  import fakeram_fault_pkg::*;
+
   `include "instance.svh"
 
   localparam realtime CORE_PERIOD = 1.176;
@@ -9,11 +11,22 @@
   localparam int CORE_RESET_CYCLES = 16;
   localparam int REGISTER_RESET_CYCLES = 2;
 
-  // March C- makes ten passes over 256 words, one access a cycle. The margin
-  // covers the start synchronizer and the result pipeline.
+  // March C- makes ten passes over 256 words, one access a cycle.
   localparam int MARCH_CYCLES = 10 * 256;
-  localparam int MARGIN_CYCLES = 16;
   localparam int TIMEOUT_CYCLES = 2 * MARCH_CYCLES;
+  localparam int CLEAR_CYCLES = 400;
+  localparam int READY_CYCLES = 600;
+  localparam int PHASES = 8;
+
+  // Only the top has the register port. Its five controllers test 40 SRAMs, and
+  // it registers mbist_done two stages behind them, so the top's count is the
+  // one given for the final netlists in the integration notes (Memory BIST) and
+  // a partition's is two cycles less. A count starts with the clk edge that
+  // first samples mbist_en as cycle 1.
+  localparam int SRAMS = REGISTER_PORT ? 40 : 8;
+  localparam int BIST_CYCLES = REGISTER_PORT ? 2567 : 2565;
+
+  int first_cycle = -1;
 
   initial begin
     clk = 1'b0;
@@ -31,38 +44,130 @@
     @(negedge reg_clk) reg_rst_n = 1'b1;
   end
 
-  initial begin
-    int cycles;
-
-    test_mode = 1'b0;
-    scan_en = 1'b0;
-    scan_clk = '0;
-    scan_in = '0;
-    mbist_en = 1'b0;
+  // the SRAM model's count for the first write of each SRAM
+  always @(negedge clk)
+    watch_cycle <= watch_cycle + 1;
+
+  function automatic bit streams_ready();
+    for (int index = 0; index < CONTROLS; index++)
+      if (CONTROL_NAMES[index].substr(CONTROL_NAMES[index].len() - 6, CONTROL_NAMES[index].len() - 1) == "tready"
+          && controls[index] !== 1'b1)
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Each phase starts from a reset. The top clears its tables after the
+  // release, which writes its SRAMs, so the watch is armed only after the
+  // clear. The top's in<p>_tready show its end where the controls hold them. A
+  // partition alone gets no credits and keeps in_tready low, so every run also
+  // waits at least CLEAR_CYCLES.
+  task automatic reset_core();
+    int waited = 0;
     rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    mbist_en = 1'b0;
     repeat (CORE_RESET_CYCLES) @(posedge clk);
     @(negedge clk) rst_n = 1'b1;
-    repeat (4) @(negedge clk);
+    if (REGISTER_PORT) begin
+      while (!streams_ready() && waited < READY_CYCLES) begin
+        @(negedge clk);
+        waited++;
+      end
+      if (!streams_ready()) begin
+        $error("MBIST FAIL: stream readies not high %0d cycles after reset", waited);
+        $finish;
+      end
+    end
+    repeat (CLEAR_CYCLES - waited) @(negedge clk);
+  endtask
+
+  // mbist_en rises offset_ps after a rising edge of clk
+  task automatic bist_at(int phase, int offset_ps);
+    int cycles;
+    int first_edge;
+    int count_at [int];
+    string path_at [int];
+    string failure = "";
 
+    watch_arm();
+    repeat (4) @(negedge clk);
+    @(posedge clk);
+    #(real'(offset_ps) / 1000.0);
+    if (mbist_done !== 1'b0)
+      failure = $sformatf("mbist_done is %b before mbist_en", mbist_done);
     mbist_en = 1'b1;
+
+    // sampled at the falling edge, clear of the outputs' update
     cycles = 0;
-    while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES) begin
-      @(negedge clk);
+    do begin
+      @(posedge clk);
       cycles++;
-    end
+      if (cycles == 1)
+        first_edge = int'(watch_cycle);
+      @(negedge clk);
+    end while (mbist_done !== 1'b1 && cycles < TIMEOUT_CYCLES);
 
     // the result must hold once done
     repeat (8) @(negedge clk);
+    watch_on = 1'b0;
+    $display("phase %0d: mbist_en %0d ps after a clk edge", phase, offset_ps);
     $display("mbist_done after %0d cycles, mbist_fail %b", cycles, mbist_fail);
-    if (mbist_done !== 1'b1) begin
+    foreach (first_write[path]) begin
+      int at = int'(first_write[path]) - first_edge + 1;
+      if (!count_at.exists(at)) begin
+        count_at[at] = 0;
+        path_at[at] = path;
+      end
+      count_at[at]++;
+    end
+    void'(count_at.first(first_cycle));
+    foreach (count_at[at])
+      $display("phase %0d: first BIST write of %0d SRAMs in cycle %0d, %s among them", phase, count_at[at], at,
+               path_at[at]);
+
+    if (failure != "") begin
+      $error("MBIST FAIL: %s", failure);
+    end else if (mbist_done !== 1'b1) begin
       $error("MBIST FAIL: mbist_done is %b after %0d cycles", mbist_done, cycles);
     end else if (mbist_fail !== 1'b0) begin
       $error("MBIST FAIL: mbist_fail is %b", mbist_fail);
-    end else if (cycles < MARCH_CYCLES || cycles > MARCH_CYCLES + MARGIN_CYCLES) begin
-      $error("MBIST FAIL: %0d cycles, expected %0d to %0d", cycles, MARCH_CYCLES, MARCH_CYCLES + MARGIN_CYCLES);
+    end else if (cycles != BIST_CYCLES) begin
+      $error("MBIST FAIL: %0d cycles, expected %0d", cycles, BIST_CYCLES);
+    end else if (first_write.size() != SRAMS) begin
+      $error("MBIST FAIL: %0d SRAMs written, expected %0d", first_write.size(), SRAMS);
+    end else if (first_cycle < 1) begin
+      $error("MBIST FAIL: SRAMs written in cycle %0d, before the edge that first samples mbist_en", first_cycle);
+    end else if (count_at.size() != 1) begin
+      $error("MBIST FAIL: first BIST writes in %0d different cycles", count_at.size());
     end else begin
-      $display("MBIST PASS: %0d cycles", cycles);
+      return;
+    end
+    $finish;
+  endtask
+
+  initial begin
+    int start_cycle = -1;
+
+    test_mode = 1'b0;
+    scan_en = 1'b0;
+    scan_clk = '0;
+    scan_in = '0;
+    mbist_en = 1'b0;
+
+    // never on a clk edge, from 1 ps after one to 1 ps before the next
+    for (int phase = 0; phase < PHASES; phase++) begin
+      int period_ps = int'(CORE_PERIOD * 1000.0);
+      reset_core();
+      bist_at(phase, 1 + phase * (period_ps - 2) / (PHASES - 1));
+      if (start_cycle < 0) begin
+        start_cycle = first_cycle;
+      end else if (first_cycle != start_cycle) begin
+        $error("MBIST FAIL: first BIST writes in cycle %0d, in cycle %0d at phase 0", first_cycle, start_cycle);
+        $finish;
+      end
     end
+    $display("MBIST PASS: %0d cycles at each of %0d phases of mbist_en, %0d SRAMs first written in cycle %0d",
+             BIST_CYCLES, PHASES, SRAMS, start_cycle);
     $finish;
   end
 
