// Strobe port registers, step counter and window end. The port registers drive the observer directly,
// and the counter gives each strobe word its step in the window, so the observer's mismatch steps are on
// the seg_in_step scale. Every strobe_sig word and every START write becomes one win_end pulse to each
// slice, 3 cycles after strobe_sig at the pins.
module fie_top_strobe (
  input  logic         clk_emu,
  input  logic         reset_in_n,
  input  logic         scan_en,
  input  logic [511:0] strobe_copy,
  input  logic [31:0]  strobe_golden,
  input  logic         strobe_valid,
  input  logic         strobe_sig,
  input  logic         start_pulse,
  output logic [511:0] observer_copy,
  output logic [31:0]  observer_golden,
  output logic         observer_valid,
  output logic         observer_sig,
  output logic [15:0]  observer_step,
  output logic [3:0]   win_end
);

  logic reset_n;

  always_ff @(posedge clk_emu) begin
    reset_n <= reset_in_n;
  end

  // port registers
  logic word_enable;
  logic word_clk;

  assign word_enable = strobe_valid || !reset_n;

  fie_clock_gate u_word_gate (
    .clk         (clk_emu),
    .enable      (word_enable),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    observer_copy <= strobe_copy;
    observer_golden <= strobe_golden;
  end

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      observer_valid <= 1'b0;
      observer_sig <= 1'b0;
    end else begin
      observer_valid <= strobe_valid;
      observer_sig <= strobe_sig;
    end
  end

  // step counter
  // It counts behind the port registers, so in the cycle a word sits there it still holds that word's step.
  logic window_close;
  logic step_enable;
  logic step_clk;

  assign window_close = observer_valid && observer_sig;
  assign step_enable = observer_valid || !reset_n;

  fie_clock_gate u_step_gate (
    .clk         (clk_emu),
    .enable      (step_enable),
    .test_enable (scan_en),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    if (!reset_n || window_close) begin
      observer_step <= '0;
    end else begin
      observer_step <= observer_step + 1'b1;
    end
  end

  // window end
  // START arrives from the register port at the north edge, so it takes a channel register before it
  // joins the strobe side. The observer takes the copies' fault state in the cycle in which this pulse
  // retires them at the slices, so a change of its depth must be matched in the observer's writer.
  logic start_channel;
  logic win_end_source;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      start_channel <= 1'b0;
      win_end_source <= 1'b0;
      win_end <= '0;
    end else begin
      start_channel <= start_pulse;
      win_end_source <= window_close || start_channel;
      win_end <= {4{win_end_source}};
    end
  end

endmodule
