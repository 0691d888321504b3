// The locked bench with a waveform dump of its design.
module smilax_bie_activity_tb;

  timeunit 1ns;
  timeprecision 1ps;

  smilax_bie_tb bench ();

  initial begin
    string dump_file;

    if (!$value$plusargs("dump=%s", dump_file)) begin
      dump_file = "activity.fst";
    end
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
