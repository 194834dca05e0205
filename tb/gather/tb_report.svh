// ----------------------------------------------------------------------------
// tb_report.svh: pass and fail bookkeeping for the gather testbenches
// ----------------------------------------------------------------------------

int checks_failed;
int cases_passed;
int cases_failed;
string case_name;

// A case fails on its first failing check and reports the first few.
task automatic begin_case(string name);
  case_name     = name;
  checks_failed = 0;
endtask

task automatic expect_true(bit condition, string what);
  if (!condition) begin
    if (checks_failed < 5)
      $display("  %s: %s", case_name, what);
    checks_failed++;
  end
endtask

task automatic end_case();
  if (checks_failed == 0) begin
    $display("PASS %s", case_name);
    cases_passed++;
  end else begin
    $display("FAIL %s (%0d checks)", case_name, checks_failed);
    cases_failed++;
  end
endtask

task automatic finish_report();
  $display("%0d passed, %0d failed", cases_passed, cases_failed);
  $finish;
endtask
