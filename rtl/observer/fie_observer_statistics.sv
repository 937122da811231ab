// Class counters and detection-latency histogram, counted from the record stream
module fie_observer_statistics (
  input  logic              clk_emu,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [3:0]        hist_shift,

  // Record stream
  input  logic              record_valid,
  input  logic [1:0]        record_class,
  input  logic              record_latency_valid,
  input  logic [15:0]       record_latency,

  // Counts
  output logic [3:0][31:0]  class_count,
  output logic [3:0]        class_carry,
  output logic [31:0][31:0] histogram_count,
  output logic [31:0]       histogram_carry
);

  // Histogram bin
  logic [15:0] shifted_latency;
  logic [4:0]  bin;

  assign shifted_latency = record_latency >> hist_shift;
  assign bin = (|shifted_latency[15:5]) ? 5'd31 : shifted_latency[4:0];

  // Bin and class stage
  logic       class_valid;
  logic       bin_valid;
  logic [1:0] class_q;
  logic [4:0] bin_q;
  logic       event_enable;
  logic       event_clock;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      class_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      class_valid <= record_valid;
      bin_valid <= record_valid & record_latency_valid;
    end
  end

  assign event_enable = reset | record_valid;

  fie_clock_gate u_event_gate (
    .clk         (clk_emu),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    class_q <= record_class;
    bin_q <= bin;
  end

  // Increment stage
  logic [3:0]  class_increment;
  logic [31:0] histogram_increment;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      class_increment <= '0;
      histogram_increment <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        class_increment[k] <= class_valid & (class_q == 2'(k));
      end
      for (int k = 0; k < 32; k++) begin
        histogram_increment[k] <= bin_valid & (bin_q == 5'(k));
      end
    end
  end

  // Counters
  for (genvar k = 0; k < 4; k++) begin : class_counter
    fie_observer_counter u_counter (
      .clk_emu       (clk_emu),
      .reset         (reset),
      .scan_en       (scan_en),
      .clear         (clear),
      .increment     (class_increment[k]),
      .count         (class_count[k]),
      .carry_pending (class_carry[k])
    );
  end

  for (genvar k = 0; k < 32; k++) begin : histogram_counter
    fie_observer_counter u_counter (
      .clk_emu       (clk_emu),
      .reset         (reset),
      .scan_en       (scan_en),
      .clear         (clear),
      .increment     (histogram_increment[k]),
      .count         (histogram_count[k]),
      .carry_pending (histogram_carry[k])
    );
  end

endmodule
