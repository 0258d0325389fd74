module idle_power_tb;
  niihau_cdr_tb u_bench ();

  // one window of the workload run goes to the dump file, and the run ends with the window
  string dump_file;
  real dump_from;
  real dump_to;

  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to)) begin
        $display("idle_power_tb: dump window not given");
        $finish;
      end
      $dumpfile(dump_file);
      #(dump_from);
      $dumpvars(0, u_bench.dut);
      #(dump_to - dump_from);
      $dumpflush;
      $display("POWER WINDOW %0.1f %0.1f", dump_from, dump_to);
      $finish;
    end
  end
endmodule
