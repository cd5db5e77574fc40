// Bethel-DFE feedback sum
module feedback_sum
  import bethel_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       hold,
  input  logic                       ffe_valid,
  input  logic [2*SYMBOL_WIDTH-1:0]  ffe_data [LANES],
  // Lane 0 never feeds group g-3
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LABEL_WIDTH-1:0]     decision [LANES],
  // verilator lint_on UNUSEDSIGNAL
  // Slicer j's copy for lane k; copies with k below j are never read
  // verilator lint_off UNUSEDSIGNAL
  input  logic [LABELS-1:0]          newest_label [LANES][LANES],
  // verilator lint_on UNUSEDSIGNAL
  input  logic [2*PRODUCT_WIDTH-1:0] product_words [DFE_TAPS][LABELS],
  output logic                       z_valid,
  output logic [2*SYMBOL_WIDTH-1:0]  z_data [LANES],
  output logic [2*MAGNITUDE_WIDTH-1:0] z_magnitude [LANES],
  output logic                       decision_valid
);

  localparam int SUM_WIDTH = SYMBOL_WIDTH + 2;

  logic                       group_next;
  logic [LABELS-1:0]          decision_select [1:LANES-1];
  logic [LABELS-1:0]          older_label [1:LANES-1];
  logic [LABELS-1:0]          tap_label [LANES][DFE_TAPS];
  logic [2*PRODUCT_WIDTH-1:0] tap_product [LANES][DFE_TAPS];
  logic [2*SYMBOL_WIDTH-1:0]  z_next [LANES];
  logic [2*MAGNITUDE_WIDTH-1:0] magnitude_next [LANES];

  // Decode the decisions
  always_comb begin
    for (int k = 1; k < LANES; k++) begin
      decision_select[k] = LABELS'(1) << decision[k];
    end
  end

  // Register the group g-3 labels one-hot and already picked for the coming
  // stage 7 valid, so the loop holds neither the 2:1 select nor a decoder
  assign group_next = ffe_valid & ~hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older_label <= '{default: LABELS'(1)};
    end else begin
      for (int k = 1; k < LANES; k++) begin
        if (group_next) begin
          older_label[k] <= z_valid ? decision_select[k] : newest_label[k][k];
        end else if (hold) begin
          older_label[k] <= LABELS'(1);
        end
      end
    end
  end

  // Pick the label of each product
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < DFE_TAPS; i++) begin
        if (k >= i) begin
          tap_label[k][i] = newest_label[k - i][k];
        end else begin
          tap_label[k][i] = older_label[k - i + LANES];
        end
      end
    end
  end

  // Look up the four products of each symbol as an AND-OR of the one-hot labels
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      for (int i = 0; i < DFE_TAPS; i++) begin
        tap_product[k][i] = '0;
        for (int p = 0; p < LABELS; p++) begin
          tap_product[k][i] = tap_product[k][i] | (product_words[i][p] & {2*PRODUCT_WIDTH{tap_label[k][i][p]}});
        end
      end
    end
  end

  // Cancel the post-cursors
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    for (genvar part = 0; part < 2; part++) begin : g_part
      carry_save_word              rows [6];
      carry_save_word              level1 [4];
      carry_save_word              level2 [3];
      carry_save_word              total_sum;
      carry_save_word              total_carry;
      logic [SUM_WIDTH-2:0]        less;
      logic signed [SUM_WIDTH-1:0] sum;
      logic [SUM_WIDTH-2:0]        size;

      // Subtract each product as its inverse plus one, and leave out one more so both the sum and its negation come from one tree
      always_comb begin
        rows[0] = CARRY_SAVE_WIDTH'(signed'(ffe_data[k][SYMBOL_WIDTH*part +: SYMBOL_WIDTH]));
        for (int i = 0; i < DFE_TAPS; i++) begin
          rows[1+i] = ~CARRY_SAVE_WIDTH'(signed'(tap_product[k][i][PRODUCT_WIDTH*part +: PRODUCT_WIDTH]));
        end
        rows[5] = CARRY_SAVE_WIDTH'(DFE_TAPS - 1);
        {level1[1], level1[0]} = compress(rows[0], rows[1], rows[2]);
        {level1[3], level1[2]} = compress(rows[3], rows[4], rows[5]);
        {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
        level2[2] = level1[3];
        {total_carry, total_sum} = compress(level2[0], level2[1], level2[2]);
      end

      assign sum = SUM_WIDTH'(prefix_add(total_sum, total_carry, 1'b1));
      assign less = (SUM_WIDTH-1)'(prefix_add(total_sum, total_carry, 1'b0));
      assign size = sum[SUM_WIDTH-1] ? ~less : sum[SUM_WIDTH-2:0];

      always_comb begin
        if (sum > 14'sd2047) begin
          z_next[k][SYMBOL_WIDTH*part +: SYMBOL_WIDTH] = 12'h7FF;
        end else if (sum < -14'sd2048) begin
          z_next[k][SYMBOL_WIDTH*part +: SYMBOL_WIDTH] = 12'h800;
        end else begin
          z_next[k][SYMBOL_WIDTH*part +: SYMBOL_WIDTH] = sum[SYMBOL_WIDTH-1:0];
        end
      end

      assign magnitude_next[k][MAGNITUDE_WIDTH*part +: MAGNITUDE_WIDTH] = (size[SUM_WIDTH-2:MAGNITUDE_WIDTH] != '0) ? '1 : size[MAGNITUDE_WIDTH-1:0];
    end
  end

  // Register stage 7
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      z_valid <= 1'b0;
      decision_valid <= 1'b0;
      z_data <= '{default: '0};
      z_magnitude <= '{default: '0};
    end else begin
      z_valid <= ffe_valid & ~hold;
      decision_valid <= z_valid & ~hold;
      z_data <= z_next;
      z_magnitude <= magnitude_next;
    end
  end

endmodule
