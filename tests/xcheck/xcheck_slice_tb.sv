// Four-state check of fie_slice: no control output is unknown once reset has taken effect
`timescale 1ns/1ps

module xcheck_slice_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM_CYCLE = 20;
  localparam int IDLE_CYCLES = 200;

  logic         clk_emu = 1'b0;
  logic         rst_emu_n = 1'b0;
  logic [255:0] seg_in_data = '0;
  logic [9:0]   seg_in_index = '0;
  logic [15:0]  seg_in_step = '0;
  logic         seg_in_valid = 1'b0;
  logic         ql_valid = 1'b0;
  logic         ql_commit = 1'b0;
  logic [63:0]  ql_data = '0;
  logic         win_end = 1'b0;
  logic         rb_valid = 1'b0;
  logic         rb_we = 1'b0;
  logic [7:0]   rb_addr = '0;
  logic [31:0]  rb_wdata = '0;

  logic [255:0] seg_out_data;
  logic         ql_ready;
  logic         win_ready;
  logic [47:0]  obs_id;
  logic [3:0]   obs_loaded;
  logic [3:0]   obs_fired;
  logic [63:0]  obs_fire_step;
  logic [3:0]   obs_late;
  logic [3:0]   obs_dropped;
  logic [7:0]   obs_burst;
  logic         rb_rvalid;
  logic [31:0]  rb_rdata;
  logic [7:0]   scan_out;

  fie_slice dut (
    .clk_emu       (clk_emu),
    .rst_emu_n     (rst_emu_n),
    .slice_id      (2'd1),
    .seg_in_data   (seg_in_data),
    .seg_in_index  (seg_in_index),
    .seg_in_step   (seg_in_step),
    .seg_in_valid  (seg_in_valid),
    .seg_out_data  (seg_out_data),
    .ql_valid      (ql_valid),
    .ql_commit     (ql_commit),
    .ql_data       (ql_data),
    .ql_ready      (ql_ready),
    .win_end       (win_end),
    .win_ready     (win_ready),
    .obs_id        (obs_id),
    .obs_loaded    (obs_loaded),
    .obs_fired     (obs_fired),
    .obs_fire_step (obs_fire_step),
    .obs_late      (obs_late),
    .obs_dropped   (obs_dropped),
    .obs_burst     (obs_burst),
    .rb_valid      (rb_valid),
    .rb_we         (rb_we),
    .rb_addr       (rb_addr),
    .rb_wdata      (rb_wdata),
    .rb_rvalid     (rb_rvalid),
    .rb_rdata      (rb_rdata),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  always #0.5 clk_emu = ~clk_emu;

  // Monitor
  // Outputs are read on the falling edge, half a cycle after they change.
  bit checking = 1'b0;
  int cycles_checked = 0;
  int unknown_count = 0;
  int reads_checked = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("XCHECK FAIL at %0t: %s is %0b", $time, name, value);
      end
    end
  endtask

  always @(negedge clk_emu) begin
    if (checking) begin
      cycles_checked++;
      expect_known("ql_ready", 64'(ql_ready));
      expect_known("win_ready", 64'(win_ready));
      expect_known("obs_loaded", 64'(obs_loaded));
      expect_known("obs_fired", 64'(obs_fired));
      expect_known("obs_late", 64'(obs_late));
      expect_known("obs_dropped", 64'(obs_dropped));
      expect_known("obs_burst", 64'(obs_burst));
      expect_known("rb_rvalid", 64'(rb_rvalid));
      if (rb_rvalid === 1'b1) begin
        reads_checked++;
        expect_known("rb_rdata", 64'(rb_rdata));
      end
    end
  end

  // Stimulus
  // Inputs change a quarter cycle after the rising edge.
  task automatic step(int cycles);
    repeat (cycles) @(posedge clk_emu);
    #0.25;
  endtask

  task automatic register_read(logic [7:0] address);
    rb_valid = 1'b1;
    rb_addr = address;
    step(1);
    rb_valid = 1'b0;
    step(8);
  endtask

  initial begin
    step(CHECK_FROM_CYCLE);
    checking = 1'b1;
    step(RESET_CYCLES - CHECK_FROM_CYCLE);
    rst_emu_n = 1'b1;
    step(IDLE_CYCLES);

    // SLICE_STATUS, SLICE_CONFIG, DROP_COUNT, SLOT_COUNT
    for (int address = 0; address < 4; address++) begin
      register_read(8'(address));
    end

    // a window end with an empty queue
    win_end = 1'b1;
    step(1);
    win_end = 1'b0;
    step(IDLE_CYCLES);

    if (reads_checked != 4) begin
      unknown_count++;
      $display("XCHECK FAIL: %0d register reads answered, 4 expected", reads_checked);
    end
    if (unknown_count != 0) begin
      $error("XCHECK FAIL fie_slice: %0d unknown values in %0d cycles", unknown_count, cycles_checked);
    end else begin
      $display("XCHECK PASS fie_slice: control outputs known in %0d cycles, %0d reads", cycles_checked, reads_checked);
    end
    $finish;
  end

endmodule
