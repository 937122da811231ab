// clk_reg side of the register port. The registered request is passed to clk_emu only while that domain
// is out of reset, and the acknowledge comes back through a synchronizer. The held clk_emu read data is
// taken in the cycle the acknowledge arrives and shows on reg_rdata from the cycle reg_ack rises. Both
// outputs are masked by the synchronized resets directly, so that they fall within the synchronizer
// delay of either reset.
module fie_top_register_port (
  input  logic        clk_reg,
  input  logic        rst_reg_n,
  input  logic        rst_emu_n,
  input  logic        emu_running,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,
  input  logic        scan_en,
  output logic        request,
  output logic        access_we,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  // resets and clk_emu state
  // rst_emu_n has a synchronizer of its own here, besides the clk_emu domain's reset state. It masks
  // reg_ack from the second clk_reg edge at which rst_emu_n is low, before the acknowledge of anything
  // performed after the fall can arrive, and the reset state keeps the mask until the domain is out of
  // reset.
  logic reset_n;
  logic emu_reset_sync_n;
  logic emu_state_sync;
  logic emu_running_sync;

  fie_sync u_reset_sync (
    .clk (clk_reg),
    .d   (rst_reg_n),
    .q   (reset_n)
  );

  fie_sync u_emu_reset_sync (
    .clk (clk_reg),
    .d   (rst_emu_n),
    .q   (emu_reset_sync_n)
  );

  fie_sync u_emu_running_sync (
    .clk (clk_reg),
    .d   (emu_running),
    .q   (emu_state_sync)
  );

  assign emu_running_sync = emu_reset_sync_n && emu_state_sync;

  // port registers
  logic request_port;
  logic access_enable;
  logic access_clk;

  assign access_enable = reg_req || !reset_n;

  fie_clock_gate u_access_gate (
    .clk         (clk_reg),
    .enable      (access_enable),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    if (!reset_n) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      request_port <= 1'b0;
    end else begin
      request_port <= reg_req;
    end
  end

  // request to clk_emu
  // A request held while clk_emu is in reset is passed on once it is out, and is then served afresh,
  // unless reg_ack has already answered it. Such a request stays down until reg_req falls.
  logic answered;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      answered <= 1'b0;
    end else begin
      answered <= request_port && (answered || reg_ack);
    end
  end

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      request <= 1'b0;
    end else begin
      request <= request_port && emu_running_sync && (request || !answered);
    end
  end

  // acknowledge and read data
  // A clk_emu reset can mask reg_ack in the very cycle the acknowledge arrives. The read data then waits
  // in read_fresh and becomes reg_rdata only while reg_ack is high, so reg_rdata never changes without
  // an acknowledge.
  logic        acknowledge_sync;
  logic        acknowledge_seen;
  logic        acknowledge_rise;
  logic        fresh_enable;
  logic        fresh_clk;
  logic        fresh_valid;
  logic [31:0] read_fresh;
  logic        keep;
  logic        keep_enable;
  logic        keep_clk;
  logic [31:0] read_value;

  fie_sync u_acknowledge_sync (
    .clk (clk_reg),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  assign acknowledge_rise = acknowledge_sync && emu_running_sync && !acknowledge_seen;

  always_ff @(posedge clk_reg) begin
    if (!reset_n) begin
      acknowledge_seen <= 1'b0;
      fresh_valid <= 1'b0;
    end else begin
      acknowledge_seen <= acknowledge_sync && emu_running_sync;
      fresh_valid <= acknowledge_rise && !access_we;
    end
  end

  assign fresh_enable = (acknowledge_rise && !access_we) || !reset_n;

  fie_clock_gate u_fresh_gate (
    .clk         (clk_reg),
    .enable      (fresh_enable),
    .test_enable (scan_en),
    .gated_clk   (fresh_clk)
  );

  always_ff @(posedge fresh_clk) begin
    if (!reset_n) begin
      read_fresh <= '0;
    end else begin
      read_fresh <= read_data;
    end
  end

  assign keep = fresh_valid && reg_ack;
  assign keep_enable = keep || !reset_n;

  fie_clock_gate u_keep_gate (
    .clk         (clk_reg),
    .enable      (keep_enable),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    if (!reset_n) begin
      read_value <= '0;
    end else begin
      read_value <= read_fresh;
    end
  end

  assign reg_ack = acknowledge_seen && emu_running_sync && reset_n;
  assign reg_rdata = (keep ? read_fresh : read_value) & {32{reset_n}};

endmodule
