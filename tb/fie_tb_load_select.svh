  // LOAD_SELECT changes while entries wait in the load buffer

  // STATUS and LOAD_COUNT while entries for a closed slice wait in the load buffer
  task automatic check_waiting_load(string what, int closed_slice);
    logic [31:0] status;
    reg_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, LOAD_IDLE 0 expected with entries waiting", what, status));
    end
    for (int s = 0; s < SLICES; s++) begin
      if (status[4 + s] !== (s != closed_slice)) begin
        fail($sformatf("%s: STATUS %08h, FILL_OPEN of slice %0d should be %0d", what, status, s,
                       s != closed_slice));
      end
    end
    check_register({what, ": LOAD_SELECT"}, ADDR_LOAD_SELECT, model.load_select);
    check_register({what, ": LOAD_COUNT"}, ADDR_LOAD_COUNT, model.load_count[model.load_select]);
  endtask

  task automatic wait_load_done(string what, int limit = 400);
    for (int i = 0; i < limit && load_queue.size() != 0; i++) begin
      emu_step();
    end
    if (load_queue.size() != 0) begin
      fail($sformatf("%s: %0d entries still not taken", what, load_queue.size()));
    end
    while (load_valid === 1'b1) begin
      emu_step();
    end
  endtask

  // Slice 0 drains one bank and holds a second, so its fill bank is closed. A fault for slice 0
  // transfers and waits in the load buffer, LOAD_SELECT moves to slice 1, and entries for
  // slice 1 are offered behind it. START lets slice 0 swap banks. Each fault must then act in
  // the slice that LOAD_SELECT named when it transferred, which the records and the segments
  // show. Then 256 entries for slice 2 stop load_ready, slice 3 takes entries at once, and
  // slice 2 stays closed when it is selected again.
  task automatic run_load_select();
    window_plan plans [$];
    window_plan common;
    logic [63:0] waiting [$];
    logic [63:0] full [$];
    bit taken;
    int slice_one_taken;
    startup();

    common = random_plan(8, 8);
    for (int w = 0; w < 3; w++) begin
      window_plan plan;
      plan = random_plan(8, 8);
      plan.indices = common.indices;
      plans.push_back(plan);
    end

    // slice 0: one bank drains, a second waits
    for (int bank = 0; bank < 2; bank++) begin
      for (int f = 0; f < 4; f++) begin
        add_random_fault(0, plans[bank], slots);
      end
      load_slice(0, slice_faults[0]);
      slice_faults[0].delete();
      commit_slice(0);
    end
    check_register("STATUS with a waiting bank in slice 0", ADDR_STATUS, model.status_value(), 32'hF3);

    // one fault for slice 0 goes into the load buffer and stays there
    add_random_fault(0, plans[2], 2);
    waiting = slice_faults[0];
    slice_faults[0].delete();
    load_slice(0, waiting);
    idle_cycles(20);
    check_waiting_load("slice 0 closed", 0);

    // slice 1 selected with them still waiting; its entries queue behind them
    select_slice(1);
    check_waiting_load("slice 1 selected", 0);
    for (int f = 0; f < 4; f++) begin
      add_random_fault(1, plans[1], $urandom_range(1, slots));
    end
    foreach (slice_faults[1][i]) begin
      load_queue.push_back(slice_faults[1][i]);
    end
    fork
      load_run();
    join_none
    idle_cycles(60);
    slice_one_taken = model.load_count[1];
    check_waiting_load("entries for slice 1 offered", 0);
    if (model.load_count[0] != waiting.size()) begin
      fail($sformatf("bench error: %0d entries counted for slice 0, %0d loaded", model.load_count[0],
                     waiting.size()));
    end

    // the swap opens slice 0, and the buffer empties into both slices
    write_start();
    wait_window_ready();
    wait_load_done("after the swap of slice 0");
    idle_cycles(16);
    $display("fie_tb: load_select, %0d entries for slice 1 taken while slice 0 was closed, %0d in all",
             slice_one_taken, model.load_count[1]);
    check_register("LOAD_COUNT of slice 1", ADDR_LOAD_COUNT, model.load_count[1]);
    check_quiet_registers("after the swap of slice 0");
    select_slice(0);
    check_register("LOAD_COUNT of slice 0", ADDR_LOAD_COUNT, waiting.size());
    commit_slice(0);
    select_slice(1);
    commit_slice(1);
    slice_faults[1].delete();
    check_quiet_registers("after both commits");

    // bank two of slice 0 and slice 1's faults act in the second window, the waiting fault in the third
    run_window(plans[0], 1);
    run_window_after(plans[1], minimum_gap());
    run_window_after(plans[2], minimum_gap());
    drain_records();
    check_records_done("load_select");
    check_counters("load_select");
    check_quiet_registers("load_select");

    // 256 entries for slice 2, then slice 3 is selected and takes entries at once
    for (int f = 0; full.size() < BANK_ENTRIES; f++) begin
      int id;
      id = new_fault_id();
      for (int k = 0; k < slots && full.size() < BANK_ENTRIES; k++) begin
        full.push_back(make_entry(id, common.indices[k], 8 * k + f % 8, STUCK_AT_1, 0, 0, 0));
      end
    end
    load_slice(2, full);
    offer_entry(make_entry(new_fault_id(), 1, 1, STUCK_AT_1, 0, 0, 0), 40, taken);
    if (taken) begin
      fail("slice 2 took a 257th entry before its commit");
    end
    check_register("LOAD_COUNT of slice 2 at its limit", ADDR_LOAD_COUNT, BANK_ENTRIES);
    select_slice(3);
    check_register("LOAD_COUNT of slice 3", ADDR_LOAD_COUNT, 0);
    offer_entry(make_entry(new_fault_id(), common.indices[0], 3, STUCK_AT_0, 0, 0, 0), 8, taken);
    if (!taken) begin
      fail("slice 3 selected after slice 2 reached 256 entries, and load_ready stayed 0");
    end
    select_slice(2);
    offer_entry(make_entry(new_fault_id(), 1, 1, STUCK_AT_1, 0, 0, 0), 40, taken);
    if (taken) begin
      fail("slice 2 took a 257th entry after it was selected again");
    end
    idle_cycles(16);
    check_register("LOAD_COUNT of slice 2 selected again", ADDR_LOAD_COUNT, BANK_ENTRIES);
    check_quiet_registers("load_select limit");
    check_latency_figure();
  endtask
