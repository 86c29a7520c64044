// Failure reporting and the bench's shared cycle count.
package pf_check_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  longint core_cycle = 0;             // rising clk_core edges since time zero
  bit checking = 0;                   // off before power-on and during scan shift
  bit settled = 0;                    // every output must be known
  int unsigned failures = 0;
  int unsigned failure_limit = 8;

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", core_cycle, message);
    if (failures >= failure_limit) begin
      $display("BENCH FAIL stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", core_cycle, message);
  endfunction

endpackage
