`timescale 1ns/1ps

module rob_power_tb;

  rob_tb tb ();

  string vcd;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd))
      vcd = "rob_power.vcd";
    $dumpfile(vcd);
    $dumpvars(0, tb.dut);
  end

endmodule
