// The observer registers answer the rb_ bus three cycles after the port registers. A read first picks
// a bin within each group of eight histogram bins, then the register, and last adds the carry that a
// counter's upper half may still owe. A write to OBS_CONTROL loads HIST_SHIFT and raises the CLEAR pulse.
module fie_observer_registers (
  input  logic              clk_emu,
  input  logic              reset,
  input  logic              scan_en,

  // Request, from the port registers
  input  logic              request_valid,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [31:0]       request_data,

  // Events and status
  input  logic              overrun,
  input  logic              drop,
  input  logic              writing,
  input  logic              draining,
  input  logic [8:0]        active_count,
  input  logic [8:0]        drain_remaining,

  // Counts
  input  logic [3:0][31:0]  class_count,
  input  logic [3:0]        class_carry,
  input  logic [31:0][31:0] histogram_count,
  input  logic [31:0]       histogram_carry,

  // Control
  output logic              clear,
  output logic [3:0]        hist_shift,

  // Response
  output logic              rb_rvalid,
  output logic [31:0]       rb_rdata
);

  localparam logic [7:0] OBS_STATUS = 8'h00;
  localparam logic [7:0] OBS_CONTROL = 8'h01;
  localparam logic [7:0] RECORD_DROPS = 8'h02;

  // OBS_CONTROL. FLUSH keeps no state, because the buffers already swap as soon as the other buffer has
  // been read out and no records are being written, which is every case in which a flush could act.
  logic control_write;

  assign control_write = request_valid & request_write & (request_address == OBS_CONTROL);

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      clear <= 1'b0;
      hist_shift <= '0;
    end else begin
      clear <= control_write & request_data[1];
      if (control_write) begin
        hist_shift <= request_data[11:8];
      end
    end
  end

  // The buffers report a drop one cycle before the statistics count the same record, so the drop is
  // held one cycle more. All of a record's counts then change at one edge, and a CLEAR at that edge
  // takes every one of them.
  logic drop_delayed;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      drop_delayed <= 1'b0;
    end else begin
      drop_delayed <= drop;
    end
  end

  // Sticky flags
  logic overrun_flag;
  logic drop_flag;

  always_ff @(posedge clk_emu) begin
    if (reset || clear) begin
      overrun_flag <= 1'b0;
      drop_flag <= 1'b0;
    end else begin
      overrun_flag <= overrun_flag | overrun;
      drop_flag <= drop_flag | drop_delayed;
    end
  end

  // RECORD_DROPS
  logic [15:0] record_drops;
  logic        drops_enable;
  logic        drops_clock;

  assign drops_enable = reset | clear | drop_delayed;

  fie_clock_gate u_drops_gate (
    .clk         (clk_emu),
    .enable      (drops_enable),
    .test_enable (scan_en),
    .gated_clk   (drops_clock)
  );

  always_ff @(posedge drops_clock) begin
    if (reset || clear) begin
      record_drops <= '0;
    end else begin
      record_drops <= record_drops + 16'd1;
    end
  end

  // Group select
  logic [31:0]      status;
  logic [31:0]      local_value;
  logic [3:0][32:0] histogram_group;
  logic [32:0]      class_value;

  assign status = {10'd0, drain_remaining, active_count, draining, writing, drop_flag, overrun_flag};

  always_comb begin
    case (request_address)
      OBS_STATUS: local_value = status;
      OBS_CONTROL: local_value = {20'd0, hist_shift, 8'd0};
      RECORD_DROPS: local_value = {16'd0, record_drops};
      default: local_value = '0;
    endcase
  end

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      histogram_group[g] = {histogram_carry[{2'(g), request_address[2:0]}], histogram_count[{2'(g), request_address[2:0]}]};
    end
  end

  assign class_value = {class_carry[request_address[1:0]], class_count[request_address[1:0]]};

  logic             first_valid;
  logic             first_write;
  logic [7:2]       first_address;
  logic [3:0][32:0] first_histogram;
  logic [32:0]      first_class;
  logic [31:0]      first_local;
  logic             first_enable;
  logic             first_clock;

  assign first_enable = reset | request_valid;

  fie_clock_gate u_first_gate (
    .clk         (clk_emu),
    .enable      (first_enable),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= request_valid;
    end
  end

  always_ff @(posedge first_clock) begin
    first_write <= request_write;
    first_address <= request_address[7:2];
    first_histogram <= histogram_group;
    first_class <= class_value;
    first_local <= local_value;
  end

  // Register select
  logic [32:0] selected;
  logic        second_valid;
  logic [32:0] second_value;
  logic        second_enable;
  logic        second_clock;

  always_comb begin
    if (first_write) begin
      selected = '0;
    end else if (first_address[7:5] == 3'b001) begin
      selected = first_histogram[first_address[4:3]];
    end else if (first_address[7:2] == 6'b000100) begin
      selected = first_class;
    end else if (first_address[7:2] == 6'b000000) begin
      selected = {1'b0, first_local};
    end else begin
      selected = '0;
    end
  end

  assign second_enable = reset | first_valid;

  fie_clock_gate u_second_gate (
    .clk         (clk_emu),
    .enable      (second_enable),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  always_ff @(posedge second_clock) begin
    second_value <= selected;
  end

  // Response
  logic response_enable;
  logic response_clock;

  assign response_enable = reset | second_valid;

  fie_clock_gate u_response_gate (
    .clk         (clk_emu),
    .enable      (response_enable),
    .test_enable (scan_en),
    .gated_clk   (response_clock)
  );

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      rb_rvalid <= 1'b0;
    end else begin
      rb_rvalid <= second_valid;
    end
  end

  always_ff @(posedge response_clock) begin
    if (reset) begin
      rb_rdata <= '0;
    end else begin
      rb_rdata <= {second_value[31:16] + {15'd0, second_value[32]}, second_value[15:0]};
    end
  end

endmodule
