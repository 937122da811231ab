// Rorqual-FIE top level. Four copy slices and the observer sit behind the top's port registers: the
// segment lanes with their stage-1 and stage-7 registers, the strobe registers and step counter, the
// fault-list load path, the result drain and the register port. Everything between partitions crosses a
// register on the top's side, and obs_, win_end, rb_ and the partition resets take a channel register.
module fie_top (
  input  logic           clk_emu,
  input  logic           rst_emu_n,
  input  logic           clk_reg,
  input  logic           rst_reg_n,
  input  logic [1023:0]  seg_in_data,
  input  logic [9:0]     seg_in_index,
  input  logic [15:0]    seg_in_step,
  input  logic           seg_in_valid,
  output logic [1023:0]  seg_out_data,
  input  logic [511:0]   strobe_copy,
  input  logic [31:0]    strobe_golden,
  input  logic           strobe_valid,
  input  logic           strobe_sig,
  input  logic           load_valid,
  input  logic [63:0]    load_data,
  output logic           load_ready,
  output logic           result_valid,
  output logic [63:0]    result_data,
  input  logic           result_ready,
  input  logic           reg_req,
  input  logic           reg_we,
  input  logic [15:0]    reg_addr,
  input  logic [31:0]    reg_wdata,
  output logic [31:0]    reg_rdata,
  output logic           reg_ack,
  input  logic           scan_en,
  input  logic [7:0]     scan_in,
  output logic [7:0]     scan_out
);

  // clk_emu reset
  // The hub register is the domain's reset state. It feeds the partitions' reset registers, the top's
  // own blocks (each registers it once more) and the crossing into clk_reg. Segments, strobes and load
  // entries are taken from cycle 8 after rst_emu_n rises, when the domain counts as out of reset, so the
  // lanes and the strobe registers leave reset through a delay line and load_ready waits for its end.
  // load_ready and result_valid also take the synchronizer output itself, to close the ports early.
  logic       emu_reset_sync_n;
  logic       reset_hub_n;
  logic [3:0] release_delay;
  logic       port_release;
  logic [3:0] slice_reset_n;
  logic       observer_reset_n;

  fie_sync u_emu_reset_sync (
    .clk (clk_emu),
    .d   (rst_emu_n),
    .q   (emu_reset_sync_n)
  );

  always_ff @(posedge clk_emu) begin
    reset_hub_n <= emu_reset_sync_n;
    release_delay <= {release_delay[2:0], reset_hub_n};
    slice_reset_n <= {4{reset_hub_n}};
    observer_reset_n <= reset_hub_n;
  end

  assign port_release = release_delay[3];

  // segment lanes
  logic [3:0][255:0] slice_seg_data;
  logic [3:0][9:0]   slice_seg_index;
  logic [3:0][15:0]  slice_seg_step;
  logic [3:0]        slice_seg_valid;
  logic [3:0][255:0] slice_seg_out;

  for (genvar slice = 0; slice < 4; slice++) begin : g_lane
    fie_top_segment_lane u_lane (
      .clk_emu      (clk_emu),
      .reset_in_n   (port_release),
      .scan_en      (scan_en),
      .seg_in_data  (seg_in_data[256*slice +: 256]),
      .seg_in_index (seg_in_index),
      .seg_in_step  (seg_in_step),
      .seg_in_valid (seg_in_valid),
      .slice_data   (slice_seg_data[slice]),
      .slice_index  (slice_seg_index[slice]),
      .slice_step   (slice_seg_step[slice]),
      .slice_valid  (slice_seg_valid[slice]),
      .slice_result (slice_seg_out[slice]),
      .seg_out_data (seg_out_data[256*slice +: 256])
    );
  end

  // strobes and window end
  logic [511:0] observer_strobe_copy;
  logic [31:0]  observer_strobe_golden;
  logic         observer_strobe_valid;
  logic         observer_strobe_sig;
  logic [15:0]  observer_strobe_step;
  logic [3:0]   win_end;
  logic         start_pulse;

  fie_top_strobe u_strobe (
    .clk_emu         (clk_emu),
    .reset_in_n      (port_release),
    .scan_en         (scan_en),
    .strobe_copy     (strobe_copy),
    .strobe_golden   (strobe_golden),
    .strobe_valid    (strobe_valid),
    .strobe_sig      (strobe_sig),
    .start_pulse     (start_pulse),
    .observer_copy   (observer_strobe_copy),
    .observer_golden (observer_strobe_golden),
    .observer_valid  (observer_strobe_valid),
    .observer_sig    (observer_strobe_sig),
    .observer_step   (observer_strobe_step),
    .win_end         (win_end)
  );

  // fault-list load
  logic [1:0]       load_select;
  logic             commit_write;
  logic             commit_pending;
  logic [3:0]       ql_valid;
  logic [3:0]       ql_commit;
  logic [3:0][63:0] ql_data;
  logic [3:0]       ql_ready;
  logic             load_idle;
  logic [3:0]       fill_open;
  logic [8:0]       load_count;

  fie_top_load u_load (
    .clk_emu        (clk_emu),
    .reset_in_n     (reset_hub_n),
    .reset_sync_n   (emu_reset_sync_n),
    .port_release   (port_release),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_ready     (load_ready),
    .select         (load_select),
    .commit_write   (commit_write),
    .commit_pending (commit_pending),
    .ql_valid       (ql_valid),
    .ql_commit      (ql_commit),
    .ql_data        (ql_data),
    .ql_ready       (ql_ready),
    .load_idle      (load_idle),
    .fill_open      (fill_open),
    .load_count     (load_count)
  );

  // result drain
  logic        observer_result_valid;
  logic [63:0] observer_result_data;
  logic        observer_result_ready;
  logic        observer_result_taken;

  fie_top_result u_result (
    .clk_emu        (clk_emu),
    .reset_in_n     (reset_hub_n),
    .reset_sync_n   (emu_reset_sync_n),
    .scan_en        (scan_en),
    .observer_valid (observer_result_valid),
    .observer_data  (observer_result_data),
    .observer_ready (observer_result_ready),
    .observer_taken (observer_result_taken),
    .result_valid   (result_valid),
    .result_data    (result_data),
    .result_ready   (result_ready)
  );

  // register port
  logic             register_request;
  logic             register_we;
  logic [15:0]      register_addr;
  logic [31:0]      register_wdata;
  logic             register_acknowledge;
  logic [31:0]      register_read_data;
  logic [4:0]       rb_valid;
  logic [4:0]       rb_we;
  logic [4:0][7:0]  rb_addr;
  logic [4:0][31:0] rb_wdata;
  logic [4:0]       rb_rvalid;
  logic [4:0][31:0] rb_rdata;
  logic [3:0]       win_ready;

  fie_top_register_port u_register_port (
    .clk_reg      (clk_reg),
    .rst_reg_n    (rst_reg_n),
    .rst_emu_n    (rst_emu_n),
    .emu_running  (reset_hub_n),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rdata    (reg_rdata),
    .reg_ack      (reg_ack),
    .scan_en      (scan_en),
    .request      (register_request),
    .access_we    (register_we),
    .access_addr  (register_addr),
    .access_wdata (register_wdata),
    .acknowledge  (register_acknowledge),
    .read_data    (register_read_data)
  );

  fie_top_register_control u_register_control (
    .clk_emu        (clk_emu),
    .reset_in_n     (reset_hub_n),
    .scan_en        (scan_en),
    .request        (register_request),
    .access_we      (register_we),
    .access_addr    (register_addr),
    .access_wdata   (register_wdata),
    .acknowledge    (register_acknowledge),
    .read_data      (register_read_data),
    .rb_valid       (rb_valid),
    .rb_we          (rb_we),
    .rb_addr        (rb_addr),
    .rb_wdata       (rb_wdata),
    .rb_rvalid      (rb_rvalid),
    .rb_rdata       (rb_rdata),
    .win_ready      (win_ready),
    .load_idle      (load_idle),
    .fill_open      (fill_open),
    .load_count     (load_count),
    .step           (observer_strobe_step),
    .commit_pending (commit_pending),
    .load_select    (load_select),
    .commit_write   (commit_write),
    .start_pulse    (start_pulse)
  );

  // obs_ channel registers
  // The observer sees obs_ one cycle after the slices drive them, and takes its fault snapshot from them
  // as they stood in the cycle in which win_end retires the copies, 4 cycles after strobe_sig at the pins.
  // The observer's writer counts on this depth.
  logic [3:0][47:0] slice_obs_id;
  logic [3:0][3:0]  slice_obs_loaded;
  logic [3:0][3:0]  slice_obs_fired;
  logic [3:0][63:0] slice_obs_fire_step;
  logic [3:0][3:0]  slice_obs_late;
  logic [3:0][3:0]  slice_obs_dropped;
  logic [3:0][7:0]  slice_obs_burst;
  logic [191:0]     obs_id;
  logic [15:0]      obs_loaded;
  logic [15:0]      obs_fired;
  logic [255:0]     obs_fire_step;
  logic [15:0]      obs_late;
  logic [15:0]      obs_dropped;
  logic [31:0]      obs_burst;

  always_ff @(posedge clk_emu) begin
    obs_id <= slice_obs_id;
    obs_loaded <= slice_obs_loaded;
    obs_fired <= slice_obs_fired;
    obs_fire_step <= slice_obs_fire_step;
    obs_late <= slice_obs_late;
    obs_dropped <= slice_obs_dropped;
    obs_burst <= slice_obs_burst;
  end

  // scan chains, in stack order
  logic [5:0][7:0] scan_chain;

  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[5];

  // slices
  fie_slice u_slice0 (
    .clk_emu       (clk_emu),
    .rst_emu_n     (slice_reset_n[0]),
    .slice_id      (2'd0),
    .seg_in_data   (slice_seg_data[0]),
    .seg_in_index  (slice_seg_index[0]),
    .seg_in_step   (slice_seg_step[0]),
    .seg_in_valid  (slice_seg_valid[0]),
    .seg_out_data  (slice_seg_out[0]),
    .ql_valid      (ql_valid[0]),
    .ql_commit     (ql_commit[0]),
    .ql_data       (ql_data[0]),
    .ql_ready      (ql_ready[0]),
    .win_end       (win_end[0]),
    .win_ready     (win_ready[0]),
    .obs_id        (slice_obs_id[0]),
    .obs_loaded    (slice_obs_loaded[0]),
    .obs_fired     (slice_obs_fired[0]),
    .obs_fire_step (slice_obs_fire_step[0]),
    .obs_late      (slice_obs_late[0]),
    .obs_dropped   (slice_obs_dropped[0]),
    .obs_burst     (slice_obs_burst[0]),
    .rb_valid      (rb_valid[0]),
    .rb_we         (rb_we[0]),
    .rb_addr       (rb_addr[0]),
    .rb_wdata      (rb_wdata[0]),
    .rb_rvalid     (rb_rvalid[0]),
    .rb_rdata      (rb_rdata[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[0]),
    .scan_out      (scan_chain[1])
  );

  fie_slice u_slice1 (
    .clk_emu       (clk_emu),
    .rst_emu_n     (slice_reset_n[1]),
    .slice_id      (2'd1),
    .seg_in_data   (slice_seg_data[1]),
    .seg_in_index  (slice_seg_index[1]),
    .seg_in_step   (slice_seg_step[1]),
    .seg_in_valid  (slice_seg_valid[1]),
    .seg_out_data  (slice_seg_out[1]),
    .ql_valid      (ql_valid[1]),
    .ql_commit     (ql_commit[1]),
    .ql_data       (ql_data[1]),
    .ql_ready      (ql_ready[1]),
    .win_end       (win_end[1]),
    .win_ready     (win_ready[1]),
    .obs_id        (slice_obs_id[1]),
    .obs_loaded    (slice_obs_loaded[1]),
    .obs_fired     (slice_obs_fired[1]),
    .obs_fire_step (slice_obs_fire_step[1]),
    .obs_late      (slice_obs_late[1]),
    .obs_dropped   (slice_obs_dropped[1]),
    .obs_burst     (slice_obs_burst[1]),
    .rb_valid      (rb_valid[1]),
    .rb_we         (rb_we[1]),
    .rb_addr       (rb_addr[1]),
    .rb_wdata      (rb_wdata[1]),
    .rb_rvalid     (rb_rvalid[1]),
    .rb_rdata      (rb_rdata[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[1]),
    .scan_out      (scan_chain[2])
  );

  fie_slice u_slice2 (
    .clk_emu       (clk_emu),
    .rst_emu_n     (slice_reset_n[2]),
    .slice_id      (2'd2),
    .seg_in_data   (slice_seg_data[2]),
    .seg_in_index  (slice_seg_index[2]),
    .seg_in_step   (slice_seg_step[2]),
    .seg_in_valid  (slice_seg_valid[2]),
    .seg_out_data  (slice_seg_out[2]),
    .ql_valid      (ql_valid[2]),
    .ql_commit     (ql_commit[2]),
    .ql_data       (ql_data[2]),
    .ql_ready      (ql_ready[2]),
    .win_end       (win_end[2]),
    .win_ready     (win_ready[2]),
    .obs_id        (slice_obs_id[2]),
    .obs_loaded    (slice_obs_loaded[2]),
    .obs_fired     (slice_obs_fired[2]),
    .obs_fire_step (slice_obs_fire_step[2]),
    .obs_late      (slice_obs_late[2]),
    .obs_dropped   (slice_obs_dropped[2]),
    .obs_burst     (slice_obs_burst[2]),
    .rb_valid      (rb_valid[2]),
    .rb_we         (rb_we[2]),
    .rb_addr       (rb_addr[2]),
    .rb_wdata      (rb_wdata[2]),
    .rb_rvalid     (rb_rvalid[2]),
    .rb_rdata      (rb_rdata[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[2]),
    .scan_out      (scan_chain[3])
  );

  fie_slice u_slice3 (
    .clk_emu       (clk_emu),
    .rst_emu_n     (slice_reset_n[3]),
    .slice_id      (2'd3),
    .seg_in_data   (slice_seg_data[3]),
    .seg_in_index  (slice_seg_index[3]),
    .seg_in_step   (slice_seg_step[3]),
    .seg_in_valid  (slice_seg_valid[3]),
    .seg_out_data  (slice_seg_out[3]),
    .ql_valid      (ql_valid[3]),
    .ql_commit     (ql_commit[3]),
    .ql_data       (ql_data[3]),
    .ql_ready      (ql_ready[3]),
    .win_end       (win_end[3]),
    .win_ready     (win_ready[3]),
    .obs_id        (slice_obs_id[3]),
    .obs_loaded    (slice_obs_loaded[3]),
    .obs_fired     (slice_obs_fired[3]),
    .obs_fire_step (slice_obs_fire_step[3]),
    .obs_late      (slice_obs_late[3]),
    .obs_dropped   (slice_obs_dropped[3]),
    .obs_burst     (slice_obs_burst[3]),
    .rb_valid      (rb_valid[3]),
    .rb_we         (rb_we[3]),
    .rb_addr       (rb_addr[3]),
    .rb_wdata      (rb_wdata[3]),
    .rb_rvalid     (rb_rvalid[3]),
    .rb_rdata      (rb_rdata[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4])
  );

  // observer
  fie_observer u_observer (
    .clk_emu       (clk_emu),
    .rst_emu_n     (observer_reset_n),
    .strobe_copy   (observer_strobe_copy),
    .strobe_golden (observer_strobe_golden),
    .strobe_valid  (observer_strobe_valid),
    .strobe_sig    (observer_strobe_sig),
    .strobe_step   (observer_strobe_step),
    .obs_id        (obs_id),
    .obs_loaded    (obs_loaded),
    .obs_fired     (obs_fired),
    .obs_fire_step (obs_fire_step),
    .obs_late      (obs_late),
    .obs_dropped   (obs_dropped),
    .obs_burst     (obs_burst),
    .result_valid  (observer_result_valid),
    .result_data   (observer_result_data),
    .result_ready  (observer_result_ready),
    .result_taken  (observer_result_taken),
    .rb_valid      (rb_valid[4]),
    .rb_we         (rb_we[4]),
    .rb_addr       (rb_addr[4]),
    .rb_wdata      (rb_wdata[4]),
    .rb_rvalid     (rb_rvalid[4]),
    .rb_rdata      (rb_rdata[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[4]),
    .scan_out      (scan_chain[5])
  );

endmodule
