// Power-virus activity of l2_top: the top bench with a dump of the DUT over a given window

module l2_top_activity;
  timeunit 1ns;
  timeprecision 1ps;

  l2_top_tb bench ();

  string  vcd_file;
  longint from_ns;
  longint to_ns;

  // scan off
  initial begin
    force bench.scan_en = 1'b0;
    force bench.test_mode = 1'b0;
  end

  // The top's netlist and each slice's are flat, so depth 1 in each gives every
  // net and no cell model internals. The slice instance names are those of the
  // netlist. The dump is switched off at the window end, and the block of x
  // values that $dumpoff writes is cut away afterwards.
  initial begin
    if (!$value$plusargs("activity_vcd=%s", vcd_file)
        || !$value$plusargs("activity_from_ns=%d", from_ns)
        || !$value$plusargs("activity_to_ns=%d", to_ns)) begin
      $fatal(1, "ACTIVITY ERROR: +activity_vcd, +activity_from_ns and +activity_to_ns are needed");
    end
    if (to_ns <= from_ns) begin
      $fatal(1, "ACTIVITY ERROR: empty window %0d to %0d ns", from_ns, to_ns);
    end
    $dumpfile(vcd_file);
    #(from_ns);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_slice0);
    $dumpvars(1, bench.dut.u_slice1);
    $dumpvars(1, bench.dut.u_slice2);
    $dumpvars(1, bench.dut.u_slice3);
    $dumpvars(1, bench.dut.u_slice4);
    $dumpvars(1, bench.dut.u_slice5);
    $dumpvars(1, bench.dut.u_slice6);
    $dumpvars(1, bench.dut.u_slice7);
    $display("ACTIVITY dump from %0d ns", from_ns);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("ACTIVITY dump to %0d ns", to_ns);
  end
endmodule
