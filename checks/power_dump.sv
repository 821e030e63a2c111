`timescale 1ns/1ps

module power_bench;
  real stop_ns;

  tie_tb bench ();

  // The run ends with its power window, because the simulator counts switching from the
  // window's start to the end of the run.
  initial begin
    if (!$value$plusargs("stop_ns=%f", stop_ns)) begin
      $fatal(1, "power_bench: no stop_ns");
    end
    #(stop_ns * 1ns);
    $display("POWER WINDOW END %0.1f", $realtime);
    $finish;
  end
endmodule
