  // Stuck-at sweep over every slot, bit and forced value of every copy

  // overrides seen against data of the other value, by copy, slot, bit and forced value
  bit override_watch = 1'b0;
  bit override_seen [COPIES][MAX_SLOTS][64][2];

  function automatic void note_overrides(logic [9:0] index, logic [15:0] step, logic [1023:0] data);
    for (int c = 0; c < COPIES; c++) begin
      if (model.inject_enable[c / 4]) begin
        for (int k = 0; k < model.copy_slots[c]; k++) begin
          logic [63:0] entry;
          int code;
          int b;
          entry = model.slot_entry[c][k];
          code = entry_model(entry);
          b = int'(entry_bit(entry));
          if ((code == STUCK_AT_0 || code == STUCK_AT_1) && model.slot_matches(entry, index, step)
              && data[64 * c + b] != 1'(code)) begin
            override_seen[c][k][b][code] = 1'b1;
          end
        end
      end
    end
  endfunction

  // Slot k of a slice's fault turn forces bit (round + 11k + 7 * (4 * slice + turn)) mod 64, so the
  // slots of one fault never share a bit. Rounds 64 to 127 force the other value of rounds 0 to 63.
  function automatic logic [63:0] sweep_entry(int id, logic [9:0] index, int slice, int turn, int slot,
                                              int round);
    int bit_index;
    int code;
    bit_index = (round + 11 * slot + 7 * (4 * slice + turn)) % 64;
    code = (round / 64 + slot) % 2 == 0 ? STUCK_AT_0 : STUCK_AT_1;
    return make_entry(id, index, bit_index, code, 0, 0, 0);
  endfunction

  // two steps of one index, the second segment the complement of the first
  function automatic window_plan sweep_plan(int round);
    window_plan plan;
    plan = new(2);
    plan.add_index($urandom_range(0, 1022));
    plan.data_mode = DATA_PAIRS;
    plan.random_outcomes();
    for (int s = 0; s < SLICES; s++) begin
      for (int turn = 0; turn < 4; turn++) begin
        int id;
        id = new_fault_id();
        for (int k = 0; k < slots; k++) begin
          slice_faults[s].push_back(sweep_entry(id, plan.indices[0], s, turn, k, round));
        end
      end
    end
    return plan;
  endfunction

  // INJECT_ENABLE written between windows and read back
  task automatic set_inject_enable(logic [SLICES-1:0] enable);
    for (int s = 0; s < SLICES; s++) begin
      if (model.inject_enable[s] != enable[s]) begin
        reg_write(slice_address(s, SLICE_CONFIG), 32'(enable[s]));
        model.inject_enable[s] = enable[s];
        check_register($sformatf("SLICE_CONFIG %0d", s), slice_address(s, SLICE_CONFIG), 32'(enable[s]));
      end
    end
  endtask

  // A bank waits behind the drain bank in every slice. The load path has handed both commits
  // over, so LOAD_IDLE is 1 in every read, not only in most of them.
  task automatic check_waiting_banks(string what);
    for (int s = 0; s < SLICES; s++) begin
      if (!model.bank_waits[s]) begin
        fail($sformatf("bench error: %s: no bank waits in slice %0d", what, s));
      end
    end
    for (int i = 0; i < 8; i++) begin
      check_register({what, ": STATUS"}, ADDR_STATUS, model.status_value(), 32'hF3);
    end
    for (int s = 0; s < SLICES; s++) begin
      check_register($sformatf("%s: SLICE_STATUS %0d", what, s), slice_address(s, SLICE_STATUS),
                     model.slice_status_value(s), 32'h01FF_FE00);
    end
  endtask

  // Over 128 windows every slot of every copy forces every bit to 0 and to 1, each time on a
  // segment whose data holds the other value. Two windows ahead of the sweep run with
  // INJECT_ENABLE off in slices 0 and 2, then in slices 1 and 3. The windows go in two banks
  // per slice, the second committed while the first still drains.
  localparam int SWEEP_ROUNDS = 128;

  task automatic run_override_sweep();
    logic [SLICES-1:0] enables [$];
    int per_bank;
    int missing;
    int forced;

    for (int s = 0; s < SLICES; s++) begin
      if (model.drain_bank[s].size() != 0 || model.bank_waits[s] || model.fill_bank[s].size() != 0) begin
        fail($sformatf("bench error: the queue of slice %0d is not empty before the sweep", s));
      end
    end
    enables = '{4'b1010, 4'b0101};
    for (int r = 0; r < SWEEP_ROUNDS; r++) begin
      enables.push_back('1);
    end
    per_bank = BANK_ENTRIES / (4 * slots);
    override_watch = 1'b1;

    for (int first = 0; first < enables.size(); first += 2 * per_bank) begin
      window_plan plans [$];
      int banks;

      // loaded while no window runs
      banks = 0;
      for (int bank = 0; bank < 2; bank++) begin
        int from;
        from = first + bank * per_bank;
        if (from < enables.size()) begin
          for (int i = from; i < from + per_bank && i < enables.size(); i++) begin
            plans.push_back(sweep_plan((i + SWEEP_ROUNDS - 2) % SWEEP_ROUNDS));
          end
          load_and_commit();
          banks++;
        end
      end
      if (banks == 2) begin
        check_waiting_banks("sweep");
      end

      // the refill goes on into the waiting bank without a gap of its own
      write_start();
      wait_window_ready();
      foreach (plans[j]) begin
        set_inject_enable(enables[first + j]);
        run_window_after(plans[j], minimum_gap());
      end
    end

    idle_cycles(SEG_LATENCY + 2);
    override_watch = 1'b0;
    missing = 0;
    forced = 0;
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < slots; k++) begin
        for (int b = 0; b < 64; b++) begin
          for (int v = 0; v < 2; v++) begin
            if (override_seen[c][k][b][v]) begin
              forced++;
            end else begin
              if (missing < 4) begin
                fail($sformatf("sweep: slot %0d of copy %0d never forced bit %0d to %0d against the data",
                               k, c, b, v));
              end
              missing++;
            end
          end
        end
      end
    end
    if (missing > 0) begin
      fail($sformatf("sweep: %0d overrides never shown", missing));
    end
    $display("fie_tb: sweep, %0d overrides shown against the data over %0d windows", forced, enables.size());

    drain_records();
    check_records_done("sweep");
    check_quiet_registers("sweep");
    check_counters("sweep");
  endtask
