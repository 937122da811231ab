// Fault queue of the slice: two SRAM banks in ping-pong and a two-entry prefetch buffer.
// Entries from the load path are written into the fill bank, which is always
// the bank that is not being drained. A commit closes the fill bank, and the
// banks swap as soon as every entry of the drain bank has been read out. The
// prefetch buffer keeps the next two entries ready for the refill, each with its
// end step and a flag that tells whether it has the fault id of the entry read
// before it.
module fie_slice_queue (
  input  logic        clk_emu,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        ql_valid,
  input  logic        ql_commit,
  input  logic [63:0] ql_data,
  output logic        ql_ready,

  input  logic        take,
  output logic        head_valid,
  output logic        head_continues,
  output logic [63:0] head_entry,
  output logic [16:0] head_end,
  output logic        head_open,
  output logic        queue_empty,

  output logic [8:0]  fill_count,
  output logic [8:0]  drain_left,
  output logic        committed
);

  logic        load_valid;
  logic        load_commit;
  logic [63:0] load_data;

  logic        drain_bank;
  logic        write;
  logic        commit;
  logic        swap;
  logic [7:0]  read_address;
  logic [8:0]  unread;
  logic        issue;
  logic [1:0]  occupancy;

  logic        bank_enable [2];
  logic        bank_write [2];
  logic [7:0]  bank_address [2];
  logic [63:0] bank_data [2];

  logic        arrive;
  logic        arrive_bank;
  logic [63:0] arrive_entry;
  logic        arrive_continues;
  logic [16:0] arrive_end;
  logic        arrive_open;
  logic [11:0] last_id;

  logic        buffer_clk;
  logic        head_from_second;
  logic        head_from_arrive;
  logic        second_from_arrive;
  logic        second_valid;
  logic        second_continues;
  logic [63:0] second_entry;
  logic [16:0] second_end;
  logic        second_open;

  logic        counter_clk;

  // Input registers
  always_ff @(posedge clk_emu) begin
    load_valid  <= ql_valid;
    load_commit <= ql_commit;
    load_data   <= ql_data;
  end

  // Fill and commit
  assign write = load_valid && !load_commit && !committed && !fill_count[8];
  assign commit = load_valid && load_commit && !committed && fill_count != 9'd0;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      committed <= 1'b0;
      ql_ready  <= 1'b0;
    end else begin
      committed <= commit || (committed && !swap);
      ql_ready  <= !commit && !(committed && !swap);
    end
  end

  // Read issue, counting the entries in flight against the buffer
  assign occupancy = 2'(head_valid) + 2'(second_valid) - 2'(take);
  assign issue = unread != 9'd0 && occupancy + 2'(arrive) <= 2'd1;

  // Swap in the cycle of the last read already, so that a refill reads on
  // from the new drain bank without a gap.
  assign swap = committed && (unread == 9'd0 || (unread == 9'd1 && issue));

  // Bank pointers and counts
  fie_clock_gate u_counter_gate (
    .clk         (clk_emu),
    .enable      (write | issue | swap | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!reset_n) begin
      drain_bank   <= 1'b0;
      fill_count   <= '0;
      read_address <= '0;
      unread       <= '0;
    end else if (swap) begin
      drain_bank   <= !drain_bank;
      fill_count   <= '0;
      read_address <= '0;
      unread       <= fill_count;
    end else begin
      if (write) begin
        fill_count <= fill_count + 9'd1;
      end
      if (issue) begin
        read_address <= read_address + 8'd1;
        unread       <= unread - 9'd1;
      end
    end
  end

  // SRAM banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    always_comb begin
      if (drain_bank == 1'(bank)) begin
        bank_enable[bank]  = issue;
        bank_write[bank]   = 1'b0;
        bank_address[bank] = read_address;
      end else begin
        bank_enable[bank]  = write;
        bank_write[bank]   = write;
        bank_address[bank] = fill_count[7:0];
      end
    end

    fie_sram_256x64 u_sram (
      .clk          (clk_emu),
      .enable       (bank_enable[bank]),
      .write_enable (bank_write[bank]),
      .address      (bank_address[bank]),
      .write_data   (load_data),
      .read_data    (bank_data[bank])
    );
  end

  // Read data is valid only in the cycle after a read, so it is taken in only
  // while arrive is set and never reaches control otherwise.
  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      arrive      <= 1'b0;
      arrive_bank <= 1'b0;
    end else begin
      arrive      <= issue;
      arrive_bank <= drain_bank;
    end
  end

  assign arrive_entry = arrive_bank ? bank_data[1] : bank_data[0];

  // The first entry after reset needs no valid previous id, because it is the
  // first of a refill and always starts a fault.
  assign arrive_continues = arrive_entry[63:52] == last_id;

  // End step of the entry, so that the slots load it without an adder
  assign arrive_end = {1'b0, arrive_entry[33:18]} + {7'b0, arrive_entry[17:8]};
  assign arrive_open = arrive_entry[17:8] == 10'd0;

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      last_id <= '0;
    end else if (arrive) begin
      last_id <= arrive_entry[63:52];
    end
  end

  // Prefetch buffer, head first
  assign head_from_second = take && second_valid;
  assign head_from_arrive = arrive && !second_valid && (take || !head_valid);
  assign second_from_arrive = arrive && (second_valid ? take : head_valid && !take);

  always_ff @(posedge clk_emu) begin
    if (!reset_n) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= head_from_second || head_from_arrive || (head_valid && !take);
      second_valid <= second_from_arrive || (second_valid && !take);
    end
  end

  fie_clock_gate u_buffer_gate (
    .clk         (clk_emu),
    .enable      (arrive | take | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!reset_n) begin
      head_entry       <= '0;
      head_end         <= '0;
      head_open        <= 1'b0;
      head_continues   <= 1'b0;
      second_entry     <= '0;
      second_end       <= '0;
      second_open      <= 1'b0;
      second_continues <= 1'b0;
    end else begin
      if (head_from_second) begin
        head_entry     <= second_entry;
        head_end       <= second_end;
        head_open      <= second_open;
        head_continues <= second_continues;
      end else if (head_from_arrive) begin
        head_entry     <= arrive_entry;
        head_end       <= arrive_end;
        head_open      <= arrive_open;
        head_continues <= arrive_continues;
      end
      if (second_from_arrive) begin
        second_entry     <= arrive_entry;
        second_end       <= arrive_end;
        second_open      <= arrive_open;
        second_continues <= arrive_continues;
      end
    end
  end

  // Status
  assign queue_empty = !head_valid && !arrive && unread == 9'd0 && !committed;
  assign drain_left = unread + 9'(head_valid) + 9'(second_valid) + 9'(arrive);

endmodule
