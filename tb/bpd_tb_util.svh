// Bench tasks for both testbenches

int    errors = 0;
int    max_errors = 10;
real   period_ns = 0.941;
string case_root = "tests/cases";
string test_name = "";
int    seed = 1;

// read the run options
task automatic read_options();
  if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
  if (period_ns < 0.1 || period_ns > 100.0) halt($sformatf("period_ns=%0f is out of range", period_ns));
  if (!$value$plusargs("test=%s", test_name)) test_name = "";
  if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
  if (!$value$plusargs("seed=%d", seed)) seed = 1;
  if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 10;
  void'($urandom(seed));
endtask

// end the run at once; the caller's process waits here because $finish only takes effect at the end of the step
task automatic halt(input string why);
  $display("BENCH FAIL %s", why);
  $finish;
  forever #(1000.0);
endtask

// report an error, stop after too many
task automatic fail(input string what);
  errors++;
  $display("ERROR at %0.3f ns: %s", $realtime, what);
  if (errors >= max_errors) halt($sformatf("%0d errors, the last: %s", errors, what));
endtask

// end the run with the verdict line
task automatic bench_done();
  if (errors > 0) halt($sformatf("%0d errors", errors));
  $display("BENCH PASS");
  $finish;
endtask

// stop a run that hangs
task automatic start_watchdog(input real limit_ns);
  fork
    begin
      #(limit_ns);
      halt($sformatf("watchdog: no verdict after %0.0f ns", limit_ns));
    end
  join_none
endtask

function automatic string case_file(input string name, input string file);
  return {case_root, "/", name, "/", file};
endfunction

function automatic int random_range(input int low, input int high);
  return low + int'($urandom % (high - low + 1));
endfunction
