// Deliberately failing unit test, which the unit test runner must report as a failure.
module unit_broken_tb;
  initial begin
    $display("FAIL unit_broken_tb: deliberate failure");
    $finish;
  end
endmodule
