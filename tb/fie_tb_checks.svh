  // failures and the end of a run
  int error_count = 0;
  longint emu_cycle = 0;
  longint cycles_before = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 40) begin
      $display("BENCH FAIL t=%0t cycle %0d: %s", $time, emu_cycle, message);
    end
    if (error_count == 40) begin
      $error("BENCH FAIL %0d mismatches in test %s, stopping", error_count, test_name);
      $finish;
    end
  endfunction

  // reset state of the clk_emu domain as the ports must show it
  int emu_low_edges = 0;
  int emu_high_edges = 0;
  bit emu_ready = 1'b0;
  bit emu_reset_acted = 1'b0;

  // scoreboard mode: the bench's model, the model's vectors, or the test's own checks of the
  // segment outputs and records, which the bench keeps for it
  typedef enum int {
    CHECK_MODEL,
    CHECK_VECTORS,
    CHECK_PORTS
  } check_mode_t;

  check_mode_t check_mode = CHECK_MODEL;
  logic [1023:0] vector_segments [$];

  logic [1023:0] port_outputs [$];
  logic [63:0]   port_records [$];

  // segments on their way through the engine
  typedef struct {
    longint        cycle;
    logic [1023:0] expected;
    logic [1023:0] care;
    int            tag;
    bit            kept;
  } pending_t;

  pending_t      pending [$];
  bit            out_defined = 1'b0;
  logic [1023:0] last_out;
  int            latency_min = 1000;
  int            latency_max = -1;
  int unsigned   segments_checked = 0;

  // refill probe: slots that act on every probe segment, and the segment on which each first acted
  bit            probe_arm = 1'b0;
  bit            probe_active = 1'b0;
  int            probe_segment = 0;
  int            probe_seen = 0;
  int            probe_limit = 0;
  logic [1023:0] probe_mask;
  int            probe_bit [COPIES][MAX_SLOTS];
  int            probe_first [COPIES][MAX_SLOTS];

  // record drain
  logic        last_result_valid = 1'b0;
  logic [63:0] last_result_data;
  bit          last_transfer = 1'b0;
  int unsigned records_received = 0;
  int unsigned records_discarded = 0;
  int unsigned loads_transferred = 0;

  // throughput over bursts at the ports
  longint record_burst_first;
  longint record_burst_last = -100;
  int     record_burst_count = 0;
  bit     record_burst_held = 1'b1;
  real    record_rate_min = 1.0e9;
  int     record_bursts = 0;
  longint segment_burst_first;
  longint segment_burst_last = -100;
  int     segment_burst_count = 0;
  real    segment_rate_min = 1.0e9;
  int     segment_bursts = 0;

  function automatic void close_record_burst();
    real rate;
    if (record_burst_count >= 8 && record_burst_held) begin
      rate = real'(record_burst_count) / real'(record_burst_last - record_burst_first + 1);
      record_bursts++;
      if (rate < record_rate_min) begin
        record_rate_min = rate;
      end
    end
    record_burst_count = 0;
    record_burst_held = 1'b1;
  endfunction

  function automatic void close_segment_burst();
    real rate;
    if (segment_burst_count >= 32) begin
      rate = 1024.0 * real'(segment_burst_count) / real'(segment_burst_last - segment_burst_first + 1);
      segment_bursts++;
      if (rate < segment_rate_min) begin
        segment_rate_min = rate;
      end
    end
    segment_burst_count = 0;
  endfunction

  function automatic void check_record(logic [63:0] record);
    logic [63:0] head;
    forever begin
      if (model.records.size() == 0) begin
        fail($sformatf("record not expected: %s", record_text(record)));
        return;
      end
      head = model.records[0];
      if (((record ^ head) & model.records_care[0]) === '0) begin
        void'(model.records.pop_front());
        void'(model.records_care.pop_front());
        void'(model.records_optional.pop_front());
        records_received++;
        return;
      end
      if (model.records_optional[0]) begin
        model.count_record(head, -1);
        void'(model.records.pop_front());
        void'(model.records_care.pop_front());
        void'(model.records_optional.pop_front());
        records_discarded++;
        continue;
      end
      fail($sformatf("record %0d is %s, expected %s", records_received, record_text(record),
                     record_text(head)));
      void'(model.records.pop_front());
      void'(model.records_care.pop_front());
      void'(model.records_optional.pop_front());
      records_received++;
      return;
    end
  endfunction

  function automatic void report_segment_mismatch(pending_t entry);
    for (int c = 0; c < COPIES; c++) begin
      logic [63:0] difference;
      difference = (seg_out_data[64 * c +: 64] ^ entry.expected[64 * c +: 64]) & entry.care[64 * c +: 64];
      if (difference !== '0) begin
        fail($sformatf("segment from cycle %0d, copy %0d: seg_out_data %016h, expected %016h",
                       entry.cycle, c, seg_out_data[64 * c +: 64], entry.expected[64 * c +: 64]));
        return;
      end
    end
  endfunction

  function automatic void probe_observe(int tag, logic [1023:0] actual);
    probe_seen++;
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < MAX_SLOTS; k++) begin
        if (probe_bit[c][k] >= 0) begin
          if (actual[64 * c + probe_bit[c][k]] === 1'b1) begin
            if (probe_first[c][k] < 0) begin
              probe_first[c][k] = tag;
            end
          end else if (probe_first[c][k] >= 0) begin
            fail($sformatf("probe slot %0d of copy %0d stopped acting at probe segment %0d", k, c, tag));
          end
        end
      end
    end
  endfunction

  // every probe slot is a stuck-at-1 of its own bit, loaded by the refill that this strobe_sig starts
  function automatic void probe_start();
    probe_mask = '0;
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < MAX_SLOTS; k++) begin
        probe_bit[c][k] = -1;
        probe_first[c][k] = -1;
        if (k < model.copy_slots[c]) begin
          probe_bit[c][k] = int'(entry_bit(model.slot_entry[c][k]));
          probe_mask[64 * c + probe_bit[c][k]] = 1'b1;
        end
      end
    end
    probe_segment = 0;
    probe_seen = 0;
    probe_active = 1'b1;
    probe_arm = 1'b0;
  endfunction

  // firing of copies 0, 4, 8 and 12 on each segment, alone and in pairs
  bit firing_watch = 1'b0;
  int fired_count [4];
  int fired_together [4][4];

  function automatic void note_firing();
    for (int i = 0; i < 4; i++) begin
      if (model.copy_acted[4 * i]) begin
        fired_count[i]++;
        for (int j = 0; j < 4; j++) begin
          if (j != i && model.copy_acted[4 * j]) begin
            fired_together[i][j]++;
          end
        end
      end
    end
  endfunction

  // clk_emu side: model updates in port order, then the checks of this edge
  always @(posedge clk_emu) begin
    emu_cycle++;

    // reset entry and exit
    if (rst_emu_n !== 1'b1) begin
      if (emu_low_edges == 0) begin
        pending.delete();
        out_defined = 1'b0;
        close_segment_burst();
        close_record_burst();
      end
      emu_low_edges++;
      emu_high_edges = 0;
      if (emu_low_edges == 5) begin
        emu_ready = 1'b0;
        emu_reset_acted = 1'b1;
        probe_active = 1'b0;
        model.reset();
      end
    end else begin
      emu_low_edges = 0;
      if (emu_high_edges < 1000) begin
        emu_high_edges++;
      end
      if (emu_high_edges == EMU_RECOVERY + 1 && emu_reset_acted) begin
        emu_ready = 1'b1;
      end
    end

    // ports held low in reset
    if (emu_reset_acted && !emu_ready) begin
      if (load_ready !== 1'b0) begin
        fail("load_ready is not 0 while the clk_emu domain is in reset");
      end
      if (result_valid !== 1'b0) begin
        fail("result_valid is not 0 while the clk_emu domain is in reset");
      end
    end else if (emu_ready && ($isunknown(load_ready) || $isunknown(result_valid))) begin
      fail("load_ready or result_valid is unknown");
    end

    // transfers, taken while the domain runs and in the cycles before it enters reset
    if (emu_ready) begin
      if (load_valid === 1'b1 && load_ready === 1'b1) begin
        if (model.load_count[model.load_select] >= BANK_ENTRIES) begin
          fail($sformatf("entry %0d after a commit accepted for slice %0d", model.load_count[model.load_select] + 1,
                         model.load_select));
        end
        model.load_entry(load_data);
        loads_transferred++;
      end

      if (emu_low_edges == 0 && seg_in_valid === 1'b1) begin
        pending_t entry;
        entry.cycle = emu_cycle;
        entry.care = '1;
        entry.tag = -1;
        entry.kept = 1'b0;
        if (check_mode == CHECK_PORTS) begin
          entry.expected = seg_in_data;
          entry.care = '0;
          entry.kept = 1'b1;
        end else if (check_mode == CHECK_VECTORS) begin
          if (vector_segments.size() == 0) begin
            fail("more valid segments than lines in seg_expect");
            entry.expected = seg_in_data;
          end else begin
            entry.expected = vector_segments.pop_front();
          end
        end else begin
          if (override_watch) begin
            note_overrides(seg_in_index, seg_in_step, seg_in_data);
          end
          if (octet_flip_watch) begin
            note_octet_flips(seg_in_index, seg_in_step);
          end
          entry.expected = model.segment(seg_in_index, seg_in_step, seg_in_data);
          if (firing_watch) begin
            note_firing();
          end
          if (probe_active && probe_segment < probe_limit) begin
            entry.care = ~probe_mask;
            entry.tag = probe_segment;
            probe_segment++;
          end
        end
        pending.push_back(entry);
      end

      if (emu_low_edges == 0 && strobe_valid === 1'b1 && check_mode == CHECK_MODEL) begin
        model.strobe(strobe_golden, strobe_copy, strobe_sig);
        if (strobe_sig && probe_arm) begin
          probe_start();
        end
      end

      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (check_mode == CHECK_PORTS) begin
          port_records.push_back(result_data);
          records_received++;
        end else begin
          check_record(result_data);
        end
        if (emu_cycle - record_burst_last > 4) begin
          close_record_burst();
          record_burst_first = emu_cycle;
        end
        record_burst_last = emu_cycle;
        record_burst_count++;
      end
    end

    if (result_ready !== 1'b1 && result_valid === 1'b1) begin
      record_burst_held = 1'b0;
    end

    // a record stays offered, unchanged, until it transfers
    if (emu_ready && emu_low_edges == 0 && last_result_valid === 1'b1 && !last_transfer) begin
      if (result_valid !== 1'b1 || result_data !== last_result_data) begin
        fail("an offered record changed or was withdrawn before it transferred");
      end
    end
    last_result_valid = result_valid;
    last_result_data = result_data;
    last_transfer = result_valid === 1'b1 && result_ready === 1'b1;

    // segment output: exactly SEG_LATENCY cycles, held in between
    if (pending.size() != 0 && pending[0].cycle + SEG_LATENCY == emu_cycle) begin
      pending_t entry;
      entry = pending.pop_front();
      if (((seg_out_data ^ entry.expected) & entry.care) !== '0) begin
        report_segment_mismatch(entry);
      end else begin
        segments_checked++;
        if (!out_defined || seg_out_data !== last_out) begin
          if (SEG_LATENCY < latency_min) begin
            latency_min = SEG_LATENCY;
          end
          if (SEG_LATENCY > latency_max) begin
            latency_max = SEG_LATENCY;
          end
        end
        if (emu_cycle - segment_burst_last > 4) begin
          close_segment_burst();
          segment_burst_first = emu_cycle;
        end
        segment_burst_last = emu_cycle;
        segment_burst_count++;
      end
      if (entry.tag >= 0) begin
        probe_observe(entry.tag, seg_out_data);
      end
      if (entry.kept) begin
        port_outputs.push_back(seg_out_data);
      end
      last_out = seg_out_data;
      out_defined = 1'b1;
    end else if (out_defined && seg_out_data !== last_out) begin
      int latency;
      latency = -1;
      foreach (pending[i]) begin
        if (latency < 0 && ((seg_out_data ^ pending[i].expected) & pending[i].care) === '0) begin
          latency = int'(emu_cycle - pending[i].cycle);
        end
      end
      if (latency >= 0 && latency < latency_min) begin
        latency_min = latency;
      end
      fail($sformatf("seg_out_data changed with no segment due (matches a segment after %0d cycles)", latency));
      last_out = seg_out_data;
    end
  end

  // clk_reg side: reset behaviour of reg_ack and reg_rdata, and the handshake
  int          reg_low_edges = 0;
  int          emu_low_reg_edges = 0;
  bit          emu_fall_at_edge = 1'b0;
  realtime     emu_fall_time = -1.0;
  bit          reg_checks_on = 1'b0;
  logic        last_reg_ack = 1'b0;
  logic [31:0] rdata_hold = '0;

  // when reg_ack last rose at the pin
  realtime ack_rise_time = 0.0;

  always @(posedge reg_ack) begin
    ack_rise_time = $realtime;
  end

  always @(negedge rst_emu_n) begin
    emu_fall_time = $realtime;
  end

  // the last clk_reg edge with rst_emu_n low at which reg_ack may rise
  function automatic int last_ack_edge_in_reset();
    return EMU_RESET_ACK_EDGES + int'(emu_fall_at_edge);
  endfunction

  always @(posedge clk_reg) begin
    if (rst_emu_n !== 1'b1) begin
      emu_low_reg_edges++;
      if (emu_low_reg_edges == 1) begin
        emu_fall_at_edge = emu_fall_time == $realtime;
      end
    end else if (emu_ready) begin
      emu_low_reg_edges = 0;
    end

    if (rst_reg_n !== 1'b1) begin
      reg_low_edges++;
      if (reg_rdata === '0) begin
        rdata_hold = '0;
      end
      if (reg_low_edges > REG_RESET_OUTPUT_0) begin
        if (reg_ack !== 1'b0 || reg_rdata !== '0) begin
          fail($sformatf("reg_ack %b reg_rdata %08h in clk_reg reset, expected 0", reg_ack, reg_rdata));
        end
        reg_checks_on = 1'b1;
      end
    end else begin
      reg_low_edges = 0;
      if (reg_checks_on) begin
        if (reg_ack === 1'b1 && last_reg_ack !== 1'b1) begin
          if (reg_req !== 1'b1) begin
            fail("reg_ack rose with reg_req low");
          end
          if (reg_we === 1'b0) begin
            rdata_hold = reg_rdata;
          end else if (reg_rdata !== rdata_hold) begin
            fail($sformatf("reg_rdata changed to %08h on a write acknowledge", reg_rdata));
            rdata_hold = reg_rdata;
          end
        end else if (reg_rdata !== rdata_hold) begin
          fail($sformatf("reg_rdata changed from %08h to %08h without a read", rdata_hold, reg_rdata));
          rdata_hold = reg_rdata;
        end
        if (reg_ack !== 1'b1 && last_reg_ack === 1'b1 && reg_req === 1'b1 && emu_low_reg_edges == 0) begin
          fail("reg_ack fell while reg_req was high");
        end
        // reg_ack here is the value of the edge before
        if (emu_low_reg_edges > last_ack_edge_in_reset() + 1 && !emu_ready && reg_ack !== 1'b0) begin
          fail($sformatf("reg_ack is not 0 after clk_reg edge %0d of a clk_emu reset", emu_low_reg_edges - 1));
        end
        if ($isunknown(reg_ack)) begin
          fail("reg_ack is unknown");
        end
      end
    end
    last_reg_ack = reg_ack;
  end

  task automatic finish_bench();
    repeat (4) @(posedge clk_emu);
    $display("fie_tb: %0d segments and %0d records checked", segments_checked, records_received);
    $display("FIGURE cycles %0d", cycles_before + emu_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL %0d mismatches in test %s", error_count, test_name);
    end
    $finish;
  endtask
