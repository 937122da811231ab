// The writer turns the end-of-window snapshot into one result record per copy that held a fault.
// A priority pick over a pending mask takes the copies in ascending order, one per cycle, and copies
// without a fault cost no cycle. The pick, the field select and the record build are separate stages.
// A window that closes while copies are still pending discards them and raises the overrun pulse.
module fie_observer_writer (
  input  logic              clk_emu,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              window_end,
  output logic              fault_capture,

  // Snapshots of the 16 copies
  input  logic [15:0]       snapshot_loaded,
  input  logic [15:0][11:0] snapshot_fault_id,
  input  logic [15:0]       snapshot_fired,
  input  logic [15:0][15:0] snapshot_fire_step,
  input  logic [15:0]       snapshot_late,
  input  logic [15:0]       snapshot_dropped,
  input  logic [15:0][1:0]  snapshot_burst,
  input  logic [15:0]       snapshot_functional,
  input  logic [15:0]       snapshot_alarm,
  input  logic [15:0]       snapshot_signature,
  input  logic [15:0][15:0] snapshot_first_mismatch,
  input  logic [15:0][15:0] snapshot_first_alarm,

  // Record stream
  output logic              record_valid,
  output logic [63:0]       record,
  output logic              record_latency_valid,
  output logic              writing,
  output logic              overrun
);

  localparam int COPIES = 16;

  logic [3:0]  window_delay;
  logic        fault_ready;
  logic        superseded;
  logic [15:0] pending;
  logic [2:0]  group_busy;
  logic [3:0]  group_first;
  logic [15:0] pick;
  logic        pick_enable;
  logic        pick_clock;
  logic        pick_valid;
  logic [15:0] pick_q;

  // Priority pick, in groups of four copies
  always_comb begin
    for (int g = 0; g < 3; g++) begin
      group_busy[g] = |pending[4*g +: 4];
    end
    group_first[0] = 1'b1;
    group_first[1] = !group_busy[0];
    group_first[2] = !(|group_busy[1:0]);
    group_first[3] = !(|group_busy[2:0]);
    for (int g = 0; g < 4; g++) begin
      pick[4*g] = group_first[g] & pending[4*g];
      pick[4*g + 1] = group_first[g] & pending[4*g + 1] & !pending[4*g];
      pick[4*g + 2] = group_first[g] & pending[4*g + 2] & !(|pending[4*g +: 2]);
      pick[4*g + 3] = group_first[g] & pending[4*g + 3] & !(|pending[4*g +: 3]);
    end
  end

  // Fault state timing
  // win_end retires the copies at the slices 4 cycles after strobe_sig at the pins, one cycle after the
  // window end reaches this stage, and obs_ of that cycle reach the lanes 2 cycles later. The fault
  // state is captured then, so the delay must follow any change of the top's win_end or obs_ pipeline.
  // A window end within those cycles supersedes the window before it.
  always_ff @(posedge clk_emu) begin
    if (reset) begin
      window_delay <= '0;
    end else begin
      window_delay <= {window_delay[2:0], window_end};
    end
  end

  assign fault_capture = window_delay[2];
  assign fault_ready = window_delay[3];
  assign superseded = window_end | (|window_delay[2:0]);

  // Pending mask
  always_ff @(posedge clk_emu) begin
    if (reset || window_end) begin
      pending <= '0;
    end else if (fault_ready && !superseded) begin
      pending <= snapshot_loaded;
    end else begin
      pending <= pending & ~pick;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      overrun <= 1'b0;
    end else begin
      overrun <= (window_end & (|pending)) | (fault_ready & superseded & (|snapshot_loaded));
    end
  end

  // The pick is dropped in the cycle of a window end, because the select stage would read the new
  // compare snapshot one cycle later.
  always_ff @(posedge clk_emu) begin
    if (reset) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= (|pending) & !window_end;
    end
  end

  assign pick_enable = reset | (|pending);

  fie_clock_gate u_pick_gate (
    .clk         (clk_emu),
    .enable      (pick_enable),
    .test_enable (scan_en),
    .gated_clk   (pick_clock)
  );

  always_ff @(posedge pick_clock) begin
    pick_q <= pick;
  end

  // Field select
  logic [3:0]  field_copy;
  logic [11:0] field_fault_id;
  logic        field_fired;
  logic [15:0] field_fire_step;
  logic        field_late;
  logic        field_dropped;
  logic [1:0]  field_burst;
  logic        field_functional;
  logic        field_alarm;
  logic        field_signature;
  logic [15:0] field_first_mismatch;
  logic [15:0] field_first_alarm;

  always_comb begin
    field_copy = '0;
    field_fault_id = '0;
    field_fired = 1'b0;
    field_fire_step = '0;
    field_late = 1'b0;
    field_dropped = 1'b0;
    field_burst = '0;
    field_functional = 1'b0;
    field_alarm = 1'b0;
    field_signature = 1'b0;
    field_first_mismatch = '0;
    field_first_alarm = '0;
    for (int c = 0; c < COPIES; c++) begin
      field_copy = field_copy | (4'(c) & {4{pick_q[c]}});
      field_fault_id = field_fault_id | (snapshot_fault_id[c] & {12{pick_q[c]}});
      field_fired = field_fired | (snapshot_fired[c] & pick_q[c]);
      field_fire_step = field_fire_step | (snapshot_fire_step[c] & {16{pick_q[c]}});
      field_late = field_late | (snapshot_late[c] & pick_q[c]);
      field_dropped = field_dropped | (snapshot_dropped[c] & pick_q[c]);
      field_burst = field_burst | (snapshot_burst[c] & {2{pick_q[c]}});
      field_functional = field_functional | (snapshot_functional[c] & pick_q[c]);
      field_alarm = field_alarm | (snapshot_alarm[c] & pick_q[c]);
      field_signature = field_signature | (snapshot_signature[c] & pick_q[c]);
      field_first_mismatch = field_first_mismatch | (snapshot_first_mismatch[c] & {16{pick_q[c]}});
      field_first_alarm = field_first_alarm | (snapshot_first_alarm[c] & {16{pick_q[c]}});
    end
  end

  logic        select_enable;
  logic        select_clock;
  logic        select_valid;
  logic [3:0]  select_copy;
  logic [11:0] select_fault_id;
  logic        select_fired;
  logic [15:0] select_fire_step;
  logic        select_late;
  logic        select_dropped;
  logic [1:0]  select_burst;
  logic        select_functional;
  logic        select_alarm;
  logic        select_signature;
  logic [15:0] select_first_mismatch;
  logic [15:0] select_first_alarm;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= pick_valid;
    end
  end

  assign select_enable = reset | pick_valid;

  fie_clock_gate u_select_gate (
    .clk         (clk_emu),
    .enable      (select_enable),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    select_copy <= field_copy;
    select_fault_id <= field_fault_id;
    select_fired <= field_fired;
    select_fire_step <= field_fire_step;
    select_late <= field_late;
    select_dropped <= field_dropped;
    select_burst <= field_burst;
    select_functional <= field_functional;
    select_alarm <= field_alarm;
    select_signature <= field_signature;
    select_first_mismatch <= field_first_mismatch;
    select_first_alarm <= field_first_alarm;
  end

  // Latency and class
  logic [16:0] alarm_distance;
  logic        latency_valid;
  logic [15:0] latency;
  logic [1:0]  fault_class;
  logic [63:0] record_next;

  assign alarm_distance = {1'b0, select_first_alarm} - {1'b0, select_fire_step};
  assign latency_valid = select_alarm & select_fired & !alarm_distance[16];
  assign latency = latency_valid ? alarm_distance[15:0] : 16'hFFFF;

  always_comb begin
    if (select_alarm) begin
      fault_class = 2'd1;
    end else if (select_functional) begin
      fault_class = 2'd2;
    end else if (select_signature) begin
      fault_class = 2'd3;
    end else begin
      fault_class = 2'd0;
    end
  end

  assign record_next = {
    select_fault_id,
    select_copy,
    fault_class,
    select_first_mismatch,
    latency,
    select_fired,
    select_dropped,
    select_late,
    select_signature,
    select_functional,
    select_alarm,
    select_burst,
    6'd0
  };

  // Record register
  logic record_enable;
  logic record_clock;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= select_valid;
    end
  end

  assign record_enable = reset | select_valid;

  fie_clock_gate u_record_gate (
    .clk         (clk_emu),
    .enable      (record_enable),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge record_clock) begin
    record <= record_next;
    record_latency_valid <= latency_valid;
  end

  assign writing = (|pending) | pick_valid | select_valid | record_valid;

endmodule
