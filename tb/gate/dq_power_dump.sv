// Activity dump of the gate-level dq_quant for the power runs
`timescale 1ns/1ps

module dq_power_dump;

  real start_ns;
  string file;

  // The dump holds the whole bench whatever the scope, and $dumpoff is ignored
  // by the simulator, so the dump is cut at the end of the window afterwards.
  initial begin
    if ($value$plusargs("dump_start_ns=%f", start_ns) && $value$plusargs("dump_file=%s", file)) begin
      #(start_ns);
      $dumpfile(file);
      $dumpvars(0, dq_quant_tb.dut);
    end
  end

endmodule

bind dq_quant_tb dq_power_dump u_power_dump ();
