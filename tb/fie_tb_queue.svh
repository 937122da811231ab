  // offer one entry for a number of cycles
  task automatic offer_entry(logic [63:0] entry, int cycles, output bit taken);
    taken = 1'b0;
    load_valid = 1'b1;
    load_data = entry;
    for (int i = 0; i < cycles && !taken; i++) begin
      @(posedge clk_emu);
      taken = load_ready === 1'b1;
      #(emu_skew);
    end
    load_valid = 1'b0;
    load_data = {$urandom(), $urandom()};
  endtask

  // single flips on the common indices, each visible once in the window that runs it
  function automatic void add_flip_fault(int slice, window_plan plan);
    int id;
    id = new_fault_id();
    for (int k = 0; k < slots; k++) begin
      slice_faults[slice].push_back(make_entry(id, pick_index(plan), 9 * k + slice, SINGLE_FLIP,
                                               $urandom_range(0, plan.steps - 1), 0, 0));
    end
  endfunction

  // unused addresses read 0, and writes to them and to read-only registers change nothing
  task automatic check_register_map();
    logic [15:0] unused [13];
    logic [15:0] read_only [$];
    unused = '{16'h0007, 16'h00FF, 16'h0102, 16'h1004, 16'h10FF, 16'h1401, 16'h1500, 16'h2003, 16'h2014,
               16'h2040, 16'h20FF, 16'h3000, 16'hFFFF};
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_LOAD_COUNT, ADDR_STEP, ADDR_OBS_STATUS, ADDR_RECORD_DROPS,
                  ADDR_CLASS_COUNT, ADDR_CLASS_COUNT + 16'd3, ADDR_HISTOGRAM, ADDR_HISTOGRAM + 16'd31};
    for (int s = 0; s < SLICES; s++) begin
      read_only.push_back(slice_address(s, SLICE_STATUS));
      read_only.push_back(slice_address(s, DROP_COUNT));
      read_only.push_back(slice_address(s, SLOT_COUNT));
    end
    foreach (unused[i]) begin
      check_register("unused address", unused[i], 0);
      reg_write(unused[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
    end
    check_register("LOAD_COMMIT", ADDR_LOAD_COMMIT, 0);
    check_register("START", ADDR_START, 0);
    check_register("ID", ADDR_ID, ID_VALUE);
    for (int s = 0; s < SLICES; s++) begin
      check_register($sformatf("SLOT_COUNT %0d", s), slice_address(s, SLOT_COUNT), slots);
    end
    check_reset_registers("after writes to read-only and unused addresses", 1'b1);
    foreach (unused[i]) begin
      check_register("unused address after writes", unused[i], 0);
    end
  endtask

  // Load path: the 256-entry limit, commits with and without a waiting bank, and entries
  // for slice 0 that wait in the load buffer while its refill swaps banks.
  task automatic run_queue();
    window_plan plans [$];
    window_plan common;
    logic [63:0] limit_entries [$];
    longint started;
    bit taken;
    logic [31:0] status;
    startup();
    check_register_map();

    reg_write(ADDR_LOAD_SELECT, 32'hFFFF_FFFF);
    model.load_select = 3;
    check_register("LOAD_SELECT", ADDR_LOAD_SELECT, 3);

    // every window sends the same eight indices
    common = random_plan(8, 8);
    for (int w = 0; w < 5; w++) begin
      window_plan plan;
      plan = random_plan(8, 8);
      plan.indices = common.indices;
      plans.push_back(plan);
    end

    // slice 1: 256 entries at one a cycle, then load_ready stays 0
    for (int f = 0; slice_faults[1].size() < BANK_ENTRIES; f++) begin
      add_random_fault(1, plans[f % 5], slots);
    end
    while (slice_faults[1].size() > BANK_ENTRIES) begin
      void'(slice_faults[1].pop_back());
    end
    select_slice(1);
    started = emu_cycle;
    load_slice(1, slice_faults[1]);
    slice_faults[1].delete();
    if (emu_cycle - started > BANK_ENTRIES + 16) begin
      fail($sformatf("256 entries took %0d cycles to load", emu_cycle - started));
    end
    check_register("LOAD_COUNT after 256 entries", ADDR_LOAD_COUNT, BANK_ENTRIES);
    check_register("SLICE_STATUS 1 after 256 entries", slice_address(1, SLICE_STATUS),
                   model.slice_status_value(1), 32'h01FF_FFFF);
    offer_entry(make_entry(new_fault_id(), 1, 1, STUCK_AT_1, 0, 0, 0), 40, taken);
    if (taken) begin
      fail("load_ready took a 257th entry before the commit");
    end
    commit_slice(1);
    check_register("LOAD_COUNT after commit", ADDR_LOAD_COUNT, 0);
    check_register("SLICE_STATUS 1 after commit", slice_address(1, SLICE_STATUS),
                   model.slice_status_value(1), 32'h01FF_FFFF);

    // slices 2 and 3: four faults a window, offered with gaps
    for (int s = 2; s < SLICES; s++) begin
      foreach (plans[w]) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plans[w], $urandom_range(1, slots));
        end
      end
    end
    load_gap_percent = 30;
    load_and_commit();
    load_gap_percent = 0;

    // slice 0: bank of 6 faults drained, bank of 6 waiting
    for (int bank = 0; bank < 2; bank++) begin
      for (int f = 0; f < 6; f++) begin
        add_flip_fault(0, plans[0]);
      end
      load_slice(0, slice_faults[0]);
      slice_faults[0].delete();
      commit_slice(0);
    end
    check_register("STATUS with a waiting bank", ADDR_STATUS, model.status_value(), 32'hF3);
    check_register("SLICE_STATUS 0 with a waiting bank", slice_address(0, SLICE_STATUS),
                   model.slice_status_value(0), 32'h01FF_FE00);
    write_start();
    wait_window_ready();
    check_quiet_registers("after START");

    // six more faults for slice 0 wait in the load buffer until the refill swaps banks
    for (int f = 0; f < 6; f++) begin
      add_flip_fault(0, plans[0]);
    end
    foreach (slice_faults[0][i]) begin
      load_queue.push_back(slice_faults[0][i]);
    end
    slice_faults[0].delete();
    fork
      load_run();
    join_none
    idle_cycles(60);
    reg_read(ADDR_STATUS, status);
    if (status[1] !== 1'b0 || status[4] !== 1'b0) begin
      fail($sformatf("STATUS %08h with entries waiting for slice 0: LOAD_IDLE and FILL_OPEN 0 expected", status));
    end
    check_register("LOAD_COUNT with entries waiting", ADDR_LOAD_COUNT, model.load_count[0]);
    run_window(plans[0], 1);
    for (int i = 0; i < 400 && load_queue.size() != 0; i++) begin
      emu_step();
    end
    if (load_queue.size() != 0) begin
      fail("entries for slice 0 still wait after its bank swap");
    end
    while (load_valid === 1'b1) begin
      emu_step();
    end
    wait_window_ready();
    check_register("LOAD_COUNT after the swap", ADDR_LOAD_COUNT, model.load_count[0]);
    check_quiet_registers("after the swap");
    commit_slice(0);
    check_quiet_registers("after the third commit");

    for (int w = 1; w < plans.size(); w++) begin
      run_window_after(plans[w], minimum_gap());
    end
    drain_records();
    check_records_done("queue");
    check_quiet_registers("queue");
    check_counters("queue");
    check_latency_figure();
    $display("fie_tb: queue, %0d entries loaded", loads_transferred);
  endtask
