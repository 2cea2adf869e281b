// Included at the end of pcie_dll_tb by ltssm_step_timing.sh, for the RTL alone (it names the LTSSM's own
// signals). In each run it counts the cycles in which the LTSSM's first-cycle gate on received training-set
// flags can decide a transition: the first cycle of an L0 step that reads them (RUN, DRAIN, PM; no other
// state reads them in a step of its own), past the clear guard, and of those the cycles with a flag up. It
// also times each entry into L0: the cycles from the entry to the first cycle of the RUN step and to the end
// of the clear guard, and counts the entries whose RUN step begins with the guard over.
  int     step_timing_entries = 0;
  int     step_timing_steps = 0;
  int     step_timing_flagged = 0;
  int     step_timing_run_min = 1 << 30;
  int     step_timing_run_max = 0;
  int     step_timing_guard_min = 1 << 30;
  int     step_timing_guard_max = 0;
  int     step_timing_run_guarded = 0;

  initial begin : step_timing
    longint entry;
    bit     timing;
    bit     run_seen;
    bit     guard_seen;
    entry = 0;
    timing = 1'b0;
    run_seen = 1'b0;
    guard_seen = 1'b0;
    forever begin
      @(posedge clk_core);
      #1;
      if (dut.ltssm.fresh_state && dut.ltssm.state == 6'h0A) begin
        entry = core_cycle;
        timing = 1'b1;
        run_seen = 1'b0;
        guard_seen = 1'b0;
        step_timing_entries++;
      end else if (timing) begin
        if (!run_seen && dut.ltssm.step == 3'd1) begin
          run_seen = 1'b1;
          if (guard_seen || dut.ltssm.guard_done)
            step_timing_run_guarded++;
          step_timing_run_min = int'(core_cycle - entry) < step_timing_run_min ? int'(core_cycle - entry)
                                                                               : step_timing_run_min;
          step_timing_run_max = int'(core_cycle - entry) > step_timing_run_max ? int'(core_cycle - entry)
                                                                               : step_timing_run_max;
        end
        if (!guard_seen && dut.ltssm.guard_done) begin
          guard_seen = 1'b1;
          step_timing_guard_min = int'(core_cycle - entry) < step_timing_guard_min ? int'(core_cycle - entry)
                                                                                   : step_timing_guard_min;
          step_timing_guard_max = int'(core_cycle - entry) > step_timing_guard_max ? int'(core_cycle - entry)
                                                                                   : step_timing_guard_max;
        end
        if (run_seen && guard_seen)
          timing = 1'b0;
      end
      if (dut.ltssm.state == 6'h0A && dut.ltssm.fresh_step && !dut.ltssm.fresh_state && dut.ltssm.guard_done &&
          (dut.ltssm.step == 3'd1 || dut.ltssm.step == 3'd4 || dut.ltssm.step == 3'd5)) begin
        step_timing_steps++;
        if (dut.ltssm.cond_any || dut.ltssm.cond_hot_reset) begin
          step_timing_flagged++;
          $display("STEP_TIMING flagged cycle %0d state %h step %0d", core_cycle, dut.ltssm.state,
                   dut.ltssm.step);
        end
      end
    end
  end

  final begin
    $display("STEP_TIMING entries %0d run %0d %0d guard %0d %0d guarded %0d steps %0d flagged %0d",
             step_timing_entries, step_timing_run_min, step_timing_run_max, step_timing_guard_min,
             step_timing_guard_max, step_timing_run_guarded, step_timing_steps, step_timing_flagged);
  end
