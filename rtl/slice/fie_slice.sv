// Copy slice: four faulty copies of 64 bits, each with SLOTS override slots.
// Segments pass through the copies' lanes with a fixed latency of five cycles
// while the slots apply their overrides. The fault queue takes entries from the
// load path, and after every window end the refill arbiter moves its entries
// into the slots. The copies' fault state goes to the observer on obs_.
module fie_slice #(
  parameter int SLOTS = 4
) (
  input  logic         clk_emu,
  input  logic         rst_emu_n,
  input  logic [1:0]   slice_id,
  input  logic [255:0] seg_in_data,
  input  logic [9:0]   seg_in_index,
  input  logic [15:0]  seg_in_step,
  input  logic         seg_in_valid,
  output logic [255:0] seg_out_data,
  input  logic         ql_valid,
  input  logic         ql_commit,
  input  logic [63:0]  ql_data,
  output logic         ql_ready,
  input  logic         win_end,
  output logic         win_ready,
  output logic [47:0]  obs_id,
  output logic [3:0]   obs_loaded,
  output logic [3:0]   obs_fired,
  output logic [63:0]  obs_fire_step,
  output logic [3:0]   obs_late,
  output logic [3:0]   obs_dropped,
  output logic [7:0]   obs_burst,
  input  logic         rb_valid,
  input  logic         rb_we,
  input  logic [7:0]   rb_addr,
  input  logic [31:0]  rb_wdata,
  output logic         rb_rvalid,
  output logic [31:0]  rb_rdata,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  if (SLOTS < 2 || SLOTS > 6) begin : g_slots_check
    $error("fie_slice: SLOTS must be 2 to 6");
  end

  logic               reset_n;

  logic               take;
  logic               head_valid;
  logic               head_continues;
  logic [63:0]        head_entry;
  logic [16:0]        head_end;
  logic               head_open;
  logic               queue_empty;
  logic [8:0]         fill_count;
  logic [8:0]         drain_left;
  logic               committed;

  logic               retire;
  logic [4*SLOTS-1:0] load;
  logic [3:0]         start_fault;
  logic [3:0]         drop;
  logic               load_late;
  logic [11:0]        fault_id;
  logic [9:0]         entry_segment;
  logic [5:0]         entry_bit;
  logic [1:0]         entry_model;
  logic [15:0]        entry_start;
  logic [16:0]        entry_end;
  logic               entry_open;
  logic [7:0]         entry_rate;
  logic               running;
  logic [3:0]         loading_copy;
  logic [3:0]         loading_next;
  logic [3:0]         holding;
  logic [15:0]        drop_count;

  logic               inject_enable;

  // Control reset
  always_ff @(posedge clk_emu) begin
    reset_n <= rst_emu_n;
  end

  // Copies
  for (genvar copy = 0; copy < 4; copy++) begin : g_copy
    fie_slice_copy #(
      .SLOTS (SLOTS),
      .COPY  (copy)
    ) u_copy (
      .clk_emu       (clk_emu),
      .rst_emu_n     (rst_emu_n),
      .scan_en       (scan_en),
      .slice_id      (slice_id),
      .seg_in_data   (seg_in_data[64 * copy +: 64]),
      .seg_in_index  (seg_in_index),
      .seg_in_step   (seg_in_step),
      .seg_in_valid  (seg_in_valid),
      .seg_out_data  (seg_out_data[64 * copy +: 64]),
      .inject_enable (inject_enable),
      .retire        (retire),
      .loading       (loading_copy[copy]),
      .loading_next  (loading_next[copy]),
      .load          (load[SLOTS * copy +: SLOTS]),
      .entry_segment (entry_segment),
      .entry_bit     (entry_bit),
      .entry_model   (entry_model),
      .entry_start   (entry_start),
      .entry_end     (entry_end),
      .entry_open    (entry_open),
      .entry_rate    (entry_rate),
      .start_fault   (start_fault[copy]),
      .fault_id      (fault_id),
      .load_late     (load_late),
      .drop          (drop[copy]),
      .holding       (holding[copy]),
      .obs_id        (obs_id[12 * copy +: 12]),
      .obs_loaded    (obs_loaded[copy]),
      .obs_fired     (obs_fired[copy]),
      .obs_fire_step (obs_fire_step[16 * copy +: 16]),
      .obs_late      (obs_late[copy]),
      .obs_dropped   (obs_dropped[copy]),
      .obs_burst     (obs_burst[2 * copy +: 2])
    );
  end

  // Fault queue
  fie_slice_queue u_queue (
    .clk_emu        (clk_emu),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .ql_valid       (ql_valid),
    .ql_commit      (ql_commit),
    .ql_data        (ql_data),
    .ql_ready       (ql_ready),
    .take           (take),
    .head_valid     (head_valid),
    .head_continues (head_continues),
    .head_entry     (head_entry),
    .head_end       (head_end),
    .head_open      (head_open),
    .queue_empty    (queue_empty),
    .fill_count     (fill_count),
    .drain_left     (drain_left),
    .committed      (committed)
  );

  // Refill arbiter
  fie_slice_refill #(
    .SLOTS (SLOTS)
  ) u_refill (
    .clk_emu        (clk_emu),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .win_end        (win_end),
    .win_ready      (win_ready),
    .seg_in_valid   (seg_in_valid),
    .seg_in_step    (seg_in_step),
    .head_valid     (head_valid),
    .head_continues (head_continues),
    .head_entry     (head_entry),
    .head_end       (head_end),
    .head_open      (head_open),
    .queue_empty    (queue_empty),
    .take           (take),
    .retire         (retire),
    .load           (load),
    .start_fault    (start_fault),
    .drop           (drop),
    .load_late      (load_late),
    .fault_id       (fault_id),
    .entry_segment  (entry_segment),
    .entry_bit      (entry_bit),
    .entry_model    (entry_model),
    .entry_start    (entry_start),
    .entry_end      (entry_end),
    .entry_open     (entry_open),
    .entry_rate     (entry_rate),
    .running        (running),
    .loading_copy   (loading_copy),
    .loading_next   (loading_next),
    .drop_count     (drop_count)
  );

  // Registers
  fie_slice_regs #(
    .SLOTS (SLOTS)
  ) u_regs (
    .clk_emu       (clk_emu),
    .reset_n       (reset_n),
    .rb_valid      (rb_valid),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rvalid     (rb_rvalid),
    .rb_rdata      (rb_rdata),
    .fill_count    (fill_count),
    .drain_left    (drain_left),
    .fill_open     (ql_ready),
    .committed     (committed),
    .running       (running),
    .copy_loaded   (holding),
    .drop_count    (drop_count),
    .inject_enable (inject_enable)
  );

  assign scan_out = '0;

endmodule
