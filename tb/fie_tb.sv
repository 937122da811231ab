// Self-checking top-level testbench of fie_top
`timescale 1ns/1ps

module fie_tb;

  import fie_tb_pkg::*;
  import fie_tb_model_pkg::*;
  import fie_tb_plan_pkg::*;

  // clocks and resets
  logic clk_emu;
  logic clk_reg;
  logic rst_emu_n;
  logic rst_reg_n;

  // segment path
  logic [1023:0] seg_in_data;
  logic [9:0]    seg_in_index;
  logic [15:0]   seg_in_step;
  logic          seg_in_valid;
  logic [1023:0] seg_out_data;

  // strobes
  logic [511:0] strobe_copy;
  logic [31:0]  strobe_golden;
  logic         strobe_valid;
  logic         strobe_sig;

  // fault-list load
  logic        load_valid;
  logic [63:0] load_data;
  logic        load_ready;

  // result drain
  logic        result_valid;
  logic [63:0] result_data;
  logic        result_ready;

  // register port
  logic        reg_req;
  logic        reg_we;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;

  // scan
  logic       scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  fie_top dut (
    .clk_emu       (clk_emu),
    .rst_emu_n     (rst_emu_n),
    .clk_reg       (clk_reg),
    .rst_reg_n     (rst_reg_n),
    .seg_in_data   (seg_in_data),
    .seg_in_index  (seg_in_index),
    .seg_in_step   (seg_in_step),
    .seg_in_valid  (seg_in_valid),
    .seg_out_data  (seg_out_data),
    .strobe_copy   (strobe_copy),
    .strobe_golden (strobe_golden),
    .strobe_valid  (strobe_valid),
    .strobe_sig    (strobe_sig),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .load_ready    (load_ready),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_ack       (reg_ack),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // run settings
  localparam real REG_PERIOD = 5.0;

  string test_name;
  int    seed;
  string then_name;
  int    then_seed;
  string then_names [$];
  int    folded_group = 0;
  real   emu_period;
  real   reg_offset;
  int    watchdog_us;
  realtime test_start = 0.0;
  int    slots;

  engine_model model;

  `include "tb/fie_tb_checks.svh"
  `include "tb/fie_tb_host.svh"
  `include "tb/fie_tb_fabric.svh"
  `include "tb/fie_tb_workload.svh"
  `include "tb/fie_tb_replay.svh"
  `include "tb/fie_tb_review.svh"
  `include "tb/fie_tb_statistics.svh"
  `include "tb/fie_tb_carry.svh"
  `include "tb/fie_tb_queue.svh"
  `include "tb/fie_tb_faults.svh"
  `include "tb/fie_tb_overrides.svh"
  `include "tb/fie_tb_reset.svh"
  `include "tb/fie_tb_reset_sweep.svh"
  `include "tb/fie_tb_load_select.svh"
  `include "tb/fie_tb_flip_octet.svh"
  `include "tb/fie_tb_late.svh"
  `include "tb/fie_tb_window_refill.svh"
  `include "tb/fie_tb_port_reset.svh"
  `include "tb/fie_tb_drain.svh"
  `include "tb/fie_tb_slots.svh"

  // clk_emu from +period_ns; clk_reg with an odd phase, so that the two sets of edges wander
  task automatic run_clocks();
    clk_emu = 1'b0;
    clk_reg = 1'b0;
    fork
      forever begin
        #(emu_period / 2.0);
        clk_emu = ~clk_emu;
      end
      begin
        #(reg_offset);
        forever begin
          #(REG_PERIOD / 2.0);
          clk_reg = ~clk_reg;
        end
      end
      // the watchdog counts from the start of the test that is running
      begin
        while ($realtime < test_start + watchdog_us * 1000.0) begin
          #(test_start + watchdog_us * 1000.0 - $realtime);
        end
        $error("BENCH FAIL watchdog: test %s did not end within %0d us", test_name, watchdog_us);
        $finish;
      end
    join_none
  endtask

  // Each further test of the run (+then=) starts as the first did at time 0. Both resets fall at
  // a falling clk_emu edge that is also a whole number of clk_reg periods, where the clocks stand
  // as they did at time 0, and every variable of the bench takes its declared value again. With
  // its own seed the test then runs as it would alone. Variables declared without a value are
  // written by every test before it reads them, and error_count carries on.
  task automatic fresh_start(int new_seed);
    longint aligned;
    repeat (4) @(posedge clk_emu);
    $display("fie_tb: test %s, %0d segments and %0d records checked in %0d cycles", test_name, segments_checked,
             records_received, emu_cycle);
    for (int i = 0; i < 1000; i++) begin
      @(negedge clk_emu);
      aligned = longint'($realtime * 1000.0) % longint'(REG_PERIOD * 1000.0);
      if (aligned == 0) begin
        break;
      end
    end

    // checks and scoreboards
    cycles_before += emu_cycle;
    emu_cycle = 0;
    emu_low_edges = 0;
    emu_high_edges = 0;
    emu_ready = 1'b0;
    emu_reset_acted = 1'b0;
    check_mode = CHECK_MODEL;
    vector_segments.delete();
    pending.delete();
    out_defined = 1'b0;
    latency_min = 1000;
    latency_max = -1;
    segments_checked = 0;
    probe_arm = 1'b0;
    probe_active = 1'b0;
    probe_segment = 0;
    probe_seen = 0;
    probe_limit = 0;
    probe_bit = '{default: '{default: 0}};
    probe_first = '{default: '{default: 0}};
    last_result_valid = 1'b0;
    last_transfer = 1'b0;
    records_received = 0;
    records_discarded = 0;
    loads_transferred = 0;
    record_burst_last = -100;
    record_burst_count = 0;
    record_burst_held = 1'b1;
    record_rate_min = 1.0e9;
    record_bursts = 0;
    segment_burst_last = -100;
    segment_burst_count = 0;
    segment_rate_min = 1.0e9;
    segment_bursts = 0;
    firing_watch = 1'b0;
    fired_count = '{default: 0};
    fired_together = '{default: '{default: 0}};
    reg_low_edges = 0;
    emu_low_reg_edges = 0;
    reg_checks_on = 1'b0;
    last_reg_ack = 1'b0;
    rdata_hold = '0;

    // host and fabric
    reg_busy = 1'b0;
    load_queue.delete();
    load_gap_percent = 0;
    load_abort = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 70;
    fabric_stop = 1'b0;
    last_sig_cycle = 0;
    lead_count = 0;
    lead_index = 0;
    foreach (slice_faults[s]) begin
      slice_faults[s].delete();
    end
    next_fault_id = 1;
    refill_rate_min = 1.0e9;
    refill_probes = 0;
    late_flags_expected = 0;

    // state of single tests
    count_plan.delete();
    count_loaded = 0;
    tally_classes = '{default: 0};
    tally_bins = '{default: 0};
    tally_records = 0;
    carry_shift = 0;
    carry_last.delete();
    override_watch = 1'b0;
    foreach (override_seen[c, k, b, v]) begin
      override_seen[c][k][b][v] = 1'b0;
    end
    octet_flip_watch = 1'b0;
    foreach (octet_flip_seen[c, k, j]) begin
      octet_flip_seen[c][k][j] = '0;
      same_flip_seen[c][k][j] = 1'b0;
    end
    port_faults.delete();
    port_outputs.delete();
    port_records.delete();
    records_to_take = 0;
    ack_rise_time = 0.0;
    request_rise_cycle = 0;

    // the order of time 0: seed, model, then the ports with both resets low
    test_start = $realtime;
    void'($urandom(new_seed));
    model = new(MAX_SLOTS);
    idle_ports();
    $display("fie_tb: then test %s seed %0d from a fresh start at %0.3f ns", then_name, new_seed, $realtime);
    if (aligned != 0) begin
      $display("fie_tb: no common edge of the clocks found, so they do not stand as at time 0");
    end
    test_name = {test_name, " then ", then_name};
  endtask

  initial begin : main
    test_name = "workload";
    then_name = "";
    seed = 1;
    emu_period = 1.0;
    reg_offset = 1.37;
    watchdog_us = 200;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", then_name));
    void'($value$plusargs("seed=%d", seed));
    then_seed = seed;
    void'($value$plusargs("then_seed=%d", then_seed));
    split_names(then_name, then_names);
    void'($value$plusargs("period_ns=%f", emu_period));
    void'($value$plusargs("reg_offset_ns=%f", reg_offset));
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    void'($urandom(seed));
    emu_skew = emu_period * 0.2;
    model = new(MAX_SLOTS);
    idle_ports();
    run_clocks();
    $display("fie_tb: test %s seed %0d clk_emu %0.3f ns clk_reg offset %0.3f ns",
             test_name, seed, emu_period, reg_offset);

    case (test_name)
      "workload":       run_workload();
      "model_basic":    run_replay("basic");
      "model_campaign": run_replay("campaign");
      "windows":        run_windows();
      "records":        run_records();
      "faults":         run_faults();
      "queue":          run_queue();
      "reset_emu":      run_reset_emu();
      "reset_reg":      run_reset_reg();
      "reset_min":      run_reset_min();
      "reset_crossing": run_reset_crossing();
      "counters":       run_counters();
      "statistics":     run_statistics();
      "carry":          run_carry();
      "load_select":    run_load_select();
      "flip_octet":     run_flip_octet();
      "late":           run_late();
      default:          run_folded(test_name);
    endcase

    // the tests of +then= in turn, the n-th with seed then_seed + n
    foreach (then_names[i]) begin
      then_name = then_names[i];
      fresh_start(then_seed + i);
      run_folded(then_name);
    end

    finish_bench();
  end

  // "a,b,c" into its names
  function automatic void split_names(string list, ref string names [$]);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > first) begin
          names.push_back(list.substr(first, i - 1));
        end
        first = i + 1;
      end
    end
  endfunction

  // The tests that can follow another run in processes of their own, a few to each, and the
  // newer ones run there also when they come first. The simulator inlines every test into the
  // process that calls it, and calling them from a loop in the main process made that process's
  // code four times slower to compile.
  string folded_name;

  task automatic run_folded(string name);
    folded_name = name;
    case (name)
      "late", "load_select", "flip_octet": folded_group = 1;
      "refill_lost", "refill_overrun", "refill_split": folded_group = 2;
      "reset_write", "reset_after_ack", "commit_held": folded_group = 3;
      "drain_status", "clear_drops": folded_group = 4;
      "slot_rates", "slot_count": folded_group = 5;
      default: begin
        fail($sformatf("unknown test %s", name));
        return;
      end
    endcase
    wait (folded_group == 0);
  endtask

  initial begin : short_tests
    forever begin
      wait (folded_group == 1);
      case (folded_name)
        "late":        run_late();
        "load_select": run_load_select();
        default:       run_flip_octet();
      endcase
      folded_group = 0;
    end
  end

  initial begin : refill_tests
    forever begin
      wait (folded_group == 2);
      case (folded_name)
        "refill_lost":    run_refill_lost();
        "refill_overrun": run_refill_overrun();
        default:          run_refill_split();
      endcase
      folded_group = 0;
    end
  end

  initial begin : register_tests
    forever begin
      wait (folded_group == 3);
      case (folded_name)
        "reset_write":     run_reset_write();
        "reset_after_ack": run_reset_after_ack();
        default:           run_commit_held();
      endcase
      folded_group = 0;
    end
  end

  initial begin : observer_tests
    forever begin
      wait (folded_group == 4);
      case (folded_name)
        "drain_status": run_drain_status();
        default:        run_clear_drops();
      endcase
      folded_group = 0;
    end
  end

  initial begin : slot_tests
    forever begin
      wait (folded_group == 5);
      case (folded_name)
        "slot_rates": run_slot_rates();
        default:      run_slot_count();
      endcase
      folded_group = 0;
    end
  end

endmodule
