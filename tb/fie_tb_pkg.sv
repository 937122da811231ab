// Register map and field helpers for the fie_top testbench
package fie_tb_pkg;

  // top registers
  localparam logic [15:0] ADDR_ID           = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0001;
  localparam logic [15:0] ADDR_LOAD_SELECT  = 16'h0002;
  localparam logic [15:0] ADDR_LOAD_COMMIT  = 16'h0003;
  localparam logic [15:0] ADDR_LOAD_COUNT   = 16'h0004;
  localparam logic [15:0] ADDR_START        = 16'h0005;
  localparam logic [15:0] ADDR_STEP         = 16'h0006;

  // slice registers
  localparam logic [15:0] ADDR_SLICE   = 16'h1000;
  localparam logic [7:0]  SLICE_STATUS = 8'h00;
  localparam logic [7:0]  SLICE_CONFIG = 8'h01;
  localparam logic [7:0]  DROP_COUNT   = 8'h02;
  localparam logic [7:0]  SLOT_COUNT   = 8'h03;

  // observer registers
  localparam logic [15:0] ADDR_OBS_STATUS   = 16'h2000;
  localparam logic [15:0] ADDR_OBS_CONTROL  = 16'h2001;
  localparam logic [15:0] ADDR_RECORD_DROPS = 16'h2002;
  localparam logic [15:0] ADDR_CLASS_COUNT  = 16'h2010;
  localparam logic [15:0] ADDR_HISTOGRAM    = 16'h2020;

  localparam logic [31:0] ID_VALUE = 32'h5246_0001;

  localparam int SLICES         = 4;
  localparam int COPIES         = 16;
  localparam int MAX_SLOTS      = 6;
  localparam int PLANNED_SLOTS  = 4;
  localparam int BANK_ENTRIES   = 256;
  localparam int BUFFER_RECORDS = 256;
  localparam int SEG_LATENCY    = 7;

  // distances the fabric keeps, in clk_emu cycles
  localparam int SIG_AFTER_SEGMENT = 8;
  localparam int SEGMENT_AFTER_SIG = 16;
  localparam int SIG_SPACING       = 24;

  // reset lengths and recovery
  localparam int EMU_RESET_CYCLES = 40;
  localparam int REG_RESET_CYCLES = 8;
  localparam int EMU_RECOVERY     = 8;

  // register port limits, in clk_reg cycles
  localparam int ACK_RISE_LIMIT     = 16;
  localparam int ACK_FALL_LIMIT     = 8;
  // Of the clk_reg edges at which rst_emu_n is low, reg_ack can rise only at the first, and at the
  // second when rst_emu_n fell at the very time of the first, where the synchronizer's first stage
  // takes it a cycle late.
  localparam int EMU_RESET_ACK_EDGES = 1;
  localparam int REG_RESET_OUTPUT_0 = 3;

  localparam logic [15:0] NO_STEP = 16'hFFFF;

  typedef enum int {
    STUCK_AT_0   = 0,
    STUCK_AT_1   = 1,
    SINGLE_FLIP  = 2,
    INTERMITTENT = 3
  } model_code_t;

  typedef enum int {
    CLASS_SAFE     = 0,
    CLASS_DETECTED = 1,
    CLASS_RESIDUAL = 2,
    CLASS_LATENT   = 3
  } class_code_t;

  function automatic logic [15:0] slice_address(int slice, logic [7:0] offset);
    return ADDR_SLICE + 16'(slice * 'h100) + 16'(offset);
  endfunction

  // queue entry
  function automatic logic [63:0] make_entry(int id, int segment, int bit_index, int model,
                                             int start, int duration, int rate);
    logic [63:0] entry;
    entry[63:52] = 12'(id);
    entry[51:42] = 10'(segment);
    entry[41:36] = 6'(bit_index);
    entry[35:34] = 2'(model);
    entry[33:18] = 16'(start);
    entry[17:8]  = 10'(duration);
    entry[7:0]   = 8'(rate);
    return entry;
  endfunction

  function automatic logic [11:0] entry_id(logic [63:0] entry);
    return entry[63:52];
  endfunction

  function automatic logic [9:0] entry_segment(logic [63:0] entry);
    return entry[51:42];
  endfunction

  function automatic logic [5:0] entry_bit(logic [63:0] entry);
    return entry[41:36];
  endfunction

  function automatic int entry_model(logic [63:0] entry);
    return int'(entry[35:34]);
  endfunction

  function automatic logic [15:0] entry_start(logic [63:0] entry);
    return entry[33:18];
  endfunction

  function automatic logic [9:0] entry_duration(logic [63:0] entry);
    return entry[17:8];
  endfunction

  function automatic logic [7:0] entry_rate(logic [63:0] entry);
    return entry[7:0];
  endfunction

  // result record
  function automatic int record_class(logic [63:0] record);
    return int'(record[47:46]);
  endfunction

  function automatic logic [15:0] record_latency(logic [63:0] record);
    return record[29:14];
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("id %03h copy %0d class %0d first %04h latency %04h fired %0d dropped %0d late %0d sig %0d func %0d alarm %0d burst %0d low %02h",
                     record[63:52], record[51:48], record[47:46], record[45:30], record[29:14],
                     record[13], record[12], record[11], record[10], record[9], record[8],
                     record[7:6], record[5:0]);
  endfunction

  // one step of x^31 + x^28 + 1
  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // the 8 steps taken with every valid segment
  function automatic logic [30:0] lfsr_cycle(logic [30:0] state);
    logic [30:0] next;
    next = state;
    for (int i = 0; i < 8; i++) begin
      next = lfsr_step(next);
    end
    return next;
  endfunction

  function automatic int slot_number(int copy, int slot);
    return 24 * (copy / 4) + 6 * (copy % 4) + slot;
  endfunction

endpackage
