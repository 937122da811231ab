  // Counter reads around a carry into the upper half

  // A window of 16 records of one kind writes them in 16 consecutive cycles, so its counter holds
  // each value in between for one cycle. The read that goes with a window is placed so that it
  // samples after CARRY_SEEN of the window's records, and the value read shows where it landed.
  localparam int CARRY_APPROACH = 5;
  localparam int CARRY_SEEN = 8;
  localparam int CARRY_LEAD = 1_024;
  localparam int CARRY_PAST = 512;

  // a window's records are counted within this many cycles of its strobe_sig
  localparam int RECORDS_COUNTED = 24;

  int          carry_shift = 0;
  int unsigned carry_last [logic [15:0]];

  function automatic string counter_name(logic [15:0] address);
    if (address >= ADDR_HISTOGRAM) begin
      return $sformatf("HISTOGRAM %0d", address - ADDR_HISTOGRAM);
    end
    return $sformatf("CLASS_COUNT %0d", address - ADDR_CLASS_COUNT);
  endfunction

  function automatic int unsigned counter_tally(logic [15:0] address);
    if (address >= ADDR_HISTOGRAM) begin
      return tally_bins[address - ADDR_HISTOGRAM];
    end
    return tally_classes[address - ADDR_CLASS_COUNT];
  endfunction

  // Records of one outcome, from every copy or fewer. A window with fewer copies may only end a
  // campaign, because the refill fills every idle copy from the faults of the windows after it.
  function automatic count_window_t carry_window(int records, int outcome);
    count_window_t window;
    window = full_window();
    for (int s = 0; s < SLICES; s++) begin
      window.faults[s] = records - 4 * s > 4 ? 4 : (records - 4 * s > 0 ? records - 4 * s : 0);
    end
    foreach (window.outcome[c]) begin
      window.outcome[c] = outcome;
    end
    return window;
  endfunction

  // windows that take the counter from its tally to target, at the minimum gap
  task automatic count_to(logic [15:0] address, int unsigned target, int outcome);
    int unsigned count;
    count = counter_tally(address);
    if (count > target) begin
      fail($sformatf("bench error: %s counted %0d, beyond %0d", counter_name(address), count, target));
      return;
    end
    while (count < target) begin
      int records;
      records = target - count < COPIES ? int'(target - count) : COPIES;
      count_plan.push_back(carry_window(records, outcome));
      count += records;
    end
    if (count_plan.size() != 0) begin
      count_campaign($sformatf("%s to %0d", counter_name(address), target));
    end
  endtask

  // One window, with a read of the counter launched from a clk_reg edge. A positive shift holds
  // the window back by that many clk_emu cycles against the read, a negative one the read.
  task automatic timed_window(count_window_t window, logic [15:0] address, output logic [31:0] value,
                              output int seen);
    int unsigned from_count;
    int unsigned to_count;
    int reg_cycles;
    int read_wait;
    int delay;
    longint launched;
    longint acknowledged;

    while (emu_cycle < last_sig_cycle + RECORDS_COUNTED) begin
      quiet_cycle();
    end
    reg_cycles = int'(REG_PERIOD / emu_period);
    read_wait = carry_shift < 0 ? (reg_cycles - 1 - carry_shift) / reg_cycles : 0;
    delay = carry_shift + reg_cycles * read_wait;
    from_count = counter_tally(address);

    @(posedge clk_reg);
    fork
      begin
        if (read_wait > 0) begin
          reg_step(read_wait);
        end
        launched = emu_cycle;
        reg_read(address, value);
        acknowledged = emu_cycle;
      end
      begin
        emu_step(1 + delay);
        count_window(window, 1);
      end
    join
    to_count = counter_tally(address);

    seen = -1;
    if ($isunknown(value)) begin
      fail($sformatf("%s reads %08h", counter_name(address), value));
      return;
    end
    if (value < from_count || value > to_count) begin
      fail($sformatf("%s read %0d (%08h) from cycle %0d to %0d, while it went from %0d to %0d", counter_name(address),
                     value, value, launched, acknowledged, from_count, to_count));
    end else begin
      seen = int'(value - from_count);
    end
    if (carry_last.exists(address) && value < carry_last[address]) begin
      fail($sformatf("%s read %0d (%08h) at cycle %0d after %0d", counter_name(address), value, value, acknowledged,
                     carry_last[address]));
    end
    carry_last[address] = value;
  endtask

  // The counter is brought to where the approach windows end CARRY_SEEN + offset records short of
  // wrap, reading once in each. Each read moves the shift by the distance between the records it
  // saw and CARRY_SEEN, so that the read in the last window lands offset records from the carry.
  task automatic carry_at(logic [15:0] address, int unsigned wrap, int offset, int latency);
    logic [31:0] value;
    int seen;
    count_to(address, wrap + offset - CARRY_SEEN - COPIES * CARRY_APPROACH, latency);

    for (int w = 0; w <= CARRY_APPROACH; w++) begin
      count_plan.push_back(carry_window(COPIES, latency));
    end
    load_count_windows(0, count_plan.size());
    write_start();
    wait_window_ready();
    foreach (count_plan[w]) begin
      timed_window(count_plan[w], address, value, seen);
      if (w == CARRY_APPROACH) begin
        break;
      end
      if (seen == COPIES) begin
        carry_shift += 8;
      end else if (seen == 0) begin
        carry_shift -= 8;
      end else if (seen > 0) begin
        carry_shift += seen - CARRY_SEEN;
      end
    end
    drain_records();
    check_records_done($sformatf("carry of %s", counter_name(address)));
    count_plan.delete();

    if (counter_tally(address) != wrap + COPIES - CARRY_SEEN + offset) begin
      fail($sformatf("bench error: %s counted %0d after its carry window", counter_name(address),
                     counter_tally(address)));
    end
    if (seen >= 0) begin
      $display("fie_tb: carry, %s read %0d, %0d from the carry at %0d, shift %0d", counter_name(address), value,
               int'(value - wrap), wrap, carry_shift);
      if (int'(value - wrap) != offset) begin
        fail($sformatf("bench error: the read of %s landed %0d records from its carry, not %0d", counter_name(address),
                       int'(value - wrap), offset));
      end
    end
    check_tally($sformatf("after the carry of %s", counter_name(address)));
  endtask

  // Carries of CLASS_COUNT 1 at 2^16 and 2^17 records and of HISTOGRAM 0 and 1 at 2^16, each read
  // one record before, at, or after it. HISTOGRAM 1 takes a lead and HISTOGRAM 0 runs past its
  // carry, so that no two carries fall in one window.
  task automatic run_carry();
    longint started;
    startup();
    reg_write(ADDR_OBS_CONTROL, 32'h0);
    model.hist_shift = 0;
    clear_tally();
    started = emu_cycle;

    count_to(ADDR_HISTOGRAM + 16'd1, CARRY_LEAD, 1);
    carry_at(ADDR_CLASS_COUNT + 16'd1, 32'h1_0000, 0, 0);
    carry_at(ADDR_HISTOGRAM, 32'h1_0000, -1, 0);
    count_to(ADDR_HISTOGRAM, 32'h1_0000 + CARRY_PAST, 0);
    carry_at(ADDR_CLASS_COUNT + 16'd1, 32'h2_0000, 1, 1);
    carry_at(ADDR_HISTOGRAM + 16'd1, 32'h1_0000, 0, 1);

    check_register("RECORD_DROPS", ADDR_RECORD_DROPS, 0);
    check_register("OBS_STATUS", ADDR_OBS_STATUS, 0);
    $display("fie_tb: carry, %0d records, CLASS_COUNT 1 at %0d, over %0d cycles", tally_records,
             tally_classes[CLASS_DETECTED], emu_cycle - started);

    reg_write(ADDR_OBS_CONTROL, 32'h2);
    model.clear_counters();
    clear_tally();
    check_tally("after CLEAR");
  endtask
