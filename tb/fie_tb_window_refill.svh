  // Window ends that meet a running refill

  // Faults of a test that checks the ports itself. Each must give exactly one record, except an
  // optional one, which may give none.
  typedef struct {
    logic [11:0] id;
    int          slice;
    int          entries;
    bit          optional;
  } port_fault_t;

  port_fault_t port_faults [$];

  // never sent with a segment, so faults on it never act
  localparam logic [9:0] QUIET_INDEX = 10'd777;

  // one fault of a model on consecutive bits, from the first one upward
  function automatic void add_port_fault(int slice, int entries, logic [9:0] index, int first_bit, int model_code,
                                         int rate = 0, bit optional = 1'b0);
    port_fault_t fault;
    fault.id = 12'(new_fault_id());
    fault.slice = slice;
    fault.entries = entries;
    fault.optional = optional;
    for (int k = 0; k < entries; k++) begin
      slice_faults[slice].push_back(make_entry(int'(fault.id), index, (first_bit + k) % 64, model_code, 0, 0, rate));
    end
    port_faults.push_back(fault);
  endfunction

  function automatic int find_port_fault(logic [11:0] id);
    foreach (port_faults[i]) begin
      if (port_faults[i].id == id) begin
        return i;
      end
    end
    return -1;
  endfunction

  // every slice's waiting faults in one commit each, from the selected slice round, then START,
  // all outside the model
  task automatic start_port_faults();
    int first;
    first = model.load_select;
    for (int i = 0; i < SLICES; i++) begin
      int s;
      s = (first + i) % SLICES;
      if (slice_faults[s].size() != 0) begin
        load_slice(s, slice_faults[s]);
        reg_write(ADDR_LOAD_COMMIT, 32'h1);
        model.load_count[s] = 0;
        slice_faults[s].delete();
      end
    end
    reg_write(ADDR_START, 32'h1);
    wait_window_ready();
  endtask

  // strobe_sig with every signature equal to the golden one, and no segment
  task automatic close_quiet_window();
    logic [31:0] golden;
    golden = $urandom();
    drive_cycle(1'b0, 10'($urandom()), 16'($urandom()), random_bits_1024(), 1'b1, 1'b1, golden, {COPIES{golden}});
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
    last_sig_cycle = emu_cycle;
  endtask

  // The drained records against port_faults: one record for each fault, from a copy of its slice,
  // safe, without mismatch or latency, and dropped where the fault had more entries than SLOTS.
  // Fired is compared only with fired_care. Returns the number of faults and records that went
  // wrong.
  function automatic int check_port_records(string what, bit fired_care = 1'b1);
    int counts [$];
    int missing;
    int repeated;
    int strays;
    int mistaken;
    foreach (port_faults[i]) begin
      counts.push_back(0);
    end
    strays = 0;
    mistaken = 0;
    foreach (port_records[r]) begin
      logic [63:0] record;
      logic [63:0] expected;
      logic [63:0] care;
      int i;
      record = port_records[r];
      i = find_port_fault(record[63:52]);
      if (i < 0) begin
        if (strays == 0) begin
          fail($sformatf("%s: record of no fault of the test: %s", what, record_text(record)));
        end
        strays++;
        continue;
      end
      counts[i]++;
      expected = '0;
      expected[63:52] = port_faults[i].id;
      expected[45:30] = NO_STEP;
      expected[29:14] = NO_STEP;
      expected[12] = port_faults[i].entries > slots;
      care = '1;
      care[51:48] = '0;
      care[13] = fired_care;
      if (((record ^ expected) & care) !== '0 || int'(record[51:48]) / 4 != port_faults[i].slice) begin
        if (mistaken == 0) begin
          fail($sformatf("%s: record %s from slice %0d, expected %s from a copy of slice %0d", what,
                         record_text(record), record[51:50], record_text(expected), port_faults[i].slice));
        end
        mistaken++;
      end
    end

    missing = 0;
    repeated = 0;
    foreach (port_faults[i]) begin
      if (counts[i] == 0 && !port_faults[i].optional) begin
        if (missing == 0) begin
          fail($sformatf("%s: fault %03h of slice %0d (%0d entries) gave no record", what, port_faults[i].id,
                         port_faults[i].slice, port_faults[i].entries));
        end
        missing++;
      end else if (counts[i] > 1) begin
        if (repeated == 0) begin
          fail($sformatf("%s: fault %03h of slice %0d (%0d entries) gave %0d records", what, port_faults[i].id,
                         port_faults[i].slice, port_faults[i].entries, counts[i]));
        end
        repeated++;
      end
    end
    if (missing + repeated + strays + mistaken > 0) begin
      fail($sformatf("%s: of %0d faults, %0d gave no record and %0d more than one; %0d records wrong, %0d of no fault",
                     what, port_faults.size(), missing, repeated, mistaken, strays));
    end
    return missing + repeated + strays + mistaken;
  endfunction

  // Each slice takes four one-entry faults at START. Behind them wait a fault of 22 entries, whose
  // refill runs about 25 cycles, and seven one-entry faults. A window without segments closes,
  // and the next one closes spacing cycles later, while that refill may still run. Four more
  // windows without segments follow 80 cycles apart, and every fault must give exactly one record.
  localparam int LONG_FAULT_ENTRIES = 22;

  task automatic run_refill_lost();
    int failed;
    startup();
    check_mode = CHECK_PORTS;
    failed = 0;
    for (int spacing = SIG_SPACING; spacing < SIG_SPACING + 8; spacing++) begin
      port_faults.delete();
      port_records.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_port_fault(s, 1, QUIET_INDEX, f, STUCK_AT_1);
        end
        add_port_fault(s, LONG_FAULT_ENTRIES, QUIET_INDEX, 8, STUCK_AT_1);
        for (int f = 0; f < 7; f++) begin
          add_port_fault(s, 1, QUIET_INDEX, 40 + f, STUCK_AT_1);
        end
      end
      start_port_faults();

      close_quiet_window();
      idle_cycles(spacing - 1);
      close_quiet_window();
      for (int w = 0; w < 4; w++) begin
        idle_cycles(79);
        close_quiet_window();
      end
      drain_records();
      $display("fie_tb: refill_lost, strobe_sig %0d cycles apart, %0d records of %0d faults", spacing,
               port_records.size(), port_faults.size());
      failed += check_port_records($sformatf("refill_lost, strobe_sig %0d cycles apart", spacing)) != 0;
    end
    if (failed != 0) begin
      fail($sformatf("refill_lost: faults lost or repeated at %0d of 8 spacings", failed));
    end
  endtask

  // Each slice runs four one-entry faults and has four more queued. The window closes, and the
  // next one closes spacing cycles later, below the 24-cycle minimum, so records of the first
  // window that are not yet written may be discarded: they are the last copies of that window,
  // and OBS_STATUS.OVERRUN tells of them. Every queued fault must run and give one record, and no
  // record may come twice.
  localparam int OVERRUN_SPACING_LAST = 12;

  task automatic run_refill_overrun();
    int failed;
    startup();
    check_mode = CHECK_PORTS;
    failed = 0;
    for (int spacing = 1; spacing <= OVERRUN_SPACING_LAST; spacing++) begin
      string what;
      logic [COPIES-1:0] first_copies;
      logic [COPIES-1:0] lowest;
      logic [31:0] status;
      int kept;
      bit wrong;
      what = $sformatf("refill_overrun, strobe_sig %0d cycles apart", spacing);
      port_faults.delete();
      port_records.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 8; f++) begin
          add_port_fault(s, 1, QUIET_INDEX, f, STUCK_AT_1, 0, f < 4);
        end
      end
      start_port_faults();

      close_quiet_window();
      idle_cycles(spacing - 1);
      close_quiet_window();
      for (int w = 0; w < 2; w++) begin
        idle_cycles(39);
        close_quiet_window();
      end
      drain_records();
      wrong = check_port_records(what) != 0;

      // the first window's records that came out are those of its lowest copies
      first_copies = '0;
      foreach (port_records[r]) begin
        int i;
        i = find_port_fault(port_records[r][63:52]);
        if (i >= 0 && port_faults[i].optional) begin
          first_copies[port_records[r][51:48]] = 1'b1;
        end
      end
      kept = $countones(first_copies);
      lowest = '0;
      for (int c = 0; c < kept; c++) begin
        lowest[c] = 1'b1;
      end
      if (first_copies != lowest) begin
        fail($sformatf("%s: the first window's records came from copies %04h, not from its lowest copies",
                       what, first_copies));
        wrong = 1'b1;
      end
      status = '0;
      if (kept < COPIES) begin
        reg_read(ADDR_OBS_STATUS, status);
        if (status[0] !== 1'b1) begin
          fail($sformatf("%s: %0d records of the first window discarded, and OBS_STATUS %08h without OVERRUN",
                         what, COPIES - kept, status));
          wrong = 1'b1;
        end
      end
      $display("fie_tb: %s, %0d of the first window's 16 records kept, %0d records in all, OVERRUN %b", what,
               kept, port_records.size(), status[0]);

      // CLEAR takes OVERRUN back to 0 for the next spacing
      if (status[0] === 1'b1) begin
        reg_write(ADDR_OBS_CONTROL, 32'h2);
      end
      failed += wrong;
    end
    if (failed != 0) begin
      fail($sformatf("refill_overrun: faults lost or repeated at %0d of %0d spacings", failed,
                     OVERRUN_SPACING_LAST));
    end
  endtask

  // Each slice takes four faults of six entries at START and has four more queued, so the refill
  // after the first window takes 24 entries. The next window closes spacing cycles later, and two
  // windows 60 cycles apart follow, each with one segment of zero data on SPLIT_INDEX. Every
  // fault forces its own six bits, so a copy must show either no bit or the loaded bits of one
  // whole fault, and every fault must give one record.
  localparam logic [9:0] SPLIT_INDEX = 10'd333;
  localparam int SPLIT_ENTRIES = 6;

  task automatic run_refill_split();
    int failed;
    startup();
    check_mode = CHECK_PORTS;
    failed = 0;
    for (int spacing = SIG_SPACING; spacing < SIG_SPACING + 4; spacing++) begin
      string what;
      bit wrong;
      int parts;
      what = $sformatf("refill_split, strobe_sig %0d cycles apart", spacing);
      port_faults.delete();
      port_records.delete();
      port_outputs.delete();
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 8; f++) begin
          add_port_fault(s, SPLIT_ENTRIES, SPLIT_INDEX, SPLIT_ENTRIES * f, STUCK_AT_1);
        end
      end
      start_port_faults();

      close_quiet_window();
      idle_cycles(spacing - 1);
      close_quiet_window();
      for (int w = 0; w < 2; w++) begin
        logic [31:0] golden;
        idle_cycles(SEGMENT_AFTER_SIG + 4 * SPLIT_ENTRIES + 3);
        golden = $urandom();
        drive_cycle(1'b1, SPLIT_INDEX, 16'd0, '0, 1'b1, 1'b0, golden, {COPIES{golden}});
        idle_cycles(15);
        close_quiet_window();
      end
      drain_records();
      wrong = check_port_records(what, 1'b0) != 0;
      if (port_outputs.size() != 2) begin
        fail($sformatf("bench error: %s: %0d segments seen, 2 sent", what, port_outputs.size()));
      end
      parts = 0;
      foreach (port_outputs[n]) begin
        for (int c = 0; c < COPIES; c++) begin
          logic [63:0] forced;
          bit whole;
          forced = port_outputs[n][64 * c +: 64];
          whole = forced == '0;
          for (int f = 0; f < 8; f++) begin
            logic [63:0] loaded;
            loaded = '0;
            for (int k = 0; k < SPLIT_ENTRIES && k < slots; k++) begin
              loaded[SPLIT_ENTRIES * f + k] = 1'b1;
            end
            whole |= forced == loaded;
          end
          if (!whole) begin
            if (parts == 0) begin
              fail($sformatf("%s: copy %0d forces bits %016h on segment %0d, which is no whole fault", what, c,
                             forced, n));
            end
            parts++;
          end
        end
      end
      if (parts != 0) begin
        fail($sformatf("%s: %0d copies ran part of a fault", what, parts));
        wrong = 1'b1;
      end
      failed += wrong;
    end
    if (failed != 0) begin
      fail($sformatf("refill_split: faults split or lost at %0d of 4 spacings", failed));
    end
  endtask
