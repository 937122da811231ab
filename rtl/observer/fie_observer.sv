// Observer partition of Rorqual-FIE. It compares the strobe words of the 16 faulty copies with the
// golden word, and when a window closes it snapshots every copy's compare state and fault state and
// writes one classified record per loaded copy into a pair of ping-pong result buffers that drain to
// the top. Class counters, a latency histogram and the observer registers are read over the rb_ bus.
module fie_observer (
  input  logic         clk_emu,
  input  logic         rst_emu_n,
  input  logic [511:0] strobe_copy,
  input  logic [31:0]  strobe_golden,
  input  logic         strobe_valid,
  input  logic         strobe_sig,
  input  logic [15:0]  strobe_step,
  input  logic [191:0] obs_id,
  input  logic [15:0]  obs_loaded,
  input  logic [15:0]  obs_fired,
  input  logic [255:0] obs_fire_step,
  input  logic [15:0]  obs_late,
  input  logic [15:0]  obs_dropped,
  input  logic [31:0]  obs_burst,
  output logic         result_valid,
  output logic [63:0]  result_data,
  input  logic         result_ready,
  input  logic         result_taken,
  input  logic         rb_valid,
  input  logic         rb_we,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  localparam int COPIES = 16;

  // Port registers
  logic         reset_n_q;
  logic [511:0] strobe_copy_q;
  logic [31:0]  strobe_golden_q;
  logic         strobe_valid_q;
  logic         strobe_sig_q;
  logic [15:0]  strobe_step_q;
  logic [191:0] obs_id_q;
  logic [15:0]  obs_loaded_q;
  logic [15:0]  obs_fired_q;
  logic [255:0] obs_fire_step_q;
  logic [15:0]  obs_late_q;
  logic [15:0]  obs_dropped_q;
  logic [31:0]  obs_burst_q;
  logic         result_ready_q;
  logic         result_taken_q;
  logic         rb_valid_q;
  logic         rb_we_q;
  logic [7:0]   rb_addr_q;
  logic [31:0]  rb_wdata_q;

  always_ff @(posedge clk_emu) begin
    reset_n_q <= rst_emu_n;
    strobe_copy_q <= strobe_copy;
    strobe_golden_q <= strobe_golden;
    strobe_valid_q <= strobe_valid;
    strobe_sig_q <= strobe_sig;
    strobe_step_q <= strobe_step;
    obs_id_q <= obs_id;
    obs_loaded_q <= obs_loaded;
    obs_fired_q <= obs_fired;
    obs_fire_step_q <= obs_fire_step;
    obs_late_q <= obs_late;
    obs_dropped_q <= obs_dropped;
    obs_burst_q <= obs_burst;
    result_ready_q <= result_ready;
    result_taken_q <= result_taken;
    rb_valid_q <= rb_valid;
    rb_we_q <= rb_we;
    rb_addr_q <= rb_addr;
    rb_wdata_q <= rb_wdata;
  end

  logic reset;

  assign reset = !reset_n_q;

  // Compare lanes
  logic [COPIES-1:0] functional_difference;
  logic [COPIES-1:0] alarm_difference;

  always_comb begin
    for (int c = 0; c < COPIES; c++) begin
      functional_difference[c] = |(strobe_copy_q[32*c +: 16] ^ strobe_golden_q[15:0]);
      alarm_difference[c] = |(strobe_copy_q[32*c + 16 +: 16] ^ strobe_golden_q[31:16]);
    end
  end

  logic              compare_valid;
  logic              compare_sig;
  logic [15:0]       compare_step;
  logic [COPIES-1:0] functional_mismatch;
  logic [COPIES-1:0] alarm_mismatch;
  logic              compare_enable;
  logic              compare_clock;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= strobe_valid_q;
    end
  end

  assign compare_enable = reset | strobe_valid_q;

  fie_clock_gate u_compare_gate (
    .clk         (clk_emu),
    .enable      (compare_enable),
    .test_enable (scan_en),
    .gated_clk   (compare_clock)
  );

  always_ff @(posedge compare_clock) begin
    compare_sig <= strobe_sig_q;
    compare_step <= strobe_step_q;
    functional_mismatch <= functional_difference;
    alarm_mismatch <= alarm_difference;
  end

  // The compare state is taken when the signature word has passed the compare stage. The writer takes
  // the fault state some cycles later, when win_end retires the copies at the slices.
  logic fault_capture;
  logic window_end;

  assign window_end = compare_valid & compare_sig;

  // Copy lanes
  logic [COPIES-1:0]       snapshot_loaded;
  logic [COPIES-1:0][11:0] snapshot_fault_id;
  logic [COPIES-1:0]       snapshot_fired;
  logic [COPIES-1:0][15:0] snapshot_fire_step;
  logic [COPIES-1:0]       snapshot_late;
  logic [COPIES-1:0]       snapshot_dropped;
  logic [COPIES-1:0][1:0]  snapshot_burst;
  logic [COPIES-1:0]       snapshot_functional;
  logic [COPIES-1:0]       snapshot_alarm;
  logic [COPIES-1:0]       snapshot_signature;
  logic [COPIES-1:0][15:0] snapshot_first_mismatch;
  logic [COPIES-1:0][15:0] snapshot_first_alarm;

  for (genvar c = 0; c < COPIES; c++) begin : lane
    fie_observer_lane u_lane (
      .clk_emu                 (clk_emu),
      .reset                   (reset),
      .scan_en                 (scan_en),
      .fault_capture           (fault_capture),
      .fault_id                (obs_id_q[12*c +: 12]),
      .fault_loaded            (obs_loaded_q[c]),
      .fault_fired             (obs_fired_q[c]),
      .fault_fire_step         (obs_fire_step_q[16*c +: 16]),
      .fault_late              (obs_late_q[c]),
      .fault_dropped           (obs_dropped_q[c]),
      .fault_burst             (obs_burst_q[2*c +: 2]),
      .compare_valid           (compare_valid),
      .compare_sig             (compare_sig),
      .compare_step            (compare_step),
      .functional_mismatch     (functional_mismatch[c]),
      .alarm_mismatch          (alarm_mismatch[c]),
      .snapshot_fault_id       (snapshot_fault_id[c]),
      .snapshot_loaded         (snapshot_loaded[c]),
      .snapshot_fired          (snapshot_fired[c]),
      .snapshot_fire_step      (snapshot_fire_step[c]),
      .snapshot_late           (snapshot_late[c]),
      .snapshot_dropped        (snapshot_dropped[c]),
      .snapshot_burst          (snapshot_burst[c]),
      .snapshot_functional     (snapshot_functional[c]),
      .snapshot_alarm          (snapshot_alarm[c]),
      .snapshot_signature      (snapshot_signature[c]),
      .snapshot_first_mismatch (snapshot_first_mismatch[c]),
      .snapshot_first_alarm    (snapshot_first_alarm[c])
    );
  end

  // Record writer
  logic        record_valid;
  logic [63:0] record;
  logic        record_latency_valid;
  logic        writing;
  logic        overrun;

  fie_observer_writer u_writer (
    .clk_emu                 (clk_emu),
    .reset                   (reset),
    .scan_en                 (scan_en),
    .window_end              (window_end),
    .fault_capture           (fault_capture),
    .snapshot_loaded         (snapshot_loaded),
    .snapshot_fault_id       (snapshot_fault_id),
    .snapshot_fired          (snapshot_fired),
    .snapshot_fire_step      (snapshot_fire_step),
    .snapshot_late           (snapshot_late),
    .snapshot_dropped        (snapshot_dropped),
    .snapshot_burst          (snapshot_burst),
    .snapshot_functional     (snapshot_functional),
    .snapshot_alarm          (snapshot_alarm),
    .snapshot_signature      (snapshot_signature),
    .snapshot_first_mismatch (snapshot_first_mismatch),
    .snapshot_first_alarm    (snapshot_first_alarm),
    .record_valid            (record_valid),
    .record                  (record),
    .record_latency_valid    (record_latency_valid),
    .writing                 (writing),
    .overrun                 (overrun)
  );

  // Statistics
  logic              clear;
  logic [3:0]        hist_shift;
  logic [3:0][31:0]  class_count;
  logic [3:0]        class_carry;
  logic [31:0][31:0] histogram_count;
  logic [31:0]       histogram_carry;

  fie_observer_statistics u_statistics (
    .clk_emu              (clk_emu),
    .reset                (reset),
    .scan_en              (scan_en),
    .clear                (clear),
    .hist_shift           (hist_shift),
    .record_valid         (record_valid),
    .record_class         (record[47:46]),
    .record_latency_valid (record_latency_valid),
    .record_latency       (record[29:14]),
    .class_count          (class_count),
    .class_carry          (class_carry),
    .histogram_count      (histogram_count),
    .histogram_carry      (histogram_carry)
  );

  // Result buffers
  logic       drop;
  logic       draining;
  logic [8:0] active_count;
  logic [8:0] drain_remaining;

  fie_observer_buffers u_buffers (
    .clk_emu         (clk_emu),
    .reset           (reset),
    .scan_en         (scan_en),
    .record_valid    (record_valid),
    .record          (record),
    .writing         (writing),
    .result_ready    (result_ready_q),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .result_taken    (result_taken_q),
    .drop            (drop),
    .draining        (draining),
    .active_count    (active_count),
    .drain_remaining (drain_remaining)
  );

  // Registers
  fie_observer_registers u_registers (
    .clk_emu         (clk_emu),
    .reset           (reset),
    .scan_en         (scan_en),
    .request_valid   (rb_valid_q),
    .request_write   (rb_we_q),
    .request_address (rb_addr_q),
    .request_data    (rb_wdata_q),
    .overrun         (overrun),
    .drop            (drop),
    .writing         (writing),
    .draining        (draining),
    .active_count    (active_count),
    .drain_remaining (drain_remaining),
    .class_count     (class_count),
    .class_carry     (class_carry),
    .histogram_count (histogram_count),
    .histogram_carry (histogram_carry),
    .clear           (clear),
    .hist_shift      (hist_shift),
    .rb_rvalid       (rb_rvalid),
    .rb_rdata        (rb_rdata)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
