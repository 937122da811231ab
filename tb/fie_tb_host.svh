  // Inputs change a skew after the clock edge and outputs are sampled at the edge. A
  // nonblocking assignment in a task would race the design's flops in one simulator.
  real emu_skew = 0.2;
  real reg_skew = 1.0;

  // port values between transfers; data fields carry noise that the engine must ignore
  function automatic logic [1023:0] random_bits_1024();
    logic [1023:0] value;
    for (int i = 0; i < 32; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [511:0] random_bits_512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32 * i +: 32] = $urandom();
    end
    return value;
  endfunction

  task automatic idle_ports();
    rst_emu_n = 1'b0;
    rst_reg_n = 1'b0;
    seg_in_valid = 1'b0;
    seg_in_data = random_bits_1024();
    seg_in_index = 10'($urandom());
    seg_in_step = 16'($urandom());
    strobe_valid = 1'b0;
    strobe_sig = 1'b0;
    strobe_golden = $urandom();
    strobe_copy = random_bits_512();
    load_valid = 1'b0;
    load_data = {$urandom(), $urandom()};
    result_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
    scan_en = 1'b0;
    scan_in = 8'($urandom());
  endtask

  // register port: one four-phase access; aborted when a clk_reg reset cuts it off. With
  // now set the request rises at once, which the caller uses right after a reset.
  bit     reg_busy = 1'b0;
  realtime ack_time;
  int     ack_reset_edges;

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit aborted, input bit now = 1'b0);
    int waited;
    bit held;
    if (reg_busy) begin
      fail("bench error: overlapping register accesses");
    end
    reg_busy = 1'b1;
    aborted = 1'b0;
    read_data = '0;
    held = 1'b0;
    if (!now) begin
      reg_step();
    end
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (rst_reg_n !== 1'b1) begin
        aborted = 1'b1;
        break;
      end
      if (reg_ack === 1'b1) begin
        break;
      end
      if (emu_low_reg_edges != 0) begin
        waited = 0;
        held = 1'b1;
      end else begin
        waited++;
      end
      if (waited > ACK_RISE_LIMIT + (held ? 2 : 0)) begin
        fail($sformatf("no reg_ack %0d clk_reg cycles after reg_req (address %04h)", waited, address));
        aborted = 1'b1;
        break;
      end
    end
    read_data = reg_rdata;
    ack_time = $realtime;
    #(reg_skew);
    ack_reset_edges = emu_low_reg_edges;
    reg_req = 1'b0;
    if (aborted) begin
      while (rst_reg_n !== 1'b1) begin
        reg_step();
      end
    end else begin
      waited = 0;
      forever begin
        @(posedge clk_reg);
        if (reg_ack !== 1'b1) begin
          break;
        end
        waited++;
        if (waited > ACK_FALL_LIMIT) begin
          fail("reg_ack did not fall after reg_req fell");
          break;
        end
      end
      #(reg_skew);
    end
    reg_addr = 16'($urandom());
    reg_wdata = $urandom();
    reg_busy = 1'b0;
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit aborted;
    do begin
      reg_access(1'b1, address, data, unused, aborted);
    end while (aborted);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    bit aborted;
    do begin
      reg_access(1'b0, address, '0, data, aborted);
    end while (aborted);
  endtask

  task automatic check_register(string name, logic [15:0] address, logic [31:0] expected,
                                logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if (((value ^ expected) & mask) !== '0) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h under mask %08h", name, address, value,
                     expected, mask));
    end
  endtask

  task automatic emu_step(int cycles = 1);
    repeat (cycles) @(posedge clk_emu);
    #(emu_skew);
  endtask

  task automatic reg_step(int cycles = 1);
    repeat (cycles) @(posedge clk_reg);
    #(reg_skew);
  endtask

  // resets; each task returns in the cycle in which the first access after it may be driven
  task automatic emu_reset_pulse(int cycles);
    emu_step();
    rst_emu_n = 1'b0;
    emu_step(cycles);
    rst_emu_n = 1'b1;
    emu_step(EMU_RECOVERY);
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_step();
    rst_reg_n = 1'b0;
    reg_step(cycles);
    rst_reg_n = 1'b1;
    reg_step();
  endtask

  // fault-list load through the port, one entry per cycle while load_ready allows
  logic [63:0] load_queue [$];
  int          load_gap_percent = 0;
  bit          load_abort = 1'b0;

  task automatic load_run();
    while (load_queue.size() != 0) begin
      bit taken;
      if (load_abort) begin
        load_queue.delete();
        break;
      end
      if (load_gap_percent != 0 && $urandom_range(0, 99) < load_gap_percent) begin
        load_valid = 1'b0;
        load_data = {$urandom(), $urandom()};
        emu_step();
        continue;
      end
      load_valid = 1'b1;
      load_data = load_queue[0];
      @(posedge clk_emu);
      taken = load_ready === 1'b1;
      #(emu_skew);
      if (taken) begin
        void'(load_queue.pop_front());
      end
    end
    load_valid = 1'b0;
    load_data = {$urandom(), $urandom()};
  endtask

  task automatic select_slice(int slice);
    if (model.load_select != slice) begin
      reg_write(ADDR_LOAD_SELECT, slice);
      model.load_select = slice;
    end
  endtask

  task automatic load_slice(int slice, logic [63:0] entries [$]);
    select_slice(slice);
    foreach (entries[i]) begin
      load_queue.push_back(entries[i]);
    end
    load_run();
  endtask

  // a commit must find the slice without a waiting bank, so that the model and engine agree
  task automatic commit_slice(int slice);
    select_slice(slice);
    reg_write(ADDR_LOAD_COMMIT, 32'h1);
    if (!model.commit()) begin
      fail($sformatf("bench error: commit to slice %0d with a bank already waiting", slice));
    end
  endtask

  task automatic write_start();
    reg_write(ADDR_START, 32'h1);
    model.start();
  endtask

  // STATUS.WINDOW_READY
  task automatic wait_window_ready(int limit = 40);
    logic [31:0] status;
    for (int i = 0; i < limit; i++) begin
      reg_read(ADDR_STATUS, status);
      if (status[0] === 1'b1) begin
        return;
      end
    end
    fail("STATUS.WINDOW_READY stayed 0");
  endtask

  // result_ready: held 1, random, held 0, or 1 until records_to_take records have transferred
  typedef enum int {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW,
    READY_TAKE
  } ready_mode_t;

  ready_mode_t ready_mode = READY_HIGH;
  int          ready_percent = 70;
  int          records_to_take = 0;

  always @(posedge clk_emu) begin
    case (ready_mode)
      READY_HIGH: result_ready <= 1'b1;
      READY_LOW: result_ready <= 1'b0;
      READY_TAKE: begin
        if (result_valid === 1'b1 && result_ready === 1'b1 && records_to_take > 0) begin
          records_to_take--;
        end
        result_ready <= records_to_take > 0;
      end
      default: result_ready <= $urandom_range(0, 99) < ready_percent;
    endcase
  end

  // both resets from power-up at their minimum lengths, then the slot count
  task automatic startup();
    logic [31:0] value;
    fork
      begin
        emu_step(EMU_RESET_CYCLES);
        rst_emu_n = 1'b1;
      end
      begin
        reg_step(REG_RESET_CYCLES);
        rst_reg_n = 1'b1;
      end
    join
    while (!emu_ready) begin
      emu_step();
    end
    check_register("ID", ADDR_ID, ID_VALUE);
    reg_read(slice_address(0, SLOT_COUNT), value);
    slots = int'(value[2:0]);
    if (slots < 2 || slots > MAX_SLOTS) begin
      fail($sformatf("SLOT_COUNT reads %0d, outside 2 to %0d", slots, MAX_SLOTS));
      slots = 4;
    end
    for (int s = 1; s < SLICES; s++) begin
      check_register($sformatf("SLOT_COUNT of slice %0d", s), slice_address(s, SLOT_COUNT), slots);
    end
    model.slots = slots;
    $display("fie_tb: SLOTS %0d", slots);
  endtask

  // drain every record still offered: wait until none arrive for a while
  task automatic drain_records(int quiet = 64, int limit = 4000);
    int idle_cycles;
    ready_mode = READY_HIGH;
    idle_cycles = 0;
    for (int i = 0; i < limit && idle_cycles < quiet; i++) begin
      emu_step();
      idle_cycles = (result_valid === 1'b1) ? 0 : idle_cycles + 1;
    end
  endtask
