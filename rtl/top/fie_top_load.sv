// Fault-list load path. Each entry taken at the port is tagged with the slice that LOAD_SELECT names and
// queues in a small buffer. A commit takes no place there: it rides on the next entry taken, which sends
// it before itself, or goes out once the buffer is empty, so it reaches its slice behind every entry taken
// before it. The buffer head moves to its slice's ql_ registers unless that slice is still settling after
// a commit, and then the head and everything behind it wait. load_ready is a register that looks ahead by
// the entries that may already be on their way into the buffer.
module fie_top_load (
  input  logic             clk_emu,
  input  logic             reset_in_n,
  input  logic             reset_sync_n,
  input  logic             port_release,
  input  logic             scan_en,
  input  logic             load_valid,
  input  logic [63:0]      load_data,
  output logic             load_ready,
  input  logic [1:0]       select,
  input  logic             commit_write,
  output logic             commit_pending,
  output logic [3:0]       ql_valid,
  output logic [3:0]       ql_commit,
  output logic [3:0][63:0] ql_data,
  input  logic [3:0]       ql_ready,
  output logic             load_idle,
  output logic [3:0]       fill_open,
  output logic [8:0]       load_count
);

  localparam int DEPTH = 4;
  localparam int ENTRY_LIMIT = 256;

  // A slice's ql_ready is trusted again only once our registered copy shows the slice pin at least
  // 8 cycles after the commit was there.
  localparam logic [3:0] SETTLE_CYCLES = 4'd9;

  logic reset_n;

  always_ff @(posedge clk_emu) begin
    reset_n <= reset_in_n;
  end

  // port registers
  logic        port_valid;
  logic [1:0]  port_slice;
  logic [63:0] port_data;
  logic        port_enable;
  logic        port_clk;

  assign port_enable = load_valid || !reset_n;

  fie_clock_gate u_port_gate (
    .clk         (clk_emu),
    .enable      (port_enable),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= load_data;
    port_slice <= select;
  end

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= load_valid && load_ready;
    end
  end

  // commit request
  logic [1:0]      commit_slice;
  logic            insert_commit;
  logic [2:0]      buffer_count;
  logic [3:0][8:0] entry_count;
  logic            commit_filled;

  assign insert_commit = commit_pending && !load_ready && !port_valid;

  // A commit of a slice that has taken no entry since its last commit would find an empty fill bank,
  // and changes nothing.
  assign commit_filled = insert_commit && entry_count[commit_slice] != '0;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      commit_pending <= 1'b0;
      commit_slice <= '0;
    end else if (commit_write) begin
      commit_pending <= 1'b1;
      commit_slice <= select;
    end else if (insert_commit) begin
      commit_pending <= 1'b0;
    end
  end

  // commits behind the buffered entries
  logic [3:0] commit_after;
  logic       trailing_send;
  logic       push;

  assign push = port_valid;
  assign trailing_send = buffer_count == '0 && !push && commit_after != '0;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      commit_after <= '0;
    end else begin
      commit_after <= (push || trailing_send ? '0 : commit_after) | (commit_filled ? 4'b0001 << commit_slice : '0);
    end
  end

  // load buffer
  logic [69:0] push_entry;
  logic        pop;
  logic [69:0] head_entry;
  logic [3:0]  head_commit;
  logic [1:0]  head_slice;
  logic [63:0] head_data;
  logic        head_commit_sent;
  logic        head_commit_due;
  logic [3:0]  commit_send;
  logic [3:0]  settling;

  assign push_entry = {commit_after, port_slice, port_data};

  fie_top_fifo #(
    .WIDTH (70),
    .DEPTH (DEPTH)
  ) u_buffer (
    .clk       (clk_emu),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .push      (push),
    .push_data (push_entry),
    .pop       (pop),
    .head_data (head_entry),
    .count     (buffer_count)
  );

  assign head_commit = head_entry[69:66];
  assign head_slice = head_entry[65:64];
  assign head_data = head_entry[63:0];
  assign head_commit_due = buffer_count != '0 && head_commit != '0 && !head_commit_sent;
  assign pop = buffer_count != '0 && !head_commit_due && !commit_send[head_slice] && !settling[head_slice];

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      head_commit_sent <= 1'b0;
    end else if (pop) begin
      head_commit_sent <= 1'b0;
    end else if (head_commit_due) begin
      head_commit_sent <= 1'b1;
    end
  end

  // The slices that a commit goes to have no entry left in the buffer ahead of it, and their fill banks
  // are open, because only a commit closes them.
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      commit_send <= '0;
    end else begin
      commit_send <= (head_commit_due ? head_commit : '0) | (trailing_send ? commit_after : '0);
    end
  end

  // ql_ registers
  logic [3:0] send;

  for (genvar slice = 0; slice < 4; slice++) begin : g_queue_load
    logic        data_enable;
    logic        data_clk;
    logic [63:0] data_value;

    assign send[slice] = pop && head_slice == 2'(slice);
    assign data_enable = send[slice] || !reset_n;

    fie_clock_gate u_data_gate (
      .clk         (clk_emu),
      .enable      (data_enable),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_value <= head_data;
    end

    assign ql_data[slice] = data_value;
  end

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      ql_valid <= '0;
      ql_commit <= '0;
    end else begin
      ql_valid <= send | commit_send;
      ql_commit <= commit_send;
    end
  end

  // settling after a commit
  logic [3:0]      ready_sample;
  logic [3:0][3:0] settle_count;
  logic [3:0]      settle_early;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      ready_sample <= '0;
    end else begin
      ready_sample <= ql_ready;
    end
  end

  for (genvar slice = 0; slice < 4; slice++) begin : g_settle
    always_ff @(posedge clk_emu) begin
      if (!reset_n) begin
        settling[slice] <= 1'b0;
        settle_count[slice] <= '0;
      end else if (commit_send[slice]) begin
        settling[slice] <= 1'b1;
        settle_count[slice] <= '0;
      end else if (settling[slice]) begin
        if (settle_count[slice] != SETTLE_CYCLES) begin
          settle_count[slice] <= settle_count[slice] + 1'b1;
        end else if (ready_sample[slice]) begin
          settling[slice] <= 1'b0;
        end
      end
    end

    assign settle_early[slice] = settling[slice] && settle_count[slice] != SETTLE_CYCLES;
  end

  // entries since the last commit
  for (genvar slice = 0; slice < 4; slice++) begin : g_count
    always_ff @(posedge clk_emu) begin
      if (!reset_n) begin
        entry_count[slice] <= '0;
      end else if (insert_commit && commit_slice == 2'(slice)) begin
        entry_count[slice] <= '0;
      end else if (port_valid && port_slice == 2'(slice)) begin
        entry_count[slice] <= entry_count[slice] + 1'b1;
      end
    end
  end

  assign load_count = entry_count[select];

  // load ready
  // The entry in the port register and one more that may transfer at this edge are counted as if they
  // had arrived, both against the buffer and against the selected slice's 256.
  logic [1:0]  in_flight;
  logic [3:0]  buffer_demand;
  logic [9:0]  slice_demand;
  logic        ready_next;

  assign in_flight = 2'(port_valid) + 2'(load_ready);
  assign buffer_demand = 4'(buffer_count) + 4'(in_flight);
  assign slice_demand = 10'(load_count) + 10'(in_flight);
  assign ready_next = !commit_write && !commit_pending && buffer_demand < 4'(DEPTH) && slice_demand < 10'(ENTRY_LIMIT);

  // load_ready falls straight from the synchronizer when the domain enters reset, and rises only with the
  // port release, in the cycle from which the domain counts as out of reset.
  always_ff @(posedge clk_emu) begin
    if (!reset_sync_n || !port_release) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= ready_next;
    end
  end

  // status
  assign load_idle = !port_valid && buffer_count == '0 && !commit_pending && commit_after == '0 && commit_send == '0 &&
                     ql_valid == '0 && settle_early == '0;
  assign fill_open = ready_sample;

endmodule
