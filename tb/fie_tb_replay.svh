  // Replay of the reference model's vectors from tests/cases/model/<scenario>: the program
  // goes through the load port and registers, then one line of cycles per clk_emu cycle.
  localparam int MAX_PROGRAM = 4096;
  localparam int MAX_CYCLES  = 16384;
  localparam int MAX_RECORDS = 4096;

  logic [31:0]   vector_count [0:3];
  logic [67:0]   vector_program [0:MAX_PROGRAM - 1];
  logic [1599:0] vector_cycles [0:MAX_CYCLES - 1];
  logic [1023:0] vector_expect [0:MAX_CYCLES - 1];
  logic [63:0]   vector_records [0:MAX_RECORDS - 1];
  logic [31:0]   vector_counters [0:35];

  function automatic bit vector_file_present(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("vector file %s cannot be read", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic read_vectors(string folder, output bit ok);
    string names [6];
    names = '{"count", "program", "cycles", "seg_expect", "records", "counters"};
    ok = 1'b1;
    foreach (names[i]) begin
      ok &= vector_file_present({folder, "/", names[i], ".hex"});
    end
    if (!ok) begin
      return;
    end
    $readmemh({folder, "/count.hex"}, vector_count);
    if ($isunknown({vector_count[0], vector_count[1], vector_count[2], vector_count[3]})
        || vector_count[0] == 0 || vector_count[0] > MAX_PROGRAM || vector_count[1] == 0
        || vector_count[1] > MAX_CYCLES || vector_count[2] > MAX_CYCLES || vector_count[3] > MAX_RECORDS) begin
      fail($sformatf("count.hex of %s is unusable", folder));
      ok = 1'b0;
      return;
    end
    $readmemh({folder, "/program.hex"}, vector_program, 0, vector_count[0] - 1);
    $readmemh({folder, "/cycles.hex"}, vector_cycles, 0, vector_count[1] - 1);
    if (vector_count[2] != 0) begin
      $readmemh({folder, "/seg_expect.hex"}, vector_expect, 0, vector_count[2] - 1);
    end
    if (vector_count[3] != 0) begin
      $readmemh({folder, "/records.hex"}, vector_records, 0, vector_count[3] - 1);
    end
    $readmemh({folder, "/counters.hex"}, vector_counters);
  endtask

  // program: load entries, commits and START, in order
  task automatic replay_program();
    int loading;
    loading = -1;
    for (int i = 0; i < int'(vector_count[0]); i++) begin
      logic [1:0] op;
      int slice;
      op = vector_program[i][67:66];
      slice = int'(vector_program[i][65:64]);
      if (op != 2'd0 || slice != loading) begin
        load_run();
        loading = -1;
      end
      case (op)
        2'd0: begin
          if (loading < 0) begin
            select_slice(slice);
            loading = slice;
          end
          load_queue.push_back(vector_program[i][63:0]);
        end
        2'd1: commit_slice(slice);
        2'd2: write_start();
        default: return;
      endcase
    end
    load_run();
    fail("program.hex has no end line");
  endtask

  task automatic run_replay(string scenario);
    string folder;
    bit    ok;
    int    valid_lines;
    folder = {"tests/cases/model/", scenario};
    startup();
    read_vectors(folder, ok);
    if (!ok) begin
      return;
    end
    replay_program();
    wait_window_ready();

    // the vectors take over from the bench's model
    check_mode = CHECK_VECTORS;
    for (int i = 0; i < int'(vector_count[2]); i++) begin
      vector_segments.push_back(vector_expect[i]);
    end
    model.records.delete();
    model.records_care.delete();
    model.records_optional.delete();
    for (int i = 0; i < int'(vector_count[3]); i++) begin
      model.records.push_back(vector_records[i]);
      model.records_care.push_back('1);
      model.records_optional.push_back(1'b0);
    end

    valid_lines = 0;
    for (int i = 0; i < int'(vector_count[1]); i++) begin
      logic [1599:0] line;
      line = vector_cycles[i];
      valid_lines += int'(line[1596]);
      drive_cycle(line[1596], line[1595:1586], line[1585:1570], line[1569:546], line[545], line[544],
                  line[543:512], line[511:0]);
    end
    idle_cycles(SEG_LATENCY + 2);
    if (valid_lines != int'(vector_count[2])) begin
      fail($sformatf("cycles.hex has %0d valid segments, seg_expect.hex %0d lines", valid_lines,
                     vector_count[2]));
    end
    if (vector_segments.size() != 0 || pending.size() != 0) begin
      fail($sformatf("%0d expected segments never left the engine", vector_segments.size() + pending.size()));
    end

    // drain, then flush and drain the rest
    drain_records();
    reg_write(ADDR_OBS_CONTROL, 32'h1);
    drain_records();
    check_records_done(scenario);
    for (int i = 0; i < 4; i++) begin
      check_register($sformatf("CLASS_COUNT %0d", i), ADDR_CLASS_COUNT + 16'(i), vector_counters[i]);
    end
    for (int i = 0; i < 32; i++) begin
      check_register($sformatf("HISTOGRAM %0d", i), ADDR_HISTOGRAM + 16'(i), vector_counters[4 + i]);
    end
    check_latency_figure();
    $display("fie_tb: %s replayed, %0d program lines, %0d cycles, %0d segments, %0d records",
             scenario, vector_count[0], vector_count[1], vector_count[2], vector_count[3]);
  endtask
