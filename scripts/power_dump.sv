// Dumps the nets of the netlist under test, one level deep, for the power estimate.
module power_dump;
  string file;

  initial begin
    if (!$value$plusargs("power_vcd=%s", file))
      $fatal(1, "power_dump: no +power_vcd file");
    $dumpfile(file);
    $dumpvars(1, `POWER_SCOPE);
  end
endmodule
