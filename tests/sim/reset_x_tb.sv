`timescale 1ns/1ps

module reset_x_tb;

  `include "instance.svh"

  localparam realtime CORE_PERIOD = 1.0;  // the 1 GHz grade
  localparam realtime REGISTER_PERIOD = 10.0;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REGISTER_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 600;

  int unknown [CONTROLS];
  int first_high [CONTROLS];

  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2) clk = ~clk;
  end

  initial begin
    reg_clk = 1'b0;
    forever #(REGISTER_PERIOD / 2) reg_clk = ~reg_clk;
  end

  // Both resets start asserted at time 0 and are released after their minimum
  // length, each on the falling edge of its own clock.
  initial begin
    reg_rst_n = 1'b0;
    repeat (REGISTER_RESET_CYCLES) @(posedge reg_clk);
    @(negedge reg_clk) reg_rst_n = 1'b1;
  end

  initial begin
    int failures;

    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_clk = '0;
    scan_in = '0;
    mbist_en = 1'b0;
    rst_n = 1'b0;
    for (int index = 0; index < CONTROLS; index++) begin
      first_high[index] = -1;
    end

    repeat (CORE_RESET_CYCLES) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    if (REGISTER_PORT) begin
      wait (reg_rst_n === 1'b1);
    end

    // control outputs after release, sampled between clock edges
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          unknown[index]++;
          if (unknown[index] == 1) begin
            $display("%s is %b in cycle %0d after reset", CONTROL_NAMES[index], controls[index], cycle);
          end
        end else if (controls[index] === 1'b1 && first_high[index] < 0) begin
          first_high[index] = cycle;
        end
      end
    end

    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%s: unknown in %0d of %0d cycles, first high in cycle %0d", CONTROL_NAMES[index], unknown[index],
               CHECK_CYCLES, first_high[index]);
      if (unknown[index] != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("RESET X FAIL: %0d of %0d control outputs unknown after reset", failures, CONTROLS);
    end else begin
      $display("RESET X PASS: %0d control outputs known for %0d cycles after reset", CONTROLS, CHECK_CYCLES);
    end
    $finish;
  end

endmodule
