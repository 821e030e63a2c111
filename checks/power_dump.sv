`timescale 1ns/1ps

module power_bench;
  real stop_ns;
  real live_from_ns;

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

  // The bench's disarmed window starts a 1010 pattern of four samples a bit, which repeats
  // every word, so its buses stand still after the first word. A run that asks for a live bus
  // moves every lane to 3.125 samples a bit (1 Gb/s, 2.56 edges a word) once the window starts.
  initial begin
    if ($value$plusargs("live_from_ns=%f", live_from_ns)) begin
      #(live_from_ns * 1ns);
      for (int n = 0; n < 8; n++) begin
        if (bench.u_adc.mode[n] != bench.u_adc.MODE_WAVE) begin
          $fatal(1, "power_bench: lane %0d carries no wave at %0.1f ns", n, $realtime);
        end
        bench.u_adc.unit_samples[n] = 3.125;
      end
    end
  end
endmodule
