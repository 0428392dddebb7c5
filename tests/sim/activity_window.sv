`timescale 1ns/1ps

module activity_window;

  realtime end_ns;

  // ends the run at the close of the bench's measurement window
  initial begin
    if (!$value$plusargs("activity_to_ns=%f", end_ns)) begin
      $error("ACTIVITY FAIL: no +activity_to_ns given");
      $finish;
    end else begin
      #(end_ns);
      $display("ACTIVITY WINDOW END %0d ns", longint'($realtime));
      $finish;
    end
  end

endmodule
