  // Sustained workload: 16 copies busy, every fault model, windows at the minimum gap,
  // a second bank loaded while windows run, and records drained at full rate. Two
  // windows start right after strobe_sig on the probe index to time the refill.
  localparam logic [9:0] PROBE_INDEX = 10'd1023;

  function automatic bit is_probe_window(int window, int windows);
    return window == windows / 2 || window == windows - 1;
  endfunction

  function automatic void queue_workload_faults(window_plan plans [$], int first, int last, int windows);
    for (int w = first; w < last; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (is_probe_window(w, windows)) begin
          add_probe_faults(s, PROBE_INDEX);
        end else begin
          for (int f = 0; f < 4; f++) begin
            add_random_fault(s, plans[w], slots);
          end
        end
      end
    end
  endfunction

  task automatic workload_windows(window_plan plans [$]);
    int windows;
    windows = plans.size();
    for (int w = 0; w < windows; w++) begin
      int gap;
      gap = w == 0 ? 1 : minimum_gap();
      lead_count = 0;
      if (is_probe_window(w, windows)) begin
        gap = 1;
        lead_count = probe_limit;
        lead_index = PROBE_INDEX;
      end
      if (w + 1 < windows && is_probe_window(w + 1, windows)) begin
        probe_limit = SEGMENT_AFTER_SIG + 4 * slots + 8;
        probe_arm = 1'b1;
      end
      run_window(plans[w], gap);
    end
    lead_count = 0;
  endtask

  task automatic print_throughput_figures();
    close_segment_burst();
    close_record_burst();
    if (segment_bursts == 0 || record_bursts == 0 || refill_probes == 0) begin
      fail($sformatf("throughput not measured: %0d segment bursts, %0d record bursts, %0d refill probes",
                     segment_bursts, record_bursts, refill_probes));
      return;
    end
    $display("FIGURE seg_bits_per_cycle %0d", int'($floor(segment_rate_min)));
    $display("FIGURE refills_per_slice_cycle %0.3f", $floor(refill_rate_min * 1000.0) / 1000.0);
    $display("FIGURE records_per_cycle %0.3f", $floor(record_rate_min * 1000.0) / 1000.0);
    $display("FIGURE seg_latency_cycles %0d", latency_max);
    if (segment_rate_min < 1024.0) begin
      fail($sformatf("segment throughput %0.1f bits per cycle, below 1024", segment_rate_min));
    end
    if (refill_rate_min < 1.0) begin
      fail($sformatf("refill throughput %0.3f slots per slice cycle, below 1", refill_rate_min));
    end
    if (record_rate_min < 1.0) begin
      fail($sformatf("drain throughput %0.3f records per cycle, below 1", record_rate_min));
    end
  endtask

  // every valid segment had the same latency, and it is 7
  function automatic void check_latency_figure();
    if (latency_max < 0) begin
      fail("no segment latency measured");
    end else if (latency_min != SEG_LATENCY || latency_max != SEG_LATENCY) begin
      fail($sformatf("segment latency from %0d to %0d cycles, expected %0d", latency_min, latency_max,
                     SEG_LATENCY));
    end
  endfunction

  // registers once the engine is quiet
  task automatic check_quiet_registers(string what);
    logic [31:0] status;
    check_register({what, ": STATUS"}, ADDR_STATUS, model.status_value(), 32'hF3);
    for (int s = 0; s < SLICES; s++) begin
      logic [31:0] mask;
      mask = model.fill_open[s] ? 32'h01FF_FFFF : 32'h01FF_FE00;
      check_register($sformatf("%s: SLICE_STATUS %0d", what, s), slice_address(s, SLICE_STATUS),
                     model.slice_status_value(s), mask);
      check_register($sformatf("%s: DROP_COUNT %0d", what, s), slice_address(s, DROP_COUNT),
                     model.drop_count[s] & 32'hFFFF);
    end
    reg_read(ADDR_OBS_STATUS, status);
    if (status[21:2] !== '0) begin
      fail($sformatf("%s: OBS_STATUS %08h shows records still being written or drained", what, status));
    end
  endtask

  task automatic run_workload();
    window_plan plans [$];
    int windows;
    int per_bank;
    startup();
    windows = 40;
    void'($value$plusargs("windows=%d", windows));
    per_bank = BANK_ENTRIES / (4 * slots);

    reg_write(ADDR_OBS_CONTROL, 32'h100);
    model.hist_shift = 1;
    check_register("OBS_CONTROL", ADDR_OBS_CONTROL, 32'h100);

    // eight indices a step, 48 steps; the probe windows also send the probe index
    for (int w = 0; w < windows; w++) begin
      window_plan plan;
      plan = random_plan(48, 8);
      if (is_probe_window(w, windows)) begin
        plan.indices[0] = PROBE_INDEX;
      end
      plans.push_back(plan);
    end

    // first bank, then START; each further bank goes in once every slice has a fill bank open
    queue_workload_faults(plans, 0, per_bank < windows ? per_bank : windows, windows);
    load_and_commit();
    write_start();
    wait_window_ready();
    fork
      workload_windows(plans);
      for (int first = per_bank; first < windows; first += per_bank) begin
        while (!(model.fill_open[0] && model.fill_open[1] && model.fill_open[2] && model.fill_open[3])) begin
          emu_step();
        end
        queue_workload_faults(plans, first, first + per_bank < windows ? first + per_bank : windows, windows);
        load_and_commit();
      end
    join

    drain_records();
    check_records_done("workload");
    check_counters("workload");
    check_quiet_registers("workload");
    check_register("RECORD_DROPS", ADDR_RECORD_DROPS, 0);
    check_latency_figure();
    print_throughput_figures();
    $display("fie_tb: %0d windows, %0d entries loaded, %0d late flags expected from the probes",
             windows, loads_transferred, late_flags_expected);
  endtask
