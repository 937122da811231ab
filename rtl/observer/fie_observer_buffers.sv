// Records are written into the active one of two 256-record SRAMs while the other drains to the top,
// one record in every cycle in which the registered result_ready is 1. The buffers swap once the other
// buffer has been read out and the active buffer holds records, and either no window's records are
// still being written or the active buffer is full. A record that finds the active buffer full while
// the other is still draining is dropped. The status counts a record as left to drain from its write
// until the top reports that the host has taken it at the result port.
module fie_observer_buffers (
  input  logic        clk_emu,
  input  logic        reset,
  input  logic        scan_en,

  // Record stream
  input  logic        record_valid,
  input  logic [63:0] record,
  input  logic        writing,

  // Drain
  input  logic        result_ready,
  output logic        result_valid,
  output logic [63:0] result_data,
  input  logic        result_taken,

  // Status
  output logic        drop,
  output logic        draining,
  output logic [8:0]  active_count,
  output logic [8:0]  drain_remaining
);

  logic       active;
  logic [8:0] unread;
  logic [7:0] drain_address;
  logic       active_full;
  logic       active_empty;
  logic       drain_empty;
  logic       read_last;
  logic       drain_free;
  logic       swap;
  logic       write_accept;
  logic       write_buffer;
  logic [7:0] write_address;
  logic       read_issue;

  // Swap, write and read decisions
  assign active_full = active_count[8];
  assign active_empty = (active_count == 9'd0);
  assign drain_empty = (unread == 9'd0);
  assign read_issue = !drain_empty & result_ready;
  assign read_last = read_issue & (unread == 9'd1);
  assign drain_free = drain_empty | read_last;

  // The buffers may swap in the cycle of the last read to avoid a gap in a backlog drain. A record
  // arriving in that cycle would need the SRAM that is being read, and holds the swap off.
  assign swap = drain_free & !active_empty & (!writing | active_full) & !(read_last & record_valid);
  assign write_accept = record_valid & (!active_full | swap);
  assign write_buffer = active ^ swap;
  assign write_address = swap ? 8'd0 : active_count[7:0];

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      active <= 1'b0;
    end else begin
      active <= active ^ swap;
    end
  end

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= record_valid & active_full & !swap;
    end
  end

  // Active buffer count
  logic fill_enable;
  logic fill_clock;

  assign fill_enable = reset | swap | write_accept;

  fie_clock_gate u_fill_gate (
    .clk         (clk_emu),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gated_clk   (fill_clock)
  );

  always_ff @(posedge fill_clock) begin
    if (reset) begin
      active_count <= '0;
    end else if (swap) begin
      active_count <= {8'd0, write_accept};
    end else begin
      active_count <= active_count + 9'd1;
    end
  end

  // Drain position
  logic drain_enable;
  logic drain_clock;

  assign drain_enable = reset | swap | read_issue;

  fie_clock_gate u_drain_gate (
    .clk         (clk_emu),
    .enable      (drain_enable),
    .test_enable (scan_en),
    .gated_clk   (drain_clock)
  );

  always_ff @(posedge drain_clock) begin
    if (reset) begin
      unread <= '0;
    end else if (swap) begin
      unread <= active_count;
      drain_address <= '0;
    end else begin
      unread <= unread - 9'd1;
      drain_address <= drain_address + 8'd1;
    end
  end

  // SRAM requests
  logic [1:0]       sram_enable;
  logic [1:0]       sram_write;
  logic [1:0][7:0]  sram_address;
  logic [63:0]      write_data;
  logic [1:0][63:0] read_data;
  logic             request_enable;
  logic             request_clock;
  logic             data_enable;
  logic             data_clock;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      sram_enable <= '0;
      sram_write <= '0;
    end else begin
      sram_enable[0] <= (write_accept & !write_buffer) | (read_issue & active);
      sram_enable[1] <= (write_accept & write_buffer) | (read_issue & !active);
      sram_write[0] <= write_accept & !write_buffer;
      sram_write[1] <= write_accept & write_buffer;
    end
  end

  assign request_enable = reset | write_accept | read_issue;

  fie_clock_gate u_request_gate (
    .clk         (clk_emu),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    sram_address[0] <= (write_accept & !write_buffer) ? write_address : drain_address;
    sram_address[1] <= (write_accept & write_buffer) ? write_address : drain_address;
  end

  assign data_enable = reset | write_accept;

  fie_clock_gate u_data_gate (
    .clk         (clk_emu),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_data <= record;
  end

  fie_sram_256x64 u_result_buffer0 (
    .clk          (clk_emu),
    .enable       (sram_enable[0]),
    .write_enable (sram_write[0]),
    .address      (sram_address[0]),
    .write_data   (write_data),
    .read_data    (read_data[0])
  );

  fie_sram_256x64 u_result_buffer1 (
    .clk          (clk_emu),
    .enable       (sram_enable[1]),
    .write_enable (sram_write[1]),
    .address      (sram_address[1]),
    .write_data   (write_data),
    .read_data    (read_data[1])
  );

  // Read returns. The SRAM output is unknown except in the cycle after a read, so it is sampled
  // only under the pipelined read flag.
  logic [1:0] read_stage;
  logic [1:0] read_buffer;
  logic       result_enable;
  logic       result_clock;

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[0], read_issue};
    end
  end

  always_ff @(posedge clk_emu) begin
    read_buffer <= {read_buffer[0], !active};
  end

  always_ff @(posedge clk_emu) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= read_stage[1];
    end
  end

  assign result_enable = reset | read_stage[1];

  fie_clock_gate u_result_gate (
    .clk         (clk_emu),
    .enable      (result_enable),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock) begin
    if (reset) begin
      result_data <= '0;
    end else begin
      result_data <= read_data[read_buffer[1]];
    end
  end

  // Records read out and not yet taken
  // The top's result buffer and port register hold at most 17 of them, and the top reports a transfer
  // two cycles late, so at most 19 are counted here.
  logic [4:0] sent;
  logic       sent_enable;
  logic       sent_clock;

  assign sent_enable = reset | read_issue | result_taken;

  fie_clock_gate u_sent_gate (
    .clk         (clk_emu),
    .enable      (sent_enable),
    .test_enable (scan_en),
    .gated_clk   (sent_clock)
  );

  always_ff @(posedge sent_clock) begin
    if (reset) begin
      sent <= '0;
    end else begin
      sent <= sent + 5'(read_issue) - 5'(result_taken);
    end
  end

  // Status
  assign draining = !drain_empty | (sent != '0);
  assign drain_remaining = unread + 9'(sent);

endmodule
