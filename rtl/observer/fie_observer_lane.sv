// Window state and end-of-window snapshot of one faulty copy
module fie_observer_lane (
  input  logic        clk_emu,
  input  logic        reset,
  input  logic        scan_en,

  // Fault state, taken in the cycle in which the slices retire the copies
  input  logic        fault_capture,
  input  logic [11:0] fault_id,
  input  logic        fault_loaded,
  input  logic        fault_fired,
  input  logic [15:0] fault_fire_step,
  input  logic        fault_late,
  input  logic        fault_dropped,
  input  logic [1:0]  fault_burst,

  // Compare stage
  input  logic        compare_valid,
  input  logic        compare_sig,
  input  logic [15:0] compare_step,
  input  logic        functional_mismatch,
  input  logic        alarm_mismatch,

  // Snapshot
  output logic [11:0] snapshot_fault_id,
  output logic        snapshot_loaded,
  output logic        snapshot_fired,
  output logic [15:0] snapshot_fire_step,
  output logic        snapshot_late,
  output logic        snapshot_dropped,
  output logic [1:0]  snapshot_burst,
  output logic        snapshot_functional,
  output logic        snapshot_alarm,
  output logic        snapshot_signature,
  output logic [15:0] snapshot_first_mismatch,
  output logic [15:0] snapshot_first_alarm
);

  logic        strobe_word;
  logic        window_end;
  logic        functional_seen;
  logic        alarm_seen;
  logic [15:0] first_mismatch;
  logic [15:0] first_alarm;
  logic        functional_first;
  logic        alarm_first;
  logic        mismatch_first;
  logic        state_enable;
  logic        snapshot_enable;
  logic        fault_enable;
  logic        state_clock;
  logic        snapshot_clock;
  logic        fault_clock;

  assign strobe_word = compare_valid & !compare_sig;
  assign window_end = compare_valid & compare_sig;

  // First mismatches of the window
  assign functional_first = strobe_word & functional_mismatch & !functional_seen;
  assign alarm_first = strobe_word & alarm_mismatch & !alarm_seen;
  assign mismatch_first = strobe_word & (functional_mismatch | alarm_mismatch) & !(functional_seen | alarm_seen);

  assign state_enable = reset | window_end | functional_first | alarm_first;

  fie_clock_gate u_state_gate (
    .clk         (clk_emu),
    .enable      (state_enable),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  // Window state
  always_ff @(posedge state_clock) begin
    if (reset || window_end) begin
      functional_seen <= 1'b0;
      alarm_seen <= 1'b0;
      first_mismatch <= 16'hFFFF;
    end else begin
      if (functional_first) begin
        functional_seen <= 1'b1;
      end
      if (alarm_first) begin
        alarm_seen <= 1'b1;
        first_alarm <= compare_step;
      end
      if (mismatch_first) begin
        first_mismatch <= compare_step;
      end
    end
  end

  // Compare snapshot
  assign snapshot_enable = reset | window_end;

  fie_clock_gate u_snapshot_gate (
    .clk         (clk_emu),
    .enable      (snapshot_enable),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_functional <= functional_seen;
    snapshot_alarm <= alarm_seen;
    snapshot_signature <= functional_mismatch | alarm_mismatch;
    snapshot_first_mismatch <= first_mismatch;
    snapshot_first_alarm <= first_alarm;
  end

  // Fault snapshot
  assign fault_enable = reset | fault_capture;

  fie_clock_gate u_fault_gate (
    .clk         (clk_emu),
    .enable      (fault_enable),
    .test_enable (scan_en),
    .gated_clk   (fault_clock)
  );

  always_ff @(posedge fault_clock) begin
    snapshot_fault_id <= fault_id;
    snapshot_loaded <= fault_loaded;
    snapshot_fired <= fault_fired;
    snapshot_fire_step <= fault_fire_step;
    snapshot_late <= fault_late;
    snapshot_dropped <= fault_dropped;
    snapshot_burst <= fault_burst;
  end

endmodule
