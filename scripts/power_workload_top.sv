// The testbench's own run with the block's activity written to a SAIF file, from the first accepted hint
module power_workload_top;
  timeunit 1ns;
  timeprecision 1ps;

  tpf_tb bench ();

  string path;

  initial begin
    if (!$value$plusargs("activity=%s", path))
      path = "workload.saif";
    do @(posedge bench.clk); while (!(bench.hint_valid === 1'b1 && bench.hint_ready === 1'b1));
    $display("ACTIVITY start %0.3f", $realtime);
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

  final
    $display("ACTIVITY end %0t", $time);
endmodule
