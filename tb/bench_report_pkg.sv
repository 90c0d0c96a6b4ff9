package bench_report_pkg;

  int error_count = 0;
  longint current_cycle = 0;

  function automatic void report_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", current_cycle, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE cycle %0d: %s", current_cycle, message);
  endfunction

endpackage
