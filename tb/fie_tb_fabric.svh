  // one clk_emu cycle of the fabric with nothing valid; fabric_stop ends a window at once
  bit fabric_stop = 1'b0;

  task automatic idle_cycle();
    if (fabric_stop) begin
      return;
    end
    seg_in_valid = 1'b0;
    seg_in_data = random_bits_1024();
    seg_in_index = 10'($urandom());
    seg_in_step = 16'($urandom());
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
    strobe_golden = $urandom();
    strobe_copy = random_bits_512();
    emu_step();
  endtask

  task automatic idle_cycles(int count);
    repeat (count) idle_cycle();
  endtask

  task automatic drive_cycle(bit valid, logic [9:0] index, logic [15:0] step, logic [1023:0] data,
                             bit strobe, bit signature, logic [31:0] golden, logic [511:0] words);
    if (fabric_stop) begin
      return;
    end
    seg_in_valid = valid;
    seg_in_index = index;
    seg_in_step = step;
    seg_in_data = data;
    strobe_valid = strobe;
    strobe_sig = signature;
    strobe_golden = golden;
    strobe_copy = words;
    emu_step();
  endtask

  // A window as the fabric plays it. The first segment comes gap cycles after the
  // previous strobe_sig, and every step starts with its strobe word. Lead segments
  // carry step 0 and zero data ahead of the steps, for the refill probe.
  longint last_sig_cycle = 0;
  int lead_count = 0;
  int lead_index = 0;

  task automatic run_window(window_plan plan, int gap);
    logic [31:0]  golden;
    logic [511:0] words;
    int           sent;
    int           first_step;
    sent = 0;
    first_step = plan.step_from;
    idle_cycles(gap - 1);

    if (lead_count > 0) begin
      for (int i = 0; i < lead_count; i++) begin
        plan.strobe_words(0, 1'b0, golden, words);
        drive_cycle(1'b1, 10'(lead_index), plan.step_offset, '0, i == 0, 1'b0, golden, words);
        sent++;
      end
      first_step = 1;
    end

    for (int step = first_step; step < plan.step_to; step++) begin
      logic [9:0] order [$];
      order = plan.indices;
      if (plan.shuffle) begin
        order.shuffle();
      end
      foreach (order[j]) begin
        if (sent > 0) begin
          while ($urandom_range(0, 99) < plan.bubble_percent) begin
            idle_cycle();
          end
        end
        plan.strobe_words(step, 1'b0, golden, words);
        drive_cycle(1'b1, order[j], plan.step_offset + 16'(step), plan.segment_data(), j == 0, 1'b0,
                    golden, words);
        sent++;
      end
    end

    if (!plan.close) begin
      seg_in_valid = 1'b0;
      strobe_valid = 1'b0;
      return;
    end
    if (sent > 0) begin
      idle_cycles(SIG_AFTER_SEGMENT - 1);
    end
    plan.strobe_words(0, 1'b1, golden, words);
    drive_cycle(1'b0, 10'($urandom()), 16'($urandom()), random_bits_1024(), 1'b1, 1'b1, golden, words);
    seg_in_valid = 1'b0;
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
    last_sig_cycle = emu_cycle;
  endtask

  // a window whose first segment comes at least gap cycles after the last strobe_sig
  task automatic run_window_after(window_plan plan, int gap);
    longint remaining;
    remaining = last_sig_cycle + gap - emu_cycle;
    run_window(plan, remaining > 1 ? int'(remaining) : 1);
  endtask

  // gap after strobe_sig that the last refill needs
  function automatic int minimum_gap();
    return SEGMENT_AFTER_SIG + model.max_refill_entries();
  endfunction

  // fault lists waiting to be loaded, per slice
  logic [63:0] slice_faults [SLICES][$];
  int          next_fault_id = 1;

  function automatic int new_fault_id();
    int id;
    id = next_fault_id;
    next_fault_id = (next_fault_id + 1) % 4096;
    if (next_fault_id == 0) begin
      next_fault_id = 1;
    end
    return id;
  endfunction

  function automatic logic [9:0] pick_index(window_plan plan);
    if (plan.indices.size() == 0 || $urandom_range(0, 15) == 0) begin
      return 10'($urandom_range(0, 1022));
    end
    return plan.indices[$urandom_range(0, plan.indices.size() - 1)];
  endfunction

  function automatic int random_duration(int steps);
    case ($urandom_range(0, 5))
      0, 1: return 0;
      2: return 1;
      3: return $urandom_range(1, 1023);
      default: return $urandom_range(1, steps);
    endcase
  endfunction

  function automatic int random_rate();
    case ($urandom_range(0, 7))
      0: return 0;
      1: return 255;
      2: return 1;
      default: return $urandom_range(1, 254);
    endcase
  endfunction

  // one fault of count entries, every model, on the plan's segments
  function automatic void add_random_fault(int slice, window_plan plan, int count);
    int id;
    id = new_fault_id();
    for (int i = 0; i < count; i++) begin
      slice_faults[slice].push_back(make_entry(id, pick_index(plan), $urandom_range(0, 63),
                                               $urandom_range(0, 3), $urandom_range(0, plan.steps - 1),
                                               random_duration(plan.steps), random_rate()));
    end
  endfunction

  // take the waiting lists of every slice into the load port and commit each
  task automatic load_and_commit();
    for (int s = 0; s < SLICES; s++) begin
      if (slice_faults[s].size() != 0) begin
        load_slice(s, slice_faults[s]);
        commit_slice(s);
        slice_faults[s].delete();
      end
    end
  endtask

  // a plan with count distinct random indices and random outcomes
  function automatic window_plan random_plan(int steps, int count);
    window_plan plan;
    plan = new(steps);
    while (plan.indices.size() < count) begin
      logic [9:0] index;
      bit used;
      index = 10'($urandom_range(0, 1022));
      used = 1'b0;
      foreach (plan.indices[i]) begin
        used |= plan.indices[i] == index;
      end
      if (!used) begin
        plan.add_index(index);
      end
    end
    plan.random_outcomes();
    return plan;
  endfunction

  // records still expected after the drain are missing; an overrun may have discarded optional ones
  function automatic void check_records_done(string what);
    int missing;
    missing = 0;
    while (model.records.size() != 0) begin
      if (model.records_optional[0]) begin
        model.count_record(model.records[0], -1);
        records_discarded++;
      end else begin
        if (missing < 4) begin
          fail($sformatf("%s: record missing: %s", what, record_text(model.records[0])));
        end
        missing++;
      end
      void'(model.records.pop_front());
      void'(model.records_care.pop_front());
      void'(model.records_optional.pop_front());
    end
    if (missing > 0) begin
      fail($sformatf("%s: %0d records missing", what, missing));
    end
  endfunction

  // class counters and histogram against the model
  task automatic check_counters(string what);
    for (int i = 0; i < 4; i++) begin
      check_register($sformatf("%s: CLASS_COUNT %0d", what, i), ADDR_CLASS_COUNT + 16'(i), model.class_count[i]);
    end
    for (int i = 0; i < 32; i++) begin
      check_register($sformatf("%s: HISTOGRAM %0d", what, i), ADDR_HISTOGRAM + 16'(i), model.histogram[i]);
    end
  endtask

  // the refill probe ends once its last segment has left the engine
  real refill_rate_min = 1.0e9;
  int  refill_probes = 0;
  int  late_flags_expected = 0;

  function automatic void probe_finish();
    for (int c = 0; c < COPIES; c++) begin
      bit late;
      late = 1'b0;
      for (int k = 0; k < MAX_SLOTS; k++) begin
        if (probe_bit[c][k] >= 0) begin
          if (probe_first[c][k] < 0) begin
            fail($sformatf("probe slot %0d of copy %0d never acted in %0d segments", k, c, probe_limit));
          end else if (probe_first[c][k] >= 2) begin
            late = 1'b1;
          end
        end
      end
      if (late) begin
        model.set_late(c, 1'b1, 1'b1);
        late_flags_expected++;
      end else begin
        model.set_late(c, 1'b0, 1'b0);
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      int first;
      int last;
      int count;
      first = 1 << 30;
      last = -1;
      count = 0;
      for (int c = 4 * s; c < 4 * s + 4; c++) begin
        for (int k = 0; k < MAX_SLOTS; k++) begin
          if (probe_bit[c][k] >= 0 && probe_first[c][k] >= 0) begin
            count++;
            first = probe_first[c][k] < first ? probe_first[c][k] : first;
            last = probe_first[c][k] > last ? probe_first[c][k] : last;
          end
        end
      end
      if (count >= 2) begin
        real rate;
        rate = last > first ? real'(count - 1) / real'(last - first) : real'(count);
        refill_probes++;
        if (rate < refill_rate_min) begin
          refill_rate_min = rate;
        end
      end
    end
    probe_active = 1'b0;
  endfunction

  always @(posedge clk_emu) begin
    if (probe_active && probe_limit > 0 && probe_seen >= probe_limit) begin
      probe_finish();
    end
  end

  // probe faults: stuck-at-1 on index, start 0, to the window end, distinct bits per fault
  function automatic void add_probe_faults(int slice, int index);
    for (int f = 0; f < 4; f++) begin
      int id;
      id = new_fault_id();
      for (int k = 0; k < slots; k++) begin
        slice_faults[slice].push_back(make_entry(id, index, 8 * k + f + 1, STUCK_AT_1, 0, 0, 0));
      end
    end
  endfunction
