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
  real   emu_period;
  real   reg_offset;
  int    watchdog_us;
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
      begin
        #(watchdog_us * 1000.0);
        $error("BENCH FAIL watchdog: test %s did not end within %0d us", test_name, watchdog_us);
        $finish;
      end
    join_none
  endtask

  initial begin : main
    test_name = "workload";
    seed = 1;
    emu_period = 1.0;
    reg_offset = 1.37;
    watchdog_us = 200;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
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
      default:          fail($sformatf("unknown test %s", test_name));
    endcase

    finish_bench();
  end

endmodule
