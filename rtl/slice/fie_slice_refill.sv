// Refill arbiter: hands the queue's entries to the slots after a window end.
// win_end retires the copies and starts a refill, which takes one entry per
// cycle from the prefetch buffer. An entry that continues the fault being
// loaded goes to the next free slot of the pointer's copy, or is dropped once
// that copy is full, and any other entry starts a fault in the next idle copy
// after the round-robin pointer. The refill ends at a new fault with no idle
// copy left, or when the queue is empty. A win_end that meets a running refill
// leaves the copy being loaded as it is, and the new refill carries on with it.
module fie_slice_refill #(
  parameter int SLOTS = 4
) (
  input  logic                 clk_emu,
  input  logic                 reset_n,
  input  logic                 scan_en,

  input  logic                 win_end,
  output logic                 win_ready,

  input  logic                 seg_in_valid,
  input  logic [15:0]          seg_in_step,

  input  logic                 head_valid,
  input  logic                 head_continues,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]          head_entry,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [16:0]          head_end,
  input  logic                 head_open,
  input  logic                 queue_empty,
  output logic                 take,

  output logic                 retire,
  output logic [4*SLOTS-1:0]   load,
  output logic [3:0]           start_fault,
  output logic [3:0]           drop,
  output logic                 load_late,
  output logic [11:0]          fault_id,
  output logic [9:0]           entry_segment,
  output logic [5:0]           entry_bit,
  output logic [1:0]           entry_model,
  output logic [15:0]          entry_start,
  output logic [16:0]          entry_end,
  output logic                 entry_open,
  output logic [7:0]           entry_rate,

  output logic                 running,
  output logic [3:0]           loading_copy,
  output logic [3:0]           loading_next,
  output logic [15:0]          drop_count
);

  logic             window_end;
  logic             segment_valid;
  logic [15:0]      segment_step;

  logic             loading;
  logic [3:0]       pointer;
  logic [3:0]       busy;
  logic [SLOTS:1]   filled;
  logic             continues;
  logic             any_idle;
  logic             stop;
  logic             take_new;
  logic             take_continue;
  logic [3:0]       grant;
  logic             dropping;

  logic             seen;
  logic [15:0]      highest_step;

  logic             drop_clk;

  // Input registers
  always_ff @(posedge clk_emu) begin
    window_end    <= win_end;
    segment_valid <= seg_in_valid;
    segment_step  <= seg_in_step;
  end

  assign retire = window_end;

  // Entry fields
  assign fault_id = head_entry[63:52];
  assign entry_segment = head_entry[51:42];
  assign entry_bit = head_entry[41:36];
  assign entry_model = head_entry[35:34];
  assign entry_start = head_entry[33:18];
  assign entry_rate = head_entry[7:0];
  assign entry_end = head_end;
  assign entry_open = head_open;

  // Take or stop
  assign continues = head_continues && loading;
  assign any_idle = !(&busy);
  assign take = running && !window_end && head_valid && (continues || any_idle);
  assign stop = running && !window_end && ((head_valid && !continues && !any_idle) || queue_empty);
  assign take_new = take && !continues;
  assign take_continue = take && continues;

  // Next idle copy after the pointer. The distance counts down, so the nearest
  // idle copy is assigned last and wins.
  always_comb begin
    grant = '0;
    for (int from = 0; from < 4; from++) begin
      if (pointer[from]) begin
        for (int distance = 4; distance >= 1; distance--) begin
          if (!busy[(from + distance) % 4]) begin
            grant = 4'b1 << ((from + distance) % 4);
          end
        end
      end
    end
  end

  // Slot loads
  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot == 0) begin
          load[copy * SLOTS + slot] = take_new && grant[copy];
        end else begin
          load[copy * SLOTS + slot] = take_continue && pointer[copy] && filled[slot];
        end
      end
    end
  end

  assign start_fault = take_new ? grant : 4'b0;
  assign dropping = take_continue && filled[SLOTS];
  assign drop = dropping ? pointer : 4'b0;

  // Copy being loaded, while the refill runs. A window end keeps it, so that
  // its fault is neither cut in two nor recorded before it has run.
  always_comb begin
    if (!reset_n || stop) begin
      loading_next = '0;
    end else if (take_new) begin
      loading_next = grant;
    end else begin
      loading_next = loading_copy;
    end
  end

  // loading is a register of its own, so that the take path does not pass
  // through the OR of loading_copy
  always_ff @(posedge clk_emu) begin
    loading_copy <= loading_next;
    loading      <= |loading_next;
  end

  // Arbiter state
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      running   <= 1'b0;
      win_ready <= 1'b1;
      pointer   <= 4'b1000;
      busy      <= '0;
      filled    <= SLOTS'(1);
    end else if (window_end) begin
      running   <= 1'b1;
      win_ready <= 1'b0;
      busy      <= loading_copy;
    end else begin
      if (stop) begin
        running   <= 1'b0;
        win_ready <= 1'b1;
      end
      if (take_new) begin
        pointer <= grant;
        busy    <= busy | grant;
        filled  <= SLOTS'(1);
      end else if (take_continue && !filled[SLOTS]) begin
        filled <= filled << 1;
      end
    end
  end

  // Late loads: a segment of this window at or past the entry's start has
  // already been matched without the slot, including one at stage 2 now.
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      seen         <= 1'b0;
      highest_step <= '0;
    end else begin
      if (window_end) begin
        seen <= segment_valid;
      end else if (segment_valid) begin
        seen <= 1'b1;
      end
      if (segment_valid && (window_end || !seen || segment_step > highest_step)) begin
        highest_step <= segment_step;
      end
    end
  end

  assign load_late = (seen && highest_step >= entry_start) || (segment_valid && segment_step >= entry_start);

  // Drop count
  fie_clock_gate u_drop_gate (
    .clk         (clk_emu),
    .enable      (dropping | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (drop_clk)
  );

  always_ff @(posedge drop_clk) begin
    if (!reset_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count + 16'd1;
    end
  end

endmodule
