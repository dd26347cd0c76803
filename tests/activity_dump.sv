`timescale 1ns/1ps

module activity_dump;

  pilotfish_tb bench ();

  string path;

  initial begin
    if (!$value$plusargs("dump=%s", path)) begin
      $display("ACTIVITY FAIL: no +dump=FILE");
      $error("no +dump");
      $finish;
    end
    $dumpfile(path);
    $dumpvars(0, bench.dut);
  end

endmodule
