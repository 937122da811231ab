// Four-state check of fie_observer: no control output is unknown once reset has taken effect
`timescale 1ns/1ps

module xcheck_observer_tb;

  localparam int RESET_CYCLES = 40;
  localparam int CHECK_FROM_CYCLE = 20;
  localparam int IDLE_CYCLES = 200;
  localparam logic [7:0] READ_ADDRESSES [6] = '{8'h00, 8'h01, 8'h02, 8'h10, 8'h13, 8'h20};

  logic         clk_emu = 1'b0;
  logic         rst_emu_n = 1'b0;
  logic [511:0] strobe_copy = '0;
  logic [31:0]  strobe_golden = '0;
  logic         strobe_valid = 1'b0;
  logic         strobe_sig = 1'b0;
  logic [15:0]  strobe_step = '0;
  logic [191:0] obs_id = '0;
  logic [15:0]  obs_loaded = '0;
  logic [15:0]  obs_fired = '0;
  logic [255:0] obs_fire_step = '0;
  logic [15:0]  obs_late = '0;
  logic [15:0]  obs_dropped = '0;
  logic [31:0]  obs_burst = '0;
  logic         result_ready = 1'b1;
  logic         result_taken = 1'b0;
  logic         rb_valid = 1'b0;
  logic         rb_we = 1'b0;
  logic [7:0]   rb_addr = '0;
  logic [31:0]  rb_wdata = '0;

  logic         result_valid;
  logic [63:0]  result_data;
  logic         rb_rvalid;
  logic [31:0]  rb_rdata;
  logic [7:0]   scan_out;

  fie_observer dut (
    .clk_emu       (clk_emu),
    .rst_emu_n     (rst_emu_n),
    .strobe_copy   (strobe_copy),
    .strobe_golden (strobe_golden),
    .strobe_valid  (strobe_valid),
    .strobe_sig    (strobe_sig),
    .strobe_step   (strobe_step),
    .obs_id        (obs_id),
    .obs_loaded    (obs_loaded),
    .obs_fired     (obs_fired),
    .obs_fire_step (obs_fire_step),
    .obs_late      (obs_late),
    .obs_dropped   (obs_dropped),
    .obs_burst     (obs_burst),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .result_taken  (result_taken),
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
      expect_known("result_valid", 64'(result_valid));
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

  initial begin
    step(CHECK_FROM_CYCLE);
    checking = 1'b1;
    step(RESET_CYCLES - CHECK_FROM_CYCLE);
    rst_emu_n = 1'b1;
    step(IDLE_CYCLES);

    // OBS_STATUS, OBS_CONTROL, RECORD_DROPS, two class counters, a histogram bin
    foreach (READ_ADDRESSES[index]) begin
      rb_valid = 1'b1;
      rb_addr = READ_ADDRESSES[index];
      step(1);
      rb_valid = 1'b0;
      step(8);
    end
    step(IDLE_CYCLES);

    if (reads_checked != $size(READ_ADDRESSES)) begin
      unknown_count++;
      $display("XCHECK FAIL: %0d register reads answered, %0d expected", reads_checked, $size(READ_ADDRESSES));
    end
    if (unknown_count != 0) begin
      $error("XCHECK FAIL fie_observer: %0d unknown values in %0d cycles", unknown_count, cycles_checked);
    end else begin
      $display("XCHECK PASS fie_observer: control outputs known in %0d cycles, %0d reads", cycles_checked, reads_checked);
    end
    $finish;
  end

endmodule
