// 32-bit event counter; the upper half takes the carry one cycle after the lower half wraps
module fie_observer_counter (
  input  logic        clk_emu,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        increment,
  output logic [31:0] count,
  output logic        carry_pending
);

  logic        restart;
  logic        lower_enable;
  logic        upper_enable;
  logic        lower_clock;
  logic        upper_clock;
  logic [15:0] lower;
  logic [15:0] upper;

  assign restart = reset | clear;
  assign lower_enable = restart | increment;
  assign upper_enable = restart | carry_pending;

  fie_clock_gate u_lower_gate (
    .clk         (clk_emu),
    .enable      (lower_enable),
    .test_enable (scan_en),
    .gated_clk   (lower_clock)
  );

  fie_clock_gate u_upper_gate (
    .clk         (clk_emu),
    .enable      (upper_enable),
    .test_enable (scan_en),
    .gated_clk   (upper_clock)
  );

  // Lower half
  always_ff @(posedge lower_clock) begin
    if (restart) begin
      lower <= '0;
    end else begin
      lower <= lower + 16'd1;
    end
  end

  // Carry into the upper half
  always_ff @(posedge clk_emu) begin
    if (restart) begin
      carry_pending <= 1'b0;
    end else begin
      carry_pending <= increment & (&lower);
    end
  end

  // Upper half
  always_ff @(posedge upper_clock) begin
    if (restart) begin
      upper <= '0;
    end else begin
      upper <= upper + 16'd1;
    end
  end

  // While carry_pending is 1 the value is {upper + 1, lower}, and lower is 0
  assign count = {upper, lower};

endmodule
