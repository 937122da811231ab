  // entries of one fault, on consecutive bits
  function automatic void add_entries(int slice, int id, int count, logic [9:0] index, int first_bit,
                                      int model_code, int start, int duration, int rate);
    for (int k = 0; k < count; k++) begin
      slice_faults[slice].push_back(make_entry(id, index, first_bit + k, model_code, start, duration, rate));
    end
  endfunction

  // firing rates 1, 16 and 255 against rate/256, over the long window
  function automatic void check_rate(int rate, real tolerance);
    real expected;
    real distance;
    int trials;
    int acts;
    trials = model.rate_trials[rate];
    acts = model.rate_acts[rate];
    expected = real'(trials) * real'(rate) / 256.0;
    $display("fie_tb: rate %0d fired %0d times in %0d matching cycles, %0.1f expected", rate, acts, trials,
             expected);
    distance = real'(acts) - expected;
    distance = distance < 0.0 ? -distance : distance;
    if (trials < 1000 || acts == 0 || acts == trials || distance > tolerance * expected + 4.0) begin
      fail($sformatf("rate %0d fired %0d times in %0d matching cycles, %0.1f expected", rate, acts, trials,
                     expected));
    end
  endfunction

  // START in the middle of a window: its slots retire without records and the next faults
  // load at once, late where the window has passed their start. The steps go on.
  task automatic start_in_window();
    window_plan plan;
    plan = random_plan(12, 4);
    for (int c = 0; c < COPIES; c++) begin
      plan.clear_outcome(c);
    end
    plan.random_outcomes(6);
    for (int batch = 0; batch < 2; batch++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plan, $urandom_range(1, slots));
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    plan.step_to = 6;
    plan.close = 1'b0;
    run_window(plan, 1);
    idle_cycles(SIG_AFTER_SEGMENT);
    check_register("STEP in a window", ADDR_STEP, model.strobe_step);
    write_start();
    wait_window_ready();
    plan.step_from = 6;
    plan.step_to = 12;
    plan.close = 1'b1;
    run_window(plan, 1);
  endtask

  // Fault models over a window of 1100 steps: a permanent stuck-at seen at step 1050, a
  // duration of 1023, rates 1, 16 and 255, one fault on copies 0, 4, 8 and 12 that must
  // fire in different cycles, and a fault longer than SLOTS. A second window runs at
  // steps from 0xFFF0, where start plus duration passes 16 bits, with slice 3 disabled.
  // The stuck-at sweep follows.
  task automatic run_faults();
    window_plan long_plan;
    window_plan top_plan;
    logic [9:0] main_index;
    logic [9:0] top_index;
    int common_id;
    startup();
    main_index = 10'd100;
    top_index = 10'd200;

    long_plan = new(1100);
    long_plan.add_index(main_index);
    long_plan.random_outcomes();
    long_plan.clear_outcome(3);
    long_plan.add_alarm(3, 1050);
    top_plan = new(16);
    top_plan.add_index(top_index);
    top_plan.step_offset = 16'hFFF0;
    top_plan.random_outcomes();

    // long window, in the order in which the first refill fills copies 0 to 3 of a slice
    common_id = new_fault_id();
    for (int s = 0; s < SLICES; s++) begin
      add_entries(s, common_id, 1, main_index, 5, INTERMITTENT, 0, 0, 16);
    end
    add_entries(0, new_fault_id(), slots, main_index, 10, INTERMITTENT, 0, 0, 1);
    add_entries(0, new_fault_id(), slots, main_index, 20, INTERMITTENT, 0, 0, 255);
    add_entries(0, new_fault_id(), 1, main_index, 40, STUCK_AT_1, 10, 0, 0);
    add_entries(1, new_fault_id(), 1, main_index, 30, STUCK_AT_0, 10, 1023, 0);
    common_id = new_fault_id();
    for (int k = 0; k < slots + 2; k++) begin
      slice_faults[1].push_back(make_entry(common_id, main_index, k, SINGLE_FLIP, 100 * k, 0, 0));
    end
    add_random_fault(1, long_plan, slots);
    for (int s = 2; s < SLICES; s++) begin
      for (int f = 0; f < 3; f++) begin
        add_random_fault(s, long_plan, $urandom_range(1, slots));
      end
    end

    // window at the top of the step range
    common_id = new_fault_id();
    slice_faults[0].push_back(make_entry(common_id, top_index, 1, STUCK_AT_1, 16'hFFF0, 10'h3FF, 0));
    slice_faults[0].push_back(make_entry(common_id, top_index, 2, INTERMITTENT, 16'hFFF8, 4, 255));
    slice_faults[0].push_back(make_entry(common_id, top_index, 3, STUCK_AT_0, 16'hFFFE, 10'h3FF, 0));
    for (int f = 0; f < 3; f++) begin
      add_random_fault(0, top_plan, $urandom_range(1, slots));
    end
    for (int s = 1; s < 3; s++) begin
      for (int f = 0; f < 4; f++) begin
        add_random_fault(s, top_plan, $urandom_range(1, slots));
      end
    end
    for (int f = 0; f < 4; f++) begin
      add_entries(3, new_fault_id(), 2, top_index, 8 * f, STUCK_AT_1, 0, 0, 0);
    end

    load_and_commit();
    write_start();
    wait_window_ready();
    model.clear_rate_counts();
    fired_count = '{default: 0};
    fired_together = '{default: '{default: 0}};
    firing_watch = 1'b1;
    run_window(long_plan, 1);
    firing_watch = 1'b0;

    check_rate(1, 1.0);
    check_rate(16, 0.3);
    check_rate(255, 0.03);
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        $display("fie_tb: copies %0d and %0d fired %0d and %0d times, %0d times together", 4 * i, 4 * j,
                 fired_count[i], fired_count[j], fired_together[i][j]);
        if (fired_count[i] < 20 || fired_count[j] < 20 || fired_together[i][j] * 4 > fired_count[i]) begin
          fail($sformatf("copies %0d and %0d with one rate-16 fault fire together %0d of %0d times",
                         4 * i, 4 * j, fired_together[i][j], fired_count[i]));
        end
      end
    end

    // INJECT_ENABLE of slice 3 off for the second window, written while no segment runs
    idle_cycles(minimum_gap());
    reg_write(slice_address(3, SLICE_CONFIG), 32'h0);
    model.inject_enable[3] = 1'b0;
    check_register("SLICE_CONFIG 3", slice_address(3, SLICE_CONFIG), 32'h0);
    idle_cycles(16);
    run_window(top_plan, 1);
    idle_cycles(16);
    reg_write(slice_address(3, SLICE_CONFIG), 32'h31);
    model.inject_enable[3] = 1'b1;
    check_register("SLICE_CONFIG 3 with bits 5:4 written", slice_address(3, SLICE_CONFIG), 32'h1);

    start_in_window();
    drain_records();
    check_records_done("faults");
    check_quiet_registers("faults");
    if (model.drop_count[1] != 2) begin
      fail($sformatf("bench error: %0d entries dropped in slice 1, 2 planned", model.drop_count[1]));
    end
    check_counters("faults");
    check_latency_figure();

    run_override_sweep();
    check_latency_figure();
  endtask
