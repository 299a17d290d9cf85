// Runs the cdc_fifo bench in six configurations, one after another.
`timescale 1ns / 1fs
module tb_cdc_fifo (
  output int failures,
  output bit done
);

  cdc_fifo_bench #(.COMMIT(1'b0), .DEPTH_LOG2(4), .NAME("plain_16"))   plain_16 ();
  cdc_fifo_bench #(.COMMIT(1'b0), .DEPTH_LOG2(9), .NAME("plain_512"))  plain_512 ();
  cdc_fifo_bench #(.COMMIT(1'b1), .DEPTH_LOG2(4), .NAME("commit_16"))  commit_16 ();
  cdc_fifo_bench #(.COMMIT(1'b1), .DEPTH_LOG2(9), .NAME("commit_512")) commit_512 ();
  cdc_fifo_bench #(.COMMIT(1'b1), .RELEASE_ON_TAKE(1'b1), .DEPTH_LOG2(4), .NAME("release_16"))  release_16 ();
  cdc_fifo_bench #(.COMMIT(1'b1), .RELEASE_ON_TAKE(1'b1), .DEPTH_LOG2(9), .NAME("release_512")) release_512 ();

  int seed = 1;

  initial begin
    failures = 0;
    done = 1'b0;
    if ($value$plusargs("seed=%d", seed)) $display("seed %0d", seed);
    void'($urandom(seed));

    plain_16.start = 1'b1;
    wait (plain_16.finished);
    plain_512.start = 1'b1;
    wait (plain_512.finished);
    commit_16.start = 1'b1;
    wait (commit_16.finished);
    commit_512.start = 1'b1;
    wait (commit_512.finished);
    release_16.start = 1'b1;
    wait (release_16.finished);
    release_512.start = 1'b1;
    wait (release_512.finished);

    // SUMMARY
    $display("");
    $display("configuration  reopen worst (slower-clock cycles)  8:10    10:10.0005  4:37    37:4    close worst (write, read edges)");
    report(plain_16.NAME, plain_16.reopen_worst_by_pair, plain_16.close_worst_write, plain_16.close_worst_read);
    report(plain_512.NAME, plain_512.reopen_worst_by_pair, plain_512.close_worst_write, plain_512.close_worst_read);
    report(commit_16.NAME, commit_16.reopen_worst_by_pair, commit_16.close_worst_write, commit_16.close_worst_read);
    report(commit_512.NAME, commit_512.reopen_worst_by_pair, commit_512.close_worst_write, commit_512.close_worst_read);
    report(release_16.NAME, release_16.reopen_worst_by_pair, release_16.close_worst_write, release_16.close_worst_read);
    report(release_512.NAME, release_512.reopen_worst_by_pair, release_512.close_worst_write, release_512.close_worst_read);
    $display("worst reopen %0.2f cycles: %s", worst_reopen(), worst_case());
    $display("units finished during a flush under read_hold: %0d %0d %0d %0d %0d %0d",
             plain_16.units_finished_in_flush, plain_512.units_finished_in_flush,
             commit_16.units_finished_in_flush, commit_512.units_finished_in_flush,
             release_16.units_finished_in_flush, release_512.units_finished_in_flush);
    checks(plain_16.NAME, plain_16.check_failures);
    checks(plain_512.NAME, plain_512.check_failures);
    checks(commit_16.NAME, commit_16.check_failures);
    checks(commit_512.NAME, commit_512.check_failures);
    checks(release_16.NAME, release_16.check_failures);
    checks(release_512.NAME, release_512.check_failures);

    failures = plain_16.failed + plain_512.failed + commit_16.failed + commit_512.failed + release_16.failed + release_512.failed;
    $display("%0d passed, %0d failed", plain_16.passed + plain_512.passed + commit_16.passed + commit_512.passed
                                       + release_16.passed + release_512.passed, failures);
    done = 1'b1;
  end

  function automatic void report(input string name, input real worst [4], input int close_write, input int close_read);
    $display("%-14s %35s %-7.2f %-11.2f %-7.2f %-7.2f %0d, %0d", name, "", worst[0], worst[1], worst[2], worst[3],
             close_write, close_read);
  endfunction

  function automatic void checks(input string name, input int failures_by_check [string]);
    foreach (failures_by_check[check]) $display("%s check \"%s\": %0d failures", name, check, failures_by_check[check]);
  endfunction

  function automatic real worst_reopen();
    real worst = plain_16.reopen_worst;
    if (plain_512.reopen_worst > worst) worst = plain_512.reopen_worst;
    if (commit_16.reopen_worst > worst) worst = commit_16.reopen_worst;
    if (commit_512.reopen_worst > worst) worst = commit_512.reopen_worst;
    if (release_16.reopen_worst > worst) worst = release_16.reopen_worst;
    if (release_512.reopen_worst > worst) worst = release_512.reopen_worst;
    return worst;
  endfunction

  function automatic string worst_case();
    real worst = worst_reopen();
    if (plain_16.reopen_worst == worst) return {plain_16.NAME, " ", plain_16.reopen_worst_case};
    if (plain_512.reopen_worst == worst) return {plain_512.NAME, " ", plain_512.reopen_worst_case};
    if (commit_16.reopen_worst == worst) return {commit_16.NAME, " ", commit_16.reopen_worst_case};
    if (commit_512.reopen_worst == worst) return {commit_512.NAME, " ", commit_512.reopen_worst_case};
    if (release_16.reopen_worst == worst) return {release_16.NAME, " ", release_16.reopen_worst_case};
    return {release_512.NAME, " ", release_512.reopen_worst_case};
  endfunction

endmodule
