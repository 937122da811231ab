  // Firing rate of every slot from reset, and the slot count

  // The counts of n trials at probability p that lie outside [low, high] have a probability of at
  // most tail on each side.
  function automatic void binomial_bounds(int n, real p, real tail, output int low, output int high);
    real chance [$];
    real term;
    real sum;
    term = 1.0;
    for (int i = 0; i < n; i++) begin
      term *= 1.0 - p;
    end
    for (int k = 0; k <= n; k++) begin
      chance.push_back(term);
      term = term * real'(n - k) / real'(k + 1) * p / (1.0 - p);
    end
    low = 0;
    sum = 0.0;
    while (low < n && sum + chance[low] <= tail) begin
      sum += chance[low];
      low++;
    end
    high = n;
    sum = 0.0;
    while (high > 0 && sum + chance[high] <= tail) begin
      sum += chance[high];
      high--;
    end
  endfunction

  // Every slot of every copy holds an intermittent flip at RATE on its own bit, and the first
  // RATE_SEGMENTS valid segments after reset match them all. Each slot's firings over the first
  // half and over all of them must lie within the binomial bounds at a tail of RATE_TAIL on each
  // side, which a slot that fires at RATE passes in all but about 1 of 50,000 cases.
  localparam logic [9:0] RATE_INDEX = 10'd888;
  localparam int RATE = 16;
  localparam int RATE_SEGMENTS = 256;
  localparam real RATE_TAIL = 1.0e-5;

  task automatic run_slot_rates();
    int fired [COPIES][MAX_SLOTS];
    int wrong;
    startup();
    check_mode = CHECK_PORTS;
    for (int s = 0; s < SLICES; s++) begin
      for (int f = 0; f < 4; f++) begin
        add_port_fault(s, slots, RATE_INDEX, 0, INTERMITTENT, RATE);
      end
    end
    start_port_faults();

    for (int step = 0; step < RATE_SEGMENTS; step++) begin
      logic [31:0] golden;
      golden = $urandom();
      drive_cycle(1'b1, RATE_INDEX, 16'(step), '0, 1'b1, 1'b0, golden, {COPIES{golden}});
    end
    idle_cycles(SIG_AFTER_SEGMENT - 1);
    close_quiet_window();
    drain_records();
    void'(check_port_records("slot_rates", 1'b0));
    if (port_outputs.size() != RATE_SEGMENTS) begin
      fail($sformatf("bench error: slot_rates: %0d segments seen, %0d sent", port_outputs.size(), RATE_SEGMENTS));
      return;
    end

    wrong = 0;
    fired = '{default: '{default: 0}};
    for (int half = 1; half <= 2; half++) begin
      int segments;
      int low;
      int high;
      segments = RATE_SEGMENTS * half / 2;
      binomial_bounds(segments, real'(RATE) / 256.0, RATE_TAIL, low, high);
      for (int n = segments - RATE_SEGMENTS / 2; n < segments; n++) begin
        for (int c = 0; c < COPIES; c++) begin
          for (int k = 0; k < slots; k++) begin
            fired[c][k] += int'(port_outputs[n][64 * c + k]);
          end
        end
      end
      for (int c = 0; c < COPIES; c++) begin
        for (int k = 0; k < slots; k++) begin
          if (fired[c][k] < low || fired[c][k] > high) begin
            fail($sformatf("slot_rates: slot %0d of copy %0d (slice %0d) fired %0d times in the first %0d segments at rate %0d, %0.1f expected, %0d to %0d allowed",
                           k, c % 4, c / 4, fired[c][k], segments, RATE, real'(segments * RATE) / 256.0, low, high));
            wrong++;
          end
        end
      end
      $display("fie_tb: slot_rates, %0d segments, %0d to %0d firings allowed", segments, low, high);
    end
    if (wrong != 0) begin
      fail($sformatf("slot_rates: %0d slot counts outside the binomial bounds", wrong));
    end
  endtask

  // SLOT_COUNT must read the planned 4 in every slice. A fault of five stuck-at-1 entries then keeps
  // its first four, which force their bits on one segment of zero data, and drops the fifth.
  localparam logic [9:0] SLOT_INDEX = 10'd666;

  task automatic run_slot_count();
    logic [63:0] kept;
    logic [31:0] golden;
    startup();
    check_mode = CHECK_PORTS;
    for (int s = 0; s < SLICES; s++) begin
      check_register($sformatf("slot_count: SLOT_COUNT of slice %0d", s), slice_address(s, SLOT_COUNT), PLANNED_SLOTS);
      add_port_fault(s, PLANNED_SLOTS + 1, SLOT_INDEX, 10, STUCK_AT_1);
    end
    start_port_faults();

    golden = $urandom();
    drive_cycle(1'b1, SLOT_INDEX, 16'd0, '0, 1'b1, 1'b0, golden, {COPIES{golden}});
    idle_cycles(SIG_AFTER_SEGMENT - 1);
    close_quiet_window();
    drain_records();

    kept = '0;
    for (int k = 0; k < PLANNED_SLOTS; k++) begin
      kept[10 + k] = 1'b1;
    end
    if (port_outputs.size() != 1) begin
      fail($sformatf("bench error: slot_count: %0d segments seen, 1 sent", port_outputs.size()));
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      int holding;
      holding = 0;
      for (int c = 4 * s; c < 4 * s + 4; c++) begin
        logic [63:0] forced;
        forced = port_outputs[0][64 * c +: 64];
        if (forced != '0) begin
          holding++;
          if (forced != kept) begin
            fail($sformatf("slot_count: copy %0d forces bits %016h for a fault of %0d entries, expected %016h", c,
                           forced, PLANNED_SLOTS + 1, kept));
          end
        end
      end
      if (holding != 1) begin
        fail($sformatf("slot_count: %0d copies of slice %0d act, 1 loaded", holding, s));
      end
      check_register($sformatf("slot_count: DROP_COUNT of slice %0d", s), slice_address(s, DROP_COUNT), 1);
    end
    foreach (port_records[r]) begin
      if (port_records[r][12] !== 1'b1) begin
        fail($sformatf("slot_count: record without dropped for a fault of %0d entries: %s", PLANNED_SLOTS + 1,
                       record_text(port_records[r])));
      end
    end
    if (port_records.size() != SLICES) begin
      fail($sformatf("slot_count: %0d records for %0d faults", port_records.size(), SLICES));
    end
  endtask
