// The workload bench with a dump of the design's value changes in two windows, the times
// given as plusargs in ns: the full-load window from load_start_ns and the disarmed window
// from idle_start_ns, each dump_ns long. Without dump_file nothing is dumped.
module power_bench;
  real load_start;
  real idle_start;
  real length;
  string file;

  tie_tb bench ();

  initial begin : dump
    if (!$value$plusargs("dump_file=%s", file)) begin
      disable dump;
    end
    if (!$value$plusargs("load_start_ns=%f", load_start) || !$value$plusargs("idle_start_ns=%f", idle_start)
        || !$value$plusargs("dump_ns=%f", length)) begin
      $fatal(1, "power_bench: window plusargs missing");
    end
    $dumpfile(file);
    $dumpvars(0, power_bench.bench.dut);
    $dumpoff;
    #(load_start * 1ns);
    $dumpon;
    #(length * 1ns);
    $dumpoff;
    #((idle_start - load_start - length) * 1ns);
    $dumpon;
    #(length * 1ns);
    $dumpoff;
    $dumpflush;
  end
endmodule
