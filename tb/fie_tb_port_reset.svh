  // Register port across resets and behind a held commit

  // A write held by the host until reg_ack, with rst_emu_n falling offset clk_emu cycles after
  // reg_req rose. A reg_ack that rises before the fall or at the first clk_reg edge after it answers
  // a write performed before the reset, which the reset undoes. A later one must not come while
  // the domain is in reset, and must find the write in effect once it is out.
  task automatic write_across_reset(string name, logic [15:0] address, logic [31:0] value, logic [31:0] reset_value,
                                    int offset, output bit wrong);
    logic [31:0] unused;
    logic [31:0] result;
    bit aborted;
    realtime fall_time;
    realtime release_time;
    realtime seen_time;
    real after;
    bit performed_early;
    string what;
    what = $sformatf("reset_write, rst_emu_n low %0d clk_emu cycles after reg_req of %s", offset, name);
    wrong = 1'b0;
    fork
      reg_access(1'b1, address, value, unused, aborted);
      begin
        wait (reg_req === 1'b1);
        emu_step(offset);
        rst_emu_n = 1'b0;
        fall_time = $realtime;
        emu_step(EMU_RESET_CYCLES);
        rst_emu_n = 1'b1;
        release_time = $realtime;
        emu_step(EMU_RECOVERY);
      end
    join
    seen_time = ack_time;
    after = (seen_time - fall_time) / emu_period;
    performed_early = performed_before(fall_time);
    reg_read(address, result);
    if (performed_early) begin
      if (result !== reset_value) begin
        fail($sformatf("%s: acknowledged %0.1f cycles after the fall, before the reset, and reads %0h afterwards, not its reset value %0h",
                       what, after, result, reset_value));
        wrong = 1'b1;
      end
    end else if (seen_time < release_time) begin
      fail($sformatf("%s: reg_ack seen %0.1f clk_emu cycles after rst_emu_n fell, with the domain in reset, and %s reads %0h after the reset",
                     what, after, name, result));
      wrong = 1'b1;
    end else if (result !== value) begin
      fail($sformatf("%s: acknowledged after the reset, and %s reads %0h, not %0h", what, name, result, value));
      wrong = 1'b1;
    end
    $display("fie_tb: %s, reg_ack seen %0.1f cycles after the fall, %s reads %0h", what, after, name, result);
  endtask

  // LOAD_SELECT and SLICE_CONFIG of slice 1 written with rst_emu_n falling 17 to 23 clk_emu cycles
  // after reg_req rose, around the cycle in which the engine performs the write
  localparam int RESET_WRITE_FIRST = 17;
  localparam int RESET_WRITE_LAST  = 23;

  task automatic run_reset_write();
    int failed;
    startup();
    failed = 0;
    for (int offset = RESET_WRITE_FIRST; offset <= RESET_WRITE_LAST; offset++) begin
      bit wrong;
      write_across_reset("LOAD_SELECT", ADDR_LOAD_SELECT, 2, 0, offset, wrong);
      failed += wrong;
      write_across_reset("SLICE_CONFIG 1", slice_address(1, SLICE_CONFIG), 0, 1, offset, wrong);
      failed += wrong;
    end
    model.load_select = 0;
    model.inject_enable[1] = 1'b1;
    reg_write(ADDR_LOAD_SELECT, 0);
    reg_write(slice_address(1, SLICE_CONFIG), 1);
    check_register("ID after the resets", ADDR_ID, ID_VALUE);
    if (failed != 0) begin
      fail($sformatf("reset_write: %0d of %0d writes lost to a clk_emu reset after reg_ack", failed,
                     2 * (RESET_WRITE_LAST - RESET_WRITE_FIRST + 1)));
    end
  endtask

  // A read of SLOT_COUNT of slice 1 whose reg_req the host holds 12 clk_reg cycles past reg_ack,
  // with rst_emu_n falling offset clk_emu cycles after the host saw reg_ack. Once reg_ack is 0 the
  // host reads ID, or not, and then raises nothing for 40 clk_reg cycles, in which reg_ack must
  // stay 0.
  localparam int ACK_HOLD_CYCLES = 12;
  localparam int QUIET_CYCLES = 40;

  task automatic read_held_across_reset(int offset, bit read_next, output bit wrong);
    logic [31:0] value;
    bit aborted;
    int waited;
    string what;
    what = $sformatf("reset_after_ack, rst_emu_n low %0d clk_emu cycles after reg_ack", offset);
    wrong = 1'b0;
    reg_busy = 1'b1;
    reg_step();
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = slice_address(1, SLOT_COUNT);
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited <= ACK_RISE_LIMIT);
    value = reg_rdata;
    if (reg_ack !== 1'b1 || value !== slots) begin
      fail($sformatf("%s: SLOT_COUNT of slice 1 read %08h, acknowledge %b", what, value, reg_ack));
    end

    fork
      begin
        emu_step(offset);
        rst_emu_n = 1'b0;
        emu_step(EMU_RESET_CYCLES);
        rst_emu_n = 1'b1;
      end
      begin
        reg_step(ACK_HOLD_CYCLES);
        reg_req = 1'b0;
      end
    join
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack === 1'b1 && waited <= ACK_FALL_LIMIT);
    #(reg_skew);
    reg_busy = 1'b0;
    while (!emu_ready) begin
      emu_step();
    end

    if (read_next) begin
      reg_access(1'b0, ADDR_ID, '0, value, aborted, 1'b1);
      if (value !== ID_VALUE) begin
        fail($sformatf("%s: the next read, of ID, gave %08h", what, value));
        wrong = 1'b1;
      end
    end

    // no acknowledge without a request, which also leaves the port quiet for the next round
    ack_rise_time = 0.0;
    reg_step(QUIET_CYCLES);
    if (ack_rise_time != 0.0) begin
      fail($sformatf("%s: reg_ack rose with no request up, within %0d clk_reg cycles of the last access", what,
                     QUIET_CYCLES));
      wrong = 1'b1;
    end
  endtask

  task automatic run_reset_after_ack();
    int failed;
    startup();
    failed = 0;
    for (int offset = 0; offset <= 2; offset++) begin
      for (int next = 0; next < 2; next++) begin
        bit wrong;
        read_held_across_reset(offset, next == 0, wrong);
        failed += wrong;
      end
    end
    check_register("ID after the resets", ADDR_ID, ID_VALUE);
    if (failed != 0) begin
      fail($sformatf("reset_after_ack: %0d of 6 accesses after a held acknowledge went wrong", failed));
    end
  endtask

  // An access that may wait up to limit clk_reg cycles for reg_ack. Without it the request stays up.
  task automatic access_within(bit write, logic [15:0] address, logic [31:0] data, int limit, output bit acked);
    int waited;
    reg_busy = 1'b1;
    reg_step();
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge clk_reg);
      waited++;
    end while (reg_ack !== 1'b1 && waited < limit);
    acked = reg_ack === 1'b1;
    #(reg_skew);
    if (acked) begin
      reg_req = 1'b0;
      waited = 0;
      do begin
        @(posedge clk_reg);
        waited++;
      end while (reg_ack === 1'b1 && waited <= ACK_FALL_LIMIT);
      #(reg_skew);
      reg_busy = 1'b0;
    end
  endtask

  // Before any window and before START, slice 0 takes two faults of five entries and a commit,
  // which becomes its drain bank, then two more and a commit, which waits, so its fill bank is
  // closed. A fault of two entries then waits in the load buffer, and LOAD_COMMIT is written four
  // times. Each commit must be acknowledged as any access is. One that is not counts as held; a
  // clk_reg reset then ends the access, and a read of ID in the first cycle after it must be
  // answered. START must be acknowledged either way, and every fault must then run and give one
  // record.
  localparam logic [9:0] COMMIT_INDEX = 10'd555;

  task automatic run_commit_held();
    logic [31:0] value;
    bit acked;
    bit aborted;
    int commits;
    startup();
    check_mode = CHECK_PORTS;

    // drain bank, then a waiting bank
    for (int bank = 0; bank < 2; bank++) begin
      for (int f = 0; f < 2; f++) begin
        add_port_fault(0, 5, COMMIT_INDEX, 8 * (2 * bank + f), STUCK_AT_1);
      end
      load_slice(0, slice_faults[0]);
      slice_faults[0].delete();
      reg_write(ADDR_LOAD_COMMIT, 32'h1);
      model.load_count[0] = 0;
    end
    add_port_fault(0, 2, COMMIT_INDEX, 40, STUCK_AT_1);
    load_slice(0, slice_faults[0]);
    slice_faults[0].delete();
    idle_cycles(20);

    commits = 0;
    acked = 1'b1;
    while (acked && commits < 4) begin
      // the edge count of reg_access, which fails an access on the 17th edge without reg_ack
      access_within(1'b1, ADDR_LOAD_COMMIT, 32'h1, ACK_RISE_LIMIT + 1, acked);
      commits += acked;
    end
    $display("fie_tb: commit_held, %0d of 4 commits behind the closed fill bank acknowledged", commits);

    if (!acked) begin
      fail($sformatf("commit_held: commit %0d behind the closed fill bank had no reg_ack within %0d clk_reg cycles",
                     commits + 1, ACK_RISE_LIMIT));
      reg_step();
      rst_reg_n = 1'b0;
      reg_step();
      reg_req = 1'b0;
      reg_busy = 1'b0;
      reg_step(REG_RESET_CYCLES - 1);
      rst_reg_n = 1'b1;
      reg_step();
      reg_access(1'b0, ADDR_ID, '0, value, aborted, 1'b1);
      if (aborted || value !== ID_VALUE) begin
        fail($sformatf("commit_held: the read of ID in the first clk_reg cycle after a clk_reg reset, behind commit %0d, gave %08h%s",
                       commits + 1, value, aborted ? " without reg_ack" : ""));
        return;
      end
    end

    reg_access(1'b1, ADDR_START, 32'h1, value, aborted);
    if (aborted) begin
      fail($sformatf("commit_held: START behind %0d acknowledged commits and %0d held was not acknowledged",
                     commits, !acked));
      return;
    end
    wait_window_ready();

    for (int w = 0; w < 3; w++) begin
      close_quiet_window();
      idle_cycles(79);
    end
    drain_records();
    void'(check_port_records("commit_held"));
  endtask
