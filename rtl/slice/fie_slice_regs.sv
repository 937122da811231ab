// Slice registers on the register bus
module fie_slice_regs #(
  parameter int SLOTS = 4
) (
  input  logic        clk_emu,
  input  logic        reset_n,

  input  logic        rb_valid,
  input  logic        rb_we,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_wdata,
  output logic        rb_rvalid,
  output logic [31:0] rb_rdata,

  input  logic [8:0]  fill_count,
  input  logic [8:0]  drain_left,
  input  logic        fill_open,
  input  logic        committed,
  input  logic        running,
  input  logic [3:0]  copy_loaded,
  input  logic [15:0] drop_count,

  output logic        inject_enable
);

  localparam logic [7:0] ADDRESS_STATUS = 8'h00;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h01;
  localparam logic [7:0] ADDRESS_DROP_COUNT = 8'h02;
  localparam logic [7:0] ADDRESS_SLOT_COUNT = 8'h03;

  logic        request;
  logic        write;
  logic [7:0]  address;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] read_data;

  // Input registers
  always_ff @(posedge clk_emu) begin
    request    <= rb_valid;
    write      <= rb_we;
    address    <= rb_addr;
    write_data <= rb_wdata;
  end

  // SLICE_CONFIG
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      inject_enable <= 1'b1;
    end else if (request && write && address == ADDRESS_CONFIG) begin
      inject_enable <= write_data[0];
    end
  end

  // Read
  always_comb begin
    case (address)
      ADDRESS_STATUS: read_data = {7'b0, copy_loaded, running, committed, fill_open, drain_left, fill_count};
      ADDRESS_CONFIG: read_data = {31'b0, inject_enable};
      ADDRESS_DROP_COUNT: read_data = {16'b0, drop_count};
      ADDRESS_SLOT_COUNT: read_data = 32'(SLOTS);
      default: read_data = '0;
    endcase
  end

  // A response answers every request, also one that meets the reset, so that
  // the bus never waits for a response that does not come.
  always_ff @(posedge clk_emu) begin
    rb_rvalid <= request;
    rb_rdata  <= request && !write ? read_data : 32'b0;
  end

endmodule
