// Segment path of one slice: the stage-1 west port registers, the stage valid carried past the slice's
// five stages, and the stage-7 east port registers. Every register group is clock gated by the valid
// of the segment it is about to take, so a bubble never holds back the segments ahead of it.
module fie_top_segment_lane (
  input  logic         clk_emu,
  input  logic         reset_in_n,
  input  logic         scan_en,
  input  logic [255:0] seg_in_data,
  input  logic [9:0]   seg_in_index,
  input  logic [15:0]  seg_in_step,
  input  logic         seg_in_valid,
  output logic [255:0] slice_data,
  output logic [9:0]   slice_index,
  output logic [15:0]  slice_step,
  output logic         slice_valid,
  input  logic [255:0] slice_result,
  output logic [255:0] seg_out_data
);

  logic reset_n;

  always_ff @(posedge clk_emu) begin
    reset_n <= reset_in_n;
  end

  // stage 1
  logic west_enable;
  logic west_clk;

  assign west_enable = seg_in_valid || !reset_n;

  fie_clock_gate u_west_gate (
    .clk         (clk_emu),
    .enable      (west_enable),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  always_ff @(posedge west_clk) begin
    slice_data <= seg_in_data;
    slice_index <= seg_in_index;
    slice_step <= seg_in_step;
  end

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      slice_valid <= 1'b0;
    end else begin
      slice_valid <= seg_in_valid;
    end
  end

  // valid of slice stages 2 to 6
  logic [4:0] stage_valid;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], slice_valid};
    end
  end

  // stage 7
  logic east_enable;
  logic east_clk;

  assign east_enable = stage_valid[4] || !reset_n;

  fie_clock_gate u_east_gate (
    .clk         (clk_emu),
    .enable      (east_enable),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    seg_out_data <= slice_result;
  end

endmodule
