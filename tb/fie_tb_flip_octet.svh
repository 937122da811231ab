  // Flip slots of one copy sharing an octet of the flip mask

  // Slot k flipped bit b in a cycle in which slot j flipped another bit of the same octet, and
  // slots k and j flipped one bit together
  bit          octet_flip_watch = 1'b0;
  logic [63:0] octet_flip_seen [COPIES][MAX_SLOTS][MAX_SLOTS];
  bit          same_flip_seen [COPIES][MAX_SLOTS][MAX_SLOTS];

  // called before the model takes the segment, so its LFSR states are the deciding ones
  function automatic bit slot_flips(int copy, int slot, logic [9:0] index, logic [15:0] step);
    logic [63:0] entry;
    entry = model.slot_entry[copy][slot];
    if (!model.inject_enable[copy / 4] || !model.slot_matches(entry, index, step)) begin
      return 1'b0;
    end
    case (entry_model(entry))
      SINGLE_FLIP: return !model.slot_spent[copy][slot];
      INTERMITTENT: return model.lfsr[slot_number(copy, slot)][30:23] < entry_rate(entry);
      default: return 1'b0;
    endcase
  endfunction

  function automatic void note_octet_flips(logic [9:0] index, logic [15:0] step);
    for (int c = 0; c < COPIES; c++) begin
      bit flips [MAX_SLOTS];
      for (int k = 0; k < model.copy_slots[c]; k++) begin
        flips[k] = slot_flips(c, k, index, step);
      end
      for (int k = 0; k < model.copy_slots[c]; k++) begin
        for (int j = 0; j < model.copy_slots[c]; j++) begin
          int own;
          int other;
          own = int'(entry_bit(model.slot_entry[c][k]));
          other = int'(entry_bit(model.slot_entry[c][j]));
          if (j != k && flips[k] && flips[j]) begin
            if (own == other) begin
              same_flip_seen[c][k][j] = 1'b1;
            end else if (own / 8 == other / 8) begin
              octet_flip_seen[c][k][j][own] = 1'b1;
            end
          end
        end
      end
    end
  endfunction

  // Rounds 0 to 63 put every slot of a fault on its own bit of one octet, so that over 64
  // rounds each slot flips every bit while every other slot flips a neighbour in the octet.
  // Each later round moves one slot onto the bit of another. Even rounds hold single flips and
  // odd rounds intermittent flips at rate 255, all from step 0, over three steps.
  localparam int OCTET_ROUNDS = 64;

  function automatic logic [63:0] octet_flip_entry(int id, logic [9:0] index, int slice, int turn, int slot,
                                                   int round);
    int offset;
    int position;
    int moved;
    int target;
    offset = 5 * (4 * slice + turn);
    position = slot;
    if (round >= OCTET_ROUNDS) begin
      moved = (round - OCTET_ROUNDS) % (slots - 1);
      target = (round - OCTET_ROUNDS) / (slots - 1);
      if (moved >= target) begin
        moved++;
      end
      if (slot == moved) begin
        position = target;
      end
    end
    return make_entry(id, index, 8 * ((round / 8 + offset) % 8) + (round + position + offset) % 8,
                      round % 2 == 0 ? SINGLE_FLIP : INTERMITTENT, 0, 0, 255);
  endfunction

  function automatic window_plan octet_flip_plan(int round);
    window_plan plan;
    plan = new(3);
    plan.add_index($urandom_range(0, 1022));
    plan.random_outcomes();
    for (int s = 0; s < SLICES; s++) begin
      for (int turn = 0; turn < 4; turn++) begin
        int id;
        id = new_fault_id();
        for (int k = 0; k < slots; k++) begin
          slice_faults[s].push_back(octet_flip_entry(id, plan.indices[0], s, turn, k, round));
        end
      end
    end
    return plan;
  endfunction

  // two banks a START, the second committed while the first drains
  task automatic octet_flip_windows(int rounds);
    int per_bank;
    per_bank = BANK_ENTRIES / (4 * slots);
    for (int first = 0; first < rounds; first += 2 * per_bank) begin
      window_plan plans [$];
      for (int bank = 0; bank < 2; bank++) begin
        int from;
        from = first + bank * per_bank;
        for (int r = from; r < from + per_bank && r < rounds; r++) begin
          plans.push_back(octet_flip_plan(r));
        end
        if (from < rounds) begin
          load_and_commit();
        end
      end
      write_start();
      wait_window_ready();
      foreach (plans[j]) begin
        run_window_after(plans[j], minimum_gap());
      end
    end
    idle_cycles(SEG_LATENCY + 2);
  endtask

  function automatic void check_octet_flips(string what);
    int missing;
    int same_missing;
    int shown;
    missing = 0;
    same_missing = 0;
    shown = 0;
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < slots; k++) begin
        for (int j = 0; j < slots; j++) begin
          if (j != k) begin
            shown += $countones(octet_flip_seen[c][k][j]);
            if (octet_flip_seen[c][k][j] != '1) begin
              if (missing < 4) begin
                fail($sformatf("%s: slot %0d of copy %0d never flipped bits %016h beside slot %0d", what, k, c,
                               ~octet_flip_seen[c][k][j], j));
              end
              missing += 64 - $countones(octet_flip_seen[c][k][j]);
            end
            if (!same_flip_seen[c][k][j]) begin
              if (same_missing < 4) begin
                fail($sformatf("%s: slots %0d and %0d of copy %0d never flipped one bit together", what, k, j, c));
              end
              same_missing++;
            end
          end
        end
      end
    end
    if (missing > 0 || same_missing > 0) begin
      fail($sformatf("%s: %0d flips beside another slot and %0d slot pairs on one bit never shown", what,
                     missing, same_missing));
    end
    $display("fie_tb: %s, %0d flips beside another slot of the octet shown", what, shown);
  endfunction

  function automatic void clear_octet_flips();
    for (int c = 0; c < COPIES; c++) begin
      for (int k = 0; k < MAX_SLOTS; k++) begin
        for (int j = 0; j < MAX_SLOTS; j++) begin
          octet_flip_seen[c][k][j] = '0;
          same_flip_seen[c][k][j] = 1'b0;
        end
      end
    end
  endfunction

  // Every segment is checked against the model, so a flip lost, doubled or moved within the octet
  // shows at seg_out_data; the records and counters are checked at the end.
  task automatic run_flip_octet();
    startup();
    clear_octet_flips();
    octet_flip_watch = 1'b1;
    octet_flip_windows(OCTET_ROUNDS + slots * (slots - 1));
    octet_flip_watch = 1'b0;
    check_octet_flips("flip octet");
    drain_records();
    check_records_done("flip octet");
    check_quiet_registers("flip octet");
    check_counters("flip octet");
    check_latency_figure();
  endtask
