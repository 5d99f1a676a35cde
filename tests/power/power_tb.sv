`ifndef BENCH_TOP
`define BENCH_TOP tde_tb
`endif

module power_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `BENCH_TOP bench ();

  // ACTIVITY
  initial begin
    string path;
    if (!$value$plusargs("activity=%s", path)) path = "activity.saif";
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
