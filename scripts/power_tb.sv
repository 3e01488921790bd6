// ==========================================================================
// power_tb.sv
// Top testbench with a value change dump from a given time
// ==========================================================================

`timescale 1ns/1ps

module power_tb;

  ior_tb bench ();

  // ==========================================================================
  // Dump
  // ==========================================================================
  real   dump_from_ns;
  string dump_file;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from_ns)) begin
        $display("POWER DUMP FAIL: no start time for %s", dump_file);
        $finish(1);
      end
      #(dump_from_ns);
      $dumpfile(dump_file);
      $dumpvars(0, power_tb.bench.dut);
      $display("POWER DUMP from %0.0f ns", $realtime);
    end
  end

endmodule
