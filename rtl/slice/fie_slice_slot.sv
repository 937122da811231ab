// One override slot: a queue entry, its LFSR and the stage-3 match.
// The entry is loaded in a refill and stays until the next window end retires
// it. For every valid segment at stage 2 the slot compares index and step with
// its entry, draws its LFSR decision and registers what it does to the segment.
module fie_slice_slot #(
  parameter int COPY = 0,
  parameter int SLOT = 0
) (
  input  logic        clk_emu,
  input  logic        stage3_clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [1:0]  slice_id,

  input  logic        load,
  input  logic        retire,
  input  logic [9:0]  entry_segment,
  input  logic [5:0]  entry_bit,
  input  logic [1:0]  entry_model,
  input  logic [15:0] entry_start,
  input  logic [16:0] entry_end,
  input  logic        entry_open,
  input  logic [7:0]  entry_rate,

  input  logic        inject_enable,
  input  logic        segment_valid,
  input  logic [9:0]  segment_index,
  input  logic [15:0] segment_step,

  output logic        act_force,
  output logic        act_value,
  output logic        act_flip,
  output logic [5:0]  act_bit
);

  localparam int SEED_INDEX = 6 * COPY + SLOT;

  localparam logic [1:0] MODEL_STUCK_1 = 2'd1;
  localparam logic [1:0] MODEL_SINGLE_FLIP = 2'd2;
  localparam logic [1:0] MODEL_INTERMITTENT = 2'd3;

  logic        field_clk;
  logic [9:0]  slot_segment;
  logic [5:0]  slot_bit;
  logic [1:0]  slot_model;
  logic [15:0] slot_start;
  logic [16:0] slot_end;
  logic        slot_open;
  logic [7:0]  slot_rate;
  logic        loaded;
  logic        spent;
  logic [30:0] lfsr;
  logic [30:0] seed;
  logic        index_match;
  logic        started;
  logic        unfinished;
  logic        matching;
  logic        chance;
  logic        fires;
  logic        act;

  // Entry fields
  fie_clock_gate u_field_gate (
    .clk         (clk_emu),
    .enable      (load | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (field_clk)
  );

  always_ff @(posedge field_clk) begin
    slot_segment <= entry_segment;
    slot_bit     <= entry_bit;
    slot_model   <= entry_model;
    slot_start   <= entry_start;
    slot_end     <= entry_end;
    slot_open    <= entry_open;
    slot_rate    <= entry_rate;
  end

  // Loaded and spent flags
  always_ff @(posedge clk_emu) begin
    if (!reset_n || retire) begin
      loaded <= 1'b0;
    end else if (load) begin
      loaded <= 1'b1;
    end
  end

  // A single-cycle flip is used up by its first matching cycle, whether or not
  // INJECT_ENABLE lets it act in that cycle.
  always_ff @(posedge clk_emu) begin
    if (!reset_n || load) begin
      spent <= 1'b0;
    end else if (matching && slot_model == MODEL_SINGLE_FLIP) begin
      spent <= 1'b1;
    end
  end

  // Seed of this slot in each of the four slice placements
  always_comb begin
    case (slice_id)
      2'd0: seed = fie_seed_pkg::SEED[SEED_INDEX];
      2'd1: seed = fie_seed_pkg::SEED[24 + SEED_INDEX];
      2'd2: seed = fie_seed_pkg::SEED[48 + SEED_INDEX];
      default: seed = fie_seed_pkg::SEED[72 + SEED_INDEX];
    endcase
  end

  // LFSR, eight steps of x^31 + x^28 + 1 per valid segment. All eight new bits
  // come from the old state, because within eight steps both taps still hold
  // old bits.
  always_ff @(posedge stage3_clk) begin
    if (!reset_n) begin
      lfsr <= seed;
    end else begin
      lfsr <= {lfsr[22:0], lfsr[30:23] ^ lfsr[27:20]};
    end
  end

  // Match
  assign index_match = segment_index == slot_segment;
  assign started = segment_step >= slot_start;
  assign unfinished = slot_open || {1'b0, segment_step} < slot_end;
  assign matching = segment_valid && loaded && index_match && started && unfinished;
  assign chance = lfsr[30:23] < slot_rate;

  always_comb begin
    case (slot_model)
      MODEL_SINGLE_FLIP: fires = !spent;
      MODEL_INTERMITTENT: fires = chance;
      default: fires = 1'b1;
    endcase
  end

  assign act = matching && fires && inject_enable;

  // Stage 3 registers
  always_ff @(posedge stage3_clk) begin
    if (!reset_n) begin
      act_force <= 1'b0;
      act_value <= 1'b0;
      act_flip  <= 1'b0;
    end else begin
      act_force <= act && !slot_model[1];
      act_value <= act && slot_model == MODEL_STUCK_1;
      act_flip  <= act && slot_model[1];
    end
  end

  always_ff @(posedge stage3_clk) begin
    act_bit <= slot_bit;
  end

endmodule
