// Power-virus activity of l2_slice: the slice bench with a dump of the DUT over a given window

module l2_slice_activity;
  timeunit 1ns;
  timeprecision 1ps;

  l2_slice_tb bench ();

  string  vcd_file;
  longint from_ns;
  longint to_ns;

  // scan off
  initial begin
    force bench.scan_en = 1'b0;
    force bench.test_mode = 1'b0;
  end

  // The netlist is flat, so depth 1 gives every net of the slice and no cell
  // model internals. The dump is switched off at the window end, and the
  // block of x values that $dumpoff writes is cut away afterwards.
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
    $display("ACTIVITY dump from %0d ns", from_ns);
    #(to_ns - from_ns);
    $dumpoff;
    $dumpflush;
    $display("ACTIVITY dump to %0d ns", to_ns);
  end
endmodule
