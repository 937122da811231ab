  // Late flag from a segment that passed during the refill, with no segment in the loading cycles

  // A single segment of the next window comes in the middle of the refill that strobe_sig
  // starts, and nothing follows it until the refill is over. The refill probe tells which slots
  // were loaded in time to act on it. A copy with a slot that missed it must report late,
  // although no segment arrived while that slot was loaded.
  task automatic run_late();
    window_plan first;
    window_plan probe;
    logic [9:0] probe_index;
    int early;
    int late_copies;
    startup();

    first = random_plan(6, 4);
    probe_index = PROBE_INDEX;
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < 4; f++) begin
        add_random_fault(s, first, $urandom_range(1, slots));
      end
      add_probe_faults(s, probe_index);
    end
    load_and_commit();
    write_start();
    wait_window_ready();

    // the segment reaches the slices after win_end and before the refill's second half
    probe_limit = 2;
    probe_arm = 1'b1;
    run_window(first, 1);
    early = 2 * slots + 2;
    idle_cycles(early - 1);
    drive_cycle(1'b1, probe_index, 16'd0, '0, 1'b0, 1'b0, $urandom(), random_bits_512());
    idle_cycles(minimum_gap());

    probe = new(3);
    probe.add_index(probe_index);
    probe.data_mode = DATA_ZERO;
    probe.random_outcomes();
    probe.step_to = 1;
    probe.close = 1'b0;
    run_window(probe, 1);
    idle_cycles(SEG_LATENCY + 2);
    if (probe_active) begin
      fail("bench error: the refill probe did not finish");
    end

    // a slot that did not act on the early segment was loaded after it
    late_copies = 0;
    for (int c = 0; c < COPIES; c++) begin
      bit missed;
      missed = 1'b0;
      for (int k = 0; k < model.copy_slots[c]; k++) begin
        missed |= probe_first[c][k] != 0;
      end
      model.set_late(c, missed, 1'b1);
      late_copies += int'(missed);
    end
    $display("fie_tb: late, %0d of %0d copies loaded after the segment %0d cycles past strobe_sig", late_copies,
             COPIES, early);
    if (late_copies == 0 || late_copies == COPIES) begin
      fail($sformatf("bench error: %0d of %0d copies late, so the refill did not straddle the segment",
                     late_copies, COPIES));
    end

    probe.step_from = 1;
    probe.step_to = 3;
    probe.close = 1'b1;
    run_window(probe, 1);
    drain_records();
    check_records_done("late");
    check_counters("late");
    check_quiet_registers("late");
    check_latency_figure();
  endtask
