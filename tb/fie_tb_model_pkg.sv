// Port-level reference of the engine used by the testbench scoreboard
package fie_tb_model_pkg;

  import fie_tb_pkg::*;

  // The model has no notion of cycles. The bench keeps the distances that the
  // specification asks of the fabric, so a refill is complete at the strobe_sig
  // that starts it, and calls the model in port order from the clk_emu edge.
  class engine_model;

    int slots;
    logic [30:0] lfsr [96];

    // load path
    logic [63:0] fill_bank [SLICES][$];
    logic [63:0] waiting_bank [SLICES][$];
    logic [63:0] drain_bank [SLICES][$];
    bit          fill_open [SLICES];
    bit          bank_waits [SLICES];
    int          load_count [SLICES];
    int          load_select;

    // slots and faults
    logic [63:0] slot_entry [COPIES][MAX_SLOTS];
    bit          slot_spent [COPIES][MAX_SLOTS];
    int          copy_slots [COPIES];
    bit          copy_loaded [COPIES];
    logic [11:0] copy_id [COPIES];
    bit          copy_dropped [COPIES];
    bit          copy_late [COPIES];
    bit          copy_late_care [COPIES];
    bit          copy_fired [COPIES];
    logic [15:0] copy_fire_step [COPIES];
    int          pointer [SLICES];
    bit          inject_enable [SLICES];
    int unsigned drop_count [SLICES];
    int          refill_entries [SLICES];
    bit          seen_any [SLICES];
    logic [15:0] seen_max [SLICES];

    // observer
    logic [15:0] strobe_step;
    bit          functional_any [COPIES];
    bit          alarm_any [COPIES];
    logic [15:0] first_mismatch [COPIES];
    logic [15:0] first_alarm [COPIES];
    int unsigned class_count [4];
    int unsigned histogram [32];
    int          hist_shift;

    // firing of the last segment, and totals by rate
    logic [COPIES-1:0] copy_acted;
    int unsigned rate_trials [256];
    int unsigned rate_acts [256];

    // expected records in drain order, with the bits that must match
    logic [63:0] records [$];
    logic [63:0] records_care [$];
    bit          records_optional [$];

    function new(int slot_count);
      slots = slot_count;
      clear_rate_counts();
      reset();
    endfunction

    function void clear_rate_counts();
      for (int r = 0; r < 256; r++) begin
        rate_trials[r] = 0;
        rate_acts[r] = 0;
      end
    endfunction

    // state after a reset of the clk_emu domain
    function void reset();
      for (int g = 0; g < 96; g++) begin
        lfsr[g] = fie_seed_pkg::SEED[g];
      end
      for (int s = 0; s < SLICES; s++) begin
        fill_bank[s].delete();
        waiting_bank[s].delete();
        drain_bank[s].delete();
        fill_open[s] = 1'b1;
        bank_waits[s] = 1'b0;
        load_count[s] = 0;
        pointer[s] = 3;
        inject_enable[s] = 1'b1;
        drop_count[s] = 0;
        refill_entries[s] = 0;
        seen_any[s] = 1'b0;
        seen_max[s] = '0;
      end
      load_select = 0;
      for (int c = 0; c < COPIES; c++) begin
        retire_copy(c);
      end
      copy_acted = '0;
      clear_window();
      clear_counters();
      hist_shift = 0;
      records.delete();
      records_care.delete();
      records_optional.delete();
    endfunction

    function void retire_copy(int copy);
      for (int k = 0; k < MAX_SLOTS; k++) begin
        slot_entry[copy][k] = '0;
        slot_spent[copy][k] = 1'b0;
      end
      copy_slots[copy] = 0;
      copy_loaded[copy] = 1'b0;
      copy_id[copy] = '0;
      copy_dropped[copy] = 1'b0;
      copy_late[copy] = 1'b0;
      copy_late_care[copy] = 1'b1;
      copy_fired[copy] = 1'b0;
      copy_fire_step[copy] = '0;
    endfunction

    function void clear_window();
      strobe_step = '0;
      for (int c = 0; c < COPIES; c++) begin
        functional_any[c] = 1'b0;
        alarm_any[c] = 1'b0;
        first_mismatch[c] = NO_STEP;
        first_alarm[c] = NO_STEP;
      end
    endfunction

    // CLEAR in OBS_CONTROL; RECORD_DROPS and the flags are kept by the bench
    function void clear_counters();
      for (int i = 0; i < 4; i++) begin
        class_count[i] = 0;
      end
      for (int i = 0; i < 32; i++) begin
        histogram[i] = 0;
      end
    endfunction

    // load path, in the order in which the host performs it
    function void load_entry(logic [63:0] entry);
      fill_bank[load_select].push_back(entry);
      load_count[load_select]++;
    endfunction

    // returns 0 when the selected slice already holds a waiting bank
    function bit commit();
      int s;
      s = load_select;
      if (bank_waits[s]) begin
        return 1'b0;
      end
      load_count[s] = 0;
      fill_open[s] = 1'b0;
      bank_waits[s] = 1'b1;
      waiting_bank[s] = fill_bank[s];
      fill_bank[s].delete();
      swap_if_drained(s);
      return 1'b1;
    endfunction

    function void swap_if_drained(int s);
      if (drain_bank[s].size() == 0 && bank_waits[s]) begin
        drain_bank[s] = waiting_bank[s];
        waiting_bank[s].delete();
        bank_waits[s] = 1'b0;
        fill_open[s] = 1'b1;
      end
    endfunction

    // one refill of a slice, taken whole
    function void refill(int s);
      int taken;
      int current;
      logic [63:0] entry;
      taken = 0;
      current = -1;
      for (int cs = 0; cs < 4; cs++) begin
        retire_copy(4 * s + cs);
      end
      forever begin
        swap_if_drained(s);
        if (drain_bank[s].size() == 0) begin
          break;
        end
        entry = drain_bank[s][0];
        if (current >= 0 && entry_id(entry) == copy_id[current]) begin
          if (copy_slots[current] < slots) begin
            load_slot(current, entry);
          end else begin
            copy_dropped[current] = 1'b1;
            drop_count[s]++;
          end
        end else begin
          int chosen;
          chosen = -1;
          for (int step = 1; step <= 4; step++) begin
            int candidate;
            candidate = (pointer[s] + step) % 4;
            if (chosen < 0 && !copy_loaded[4 * s + candidate]) begin
              chosen = candidate;
            end
          end
          if (chosen < 0) begin
            break;
          end
          pointer[s] = chosen;
          current = 4 * s + chosen;
          copy_loaded[current] = 1'b1;
          copy_id[current] = entry_id(entry);
          load_slot(current, entry);
        end
        void'(drain_bank[s].pop_front());
        taken++;
      end
      refill_entries[s] = taken;
    endfunction

    function void load_slot(int copy, logic [63:0] entry);
      int k;
      k = copy_slots[copy];
      slot_entry[copy][k] = entry;
      slot_spent[copy][k] = 1'b0;
      copy_slots[copy] = k + 1;
      if (seen_any[copy / 4] && seen_max[copy / 4] >= entry_start(entry)) begin
        copy_late[copy] = 1'b1;
      end
    endfunction

    function void refill_all();
      for (int s = 0; s < SLICES; s++) begin
        refill(s);
      end
    endfunction

    // entries the slowest slice takes in the last refill
    function int max_refill_entries();
      int most;
      most = 0;
      for (int s = 0; s < SLICES; s++) begin
        if (refill_entries[s] > most) begin
          most = refill_entries[s];
        end
      end
      return most;
    endfunction

    // START retires every slot and restarts the late check; the window's strobes go on
    function void start();
      for (int s = 0; s < SLICES; s++) begin
        seen_any[s] = 1'b0;
        seen_max[s] = '0;
      end
      refill_all();
    endfunction

    function bit slot_matches(logic [63:0] entry, logic [9:0] index, logic [15:0] step);
      logic [16:0] finish;
      finish = {1'b0, entry_start(entry)} + {7'b0, entry_duration(entry)};
      return entry_segment(entry) == index && step >= entry_start(entry)
             && (entry_duration(entry) == 0 || {1'b0, step} < finish);
    endfunction

    // one valid segment: the output it must give, and the firing it causes
    function logic [1023:0] segment(logic [9:0] index, logic [15:0] step, logic [1023:0] data);
      logic [1023:0] result;
      copy_acted = '0;
      for (int c = 0; c < COPIES; c++) begin
        logic [63:0] force_enable;
        logic [63:0] force_value;
        logic [63:0] flip;
        force_enable = '0;
        force_value = '0;
        flip = '0;
        for (int k = 0; k < copy_slots[c]; k++) begin
          logic [63:0] entry;
          logic [63:0] mask;
          bit acts;
          entry = slot_entry[c][k];
          mask = 64'd1 << entry_bit(entry);
          acts = 1'b0;
          if (inject_enable[c / 4] && slot_matches(entry, index, step)) begin
            case (entry_model(entry))
              STUCK_AT_0: begin
                acts = 1'b1;
                force_enable |= mask;
              end
              STUCK_AT_1: begin
                acts = 1'b1;
                force_enable |= mask;
                force_value |= mask;
              end
              SINGLE_FLIP: begin
                if (!slot_spent[c][k]) begin
                  acts = 1'b1;
                  slot_spent[c][k] = 1'b1;
                  flip |= mask;
                end
              end
              default: begin
                rate_trials[entry_rate(entry)]++;
                if (lfsr[slot_number(c, k)][30:23] < entry_rate(entry)) begin
                  acts = 1'b1;
                  flip |= mask;
                  rate_acts[entry_rate(entry)]++;
                end
              end
            endcase
          end
          if (acts) begin
            copy_acted[c] = 1'b1;
            if (!copy_fired[c]) begin
              copy_fired[c] = 1'b1;
              copy_fire_step[c] = step;
            end
          end
        end
        result[64 * c +: 64] = (data[64 * c +: 64] & ~force_enable | force_value & force_enable) ^ flip;
      end
      for (int s = 0; s < SLICES; s++) begin
        if (!seen_any[s] || step > seen_max[s]) begin
          seen_max[s] = step;
        end
        seen_any[s] = 1'b1;
      end
      for (int g = 0; g < 96; g++) begin
        lfsr[g] = lfsr_cycle(lfsr[g]);
      end
      return result;
    endfunction

    // one strobe cycle; a signature closes the window, writes its records and refills
    function void strobe(logic [31:0] golden, logic [511:0] words, bit signature);
      if (!signature) begin
        for (int c = 0; c < COPIES; c++) begin
          logic [31:0] difference;
          difference = words[32 * c +: 32] ^ golden;
          if (difference != 0 && first_mismatch[c] == NO_STEP) begin
            first_mismatch[c] = strobe_step;
          end
          if (difference[15:0] != 0) begin
            functional_any[c] = 1'b1;
          end
          if (difference[31:16] != 0 && !alarm_any[c]) begin
            alarm_any[c] = 1'b1;
            first_alarm[c] = strobe_step;
          end
        end
        strobe_step++;
        return;
      end
      for (int c = 0; c < COPIES; c++) begin
        if (copy_loaded[c]) begin
          write_record(c, words[32 * c +: 32] != golden);
        end
      end
      clear_window();
      for (int s = 0; s < SLICES; s++) begin
        seen_any[s] = 1'b0;
        seen_max[s] = '0;
      end
      refill_all();
    endfunction

    function void write_record(int c, bit signature_differs);
      logic [63:0] record;
      logic [63:0] care;
      int code;
      logic [15:0] latency;
      if (alarm_any[c]) begin
        code = CLASS_DETECTED;
      end else if (functional_any[c]) begin
        code = CLASS_RESIDUAL;
      end else if (signature_differs) begin
        code = CLASS_LATENT;
      end else begin
        code = CLASS_SAFE;
      end
      latency = NO_STEP;
      if (alarm_any[c] && copy_fired[c] && copy_fire_step[c] <= first_alarm[c]) begin
        latency = first_alarm[c] - copy_fire_step[c];
      end
      record = '0;
      record[63:52] = copy_id[c];
      record[51:48] = 4'(c);
      record[47:46] = 2'(code);
      record[45:30] = first_mismatch[c];
      record[29:14] = latency;
      record[13] = copy_fired[c];
      record[12] = copy_dropped[c];
      record[11] = copy_late[c];
      record[10] = signature_differs;
      record[9] = functional_any[c];
      record[8] = alarm_any[c];
      care = '1;
      care[11] = copy_late_care[c];
      records.push_back(record);
      records_care.push_back(care);
      records_optional.push_back(1'b0);
      count_record(record, 1);
    endfunction

    function int histogram_bin(logic [15:0] latency);
      int bin;
      bin = int'(latency) >> hist_shift;
      return bin > 31 ? 31 : bin;
    endfunction

    // add a record to the counters, or take one back out (a discarded record)
    function void count_record(logic [63:0] record, int change);
      int code;
      int bin;
      code = record_class(record);
      class_count[code] = class_count[code] + change;
      if (record_latency(record) != NO_STEP) begin
        bin = histogram_bin(record_latency(record));
        histogram[bin] = histogram[bin] + change;
      end
    endfunction

    // the records from position first on may be discarded by an overrun
    function void mark_optional(int first);
      for (int i = first; i < records.size(); i++) begin
        records_optional[i] = 1'b1;
      end
    endfunction

    // late flag of a copy's fault as the bench observed the refill
    function void set_late(int copy, bit value, bit care);
      copy_late[copy] = value;
      copy_late_care[copy] = care;
    endfunction

    // register views at a quiet moment
    function logic [31:0] status_value();
      logic [31:0] value;
      value = '0;
      value[0] = 1'b1;
      value[1] = 1'b1;
      for (int s = 0; s < SLICES; s++) begin
        value[4 + s] = fill_open[s];
        if (!fill_open[s] && fill_bank[s].size() != 0) begin
          value[1] = 1'b0;
        end
      end
      return value;
    endfunction

    // bits 8:0 are compared by the caller only while the fill bank is open
    function logic [31:0] slice_status_value(int s);
      logic [31:0] value;
      value = '0;
      value[8:0] = 9'(fill_bank[s].size());
      value[17:9] = 9'(drain_bank[s].size());
      value[18] = fill_open[s];
      value[19] = bank_waits[s];
      for (int cs = 0; cs < 4; cs++) begin
        value[21 + cs] = copy_loaded[4 * s + cs];
      end
      return value;
    endfunction

  endclass

endpackage
