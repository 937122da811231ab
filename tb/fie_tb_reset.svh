  // registers right after a reset of the clk_emu domain, before any other access
  task automatic check_reset_registers(string what, bit counters = 1'b0);
    check_register({what, ": STATUS"}, ADDR_STATUS, 32'hF3);
    check_register({what, ": LOAD_SELECT"}, ADDR_LOAD_SELECT, 0);
    check_register({what, ": LOAD_COUNT"}, ADDR_LOAD_COUNT, 0);
    check_register({what, ": STEP"}, ADDR_STEP, 0);
    for (int s = 0; s < SLICES; s++) begin
      check_register($sformatf("%s: SLICE_STATUS %0d", what, s), slice_address(s, SLICE_STATUS), 32'h0004_0000);
      check_register($sformatf("%s: SLICE_CONFIG %0d", what, s), slice_address(s, SLICE_CONFIG), 32'h1);
      check_register($sformatf("%s: DROP_COUNT %0d", what, s), slice_address(s, DROP_COUNT), 0);
    end
    check_register({what, ": OBS_STATUS"}, ADDR_OBS_STATUS, 0);
    check_register({what, ": OBS_CONTROL"}, ADDR_OBS_CONTROL, 0);
    check_register({what, ": RECORD_DROPS"}, ADDR_RECORD_DROPS, 0);
    if (counters) begin
      check_counters(what);
    end
  endtask

  // a few windows of random faults, every record drained
  task automatic short_campaign(int windows, string what);
    window_plan plans [$];
    for (int w = 0; w < windows; w++) begin
      plans.push_back(random_plan(10, 6));
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plans[w], $urandom_range(1, slots));
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    foreach (plans[w]) begin
      run_window(plans[w], w == 0 ? 1 : minimum_gap());
    end
    drain_records();
    check_records_done(what);
    check_counters(what);
  endtask

  // Accesses in the first cycle of the clk_emu domain after its reset: a segment, which
  // must leave the engine unchanged, and a load entry, which must transfer.
  task automatic first_cycle_accesses(string what);
    bit taken;
    seg_in_valid = 1'b1;
    seg_in_index = 10'($urandom());
    seg_in_step = 16'($urandom());
    seg_in_data = random_bits_1024();
    load_valid = 1'b1;
    load_data = make_entry(new_fault_id(), 5, 5, STUCK_AT_1, 0, 0, 0);
    @(posedge clk_emu);
    taken = load_ready === 1'b1;
    #(emu_skew);
    seg_in_valid = 1'b0;
    load_valid = 1'b0;
    if (!taken) begin
      fail({what, ": load_ready is not 1 in the first cycle after the clk_emu reset"});
    end
  endtask

  // Reset of the clk_emu domain alone, at a random point of a campaign with segments,
  // loads, records and register reads in flight. Round 0 also presents segments in the
  // cycles before the domain is out of reset, which must be lost; the campaign after the
  // reset then shows any step of the LFSRs that they caused.
  task automatic emu_reset_in_traffic(int round);
    window_plan plans [$];
    logic [31:0] value;
    for (int w = 0; w < 4; w++) begin
      plans.push_back(random_plan(16, 6));
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plans[w], $urandom_range(1, slots));
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    reg_write(ADDR_OBS_CONTROL, 32'h300);
    model.hist_shift = 3;

    // round 1 fills slice 1 to its limit so that the load port waits with load_ready 0
    if (round == 1) begin
      for (int f = 0; slice_faults[1].size() < BANK_ENTRIES; f++) begin
        add_random_fault(1, plans[0], 1);
      end
      load_slice(1, slice_faults[1]);
      slice_faults[1].delete();
    end else begin
      select_slice(round);
    end
    for (int i = 0; i < 200; i++) begin
      load_queue.push_back(make_entry(new_fault_id(), $urandom_range(0, 1022), $urandom_range(0, 63),
                                      $urandom_range(0, 3), 0, 0, 128));
    end
    ready_mode = round == 2 ? READY_LOW : READY_RANDOM;
    fabric_stop = 1'b0;
    load_abort = 1'b0;

    fork
      foreach (plans[w]) begin
        run_window(plans[w], w == 0 ? 1 : minimum_gap());
      end
      load_run();
      while (!fabric_stop) begin
        check_register("ID around a clk_emu reset", ADDR_ID, ID_VALUE);
      end
      begin
        emu_step($urandom_range(150, 500));
        rst_emu_n = 1'b0;
        emu_step(EMU_RESET_CYCLES);
        rst_emu_n = 1'b1;
        fabric_stop = 1'b1;
        load_abort = 1'b1;
        emu_step(2);
        for (int i = 2; i < EMU_RECOVERY; i++) begin
          if (round == 0) begin
            seg_in_valid = 1'b1;
            seg_in_data = random_bits_1024();
          end
          emu_step();
        end
        first_cycle_accesses($sformatf("traffic round %0d", round));
      end
    join
    fabric_stop = 1'b0;
    load_abort = 1'b0;
    ready_mode = READY_HIGH;
    for (int s = 0; s < SLICES; s++) begin
      slice_faults[s].delete();
    end

    // the first-cycle segment opened a window; close it before the next START
    plans[0] = new(0);
    run_window(plans[0], SIG_AFTER_SEGMENT);
    drain_records();
    check_records_done($sformatf("traffic round %0d", round));
    check_quiet_registers($sformatf("traffic round %0d", round));
    check_register("OBS_CONTROL after a clk_emu reset", ADDR_OBS_CONTROL, 0);
    check_register("LOAD_COUNT after a clk_emu reset", ADDR_LOAD_COUNT, model.load_count[0]);
    check_counters($sformatf("traffic round %0d", round));
    commit_slice(0);
    short_campaign(2, $sformatf("campaign after traffic round %0d", round));
  endtask

  task automatic run_reset_emu();
    startup();
    for (int round = 0; round < 3; round++) begin
      $display("fie_tb: clk_emu reset in traffic, round %0d from cycle %0d", round, emu_cycle);
      emu_reset_in_traffic(round);
    end
    check_latency_figure();
  endtask

  // Reset of the clk_reg domain alone, four times during a campaign. The clk_emu side must
  // carry on exactly, and an access that a reset cuts off is repeated in the first cycle.
  task automatic run_reset_reg();
    window_plan plans [$];
    int repeated;
    bit windows_done;
    startup();
    for (int w = 0; w < 10; w++) begin
      plans.push_back(random_plan(16, 8));
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plans[w], $urandom_range(1, slots));
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    select_slice(2);
    for (int i = 0; i < 200; i++) begin
      load_queue.push_back(make_entry(new_fault_id(), $urandom_range(0, 1022), $urandom_range(0, 63),
                                      $urandom_range(0, 3), 0, 0, 64));
    end
    ready_mode = READY_RANDOM;
    load_gap_percent = 20;
    repeated = 0;
    windows_done = 1'b0;

    fork
      begin
        foreach (plans[w]) begin
          run_window(plans[w], w == 0 ? 1 : minimum_gap());
        end
        windows_done = 1'b1;
      end
      load_run();
      while (!windows_done) begin
        logic [31:0] value;
        bit write;
        bit aborted;
        write = $urandom_range(0, 3) == 0;
        reg_access(write, ADDR_ID, $urandom(), value, aborted);
        if (aborted) begin
          reg_access(1'b0, ADDR_ID, '0, value, aborted, 1'b1);
          repeated++;
          if (aborted || value !== ID_VALUE) begin
            fail($sformatf("first access after a clk_reg reset read ID as %08h", value));
          end
        end else if (!write && value !== ID_VALUE) begin
          fail($sformatf("ID reads %08h during traffic", value));
        end
      end
      for (int i = 0; i < 4; i++) begin
        reg_step($urandom_range(20, 120));
        reg_reset_pulse(REG_RESET_CYCLES);
      end
    join
    ready_mode = READY_HIGH;
    drain_records();
    check_records_done("clk_reg resets");
    check_register("LOAD_COUNT after clk_reg resets", ADDR_LOAD_COUNT, model.load_count[2]);
    check_quiet_registers("clk_reg resets");
    check_counters("clk_reg resets");
    if (repeated == 0) begin
      fail("no register access was cut off by a clk_reg reset");
    end
    check_latency_figure();
    $display("fie_tb: %0d accesses repeated after a clk_reg reset", repeated);
  endtask
