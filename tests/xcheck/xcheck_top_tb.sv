// Four-state check of fie_top: no control output is unknown once the resets have taken effect
`timescale 1ns/1ps

module xcheck_top_tb;

  localparam int EMU_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES = 8;
  localparam int EMU_CHECK_FROM = 20;
  localparam int REG_CHECK_FROM = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int ACK_TIMEOUT = 64;
  localparam logic [15:0] READ_ADDRESSES [8] = '{
    16'h0000, 16'h0001, 16'h0004, 16'h1000, 16'h1100, 16'h1200, 16'h1300, 16'h2000
  };

  logic           clk_emu = 1'b0;
  logic           clk_reg = 1'b0;
  logic           rst_emu_n = 1'b0;
  logic           rst_reg_n = 1'b0;
  logic [1023:0]  seg_in_data = '0;
  logic [9:0]     seg_in_index = '0;
  logic [15:0]    seg_in_step = '0;
  logic           seg_in_valid = 1'b0;
  logic [511:0]   strobe_copy = '0;
  logic [31:0]    strobe_golden = '0;
  logic           strobe_valid = 1'b0;
  logic           strobe_sig = 1'b0;
  logic           load_valid = 1'b0;
  logic [63:0]    load_data = '0;
  logic           result_ready = 1'b1;
  logic           reg_req = 1'b0;
  logic           reg_we = 1'b0;
  logic [15:0]    reg_addr = '0;
  logic [31:0]    reg_wdata = '0;

  logic [1023:0]  seg_out_data;
  logic           load_ready;
  logic           result_valid;
  logic [63:0]    result_data;
  logic [31:0]    reg_rdata;
  logic           reg_ack;
  logic [7:0]     scan_out;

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
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  // clk_emu at 1 ns and clk_reg at 5 ns, out of phase so that no edges meet
  always #0.5 clk_emu = ~clk_emu;
  initial begin
    #0.3;
    forever #2.5 clk_reg = ~clk_reg;
  end

  // Monitors
  // Outputs are read on each clock's falling edge, half a cycle after they change.
  bit emu_checking = 1'b0;
  bit reg_checking = 1'b0;
  bit read_done = 1'b0;
  int emu_cycles_checked = 0;
  int reg_cycles_checked = 0;
  int unknown_count = 0;

  task automatic expect_known(string name, logic [63:0] value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("XCHECK FAIL at %0t: %s is %0b", $time, name, value);
      end
    end
  endtask

  always @(negedge clk_emu) begin
    if (emu_checking) begin
      emu_cycles_checked++;
      expect_known("load_ready", 64'(load_ready));
      expect_known("result_valid", 64'(result_valid));
    end
  end

  always @(negedge clk_reg) begin
    if (reg_checking) begin
      reg_cycles_checked++;
      expect_known("reg_ack", 64'(reg_ack));
      if (read_done) begin
        expect_known("reg_rdata", 64'(reg_rdata));
      end
    end
  end

  // Resets
  // Each reset is released a quarter cycle after a rising edge of its own clock.
  initial begin
    repeat (REG_CHECK_FROM) @(posedge clk_reg);
    reg_checking = 1'b1;
    repeat (REG_RESET_CYCLES - REG_CHECK_FROM) @(posedge clk_reg);
    #1.25;
    rst_reg_n = 1'b1;
  end

  initial begin
    repeat (EMU_CHECK_FROM) @(posedge clk_emu);
    emu_checking = 1'b1;
    repeat (EMU_RESET_CYCLES - EMU_CHECK_FROM) @(posedge clk_emu);
    #0.25;
    rst_emu_n = 1'b1;
  end

  // Register reads
  // A four-phase handshake on clk_reg; inputs change a quarter cycle after its rising edge.
  task automatic reg_step(int cycles);
    repeat (cycles) @(posedge clk_reg);
    #1.25;
  endtask

  task automatic register_read(logic [15:0] address);
    int waited;
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = address;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      reg_step(1);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      unknown_count++;
      $display("XCHECK FAIL at %0t: no reg_ack within %0d clk_reg cycles of a read of 0x%h", $time, ACK_TIMEOUT, address);
    end
    read_done = 1'b1;
    expect_known($sformatf("reg_rdata of 0x%h", address), 64'(reg_rdata));
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      reg_step(1);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      unknown_count++;
      $display("XCHECK FAIL at %0t: reg_ack still high %0d clk_reg cycles after a read of 0x%h", $time, ACK_TIMEOUT, address);
    end
  endtask

  initial begin
    wait (rst_emu_n && rst_reg_n);
    repeat (IDLE_CYCLES) @(posedge clk_emu);
    reg_step(1);

    // ID, STATUS, LOAD_COUNT, each SLICE_STATUS, OBS_STATUS
    foreach (READ_ADDRESSES[index]) begin
      register_read(READ_ADDRESSES[index]);
    end
    reg_step(IDLE_CYCLES / 5);

    if (unknown_count != 0) begin
      $error("XCHECK FAIL fie_top: %0d unknown values in %0d clk_emu and %0d clk_reg cycles",
             unknown_count, emu_cycles_checked, reg_cycles_checked);
    end else begin
      $display("XCHECK PASS fie_top: control outputs known in %0d clk_emu and %0d clk_reg cycles, %0d reads",
               emu_cycles_checked, reg_cycles_checked, $size(READ_ADDRESSES));
    end
    $finish;
  end

endmodule
