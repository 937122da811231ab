// clk_emu side of the register port. A request from clk_reg is synchronized, its address is decoded by
// reg_addr[15:8], and the access is served by the top's own registers or by one partition over its rb_
// channel, one access at a time. The acknowledge and the read data are held until the request falls, so
// that clk_reg can take the data as qualified by the synchronized acknowledge.
module fie_top_register_control (
  input  logic             clk_emu,
  input  logic             reset_in_n,
  input  logic             scan_en,
  input  logic             request,
  input  logic             access_we,
  input  logic [15:0]      access_addr,
  input  logic [31:0]      access_wdata,
  output logic             acknowledge,
  output logic [31:0]      read_data,
  output logic [4:0]       rb_valid,
  output logic [4:0]       rb_we,
  output logic [4:0][7:0]  rb_addr,
  output logic [4:0][31:0] rb_wdata,
  input  logic [4:0]       rb_rvalid,
  input  logic [4:0][31:0] rb_rdata,
  input  logic [3:0]       win_ready,
  input  logic             load_idle,
  input  logic [3:0]       fill_open,
  input  logic [8:0]       load_count,
  input  logic [15:0]      step,
  input  logic             commit_pending,
  output logic [1:0]       load_select,
  output logic             commit_write,
  output logic             start_pulse
);

  localparam logic [31:0] IDENTITY = 32'h5246_0001;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_STATUS = 8'h01;
  localparam logic [7:0] ADDRESS_LOAD_SELECT = 8'h02;
  localparam logic [7:0] ADDRESS_LOAD_COMMIT = 8'h03;
  localparam logic [7:0] ADDRESS_LOAD_COUNT = 8'h04;
  localparam logic [7:0] ADDRESS_START = 8'h05;
  localparam logic [7:0] ADDRESS_STEP = 8'h06;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DISPATCH,
    STATE_RESPONSE,
    STATE_COMMIT,
    STATE_ACKNOWLEDGE
  } state_t;

  logic reset_n;

  always_ff @(posedge clk_emu) begin
    reset_n <= reset_in_n;
  end

  // request crossing
  logic   request_sync;
  state_t state;

  fie_sync u_request_sync (
    .clk (clk_emu),
    .d   (request),
    .q   (request_sync)
  );

  // access capture
  // Address, direction and write data have been stable since before the request rose in clk_reg, and
  // they stay so until the acknowledge, so we take them once the synchronized request is seen.
  logic        capture;
  logic        capture_enable;
  logic        capture_clk;
  logic        held_we;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;

  assign capture = state == STATE_IDLE && request_sync;
  assign capture_enable = capture || !reset_n;

  fie_clock_gate u_capture_gate (
    .clk         (clk_emu),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    held_we <= access_we;
    held_addr <= access_addr;
    held_wdata <= access_wdata;
  end

  // address decode
  logic [7:0] block;
  logic [7:0] offset;
  logic [4:0] target;
  logic       top_block;
  logic       select_write;
  logic       commit_access;
  logic       start_write;

  assign block = held_addr[15:8];
  assign offset = held_addr[7:0];
  assign target[0] = block == 8'h10;
  assign target[1] = block == 8'h11;
  assign target[2] = block == 8'h12;
  assign target[3] = block == 8'h13;
  assign target[4] = block == 8'h20;
  assign top_block = block == 8'h00;
  assign select_write = top_block && held_we && offset == ADDRESS_LOAD_SELECT;
  assign commit_access = top_block && held_we && offset == ADDRESS_LOAD_COMMIT;
  assign start_write = top_block && held_we && offset == ADDRESS_START;

  // top registers
  logic [3:0]  win_ready_sample;
  logic [31:0] top_read;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      win_ready_sample <= '0;
    end else begin
      win_ready_sample <= win_ready;
    end
  end

  always_comb begin
    case (offset)
      ADDRESS_ID:          top_read = IDENTITY;
      ADDRESS_STATUS:      top_read = {24'd0, fill_open, 2'd0, load_idle, &win_ready_sample};
      ADDRESS_LOAD_SELECT: top_read = {30'd0, load_select};
      ADDRESS_LOAD_COUNT:  top_read = {23'd0, load_count};
      ADDRESS_STEP:        top_read = {16'd0, step};
      default:             top_read = '0;
    endcase
  end

  // partition responses
  logic [4:0]       response_valid_sample;
  logic [4:0][31:0] response_data_sample;
  logic             response_valid;
  logic [31:0]      response_data;

  for (genvar partition = 0; partition < 5; partition++) begin : g_response
    logic        data_enable;
    logic        data_clk;
    logic [31:0] data_value;

    assign data_enable = rb_rvalid[partition] || !reset_n;

    fie_clock_gate u_data_gate (
      .clk         (clk_emu),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= rb_rdata[partition];
    end

    assign response_data_sample[partition] = data_value;

    always_ff @(posedge clk_emu) begin
      if (!reset_n) begin
        response_valid_sample[partition] <= 1'b0;
      end else begin
        response_valid_sample[partition] <= rb_rvalid[partition];
      end
    end
  end

  assign response_valid = |(response_valid_sample & target);

  always_comb begin
    response_data = '0;
    for (int partition = 0; partition < 5; partition++) begin
      if (target[partition]) begin
        response_data = response_data | response_data_sample[partition];
      end
    end
  end

  // access sequence
  logic [4:0] issue;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      acknowledge <= 1'b0;
      issue <= '0;
      load_select <= '0;
      commit_write <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      issue <= '0;
      commit_write <= 1'b0;
      start_pulse <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (request_sync) begin
            state <= STATE_DISPATCH;
          end
        end
        STATE_DISPATCH: begin
          if (target != '0) begin
            issue <= target;
            state <= STATE_RESPONSE;
          end else if (commit_access) begin
            commit_write <= 1'b1;
            state <= STATE_COMMIT;
          end else begin
            if (select_write) begin
              load_select <= held_wdata[1:0];
            end
            start_pulse <= start_write;
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        // The acknowledge waits until the load path has queued the commit, which takes a few cycles
        // whatever waits in its buffer.
        STATE_COMMIT: begin
          if (!commit_write && !commit_pending) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_RESPONSE: begin
          if (response_valid) begin
            acknowledge <= 1'b1;
            state <= STATE_ACKNOWLEDGE;
          end
        end
        STATE_ACKNOWLEDGE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // read data
  // The read data has no reset, and its gate leaves the reset out. An acknowledge can still be on its
  // way into clk_reg when clk_emu enters reset, and clk_reg must then load the data that went with it.
  logic read_load;
  logic read_clk;

  assign read_load = (state == STATE_DISPATCH && target == '0) || (state == STATE_RESPONSE && response_valid);

  fie_clock_gate u_read_gate (
    .clk         (clk_emu),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (state == STATE_RESPONSE) begin
      read_data <= response_data;
    end else if (top_block) begin
      read_data <= top_read;
    end else begin
      read_data <= '0;
    end
  end

  // rb_ channel registers
  for (genvar partition = 0; partition < 5; partition++) begin : g_request
    logic        channel_enable;
    logic        channel_clk;
    logic        channel_we;
    logic [7:0]  channel_addr;
    logic [31:0] channel_wdata;

    assign channel_enable = issue[partition] || !reset_n;

    fie_clock_gate u_channel_gate (
      .clk         (clk_emu),
      .enable      (channel_enable),
      .test_enable (scan_en),
      .gated_clk   (channel_clk)
    );

    always_ff @(posedge channel_clk) begin
      channel_we <= held_we;
      channel_addr <= held_addr[7:0];
      channel_wdata <= held_wdata;
    end

    assign rb_we[partition] = channel_we;
    assign rb_addr[partition] = channel_addr;
    assign rb_wdata[partition] = channel_wdata;

    always_ff @(posedge clk_emu) begin
      if (!reset_n) begin
        rb_valid[partition] <= 1'b0;
      end else begin
        rb_valid[partition] <= issue[partition];
      end
    end
  end

endmodule
