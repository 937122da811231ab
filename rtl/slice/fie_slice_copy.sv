// One faulty copy of the slice: its 64-bit segment lane, its slots and its fault state.
// The lane runs through stages 2 to 6, and stages 3 to 6 are clocked only when
// the segment they take is valid, so the latency is the same across bubbles. The
// slots' act flags are merged into force and flip masks in stage 4 and applied
// in stage 5. The fault state is what the observer reads on the obs_ ports.
module fie_slice_copy #(
  parameter int SLOTS = 4,
  parameter int COPY = 0
) (
  input  logic             clk_emu,
  input  logic             rst_emu_n,
  input  logic             scan_en,
  input  logic [1:0]       slice_id,

  input  logic [63:0]      seg_in_data,
  input  logic [9:0]       seg_in_index,
  input  logic [15:0]      seg_in_step,
  input  logic             seg_in_valid,
  output logic [63:0]      seg_out_data,

  input  logic             inject_enable,

  input  logic             retire,
  input  logic             loading,
  input  logic             loading_next,
  input  logic [SLOTS-1:0] load,
  input  logic [9:0]       entry_segment,
  input  logic [5:0]       entry_bit,
  input  logic [1:0]       entry_model,
  input  logic [15:0]      entry_start,
  input  logic [16:0]      entry_end,
  input  logic             entry_open,
  input  logic [7:0]       entry_rate,

  input  logic             start_fault,
  input  logic [11:0]      fault_id,
  input  logic             load_late,
  input  logic             drop,

  output logic             holding,
  output logic [11:0]      obs_id,
  output logic             obs_loaded,
  output logic             obs_fired,
  output logic [15:0]      obs_fire_step,
  output logic             obs_late,
  output logic             obs_dropped,
  output logic [1:0]       obs_burst
);

  logic             reset_n;

  logic             stage2_valid;
  logic [9:0]       stage2_index;
  logic [15:0]      stage2_step;
  logic [63:0]      stage2_data;

  logic             stage3_clk;
  logic             stage3_valid;
  logic [15:0]      stage3_step;
  logic [63:0]      stage3_data;
  logic [SLOTS-1:0] act_force;
  logic [SLOTS-1:0] act_value;
  logic [SLOTS-1:0] act_flip;
  logic [5:0]       act_bit [SLOTS];

  logic [63:0]      force_enable;
  logic [63:0]      force_value;
  logic [63:0]      flip;

  logic             stage4_clk;
  logic             stage4_valid;
  logic [63:0]      stage4_data;
  logic [63:0]      stage4_force_enable;
  logic [63:0]      stage4_force_value;
  logic [63:0]      stage4_flip;

  logic             stage5_clk;
  logic             stage5_valid;
  logic [63:0]      stage5_data;

  logic             stage6_clk;
  logic [63:0]      stage6_data;

  logic             slot_retire;
  logic             holding_next;

  logic             fire_now;
  logic             first_fire;
  logic             state_clk;

  // Band reset and stage 2 input registers. Stage 2 runs on the free clock,
  // because the only valid ahead of it is the seg_in_valid pin, and a pin must
  // reach a register before any gate.
  always_ff @(posedge clk_emu) begin
    reset_n      <= rst_emu_n;
    stage2_valid <= seg_in_valid;
    stage2_index <= seg_in_index;
    stage2_step  <= seg_in_step;
    stage2_data  <= seg_in_data;
  end

  // Stage 3: slot match
  fie_clock_gate u_stage3_gate (
    .clk         (clk_emu),
    .enable      (stage2_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage3_clk)
  );

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    fie_slice_slot #(
      .COPY (COPY),
      .SLOT (slot)
    ) u_slot (
      .clk_emu       (clk_emu),
      .stage3_clk    (stage3_clk),
      .reset_n       (reset_n),
      .scan_en       (scan_en),
      .slice_id      (slice_id),
      .load          (load[slot]),
      .retire        (slot_retire),
      .entry_segment (entry_segment),
      .entry_bit     (entry_bit),
      .entry_model   (entry_model),
      .entry_start   (entry_start),
      .entry_end     (entry_end),
      .entry_open    (entry_open),
      .entry_rate    (entry_rate),
      .inject_enable (inject_enable),
      .segment_valid (stage2_valid),
      .segment_index (stage2_index),
      .segment_step  (stage2_step),
      .act_force     (act_force[slot]),
      .act_value     (act_value[slot]),
      .act_flip      (act_flip[slot]),
      .act_bit       (act_bit[slot])
    );
  end

  always_ff @(posedge clk_emu) begin
    stage3_valid <= stage2_valid & reset_n;
  end

  always_ff @(posedge stage3_clk) begin
    stage3_step <= stage2_step;
    stage3_data <= stage2_data;
  end

  // Stage 4: mask build
  always_comb begin
    force_enable = '0;
    force_value = '0;
    flip = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int b = 0; b < 64; b++) begin
        if (act_bit[slot] == 6'(b)) begin
          force_enable[b] = force_enable[b] | act_force[slot];
          force_value[b] = force_value[b] | act_value[slot];
          flip[b] = flip[b] | act_flip[slot];
        end
      end
    end
  end

  fie_clock_gate u_stage4_gate (
    .clk         (clk_emu),
    .enable      (stage3_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage4_clk)
  );

  always_ff @(posedge clk_emu) begin
    stage4_valid <= stage3_valid & reset_n;
  end

  always_ff @(posedge stage4_clk) begin
    stage4_data         <= stage3_data;
    stage4_force_enable <= force_enable;
    stage4_force_value  <= force_value;
    stage4_flip         <= flip;
  end

  // Stage 5: apply
  fie_clock_gate u_stage5_gate (
    .clk         (clk_emu),
    .enable      (stage4_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage5_clk)
  );

  always_ff @(posedge clk_emu) begin
    stage5_valid <= stage4_valid & reset_n;
  end

  always_ff @(posedge stage5_clk) begin
    stage5_data <= (stage4_data & ~stage4_force_enable | stage4_force_value & stage4_force_enable) ^ stage4_flip;
  end

  // Stage 6: output registers
  fie_clock_gate u_stage6_gate (
    .clk         (clk_emu),
    .enable      (stage5_valid | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (stage6_clk)
  );

  always_ff @(posedge stage6_clk) begin
    stage6_data <= stage5_data;
  end

  assign seg_out_data = stage6_data;

  // First firing
  assign fire_now = stage3_valid && (|act_force || |act_flip);
  assign first_fire = fire_now && !obs_fired;

  // Fault state
  fie_clock_gate u_state_gate (
    .clk         (clk_emu),
    .enable      (start_fault | first_fire | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!reset_n) begin
      obs_id        <= '0;
      obs_fire_step <= '0;
    end else if (start_fault) begin
      obs_id        <= fault_id;
      obs_fire_step <= '0;
    end else begin
      obs_fire_step <= stage3_step;
    end
  end

  // A copy that a running refill is still loading keeps its fault at a window
  // end, but obs_loaded stays 0 until the refill has moved on, so that the
  // observer records the fault only at the end of the window that it runs in.
  assign slot_retire = retire && !loading;
  assign holding = obs_loaded || loading;
  assign holding_next = start_fault || (holding && !slot_retire);

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      obs_loaded <= 1'b0;
    end else begin
      obs_loaded <= holding_next && !loading_next;
    end
  end

  // Fault flags, of which a kept fault keeps only dropped
  always_ff @(posedge clk_emu) begin
    if (!reset_n || slot_retire) begin
      obs_fired   <= 1'b0;
      obs_late    <= 1'b0;
      obs_dropped <= 1'b0;
    end else if (retire) begin
      obs_fired <= 1'b0;
      obs_late  <= 1'b0;
    end else if (start_fault) begin
      obs_fired   <= 1'b0;
      obs_late    <= load_late;
      obs_dropped <= 1'b0;
    end else begin
      if (first_fire) begin
        obs_fired <= 1'b1;
      end
      if (|load && load_late) begin
        obs_late <= 1'b1;
      end
      if (drop) begin
        obs_dropped <= 1'b1;
      end
    end
  end

  // Burst width of the fault's flips; the base revision has no burst flips.
  // It is a register so that the partition's timing view keeps the port.
  always_ff @(posedge clk_emu) begin
    if (!reset_n || start_fault) begin
      obs_burst <= 2'b00;
    end
  end

endmodule
