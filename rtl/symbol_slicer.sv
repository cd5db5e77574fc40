// Bethel-DFE symbol slicer
module symbol_slicer
  import bethel_pkg::*;
#(
  // Lowest lane whose products this slicer's label selects
  parameter int FIRST_LANE = 0
)
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hold,
  input  logic                         ffe_valid,
  input  logic                         z_valid,
  input  logic [2*SYMBOL_WIDTH-1:0]    z_data,
  input  logic [2*MAGNITUDE_WIDTH-1:0] z_magnitude,
  input  logic                         mod32,
  input  logic [THRESHOLD_WIDTH-1:0]   thresh12,
  input  logic [THRESHOLD_WIDTH-1:0]   thresh23,
  output logic [LABEL_WIDTH-1:0]       decision,
  output logic [2*SYMBOL_WIDTH-1:0]    decision_symbol,
  // One copy of the newest label for each lane from FIRST_LANE up; the
  // copies below FIRST_LANE read zero and are not used
  output logic [LABELS-1:0]            newest_label [LANES]
);

  localparam int LINE_WIDTH = MAGNITUDE_WIDTH + 9;

  logic                              negative_i;
  logic                              negative_q;
  logic [MAGNITUDE_WIDTH-1:0]        magnitude_i;
  logic [MAGNITUDE_WIDTH-1:0]        magnitude_q;
  logic [7:0]                        amplitude_i;
  logic [7:0]                        amplitude_q;
  carry_save_word                    energy_rows [16];
  carry_save_word                    level1 [11];
  carry_save_word                    level2 [8];
  carry_save_word                    level3 [6];
  carry_save_word                    level4 [4];
  carry_save_word                    level5 [3];
  carry_save_word                    energy_sum;
  carry_save_word                    energy_carry;
  carry_save_word                    excess12_sum;
  carry_save_word                    excess12_carry;
  carry_save_word                    excess23_sum;
  carry_save_word                    excess23_carry;
  // Only the sign of each difference is used
  // verilator lint_off UNUSEDSIGNAL
  carry_save_word                    difference12;
  carry_save_word                    difference23;
  // verilator lint_on UNUSEDSIGNAL
  logic                              below12;
  logic                              below23;
  logic                              swap;
  logic signed [LINE_WIDTH-1:0]      line30_plain;
  logic signed [LINE_WIDTH-1:0]      line30_swapped;
  logic signed [LINE_WIDTH-1:0]      line34_plain;
  logic signed [LINE_WIDTH-1:0]      line34_swapped;
  logic signed [LINE_WIDTH-1:0]      line11_plain;
  logic signed [LINE_WIDTH-1:0]      line11_swapped;
  logic                              above30;
  logic                              above34;
  logic                              above11;
  logic signed [ANGLE_WIDTH-1:0]     fold2;
  logic signed [ANGLE_WIDTH-1:0]     fold3;
  logic signed [ANGLE_WIDTH-1:0]     angle1;
  logic signed [ANGLE_WIDTH-1:0]     angle2;
  logic signed [ANGLE_WIDTH-1:0]     angle3;
  logic [LABEL_WIDTH-1:0]            label;
  logic                              use_ring3;
  logic                              use_ring2;
  logic [LABELS-1:0]                 select1;
  logic [LABELS-1:0]                 select2;
  logic [LABELS-1:0]                 select3;
  logic [LABELS-1:0]                 label_select;
  logic [LABELS-1:0]                 decision_select;
  logic                              group_next;
  logic [LABELS-1:0]                 label_next;

  assign negative_i = z_data[SYMBOL_WIDTH-1];
  assign negative_q = z_data[2*SYMBOL_WIDTH-1];
  assign magnitude_i = z_magnitude[MAGNITUDE_WIDTH-1:0];
  assign magnitude_q = z_magnitude[2*MAGNITUDE_WIDTH-1:MAGNITUDE_WIDTH];

  // Scale the magnitudes for the ring test
  assign amplitude_i = magnitude_i[MAGNITUDE_WIDTH-1] ? 8'hFF : magnitude_i[9:2];
  assign amplitude_q = magnitude_q[MAGNITUDE_WIDTH-1] ? 8'hFF : magnitude_q[9:2];

  // Lay out both squares as rows of partial products, folding the symmetric terms
  function automatic carry_save_word square_row(input logic [7:0] amplitude, input int i);
    carry_save_word row;
    row = '0;
    if (amplitude[i]) begin
      row[2*i] = 1'b1;
      for (int j = i + 1; j < 8; j++) begin
        row[i+j+1] = amplitude[j];
      end
    end
    return row;
  endfunction

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      energy_rows[i] = square_row(amplitude_i, i);
      energy_rows[8+i] = square_row(amplitude_q, i);
    end
  end

  // Reduce the sixteen rows to a carry and a sum word
  always_comb begin
    for (int r = 0; r < 5; r++) begin
      {level1[2*r+1], level1[2*r]} = compress(energy_rows[3*r], energy_rows[3*r+1], energy_rows[3*r+2]);
    end
    level1[10] = energy_rows[15];
    for (int r = 0; r < 3; r++) begin
      {level2[2*r+1], level2[2*r]} = compress(level1[3*r], level1[3*r+1], level1[3*r+2]);
    end
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int r = 0; r < 2; r++) begin
      {level3[2*r+1], level3[2*r]} = compress(level2[3*r], level2[3*r+1], level2[3*r+2]);
    end
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int r = 0; r < 2; r++) begin
      {level4[2*r+1], level4[2*r]} = compress(level3[3*r], level3[3*r+1], level3[3*r+2]);
    end
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {energy_carry, energy_sum} = compress(level5[0], level5[1], level5[2]);
  end

  // Compare the energy with both thresholds by the sign of the difference alone
  assign {excess12_carry, excess12_sum} = compress(energy_sum, energy_carry, ~CARRY_SAVE_WIDTH'(thresh12));
  assign {excess23_carry, excess23_sum} = compress(energy_sum, energy_carry, ~CARRY_SAVE_WIDTH'(thresh23));
  assign difference12 = prefix_add(excess12_sum, excess12_carry, 1'b1);
  assign difference23 = prefix_add(excess23_sum, excess23_carry, 1'b1);
  assign below12 = difference12[CARRY_SAVE_WIDTH-1];
  assign below23 = difference23[CARRY_SAVE_WIDTH-1];

  // Test the sector lines for both orders of the parts
  assign swap = magnitude_q > magnitude_i;
  assign line30_plain = LINE_WIDTH'({magnitude_q, 6'd0}) - LINE_WIDTH'({magnitude_i, 5'd0}) - LINE_WIDTH'({magnitude_i, 2'd0}) - LINE_WIDTH'(magnitude_i);
  assign line30_swapped = LINE_WIDTH'({magnitude_i, 6'd0}) - LINE_WIDTH'({magnitude_q, 5'd0}) - LINE_WIDTH'({magnitude_q, 2'd0}) - LINE_WIDTH'(magnitude_q);
  assign line34_plain = LINE_WIDTH'({magnitude_q, 8'd0}) - LINE_WIDTH'({magnitude_i, 7'd0}) - LINE_WIDTH'({magnitude_i, 5'd0}) - LINE_WIDTH'({magnitude_i, 3'd0}) - LINE_WIDTH'({magnitude_i, 1'd0}) - LINE_WIDTH'(magnitude_i);
  assign line34_swapped = LINE_WIDTH'({magnitude_i, 8'd0}) - LINE_WIDTH'({magnitude_q, 7'd0}) - LINE_WIDTH'({magnitude_q, 5'd0}) - LINE_WIDTH'({magnitude_q, 3'd0}) - LINE_WIDTH'({magnitude_q, 1'd0}) - LINE_WIDTH'(magnitude_q);
  assign line11_plain = LINE_WIDTH'({magnitude_q, 8'd0}) - LINE_WIDTH'({magnitude_i, 5'd0}) - LINE_WIDTH'({magnitude_i, 4'd0}) - LINE_WIDTH'({magnitude_i, 1'd0}) - LINE_WIDTH'(magnitude_i);
  assign line11_swapped = LINE_WIDTH'({magnitude_i, 8'd0}) - LINE_WIDTH'({magnitude_q, 5'd0}) - LINE_WIDTH'({magnitude_q, 4'd0}) - LINE_WIDTH'({magnitude_q, 1'd0}) - LINE_WIDTH'(magnitude_q);
  assign above30 = swap ? ~line30_swapped[LINE_WIDTH-1] : ~line30_plain[LINE_WIDTH-1];
  assign above34 = swap ? ~line34_swapped[LINE_WIDTH-1] : ~line34_plain[LINE_WIDTH-1];
  assign above11 = swap ? ~line11_swapped[LINE_WIDTH-1] : ~line11_plain[LINE_WIDTH-1];

  // Fold the sector into the first quadrant
  always_comb begin
    fold2 = above30 ? 6'sd6 : 6'sd2;
    if (above34) begin
      fold3 = 6'sd6;
    end else if (above11) begin
      fold3 = 6'sd3;
    end else begin
      fold3 = 6'sd0;
    end
    if (swap) begin
      fold2 = 6'sd12 - fold2;
      fold3 = 6'sd12 - fold3;
    end
  end

  // Place the angle in its quadrant
  function automatic logic signed [ANGLE_WIDTH-1:0] quadrant_angle(
    input logic signed [ANGLE_WIDTH-1:0] fold,
    input logic                          negative_real,
    input logic                          negative_imaginary
  );
    logic signed [ANGLE_WIDTH-1:0] angle;
    case ({negative_real, negative_imaginary})
      2'b00: angle = fold;
      2'b10: angle = 6'sd24 - fold;
      2'b11: angle = (fold == 6'sd0) ? 6'sd24 : fold - 6'sd24;
      default: angle = -fold;
    endcase
    return angle;
  endfunction

  assign angle1 = quadrant_angle(6'sd6, negative_i, negative_q);
  assign angle2 = quadrant_angle(fold2, negative_i, negative_q);
  assign angle3 = quadrant_angle(fold3, negative_i, negative_q);

  assign use_ring3 = mod32 & ~below23;
  assign use_ring2 = ~use_ring3 & ~below12;

  // Decode each ring's point one-hot, so the ring choice is a single AND-OR per label
  function automatic logic [LABELS-1:0] point_select(
    input logic                          mode32,
    input logic [1:0]                    ring,
    input logic signed [ANGLE_WIDTH-1:0] angle
  );
    logic [LABELS-1:0] select;
    for (int p = 0; p < LABELS; p++) begin
      select[p] = (mode32 || p < 16) && point_ring(mode32, 5'(p)) == ring && point_angle(mode32, 5'(p)) == angle;
    end
    return select;
  endfunction

  assign select1 = point_select(mod32, 2'd1, angle1);
  assign select2 = point_select(mod32, 2'd2, angle2);
  assign select3 = point_select(mod32, 2'd3, angle3);
  assign label_select = (select3 & {LABELS{use_ring3}}) | (select2 & {LABELS{use_ring2}}) | (select1 & {LABELS{~use_ring3 & ~use_ring2}});
  assign decision_select = LABELS'(1) << decision;

  // Encode the label from its one-hot form
  always_comb begin
    label = '0;
    for (int p = 0; p < LABELS; p++) begin
      label = label | (LABEL_WIDTH'(p) & {LABEL_WIDTH{label_select[p]}});
    end
  end

  // Register stage 8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision <= '0;
      decision_symbol <= '0;
    end else begin
      decision_symbol <= z_data;
      if (z_valid) begin
        decision <= label;
      end else if (hold) begin
        decision <= '0;
      end
    end
  end

  // Register the feedback label one-hot and already picked for the coming
  // stage 7 valid, so the loop holds neither the 2:1 select nor a decoder
  assign group_next = ffe_valid & ~hold;

  // A copy for each lane that reads the label, so that each register drives
  // one lane's product selects rather than all four lanes' (the label's
  // fan-out across the feedback sum was the top's worst setup path)
  assign label_next = z_valid ? label_select : decision_select;

  for (genvar c = 0; c < LANES; c++) begin : g_copy
    if (c >= FIRST_LANE) begin : g_register
      label_register u_label (
        .clk        (clk),
        .rst_n      (rst_n),
        .load       (group_next),
        .clear      (hold),
        .next_label (label_next),
        .label      (newest_label[c])
      );
    end else begin : g_unused
      assign newest_label[c] = '0;
    end
  end

endmodule
