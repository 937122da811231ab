  // faults whose every slot acts on the first segment of the plan
  function automatic void add_override_fault(int slice, window_plan plan, int turn);
    int id;
    id = new_fault_id();
    for (int k = 0; k < slots; k++) begin
      slice_faults[slice].push_back(make_entry(id, plan.indices[0], 10 * k + turn, (k + turn) % 4, 0,
                                               k == 0 ? 0 : 3, 255));
    end
  endfunction

  function automatic int loaded_copies();
    int count;
    count = 0;
    for (int c = 0; c < COPIES; c++) begin
      count += int'(model.copy_loaded[c]);
    end
    return count;
  endfunction

  // Windows: bubbles with exact latency, every override at the minimum gap, short windows
  // back to back, the refill probe below the minimum gap, and a window cut off by an overrun.
  task automatic run_windows();
    window_plan plans [$];
    window_plan plan;
    logic [31:0] status;
    int last_count;
    startup();

    for (int w = 0; w < 3; w++) begin
      plan = random_plan(12, 6);
      plan.bubble_percent = 30;
      plans.push_back(plan);
    end
    for (int w = 0; w < 2; w++) begin
      plan = random_plan(6, 4);
      plan.shuffle = 1'b0;
      plan.data_mode = w == 0 ? DATA_ZERO : DATA_ONES;
      plans.push_back(plan);
    end
    for (int w = 0; w < 4; w++) begin
      plans.push_back(random_plan(2, 2));
    end
    plan = random_plan(8, 4);
    plan.indices[0] = PROBE_INDEX;
    plans.push_back(plan);
    plans.push_back(random_plan(6, 4));

    foreach (plans[w]) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          if (w == 9) begin
            if (f == 0) begin
              add_probe_faults(s, PROBE_INDEX);
            end
          end else if (w == 3 || w == 4) begin
            add_override_fault(s, plans[w], f);
          end else begin
            add_random_fault(s, plans[w], $urandom_range(1, slots));
          end
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();

    last_count = 0;
    foreach (plans[w]) begin
      int gap;
      gap = w == 0 ? 1 : minimum_gap();
      lead_count = 0;
      if (w == 9) begin
        gap = 1;
        lead_count = probe_limit;
        lead_index = PROBE_INDEX;
      end
      if (w == 8) begin
        probe_limit = SEGMENT_AFTER_SIG + 4 * slots + 8;
        probe_arm = 1'b1;
      end
      last_count = loaded_copies();
      run_window(plans[w], gap);
    end
    lead_count = 0;

    // the last window's records may be discarded by a window that closes 10 cycles later
    model.mark_optional(model.records.size() - last_count);
    plan = new(0);
    run_window(plan, 10);
    drain_records();
    check_records_done("windows");
    reg_read(ADDR_OBS_STATUS, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("OBS_STATUS %08h: OVERRUN not set by a window 10 cycles after the last", status));
    end
    if (records_discarded == 0) begin
      fail("no record discarded by the overrun");
    end
    check_counters("windows");

    // CLEAR takes the counters and sticky flags back to 0
    reg_write(ADDR_OBS_CONTROL, 32'h2);
    model.clear_counters();
    check_register("OBS_STATUS after CLEAR", ADDR_OBS_STATUS, 0);
    check_register("OBS_CONTROL after CLEAR", ADDR_OBS_CONTROL, 0);
    check_counters("after CLEAR");
    check_latency_figure();
    if (late_flags_expected == 0) begin
      fail("the probe window below the minimum gap expected no late flag");
    end
    $display("fie_tb: windows, %0d records of the overrun window discarded, %0d late flags expected",
             records_discarded, late_flags_expected);
  endtask

  // Records: the counter sequence, then a short campaign drained without FLUSH, both buffers
  // full with result_ready held 0, then CLEAR.
  task automatic run_records();
    window_plan plan;
    window_plan plans [$];
    logic [31:0] status;
    logic [31:0] drops;
    int windows;
    int faults [SLICES];
    int unsigned counted;
    startup();

    // the counter sequence of the counters run first, from the reset state that it needs
    counters_sequence();
    counted = records_received;

    reg_write(ADDR_OBS_CONTROL, 32'h200);
    model.hist_shift = 2;

    // 9 records over three windows, so the active buffer never fills
    faults = '{5, 3, 0, 1};
    for (int w = 0; w < 3; w++) begin
      plans.push_back(random_plan(10, 4));
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < faults[s]; f++) begin
        add_random_fault(s, plans[f / 4], $urandom_range(1, slots));
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    foreach (plans[w]) begin
      run_window(plans[w], w == 0 ? 1 : minimum_gap());
    end
    drain_records(200);
    check_records_done("short campaign");
    if (records_received - counted != 9) begin
      fail($sformatf("short campaign: %0d records drained, expected 9", records_received - counted));
    end

    // FLUSH with an empty active buffer gives nothing
    reg_write(ADDR_OBS_CONTROL, 32'h201);
    check_register("OBS_CONTROL after FLUSH", ADDR_OBS_CONTROL, 32'h200);
    drain_records();
    check_counters("short campaign");

    // 48 windows of 16 single-entry faults with result_ready held 0
    ready_mode = READY_LOW;
    windows = 48;
    plans.delete();
    for (int w = 0; w < windows; w++) begin
      plan = random_plan(1, 1);
      plans.push_back(plan);
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plan, 1);
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    foreach (plans[w]) begin
      run_window(plans[w], w == 0 ? 1 : minimum_gap());
    end
    idle_cycles(100);
    reg_read(ADDR_OBS_STATUS, status);
    reg_read(ADDR_RECORD_DROPS, drops);
    if (status[1] !== 1'b1 || status[12:4] !== 9'd256) begin
      fail($sformatf("OBS_STATUS %08h with both buffers full: RECORD_DROP and 256 active records expected", status));
    end
    if (drops == 0 || drops > 16 * windows - BUFFER_RECORDS - 1) begin
      fail($sformatf("RECORD_DROPS %0d after %0d records with result_ready 0", drops, 16 * windows));
    end

    // the kept records drain in order; the dropped ones are the last written
    drain_records(100, 8000);
    if (model.records.size() != drops) begin
      fail($sformatf("%0d records not drained, RECORD_DROPS %0d", model.records.size(), drops));
    end
    model.records.delete();
    model.records_care.delete();
    model.records_optional.delete();
    reg_read(ADDR_OBS_STATUS, status);
    if (status[1] !== 1'b1 || status[21:2] !== '0) begin
      fail($sformatf("OBS_STATUS %08h after the drain: RECORD_DROP kept, nothing pending expected", status));
    end
    check_counters("buffers full");

    reg_write(ADDR_OBS_CONTROL, 32'h202);
    model.clear_counters();
    check_register("RECORD_DROPS after CLEAR", ADDR_RECORD_DROPS, 0);
    check_register("OBS_STATUS after CLEAR", ADDR_OBS_STATUS, 0);
    check_register("OBS_CONTROL after CLEAR", ADDR_OBS_CONTROL, 32'h200);
    check_counters("after CLEAR");
    check_latency_figure();
    $display("fie_tb: records, %0d dropped with both buffers full", drops);
  endtask
