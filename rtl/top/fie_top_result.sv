// Result drain. Records from the observer land in a 16-entry buffer beside the east port, and the port
// registers offer them one at a time under valid/ready. result_ready at the port steers the port
// registers' load in the same cycle, so one record per cycle is sustained. The observer's result_ready
// is lowered early enough that the buffer absorbs every record still on its way. The observer counts
// a record as left to drain until it hears of its transfer at the port.
module fie_top_result (
  input  logic        clk_emu,
  input  logic        reset_in_n,
  input  logic        reset_sync_n,
  input  logic        scan_en,
  input  logic        observer_valid,
  input  logic [63:0] observer_data,
  output logic        observer_ready,
  output logic        observer_taken,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_ready
);

  localparam int DEPTH = 16;

  // After observer_ready falls at the observer pin, records can still arrive at our pins for 9 cycles
  // (the first low cycle and the 8 after it). With the record at our pins in the deciding cycle and one
  // more cycle of high ready, 11 records may follow any decision, so ready stays high only up to 5 held.
  localparam logic [4:0] READY_LIMIT = 5'(DEPTH - 11);

  logic reset_n;

  always_ff @(posedge clk_emu) begin
    reset_n <= reset_in_n;
  end

  // observer side registers
  logic        incoming_valid;
  logic [63:0] incoming_data;
  logic        incoming_enable;
  logic        incoming_clk;

  assign incoming_enable = observer_valid || !reset_n;

  fie_clock_gate u_incoming_gate (
    .clk         (clk_emu),
    .enable      (incoming_enable),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    incoming_data <= observer_data;
  end

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= observer_valid;
    end
  end

  // record buffer
  logic        take;
  logic [63:0] head_data;
  logic [4:0]  buffer_count;

  fie_top_fifo #(
    .WIDTH (64),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (clk_emu),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (incoming_valid),
    .push_data (incoming_data),
    .pop       (take),
    .head_data (head_data),
    .count     (buffer_count)
  );

  // port registers
  logic output_enable;
  logic output_clk;

  assign take = buffer_count != '0 && (!result_valid || result_ready);
  assign output_enable = take || !reset_n;

  fie_clock_gate u_output_gate (
    .clk         (clk_emu),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    result_data <= head_data;
  end

  // result_valid falls straight from the synchronizer, ahead of the rest of the drain.
  always_ff @(posedge clk_emu) begin
    if (!reset_n || !reset_sync_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= take || (result_valid && !result_ready);
    end
  end

  // ready to the observer
  logic [4:0] held;

  assign held = buffer_count + 5'(incoming_valid);

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      observer_ready <= 1'b0;
    end else begin
      observer_ready <= held <= READY_LIMIT;
    end
  end

  // transfers to the observer
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      observer_taken <= 1'b0;
    end else begin
      observer_taken <= result_valid && result_ready;
    end
  end

endmodule
