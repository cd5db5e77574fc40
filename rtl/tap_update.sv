// Bethel-DFE tap accumulators
module tap_update
  import bethel_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       hold,
  input  logic                       snapshot,
  input  logic                       update,
  input  logic                       slicer_switch,
  input  logic                       block_complete,
  input  logic                       cfg_adapt_en,
  input  logic                       cfg_mod32,
  input  logic [1:0]                 cfg_block_sel,
  input  logic [3:0]                 cfg_ffe_shift,
  input  logic [3:0]                 cfg_dfe_shift,
  input  logic [RADIUS_WIDTH-1:0]    cfg_radius1,
  input  logic [RADIUS_WIDTH-1:0]    cfg_radius2,
  input  logic [RADIUS_WIDTH-1:0]    cfg_radius3,
  input  logic [THRESHOLD_WIDTH-1:0] cfg_thresh12,
  input  logic [THRESHOLD_WIDTH-1:0] cfg_thresh23,
  input  logic                       tap_bus_valid,
  input  logic                       tap_bus_write,
  // Byte offsets and the upper data bits carry nothing for the taps
  // verilator lint_off UNUSEDSIGNAL
  input  logic [7:0]                 tap_bus_addr,
  input  logic [31:0]                tap_bus_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0]                tap_bus_rdata,
  output logic                       tap_bus_error,
  input  logic                       grad_valid,
  input  logic [GRADIENT_WIDTH-1:0]  grad_data [LANES],
  input  logic [GRADIENT_WIDTH-1:0]  feedback_gradient [DFE_TAPS][2],
  output logic                       tap_load,
  output logic [2:0]                 tap_index,
  output logic [2*SYMBOL_WIDTH-1:0]  tap_data,
  output logic                       pending_mod32,
  output logic [1:0]                 pending_block_sel,
  output logic [RADIUS_WIDTH-1:0]    pending_radius1,
  output logic [RADIUS_WIDTH-1:0]    pending_radius2,
  output logic [RADIUS_WIDTH-1:0]    pending_radius3,
  output logic [2*DFE_TAP_WIDTH-1:0] feedback_taps [DFE_TAPS],
  output logic                       slicer_mod32,
  output logic [THRESHOLD_WIDTH-1:0] slicer_thresh12,
  output logic [THRESHOLD_WIDTH-1:0] slicer_thresh23,
  output logic [15:0]                update_count
);

  localparam int FFE_WORDS = 2 * FFE_TAPS;
  localparam int DFE_WORDS = 2 * DFE_TAPS;
  localparam int WORDS = FFE_WORDS + DFE_WORDS;
  localparam int LAST_STEP = WORDS + FFE_TAPS;
  localparam int SUM_WIDTH = GRADIENT_WIDTH + 2;
  localparam logic signed [SUM_WIDTH-1:0] FFE_MAX = SUM_WIDTH'(2 ** (FFE_ACCUMULATOR_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH-1:0] FFE_MIN = SUM_WIDTH'(-(2 ** (FFE_ACCUMULATOR_WIDTH - 1)));
  localparam logic signed [SUM_WIDTH-1:0] DFE_MAX = SUM_WIDTH'(2 ** (DFE_ACCUMULATOR_WIDTH - 1) - 1);
  localparam logic signed [SUM_WIDTH-1:0] DFE_MIN = SUM_WIDTH'(-(2 ** (DFE_ACCUMULATOR_WIDTH - 1)));

  logic [FFE_ACCUMULATOR_WIDTH-1:0] ffe_words [FFE_WORDS];
  logic [DFE_ACCUMULATOR_WIDTH-1:0] dfe_words [DFE_WORDS];
  logic [GRADIENT_WIDTH-1:0]        gradient_words [FFE_WORDS];
  logic [GRADIENT_WIDTH-1:0]        feedback_words [DFE_WORDS];
  logic [FFE_ACCUMULATOR_WIDTH-1:0] word_values [WORDS];
  logic [GRADIENT_WIDTH-1:0]        gradient_values [WORDS];
  logic [4:0]                       update_step;
  logic                             adapt;
  logic [3:0]                       ffe_shift;
  logic [3:0]                       dfe_shift;
  logic [WORDS-1:0]                 step_select;
  logic [FFE_ACCUMULATOR_WIDTH-1:0] step_value;
  logic [GRADIENT_WIDTH-1:0]        step_gradient;
  logic                             step_update;
  logic                             step_load;
  logic [2:0]                       step_tap;
  logic                             step_ffe;
  logic signed [GRADIENT_WIDTH-1:0] shifted;
  logic signed [SUM_WIDTH-1:0]      step_sum;
  logic [FFE_ACCUMULATOR_WIDTH-1:0] step_result;
  logic                             busy;
  logic [4:0]                       bus_index;
  logic                             bus_dfe;
  logic                             bus_in_range;
  logic [4:0]                       bus_word;
  logic                             bus_write;
  logic [FFE_ACCUMULATOR_WIDTH-1:0] write_value;
  logic [3:0]                       gradient_index;
  logic [GRADIENT_WIDTH-1:0]        lane_sum;
  logic [THRESHOLD_WIDTH-1:0]       pending_thresh12;
  logic [THRESHOLD_WIDTH-1:0]       pending_thresh23;
  logic                             pending_clock;
  logic                             taps_clock;
  logic                             slicer_clock;

  // Step through the accumulators after a snapshot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_step <= '0;
      step_select <= '0;
      adapt <= 1'b0;
      ffe_shift <= '0;
      dfe_shift <= '0;
    end else if (snapshot) begin
      update_step <= 5'd1;
      step_select <= WORDS'(1);
      adapt <= cfg_adapt_en & block_complete;
      ffe_shift <= cfg_ffe_shift;
      dfe_shift <= cfg_dfe_shift;
    end else if (update_step == 5'(LAST_STEP)) begin
      update_step <= '0;
      step_select <= '0;
    end else if (update_step != '0) begin
      update_step <= update_step + 1'b1;
      step_select <= step_select << 1;
    end
  end

  // The word of each step, one-hot beside the step counter: bit w is set
  // while the step is w+1, and no bit in the load steps. The select and the
  // write enables then need no subtraction or decoder, which took about
  // 1.9 ns of the top's tap update path in run E2.
  assign step_update = adapt && (step_select != '0);
  assign step_load = (update_step > 5'(WORDS)) && (update_step <= 5'(LAST_STEP));
  assign step_tap = 3'(update_step - 5'(WORDS + 1));
  assign step_ffe = step_select[FFE_WORDS-1:0] != '0;
  assign busy = adapt && (update_step != '0);

  // Line up every accumulator with its gradient
  always_comb begin
    for (int w = 0; w < FFE_WORDS; w++) begin
      word_values[w] = ffe_words[w];
      gradient_values[w] = gradient_words[w];
    end
    for (int w = 0; w < DFE_WORDS; w++) begin
      feedback_words[w] = feedback_gradient[w / 2][w % 2];
      word_values[FFE_WORDS + w] = FFE_ACCUMULATOR_WIDTH'(signed'(dfe_words[w]));
      gradient_values[FFE_WORDS + w] = feedback_words[w];
    end
  end

  // Pick the step's accumulator and gradient as an AND-OR of the one-hot word
  always_comb begin
    step_value = '0;
    step_gradient = '0;
    for (int w = 0; w < WORDS; w++) begin
      step_value = step_value | (word_values[w] & {FFE_ACCUMULATOR_WIDTH{step_select[w]}});
      step_gradient = step_gradient | (gradient_values[w] & {GRADIENT_WIDTH{step_select[w]}});
    end
  end

  // Apply the step with saturation
  assign shifted = signed'(step_gradient) >>> (step_ffe ? ffe_shift : dfe_shift);

  always_comb begin
    if (step_ffe) begin
      step_sum = SUM_WIDTH'(signed'(step_value)) - SUM_WIDTH'(shifted);
      if (step_sum > FFE_MAX) begin
        step_result = FFE_ACCUMULATOR_WIDTH'(FFE_MAX);
      end else if (step_sum < FFE_MIN) begin
        step_result = FFE_ACCUMULATOR_WIDTH'(FFE_MIN);
      end else begin
        step_result = step_sum[FFE_ACCUMULATOR_WIDTH-1:0];
      end
    end else begin
      step_sum = SUM_WIDTH'(signed'(step_value)) + SUM_WIDTH'(shifted);
      if (step_sum > DFE_MAX) begin
        step_result = FFE_ACCUMULATOR_WIDTH'(DFE_MAX);
      end else if (step_sum < DFE_MIN) begin
        step_result = FFE_ACCUMULATOR_WIDTH'(DFE_MIN);
      end else begin
        step_result = step_sum[FFE_ACCUMULATOR_WIDTH-1:0];
      end
    end
  end

  // Decode the tap bus
  assign bus_index = tap_bus_addr[6:2];
  assign bus_dfe = tap_bus_addr[7];
  assign bus_in_range = bus_dfe ? (bus_index < 5'(DFE_WORDS)) : (bus_index < 5'(FFE_WORDS));
  assign bus_word = bus_dfe ? bus_index + 5'(FFE_WORDS) : bus_index;
  assign tap_bus_error = ~bus_in_range | (tap_bus_write & (cfg_adapt_en | busy));
  assign tap_bus_rdata = bus_in_range ? 32'(signed'(word_values[bus_word])) : '0;
  assign bus_write = tap_bus_valid & tap_bus_write & ~tap_bus_error;
  assign write_value = step_update ? step_result : tap_bus_wdata[FFE_ACCUMULATOR_WIDTH-1:0];

  // Store the filter tap accumulators
  for (genvar w = 0; w < FFE_WORDS; w++) begin : g_ffe_word
    logic                             word_clock;
    logic [FFE_ACCUMULATOR_WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((step_update & step_select[w]) | (bus_write & (bus_word == 5'(w)))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    // Start from a unity gain at tap 1
    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= (w == 2) ? 20'h40000 : 20'h00000;
      end else begin
        word <= write_value;
      end
    end

    assign ffe_words[w] = word;
  end

  // Store the feedback tap accumulators
  for (genvar w = 0; w < DFE_WORDS; w++) begin : g_dfe_word
    logic                             word_clock;
    logic [DFE_ACCUMULATOR_WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((step_update & step_select[FFE_WORDS + w]) | (bus_write & (bus_word == 5'(FFE_WORDS + w)))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= write_value[DFE_ACCUMULATOR_WIDTH-1:0];
      end
    end

    assign dfe_words[w] = word;
  end

  // Collect the four lanes' gradient words
  always_comb begin
    lane_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      lane_sum = lane_sum + grad_data[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gradient_index <= '0;
    end else if (hold) begin
      gradient_index <= '0;
    end else if (grad_valid) begin
      gradient_index <= (gradient_index == 4'(FFE_WORDS - 1)) ? '0 : gradient_index + 1'b1;
    end
  end

  for (genvar w = 0; w < FFE_WORDS; w++) begin : g_gradient_word
    logic                      word_clock;
    logic [GRADIENT_WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (grad_valid & (gradient_index == 4'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock or negedge rst_n) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= lane_sum;
      end
    end

    assign gradient_words[w] = word;
  end

  // Load the lanes' shadow taps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_load <= 1'b0;
      tap_index <= '0;
      tap_data <= '0;
    end else begin
      tap_load <= step_load;
      if (step_load) begin
        tap_index <= step_tap;
        tap_data <= {ffe_words[2*step_tap+1][FFE_ACCUMULATOR_WIDTH-1 -: SYMBOL_WIDTH], ffe_words[2*step_tap][FFE_ACCUMULATOR_WIDTH-1 -: SYMBOL_WIDTH]};
      end
    end
  end

  // Copy the settings at the snapshot
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (snapshot),
    .test_enable (scan_en),
    .gated_clk   (pending_clock)
  );

  always_ff @(posedge pending_clock or negedge rst_n) begin
    if (!rst_n) begin
      pending_mod32 <= 1'b1;
      pending_block_sel <= 2'd0;
      pending_radius1 <= RADIUS1_RESET;
      pending_radius2 <= RADIUS2_RESET;
      pending_radius3 <= RADIUS3_RESET;
      pending_thresh12 <= THRESH12_RESET;
      pending_thresh23 <= THRESH23_RESET;
    end else begin
      pending_mod32 <= cfg_mod32;
      pending_block_sel <= cfg_block_sel;
      pending_radius1 <= cfg_radius1;
      pending_radius2 <= cfg_radius2;
      pending_radius3 <= cfg_radius3;
      pending_thresh12 <= cfg_thresh12;
      pending_thresh23 <= cfg_thresh23;
    end
  end

  // Copy the feedback taps once they are updated
  clock_gate u_taps_gate (
    .clk         (clk),
    .enable      (update_step == 5'(WORDS + 1)),
    .test_enable (scan_en),
    .gated_clk   (taps_clock)
  );

  always_ff @(posedge taps_clock or negedge rst_n) begin
    if (!rst_n) begin
      feedback_taps <= '{default: '0};
    end else begin
      for (int i = 0; i < DFE_TAPS; i++) begin
        feedback_taps[i] <= {dfe_words[2*i+1][DFE_ACCUMULATOR_WIDTH-1 -: DFE_TAP_WIDTH], dfe_words[2*i][DFE_ACCUMULATOR_WIDTH-1 -: DFE_TAP_WIDTH]};
      end
    end
  end

  // Switch the slicer settings when the update group reaches the slicer
  clock_gate u_slicer_gate (
    .clk         (clk),
    .enable      (slicer_switch),
    .test_enable (scan_en),
    .gated_clk   (slicer_clock)
  );

  always_ff @(posedge slicer_clock or negedge rst_n) begin
    if (!rst_n) begin
      slicer_mod32 <= 1'b1;
      slicer_thresh12 <= THRESH12_RESET;
      slicer_thresh23 <= THRESH23_RESET;
    end else begin
      slicer_mod32 <= pending_mod32;
      slicer_thresh12 <= pending_thresh12;
      slicer_thresh23 <= pending_thresh23;
    end
  end

  // Count update events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (update) begin
      update_count <= update_count + 1'b1;
    end
  end

endmodule
