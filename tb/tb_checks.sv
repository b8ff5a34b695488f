// ==========================================================================
// tb_checks.sv : failure count shared with the bound checkers
// ==========================================================================

package tb_checks;

    timeunit 1ns;
    timeprecision 1ps;

    int failures = 0;

    function automatic void fail(input string check, input string message);
        failures++;
        $display("BENCH FAIL [%s] %0.1f ns: %s", check, $realtime, message);
    endfunction

endpackage
