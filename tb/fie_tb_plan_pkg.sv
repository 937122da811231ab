// Segments and strobe outcomes of one window, as the fabric plays it
package fie_tb_plan_pkg;

  import fie_tb_pkg::*;

  typedef enum int {
    DATA_RANDOM,
    DATA_ZERO,
    DATA_ONES,
    DATA_PAIRS
  } data_mode_t;

  class window_plan;

    int          steps;
    logic [9:0]  indices [$];
    bit          shuffle;
    int          bubble_percent;
    data_mode_t  data_mode;

    // DATA_PAIRS: every second segment carries the complement of the one before
    logic [1023:0] pair_data;
    bit            pair_second;

    // first segment sent with this step, for windows whose segments run past the strobes
    logic [15:0] step_offset;

    // part of the window to play, and whether strobe_sig closes it
    int          step_from;
    int          step_to;
    bit          close;

    // copies with a mismatch at a step, and copies whose signature differs
    logic [COPIES-1:0] alarm_at [int];
    logic [COPIES-1:0] functional_at [int];
    logic [COPIES-1:0] signature_differs;

    function new(int step_count);
      steps = step_count;
      shuffle = 1'b1;
      bubble_percent = 0;
      data_mode = DATA_RANDOM;
      pair_data = '0;
      pair_second = 1'b0;
      step_offset = '0;
      step_from = 0;
      step_to = step_count;
      close = 1'b1;
      signature_differs = '0;
    endfunction

    function void add_index(int index);
      indices.push_back(10'(index));
    endfunction

    function void add_alarm(int copy, int step);
      logic [COPIES-1:0] copies;
      copies = alarm_at.exists(step) ? alarm_at[step] : '0;
      copies[copy] = 1'b1;
      alarm_at[step] = copies;
    endfunction

    function void add_functional(int copy, int step);
      logic [COPIES-1:0] copies;
      copies = functional_at.exists(step) ? functional_at[step] : '0;
      copies[copy] = 1'b1;
      functional_at[step] = copies;
    endfunction

    function void clear_outcome(int copy);
      foreach (alarm_at[step]) begin
        alarm_at[step][copy] = 1'b0;
      end
      foreach (functional_at[step]) begin
        functional_at[step][copy] = 1'b0;
      end
      signature_differs[copy] = 1'b0;
    endfunction

    // a random outcome for every copy, with mismatches from step first on: safe,
    // detected, residual or latent
    function void random_outcomes(int first = 0);
      for (int c = 0; c < COPIES; c++) begin
        case ($urandom_range(0, 4))
          0: begin
          end
          1: begin
            add_alarm(c, $urandom_range(first, steps - 1));
            if ($urandom_range(0, 1) == 1) begin
              add_functional(c, $urandom_range(first, steps - 1));
            end
          end
          2: begin
            add_alarm(c, $urandom_range(first, steps - 1));
            add_alarm(c, $urandom_range(first, steps - 1));
          end
          3: begin
            add_functional(c, $urandom_range(first, steps - 1));
          end
          default: begin
            signature_differs[c] = 1'b1;
          end
        endcase
        if ($urandom_range(0, 7) == 0) begin
          signature_differs[c] = 1'b1;
        end
      end
    endfunction

    // strobe words of one step, or of the window end when signature is 1
    function void strobe_words(int step, bit signature, output logic [31:0] golden,
                               output logic [511:0] words);
      golden = $urandom();
      for (int c = 0; c < COPIES; c++) begin
        logic [31:0] difference;
        difference = '0;
        if (signature) begin
          if (signature_differs[c]) begin
            difference = $urandom_range(1, 32'hFFFF_FFFF);
          end
        end else begin
          if (alarm_at.exists(step) && alarm_at[step][c]) begin
            difference[31:16] = 16'($urandom_range(1, 16'hFFFF));
          end
          if (functional_at.exists(step) && functional_at[step][c]) begin
            difference[15:0] = 16'($urandom_range(1, 16'hFFFF));
          end
        end
        words[32 * c +: 32] = golden ^ difference;
      end
    endfunction

    function logic [1023:0] segment_data();
      logic [1023:0] data;
      case (data_mode)
        DATA_ZERO: data = '0;
        DATA_ONES: data = '1;
        DATA_PAIRS: begin
          if (pair_second) begin
            data = ~pair_data;
          end else begin
            for (int i = 0; i < 32; i++) begin
              data[32 * i +: 32] = $urandom();
            end
            pair_data = data;
          end
          pair_second = !pair_second;
        end
        default: begin
          for (int i = 0; i < 32; i++) begin
            data[32 * i +: 32] = $urandom();
          end
        end
      endcase
      return data;
    endfunction

  endclass

endpackage
