  // Counting windows. Every loaded copy holds a one-entry single flip on COUNT_INDEX, which acts on
  // the window's only segment at step 0. The copy's strobe words then give its record a class and,
  // for a detected fault, a latency equal to the step of its alarm. We keep the expected counts
  // from these outcomes, apart from the model, and the two must agree before the registers are read.
  localparam logic [9:0] COUNT_INDEX = 10'd517;
  localparam int COUNT_BANK_WINDOWS = BANK_ENTRIES / 4;

  // outcomes other than a detected fault, whose outcome is its latency
  localparam int OUTCOME_SAFE     = -1;
  localparam int OUTCOME_RESIDUAL = -2;
  localparam int OUTCOME_LATENT   = -3;

  // the bins that the long run takes past 65,536 records each
  localparam int LONG_BINS [3] = '{0, 3, 5};
  localparam int LONG_WINDOWS = 12_300;

  typedef struct {
    int faults [SLICES];
    int outcome [COPIES];
  } count_window_t;

  count_window_t count_plan [$];
  int            count_loaded = 0;
  int unsigned   tally_classes [4];
  int unsigned   tally_bins [32];
  int unsigned   tally_records = 0;

  function automatic count_window_t full_window();
    count_window_t window;
    foreach (window.faults[s]) begin
      window.faults[s] = 4;
    end
    foreach (window.outcome[c]) begin
      window.outcome[c] = 0;
    end
    return window;
  endfunction

  function automatic int random_outcome();
    case ($urandom_range(0, 3))
      0: return OUTCOME_SAFE;
      1: return OUTCOME_RESIDUAL;
      2: return OUTCOME_LATENT;
      default: return $urandom_range(0, 7);
    endcase
  endfunction

  function automatic void clear_tally();
    foreach (tally_classes[i]) begin
      tally_classes[i] = 0;
    end
    foreach (tally_bins[i]) begin
      tally_bins[i] = 0;
    end
  endfunction

  // taken just before the strobe_sig edge, while the model still holds this window's faults
  function automatic void tally_window(count_window_t window);
    for (int c = 0; c < COPIES; c++) begin
      if (model.copy_loaded[c]) begin
        int bin;
        tally_records++;
        case (window.outcome[c])
          OUTCOME_SAFE: tally_classes[CLASS_SAFE]++;
          OUTCOME_RESIDUAL: tally_classes[CLASS_RESIDUAL]++;
          OUTCOME_LATENT: tally_classes[CLASS_LATENT]++;
          default: begin
            tally_classes[CLASS_DETECTED]++;
            bin = window.outcome[c] >> model.hist_shift;
            tally_bins[bin > 31 ? 31 : bin]++;
          end
        endcase
      end
    end
  endfunction

  // the tally and the model agree, then the registers show both
  task automatic check_tally(string what);
    for (int i = 0; i < 4; i++) begin
      if (model.class_count[i] != tally_classes[i]) begin
        fail($sformatf("bench error: %s: class %0d counted %0d by the model, %0d by the plan", what, i,
                       model.class_count[i], tally_classes[i]));
      end
    end
    for (int i = 0; i < 32; i++) begin
      if (model.histogram[i] != tally_bins[i]) begin
        fail($sformatf("bench error: %s: bin %0d counted %0d by the model, %0d by the plan", what, i,
                       model.histogram[i], tally_bins[i]));
      end
    end
    check_counters(what);
  endtask

  // one cycle with nothing valid; the data ports keep their values to save simulation time
  task automatic quiet_cycle();
    seg_in_valid = 1'b0;
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
    emu_step();
  endtask

  function automatic logic [31:0] outcome_difference(int outcome, int copy, int step);
    if (outcome == OUTCOME_RESIDUAL && step == 0) begin
      return 32'(copy + 1);
    end
    if (outcome >= 0 && outcome == step) begin
      return 32'(copy + 1) << 16;
    end
    return '0;
  endfunction

  // The segment and the first strobe word at step 0, strobe words up to the last alarm, and
  // strobe_sig at least 8 cycles after the segment. The segment comes gap cycles after the last
  // strobe_sig at the earliest.
  task automatic count_window(count_window_t window, int gap);
    longint remaining;
    int last_step;
    logic [31:0] golden;
    last_step = 0;
    foreach (window.outcome[c]) begin
      if (window.outcome[c] > last_step) begin
        last_step = window.outcome[c];
      end
    end

    remaining = last_sig_cycle + gap - emu_cycle;
    for (longint i = 1; i < remaining; i++) begin
      quiet_cycle();
    end

    for (int step = 0; step <= last_step || step < SIG_AFTER_SEGMENT; step++) begin
      seg_in_valid = step == 0;
      seg_in_index = COUNT_INDEX;
      seg_in_step = '0;
      strobe_valid = step <= last_step;
      strobe_sig = 1'b0;
      golden = $urandom();
      strobe_golden = golden;
      for (int c = 0; c < COPIES; c++) begin
        strobe_copy[32 * c +: 32] = golden ^ outcome_difference(window.outcome[c], c, step);
      end
      emu_step();
    end

    tally_window(window);
    golden = $urandom();
    strobe_valid = 1'b1;
    strobe_sig = 1'b1;
    strobe_golden = golden;
    for (int c = 0; c < COPIES; c++) begin
      strobe_copy[32 * c +: 32] = window.outcome[c] == OUTCOME_LATENT ? ~golden : golden;
    end
    emu_step();
    last_sig_cycle = emu_cycle;
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
  endtask

  // Faults of plan windows first to last - 1, one single flip each, then a commit per slice. The
  // windows count as loaded once LOAD_IDLE shows that every commit has reached its slice.
  task automatic load_count_windows(int first, int last);
    logic [31:0] status;
    for (int w = first; w < last; w++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < count_plan[w].faults[s]; f++) begin
          slice_faults[s].push_back(make_entry(new_fault_id(), COUNT_INDEX, $urandom_range(0, 63), SINGLE_FLIP,
                                               0, 0, 0));
        end
      end
    end
    load_and_commit();
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[1] === 1'b1) begin
        break;
      end
    end
    if (status[1] !== 1'b1) begin
      fail($sformatf("STATUS %08h: LOAD_IDLE stayed 0 after the commits of windows %0d to %0d", status, first,
                     last - 1));
    end
    count_loaded = last;
  endtask

  // further banks go in once every slice has a fill bank open again
  task automatic count_loader();
    while (count_loaded < count_plan.size()) begin
      int last;
      while (!(model.fill_open[0] && model.fill_open[1] && model.fill_open[2] && model.fill_open[3])) begin
        emu_step();
      end
      last = count_loaded + COUNT_BANK_WINDOWS;
      load_count_windows(count_loaded, last < count_plan.size() ? last : count_plan.size());
    end
  endtask

  // Window w runs once the faults of window w + 1 are in their slices, so that the refill at its
  // strobe_sig finds them.
  task automatic count_windows();
    for (int w = 0; w < count_plan.size(); w++) begin
      while (count_loaded < w + 2 && count_loaded < count_plan.size()) begin
        quiet_cycle();
      end
      count_window(count_plan[w], w == 0 ? 1 : minimum_gap());
    end
  endtask

  // every window of count_plan at the minimum gap, banks loaded beside them, records drained
  task automatic count_campaign(string what);
    int first_bank;
    first_bank = count_plan.size() < COUNT_BANK_WINDOWS ? count_plan.size() : COUNT_BANK_WINDOWS;
    count_loaded = 0;
    load_count_windows(0, first_bank);
    write_start();
    wait_window_ready();
    fork
      count_windows();
      count_loader();
    join
    drain_records();
    check_records_done(what);
    count_plan.delete();
  endtask

  // One loaded copy in each of two groups of four, so that the writer's pick skips whole groups.
  // Each window is loaded on its own and started, because a refill fills every idle copy.
  task automatic pick_windows();
    int pairs [6][2] = '{'{0, 3}, '{0, 1}, '{0, 2}, '{1, 2}, '{1, 3}, '{2, 3}};
    foreach (pairs[p]) begin
      count_window_t window;
      window = full_window();
      for (int s = 0; s < SLICES; s++) begin
        window.faults[s] = s == pairs[p][0] || s == pairs[p][1];
      end
      foreach (window.outcome[c]) begin
        window.outcome[c] = random_outcome();
      end
      count_plan.push_back(window);
      count_loaded = 0;
      load_count_windows(0, 1);
      write_start();
      wait_window_ready();
      count_window(window, 1);
      if (p == 0 && !(model.records.size() == 2 && model.records[0][51:48] == 0 && model.records[1][51:48] == 12)) begin
        fail("bench error: the first pick window did not load copies 0 and 12 alone");
      end
      drain_records(32);
      check_records_done($sformatf("pick window %0d", p));
      count_plan.delete();
    end
  endtask

  // Counters: picks across the writer's groups, then every histogram bin and every class past 256
  // records, CLEAR with every counter above 0, and counting again after CLEAR.
  localparam int FILL_ROUNDS = 260;
  localparam int CLASS_WINDOWS = 68;

  function automatic void plan_fill(int rounds, int class_windows);
    for (int w = 0; w < 2 * rounds; w++) begin
      count_window_t window;
      window = full_window();
      for (int c = 0; c < COPIES; c++) begin
        window.outcome[c] = 16 * (w % 2) + (c + w / 2) % 16;
      end
      count_plan.push_back(window);
    end
    for (int w = 0; w < class_windows; w++) begin
      count_window_t window;
      window = full_window();
      for (int c = 0; c < COPIES; c++) begin
        case ((c + w) % 4)
          0: window.outcome[c] = OUTCOME_SAFE;
          1: window.outcome[c] = (c + w) % 8;
          2: window.outcome[c] = OUTCOME_RESIDUAL;
          default: window.outcome[c] = OUTCOME_LATENT;
        endcase
      end
      count_plan.push_back(window);
    end
  endfunction

  task automatic run_counters();
    startup();
    counters_sequence();
  endtask

  // The counter sequence from any idle state with every record drained: the writer's pick over
  // whole groups, every bin and class past 256 records, CLEAR, and counting again after it.
  task automatic counters_sequence();
    longint started;
    reg_write(ADDR_OBS_CONTROL, 32'h0);
    model.hist_shift = 0;
    clear_tally();

    pick_windows();
    check_tally("pick windows");

    started = emu_cycle;
    plan_fill(FILL_ROUNDS, CLASS_WINDOWS);
    count_campaign("every bin");
    for (int i = 0; i < 32; i++) begin
      if (tally_bins[i] < 256) begin
        fail($sformatf("bench error: histogram bin %0d holds only %0d records", i, tally_bins[i]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (tally_classes[i] < 256) begin
        fail($sformatf("bench error: class %0d holds only %0d records", i, tally_classes[i]));
      end
    end
    check_tally("every bin");
    $display("fie_tb: counters, %0d records, at least %0d in every bin, over %0d cycles", tally_records,
             FILL_ROUNDS, emu_cycle - started);

    reg_write(ADDR_OBS_CONTROL, 32'h2);
    model.clear_counters();
    clear_tally();
    check_tally("after CLEAR");
    check_register("OBS_CONTROL after CLEAR", ADDR_OBS_CONTROL, 32'h0);

    plan_fill(1, 4);
    count_campaign("after CLEAR");
    check_tally("counting after CLEAR");
    check_register("RECORD_DROPS", ADDR_RECORD_DROPS, 0);
    check_register("OBS_STATUS", ADDR_OBS_STATUS, 0);
    check_latency_figure();
  endtask

  // Long count: LONG_BINS past 65,536 records each, so that the upper half of each of their
  // counters and of CLASS_COUNT 1 takes carries, then CLEAR of both halves.
  task automatic run_statistics();
    int windows;
    longint started;
    startup();
    windows = LONG_WINDOWS;
    void'($value$plusargs("windows=%d", windows));
    reg_write(ADDR_OBS_CONTROL, 32'h0);
    model.hist_shift = 0;
    clear_tally();

    for (int w = 0; w < windows; w++) begin
      count_window_t window;
      window = full_window();
      for (int c = 0; c < COPIES; c++) begin
        window.outcome[c] = LONG_BINS[(c + w) % 3];
      end
      count_plan.push_back(window);
    end
    started = emu_cycle;
    count_campaign("long count");
    check_tally("long count");
    foreach (LONG_BINS[i]) begin
      if (tally_bins[LONG_BINS[i]] <= 65_536) begin
        fail($sformatf("bench error: histogram bin %0d holds only %0d records", LONG_BINS[i],
                       tally_bins[LONG_BINS[i]]));
      end
    end
    check_register("RECORD_DROPS", ADDR_RECORD_DROPS, 0);
    check_register("OBS_STATUS", ADDR_OBS_STATUS, 0);
    $display("fie_tb: statistics, %0d records, bins %0d %0d %0d at %0d %0d %0d, over %0d cycles", tally_records,
             LONG_BINS[0], LONG_BINS[1], LONG_BINS[2], tally_bins[LONG_BINS[0]], tally_bins[LONG_BINS[1]],
             tally_bins[LONG_BINS[2]], emu_cycle - started);

    reg_write(ADDR_OBS_CONTROL, 32'h2);
    model.clear_counters();
    clear_tally();
    check_tally("after CLEAR");
    check_latency_figure();
  endtask
