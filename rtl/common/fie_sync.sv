// Two-stage synchronizer; the stages carry no reset so that a raw reset can pass through it
module fie_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    stage0 <= d;
    stage1 <= stage0;
  end

  assign q = stage1;

endmodule
