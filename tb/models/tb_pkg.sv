// ============================================================================
// tb_pkg.sv : shared testbench state, logging and model controls
// ============================================================================

`timescale 1ps/1ps

package tb_pkg;

  // ---------------------------------------------------------------- run state
  real    t0_ps      = 0.0;
  bit     t0_valid   = 1'b0;
  bit     done       = 1'b0;
  int     errors     = 0;
  string  error_texts [$];
  int     max_lines  = 200;
  integer events_fd  = 0;
  string  case_dir   = "";
  string  run_dir    = "";

  // ---------------------------------------------------------------- PHY controls
  real    phy_ppm       [8];
  real    phy_stop_from [8];
  real    phy_stop_to   [8];
  int     phy_kick      [8];
  int     phy_kick_line [8];
  real    phy_kick_rise [8];

  // ---------------------------------------------------------------- host controls
  int     host_inject   = 0;
  real    core_reset_ps = -1.0e12;
  bit     core_in_reset = 1'b0;

  // ---------------------------------------------------------------- domain reset levels
  // Copies of the synchronized resets, 1 while the domain runs. Builds
  // without reset probes leave them at 1.
  bit     usb_domain_up  = 1'b1;
  bit     core_domain_up = 1'b1;

  // ---------------------------------------------------------------- time helpers
  function automatic longint rel_ns(input real t_ps);
    real rel;
    rel = (t_ps - t0_ps) / 1000.0;
    if (rel >= 0.0)
      return longint'($floor(rel));
    return -longint'($floor(-rel));
  endfunction

  function automatic string path(input string name);
    return {run_dir, "/", name};
  endfunction

  // ---------------------------------------------------------------- events file
  // Models may report before the testbench has read its plusargs, so the
  // run folder is taken from the command line here. Without +run_dir the
  // lines only go to the log.
  bit events_tried = 1'b0;

  function automatic void open_events();
    if (!events_tried) begin
      events_tried = 1'b1;
      if ($value$plusargs("run_dir=%s", run_dir)) begin
        events_fd = $fopen(path("events_out.txt"), "w");
        if (events_fd == 0)
          $display("tb: cannot open %s", path("events_out.txt"));
        else
          $fdisplay(events_fd, "# written by tb/tsa_tb.sv");
      end
    end
  endfunction

  function automatic void event_line_at(input real t_ps, input string text);
    open_events();
    if (events_fd != 0) begin
      $fdisplay(events_fd, "%0d %s", rel_ns(t_ps), text);
      $fflush(events_fd);
    end
  endfunction

  // Callers pass $realtime, because Icarus has no time scope inside a package
  function automatic void event_line(input real t_ps, input string text);
    event_line_at(t_ps, text);
  endfunction

  // Every model check ends here, so the exit code and events_out.txt agree.
  function automatic void error(input real t_ps, input string text);
    errors++;
    if (errors <= max_lines) begin
      error_texts.push_back(text);
      $display("[%0d ns] ERROR %s", rel_ns(t_ps), text);
      event_line_at(t_ps, {"ERROR ", text});
    end else if (errors == max_lines + 1) begin
      $display("[%0d ns] ERROR further errors suppressed", rel_ns(t_ps));
      event_line_at(t_ps, "ERROR further errors suppressed");
    end
  endfunction

  function automatic void note(input real t_ps, input string text);
    $display("[%0d ns] %s", rel_ns(t_ps), text);
  endfunction

endpackage
