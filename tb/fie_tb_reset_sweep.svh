  // Resets at their minimum lengths from a random start state: both at power-up, each
  // alone, both together and overlapping. Each one is followed by the reset values and
  // a short campaign, whose segments show that no slot survived.
  task automatic run_reset_min();
    window_plan plan;
    startup();
    check_reset_registers("power-up", 1'b1);
    plan = random_plan(8, 8);
    run_window(plan, 1);
    short_campaign(2, "after power-up");

    emu_reset_pulse(EMU_RESET_CYCLES);
    check_reset_registers("clk_emu reset alone", 1'b1);
    short_campaign(2, "after a clk_emu reset");

    // a clk_reg reset leaves the clk_emu registers alone
    reg_write(ADDR_OBS_CONTROL, 32'h500);
    reg_write(ADDR_LOAD_SELECT, 3);
    model.hist_shift = 5;
    model.load_select = 3;
    reg_reset_pulse(REG_RESET_CYCLES);
    check_register("OBS_CONTROL after a clk_reg reset", ADDR_OBS_CONTROL, 32'h500);
    check_register("LOAD_SELECT after a clk_reg reset", ADDR_LOAD_SELECT, 3);
    short_campaign(1, "after a clk_reg reset");

    fork
      emu_reset_pulse(EMU_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    check_reset_registers("both resets together", 1'b1);
    short_campaign(1, "after both resets");

    // overlapping: clk_emu first, then clk_reg inside it; then the other way round
    fork
      emu_reset_pulse(EMU_RESET_CYCLES);
      begin
        emu_step(12);
        reg_reset_pulse(REG_RESET_CYCLES);
      end
    join
    check_reset_registers("clk_reg reset inside a clk_emu reset");
    fork
      reg_reset_pulse(REG_RESET_CYCLES);
      begin
        reg_step(5);
        emu_reset_pulse(EMU_RESET_CYCLES);
      end
    join
    check_reset_registers("clk_emu reset across a clk_reg reset");
    short_campaign(1, "after overlapping resets");
    check_latency_figure();
  endtask

  // The outcome of an access that a clk_emu reset met: performed before the reset when reg_ack
  // rose before the fall or at a clk_reg edge where it still may, otherwise held and performed
  // after it. The host sees reg_ack one edge after it rises.
  function automatic bit performed_before(realtime fall_time);
    return ack_time < fall_time || (ack_reset_edges >= 1 && ack_reset_edges <= last_ack_edge_in_reset() + 1);
  endfunction

  // Each reset asserted in every cycle of a register access, from reg_req rising until
  // after reg_ack has fallen: clk_emu in clk_emu cycles, clk_reg in clk_reg cycles. Reads
  // and writes of LOAD_SELECT alternate, with 2 in it beforehand.
  task automatic run_reset_crossing();
    logic [31:0] value;
    logic [31:0] expected;
    longint started;
    int length;
    int held;
    bit aborted;
    realtime fall_time;
    startup();

    started = emu_cycle;
    reg_read(ADDR_ID, value);
    length = int'(emu_cycle - started);
    held = 0;

    for (int offset = 0; offset <= length + 8; offset++) begin
      bit write;
      write = offset % 2 == 1;
      reg_write(ADDR_LOAD_SELECT, 2);
      fork
        reg_access(write, ADDR_LOAD_SELECT, 1, value, aborted);
        begin
          wait (reg_req === 1'b1);
          emu_step(offset);
          rst_emu_n = 1'b0;
          fall_time = $realtime;
          emu_step(EMU_RESET_CYCLES);
          rst_emu_n = 1'b1;
          emu_step(EMU_RECOVERY);
        end
      join
      if (performed_before(fall_time)) begin
        expected = 0;
        if (!write && value !== 2) begin
          fail($sformatf("read at clk_emu offset %0d, acknowledged before the reset, gave %0d", offset, value));
        end
      end else begin
        expected = write ? 1 : 0;
        held++;
        if (!write && value !== 0) begin
          fail($sformatf("read at clk_emu offset %0d, held over the reset, gave %0d", offset, value));
        end
      end
      model.load_select = expected;
      check_register($sformatf("LOAD_SELECT after a clk_emu reset at offset %0d", offset),
                     ADDR_LOAD_SELECT, expected);
      if (offset % 16 == 0) begin
        check_quiet_registers($sformatf("clk_emu reset at offset %0d", offset));
      end
    end
    if (held == 0) begin
      fail("no access was held over a clk_emu reset");
    end

    // clk_reg resets; the clk_emu side keeps its fill bank of 20 entries throughout
    for (int i = 0; i < 20; i++) begin
      load_queue.push_back(make_entry(new_fault_id(), i, i, STUCK_AT_1, 0, 0, 0));
    end
    select_slice(0);
    load_run();
    for (int offset = 0; offset <= length / 5 + 4; offset++) begin
      bit write;
      write = offset % 2 == 1;
      reg_write(ADDR_LOAD_SELECT, 2);
      fork
        reg_access(write, ADDR_LOAD_SELECT, 1, value, aborted);
        begin
          wait (reg_req === 1'b1);
          reg_step(offset);
          rst_reg_n = 1'b0;
          reg_step(REG_RESET_CYCLES);
          rst_reg_n = 1'b1;
        end
      join
      reg_read(ADDR_LOAD_SELECT, expected);
      if (aborted && write) begin
        if (expected != 1 && expected != 2) begin
          fail($sformatf("write cut off at clk_reg offset %0d left LOAD_SELECT %0d", offset, expected));
        end
      end else begin
        if (expected != (write ? 1 : 2)) begin
          fail($sformatf("LOAD_SELECT %0d after an access and a clk_reg reset at offset %0d", expected, offset));
        end
        if (!aborted && !write && value !== 2) begin
          fail($sformatf("read before a clk_reg reset at offset %0d gave %0d", offset, value));
        end
      end
      model.load_select = int'(expected[1:0]);
    end
    select_slice(0);
    check_register("LOAD_COUNT after clk_reg resets", ADDR_LOAD_COUNT, 20);
    check_quiet_registers("clk_reg resets");
    $display("fie_tb: access of %0d clk_emu cycles, %0d held over a clk_emu reset", length, held);
  endtask
