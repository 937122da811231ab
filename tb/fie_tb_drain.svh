  // Records waiting on the drain side, and CLEAR among dropped records

  // Two windows of 16 one-entry faults close with result_ready held 0. The host then takes one
  // record at a time and reads OBS_STATUS before each and after the last. The active buffer and
  // the drain side together must hold every record not yet taken, and bit 3 must be 1 while the
  // drain side holds any.
  task automatic run_drain_status();
    window_plan plans [$];
    int total;
    int wrong;
    startup();
    ready_mode = READY_LOW;
    for (int w = 0; w < 2; w++) begin
      plans.push_back(random_plan(4, 2));
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4; f++) begin
          add_random_fault(s, plans[w], 1);
        end
      end
    end
    load_and_commit();
    write_start();
    wait_window_ready();
    run_window(plans[0], 1);
    run_window_after(plans[1], minimum_gap());
    idle_cycles(40);
    total = model.records.size();
    if (total != 2 * COPIES) begin
      fail($sformatf("bench error: drain_status: %0d records expected, %0d planned", total, 2 * COPIES));
    end

    ready_mode = READY_TAKE;
    wrong = 0;
    for (int taken = 0; taken <= total; taken++) begin
      logic [31:0] status;
      int waiting;
      int active;
      int left;
      reg_read(ADDR_OBS_STATUS, status);
      waiting = total - taken;
      active = int'(status[12:4]);
      left = int'(status[21:13]);
      if (status[2] !== 1'b0 || active + left != waiting || status[3] !== (left != 0) || (waiting != 0 && status[3] !== 1'b1)) begin
        if (wrong < 4) begin
          fail($sformatf("drain_status: OBS_STATUS %08h (active %0d, left to drain %0d, draining %b) with %0d of %0d records still to be taken",
                         status, active, left, status[3], waiting, total));
        end
        wrong++;
      end
      if (taken < total) begin
        int received;
        received = records_received;
        records_to_take = 1;
        for (int i = 0; i < 200 && records_received == received; i++) begin
          emu_step();
        end
        if (records_received == received) begin
          fail($sformatf("drain_status: record %0d not offered", taken + 1));
          break;
        end
      end
    end
    ready_mode = READY_HIGH;
    drain_records();
    check_records_done("drain_status");
    if (wrong != 0) begin
      fail($sformatf("drain_status: OBS_STATUS wrong in %0d of %0d reads", wrong, total + 1));
    end
  endtask

  // Every loaded copy acts at step 0 of DROP_INDEX and alarms at step 0, so each record is detected
  // with latency 0 and counts in CLASS_COUNT 1 and HISTOGRAM 0.
  localparam logic [9:0] DROP_INDEX = 10'd444;
  localparam int DROP_BANK_WINDOWS = 41;
  localparam int DROP_WINDOW_GAP = SEGMENT_AFTER_SIG + 8;

  task automatic detected_window(int gap);
    logic [31:0] golden;
    idle_cycles(gap - 1);
    golden = $urandom();
    drive_cycle(1'b1, DROP_INDEX, 16'd0, random_bits_1024(), 1'b1, 1'b0, golden, {COPIES{golden ^ 32'h0001_0000}});
    idle_cycles(SIG_AFTER_SEGMENT - 1);
    close_quiet_window();
  endtask

  longint request_rise_cycle = 0;

  always @(posedge reg_req) begin
    request_rise_cycle = emu_cycle;
  end

  // With result_ready held 0 from reset, windows of 16 records fill the active buffer while the
  // drain side holds records, and every record after that is dropped. Then each window of the sweep
  // is dropped whole, with OBS_CONTROL.CLEAR written so that its reg_req rises from 16 cycles
  // before strobe_sig to 30 after it. The class counters and histogram must count exactly the
  // dropped records that RECORD_DROPS counts after the CLEAR.
  localparam int CLEAR_FIRST = -16;
  localparam int CLEAR_LAST  = 30;
  localparam int CLEAR_WAIT  = 8;

  task automatic run_clear_drops();
    logic [11:0] fill_ids [SLICES][$];
    logic [31:0] status;
    logic [31:0] drops;
    logic [31:0] detected;
    logic [31:0] bin;
    int fill;
    int lead;
    int offset;
    int points;
    int wrong;
    int wrong_first;
    int wrong_last;
    bit seen [int];
    startup();
    check_mode = CHECK_PORTS;
    ready_mode = READY_LOW;

    // two banks per slice, the second waiting behind the first
    for (int bank = 0; bank < 2; bank++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int f = 0; f < 4 * DROP_BANK_WINDOWS; f++) begin
          add_port_fault(s, 1, DROP_INDEX, f % 64, STUCK_AT_1);
        end
        load_slice(s, slice_faults[s]);
        reg_write(ADDR_LOAD_COMMIT, 32'h1);
        model.load_count[s] = 0;
        slice_faults[s].delete();
      end
    end
    reg_write(ADDR_START, 32'h1);
    wait_window_ready();

    // fill until the active buffer is full and the drain side holds records
    fill = 0;
    status = '0;
    while (!(status[12:4] == BUFFER_RECORDS && status[21:13] != 0) && fill < 2 * BUFFER_RECORDS / COPIES + 2) begin
      detected_window(fill == 0 ? 1 : DROP_WINDOW_GAP);
      fill++;
      if (fill >= BUFFER_RECORDS / COPIES) begin
        idle_cycles(2 * COPIES);
        reg_read(ADDR_OBS_STATUS, status);
      end
    end
    reg_read(ADDR_RECORD_DROPS, drops);
    $display("fie_tb: clear_drops, %0d windows fill the buffers, OBS_STATUS %08h, RECORD_DROPS %0d", fill, status,
             drops);
    if (status[12:4] != BUFFER_RECORDS || status[21:13] == 0 || drops != 0) begin
      fail($sformatf("clear_drops: after %0d windows with result_ready 0, OBS_STATUS %08h and RECORD_DROPS %0d", fill,
                     status, drops));
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < 4 * fill; i++) begin
        fill_ids[s].push_back(port_faults[s * 4 * DROP_BANK_WINDOWS + i].id);
      end
    end

    // The sweep. lead moves strobe_sig against the request and is corrected by the distance that
    // each window gave, and a window that missed its distance is checked and then run again.
    wrong = 0;
    points = 0;
    offset = CLEAR_FIRST;
    lead = 5 * CLEAR_WAIT - 3 - CLEAR_FIRST;
    while (offset <= CLEAR_LAST && points < 2 * (CLEAR_LAST - CLEAR_FIRST + 1)) begin
      int given;
      reg_step();
      fork
        begin
          reg_step(CLEAR_WAIT);
          reg_write(ADDR_OBS_CONTROL, 32'h2);
        end
        begin
          idle_cycles(lead > 0 ? lead : 0);
          detected_window(1);
        end
      join
      given = int'(request_rise_cycle + 1 - last_sig_cycle);
      points++;
      if (given == offset) begin
        offset++;
      end
      lead += given - offset;
      idle_cycles(2 * COPIES);
      reg_read(ADDR_RECORD_DROPS, drops);
      reg_read(ADDR_CLASS_COUNT + 16'd1, detected);
      reg_read(ADDR_HISTOGRAM, bin);
      if (drops > COPIES || detected != drops || bin != drops) begin
        if (wrong < 4) begin
          fail($sformatf("clear_drops, CLEAR's reg_req %0d cycles after strobe_sig: CLASS_COUNT 1 %0d and HISTOGRAM 0 %0d against RECORD_DROPS %0d",
                         given, detected, bin, drops));
        end
        wrong_first = wrong == 0 ? given : wrong_first;
        wrong_last = given;
        wrong++;
      end
    end

    if (offset <= CLEAR_LAST) begin
      fail($sformatf("bench error: clear_drops: the sweep reached %0d cycles after strobe_sig in %0d windows", offset - 1,
                     points));
    end

    // the kept records are those of the filling windows, and the counters only hold dropped ones
    ready_mode = READY_HIGH;
    drain_records();
    foreach (port_records[r]) begin
      logic [63:0] record;
      int s;
      bit found;
      record = port_records[r];
      s = int'(record[51:48]) / 4;
      found = 1'b0;
      foreach (fill_ids[s][i]) begin
        found |= fill_ids[s][i] == record[63:52];
      end
      if (!found || seen.exists(int'(record[63:52])) || record[47:46] != CLASS_DETECTED || record[29:14] != 0) begin
        fail($sformatf("clear_drops: drained %s, not a detected record of a filling window, or twice", record_text(record)));
      end
      seen[int'(record[63:52])] = 1'b1;
    end
    if (port_records.size() != COPIES * fill) begin
      fail($sformatf("clear_drops: %0d records drained, %0d written before the buffers filled", port_records.size(),
                     COPIES * fill));
    end
    reg_read(ADDR_OBS_STATUS, status);
    if (status[1] !== (drops != 0) || status[21:2] !== '0) begin
      fail($sformatf("clear_drops: OBS_STATUS %08h after the drain, with RECORD_DROPS %0d", status, drops));
    end
    for (int i = 0; i < 4; i++) begin
      check_register($sformatf("clear_drops: CLASS_COUNT %0d", i), ADDR_CLASS_COUNT + 16'(i), i == 1 ? drops : 0);
    end
    for (int i = 0; i < 32; i++) begin
      check_register($sformatf("clear_drops: HISTOGRAM %0d", i), ADDR_HISTOGRAM + 16'(i), i == 0 ? drops : 0);
    end
    if (wrong != 0) begin
      fail($sformatf("clear_drops: counters and RECORD_DROPS disagree at %0d of %0d CLEAR times, from %0d to %0d cycles after strobe_sig",
                     wrong, points, wrong_first, wrong_last));
    end
  endtask
