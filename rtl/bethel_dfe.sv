// Bethel-DFE top level
module bethel_dfe
  import bethel_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sample_valid,
  input  logic [127:0] sample_data,
  output logic         symbol_valid,
  output logic [95:0]  symbol_iq,
  output logic [19:0]  symbol_point,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         psel,
  input  logic         penable,
  input  logic         pwrite,
  input  logic [11:0]  paddr,
  input  logic [31:0]  pwdata,
  output logic [31:0]  prdata,
  output logic         pready,
  output logic         pslverr,
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,
  output logic         tdo_en,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chain 8 is inserted by the flow on the APB flip-flops, so its input is unused in RTL
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8:0]   scan_out
);

  logic                       core_rst_n;

  logic                       reg_valid;
  logic                       reg_write;
  logic [11:0]                reg_addr;
  logic [31:0]                reg_wdata;
  logic [31:0]                reg_rdata;
  logic                       reg_error;
  logic                       cfg_adapt_en;
  logic                       cfg_mod32;
  logic [1:0]                 cfg_block_sel;
  logic [3:0]                 cfg_ffe_shift;
  logic [3:0]                 cfg_dfe_shift;
  logic [8:0]                 cfg_radius1;
  logic [8:0]                 cfg_radius2;
  logic [8:0]                 cfg_radius3;
  logic [16:0]                cfg_thresh12;
  logic [16:0]                cfg_thresh23;
  logic                       tap_bus_valid;
  logic                       tap_bus_write;
  logic [7:0]                 tap_bus_addr;
  logic [31:0]                tap_bus_wdata;
  logic [31:0]                tap_bus_rdata;
  logic                       tap_bus_error;
  logic [15:0]                update_count;

  logic                       bist_start;
  logic                       start_jtag;
  logic                       jtag_refused;
  logic                       bist_busy;
  logic                       bist_done;
  logic                       bist_pass;
  logic [7:0]                 bist_fail;
  logic                       hold;
  logic                       bist_enable;
  logic                       mbist_a_men;
  logic                       mbist_a_wen;
  logic                       mbist_a_ren;
  logic                       mbist_b_men;
  logic                       mbist_b_wen;
  logic                       mbist_b_ren;
  logic [7:0]                 mbist_addr;
  logic                       mbist_wdata;
  logic                       mbist_cmp_a;
  logic                       mbist_cmp_b;
  logic                       mbist_expect;
  logic                       mbist_clear;
  logic [7:0]                 lane_fail;

  logic                       window_valid;
  logic                       window_commit;
  logic [16*FFE_TAPS-1:0]     window_data [LANES];
  logic                       snapshot;
  logic                       block_complete;
  logic                       slicer_switch;
  logic                       decision_last;
  logic                       tap_load;
  logic [2:0]                 tap_index;
  logic [2*SYMBOL_WIDTH-1:0]  tap_data;
  // Every lane runs the same schedule, so lane 0 alone gives the valids
  // verilator lint_off UNUSEDSIGNAL
  logic [LANES-1:0]           ffe_valid;
  logic [LANES-1:0]           grad_valid;
  // verilator lint_on UNUSEDSIGNAL
  logic [2*SYMBOL_WIDTH-1:0]  ffe_data [LANES];
  logic [GRADIENT_WIDTH-1:0]  grad_data [LANES];
  logic                       err_valid;
  logic [7:0]                 err_sign [LANES];
  logic                       err_last;
  logic                       z_valid;
  logic [2*SYMBOL_WIDTH-1:0]  z_data [LANES];
  logic [2*MAGNITUDE_WIDTH-1:0] z_magnitude [LANES];
  logic                       decision_valid;
  logic [LABEL_WIDTH-1:0]     decision [LANES];
  logic [LABELS-1:0]          newest_label [LANES][LANES];
  logic [2*SYMBOL_WIDTH-1:0]  decision_symbol [LANES];
  logic [2*POINT_WIDTH-1:0]   point_words [LABELS];
  logic [2*PRODUCT_WIDTH-1:0] product_words [DFE_TAPS][LABELS];
  logic [GRADIENT_WIDTH-1:0]  feedback_gradient [DFE_TAPS][2];
  logic                       pending_mod32;
  logic [1:0]                 pending_block_sel;
  logic [RADIUS_WIDTH-1:0]    pending_radius1;
  logic [RADIUS_WIDTH-1:0]    pending_radius2;
  logic [RADIUS_WIDTH-1:0]    pending_radius3;
  logic [2*DFE_TAP_WIDTH-1:0] feedback_taps [DFE_TAPS];
  logic                       slicer_mod32;
  logic [THRESHOLD_WIDTH-1:0] slicer_thresh12;
  logic [THRESHOLD_WIDTH-1:0] slicer_thresh23;

  // Core reset
  reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Register access
  apb_bridge u_apb (
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .clk        (clk),
    .rst_n      (rst_n),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .reg_valid  (reg_valid),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_rdata  (reg_rdata),
    .reg_error  (reg_error)
  );

  reg_file u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_valid     (reg_valid),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .reg_error     (reg_error),
    .cfg_adapt_en  (cfg_adapt_en),
    .cfg_mod32     (cfg_mod32),
    .cfg_block_sel (cfg_block_sel),
    .cfg_ffe_shift (cfg_ffe_shift),
    .cfg_dfe_shift (cfg_dfe_shift),
    .cfg_radius1   (cfg_radius1),
    .cfg_radius2   (cfg_radius2),
    .cfg_radius3   (cfg_radius3),
    .cfg_thresh12  (cfg_thresh12),
    .cfg_thresh23  (cfg_thresh23),
    .tap_bus_valid (tap_bus_valid),
    .tap_bus_write (tap_bus_write),
    .tap_bus_addr  (tap_bus_addr),
    .tap_bus_wdata (tap_bus_wdata),
    .tap_bus_rdata (tap_bus_rdata),
    .tap_bus_error (tap_bus_error),
    .update_count  (update_count),
    .eq_hold       (hold),
    .bist_start    (bist_start),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done),
    .bist_pass     (bist_pass),
    .bist_fail     (bist_fail)
  );

  // Memory test
  mbist_ctrl u_mbist (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .start_apb    (bist_start),
    .start_jtag   (start_jtag),
    .jtag_refused (jtag_refused),
    .busy         (bist_busy),
    .done         (bist_done),
    .pass         (bist_pass),
    .fail         (bist_fail),
    .hold         (hold),
    .bist_enable  (bist_enable),
    .mbist_a_men  (mbist_a_men),
    .mbist_a_wen  (mbist_a_wen),
    .mbist_a_ren  (mbist_a_ren),
    .mbist_b_men  (mbist_b_men),
    .mbist_b_wen  (mbist_b_wen),
    .mbist_b_ren  (mbist_b_ren),
    .mbist_addr   (mbist_addr),
    .mbist_wdata  (mbist_wdata),
    .mbist_cmp_a  (mbist_cmp_a),
    .mbist_cmp_b  (mbist_cmp_b),
    .mbist_expect (mbist_expect),
    .mbist_clear  (mbist_clear),
    .lane_fail    (lane_fail)
  );

  jtag_port u_jtag (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .clk          (clk),
    .rst_n        (rst_n),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .start_jtag   (start_jtag),
    .jtag_refused (jtag_refused),
    .bist_busy    (bist_busy),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_fail    (bist_fail)
  );

  // Sample ingress
  sample_ingress u_ingress (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .sample_valid      (sample_valid),
    .sample_data       (sample_data),
    .pending_block_sel (pending_block_sel),
    .window_valid      (window_valid),
    .window_commit     (window_commit),
    .window_data       (window_data),
    .snapshot          (snapshot),
    .block_complete    (block_complete),
    .slicer_switch     (slicer_switch),
    .decision_last     (decision_last)
  );

  // Lanes, north to south
  dfe_lane u_lane0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0 +: 2]),
    .scan_out      (scan_out[0 +: 2]),
    .window_valid  (window_valid),
    .window_commit (window_commit),
    .window_data   (window_data[0]),
    .tap_load      (tap_load),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .ffe_valid     (ffe_valid[0]),
    .ffe_data      (ffe_data[0]),
    .err_valid     (err_valid),
    .err_sign      (err_sign[0]),
    .err_last      (err_last),
    .grad_valid    (grad_valid[0]),
    .grad_data     (grad_data[0]),
    .mbist_hold    (hold),
    .mbist_bist_en (bist_enable),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_ren   (mbist_a_ren),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_wen   (mbist_b_wen),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_cmp_a   (mbist_cmp_a),
    .mbist_cmp_b   (mbist_cmp_b),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (lane_fail[0 +: 2])
  );

  dfe_lane u_lane1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2 +: 2]),
    .scan_out      (scan_out[2 +: 2]),
    .window_valid  (window_valid),
    .window_commit (window_commit),
    .window_data   (window_data[1]),
    .tap_load      (tap_load),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .ffe_valid     (ffe_valid[1]),
    .ffe_data      (ffe_data[1]),
    .err_valid     (err_valid),
    .err_sign      (err_sign[1]),
    .err_last      (err_last),
    .grad_valid    (grad_valid[1]),
    .grad_data     (grad_data[1]),
    .mbist_hold    (hold),
    .mbist_bist_en (bist_enable),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_ren   (mbist_a_ren),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_wen   (mbist_b_wen),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_cmp_a   (mbist_cmp_a),
    .mbist_cmp_b   (mbist_cmp_b),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (lane_fail[2 +: 2])
  );

  dfe_lane u_lane2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[4 +: 2]),
    .scan_out      (scan_out[4 +: 2]),
    .window_valid  (window_valid),
    .window_commit (window_commit),
    .window_data   (window_data[2]),
    .tap_load      (tap_load),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .ffe_valid     (ffe_valid[2]),
    .ffe_data      (ffe_data[2]),
    .err_valid     (err_valid),
    .err_sign      (err_sign[2]),
    .err_last      (err_last),
    .grad_valid    (grad_valid[2]),
    .grad_data     (grad_data[2]),
    .mbist_hold    (hold),
    .mbist_bist_en (bist_enable),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_ren   (mbist_a_ren),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_wen   (mbist_b_wen),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_cmp_a   (mbist_cmp_a),
    .mbist_cmp_b   (mbist_cmp_b),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (lane_fail[4 +: 2])
  );

  dfe_lane u_lane3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[6 +: 2]),
    .scan_out      (scan_out[6 +: 2]),
    .window_valid  (window_valid),
    .window_commit (window_commit),
    .window_data   (window_data[3]),
    .tap_load      (tap_load),
    .tap_index     (tap_index),
    .tap_data      (tap_data),
    .ffe_valid     (ffe_valid[3]),
    .ffe_data      (ffe_data[3]),
    .err_valid     (err_valid),
    .err_sign      (err_sign[3]),
    .err_last      (err_last),
    .grad_valid    (grad_valid[3]),
    .grad_data     (grad_data[3]),
    .mbist_hold    (hold),
    .mbist_bist_en (bist_enable),
    .mbist_a_men   (mbist_a_men),
    .mbist_a_wen   (mbist_a_wen),
    .mbist_a_ren   (mbist_a_ren),
    .mbist_b_men   (mbist_b_men),
    .mbist_b_wen   (mbist_b_wen),
    .mbist_b_ren   (mbist_b_ren),
    .mbist_addr    (mbist_addr),
    .mbist_wdata   (mbist_wdata),
    .mbist_cmp_a   (mbist_cmp_a),
    .mbist_cmp_b   (mbist_cmp_b),
    .mbist_expect  (mbist_expect),
    .mbist_clear   (mbist_clear),
    .mbist_fail    (lane_fail[6 +: 2])
  );

  assign scan_out[8] = 1'b0;

  // Decision feedback
  feedback_sum u_feedback (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .hold           (hold),
    .ffe_valid      (ffe_valid[0]),
    .ffe_data       (ffe_data),
    .decision       (decision),
    .newest_label   (newest_label),
    .product_words  (product_words),
    .z_valid        (z_valid),
    .z_data         (z_data),
    .z_magnitude    (z_magnitude),
    .decision_valid (decision_valid)
  );

  for (genvar k = 0; k < LANES; k++) begin : g_slicer
    symbol_slicer #(
      .FIRST_LANE (k)
    ) u_slicer (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .hold            (hold),
      .ffe_valid       (ffe_valid[0]),
      .z_valid         (z_valid),
      .z_data          (z_data[k]),
      .z_magnitude     (z_magnitude[k]),
      .mod32           (slicer_mod32),
      .thresh12        (slicer_thresh12),
      .thresh23        (slicer_thresh23),
      .decision        (decision[k]),
      .decision_symbol (decision_symbol[k]),
      .newest_label    (newest_label[k])
    );
  end

  // Point and product tables
  product_table u_table (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .refresh_start (window_commit),
    .mod32         (pending_mod32),
    .radius1       (pending_radius1),
    .radius2       (pending_radius2),
    .radius3       (pending_radius3),
    .feedback_taps (feedback_taps),
    .point_words   (point_words),
    .product_words (product_words)
  );

  // Error signs
  error_signs u_errors (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .decision_valid    (decision_valid),
    .decision_last     (decision_last),
    .decision          (decision),
    .decision_symbol   (decision_symbol),
    .point_words       (point_words),
    .err_valid         (err_valid),
    .err_sign          (err_sign),
    .err_last          (err_last),
    .feedback_gradient (feedback_gradient)
  );

  // Tap accumulators
  tap_update u_taps (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .hold              (hold),
    .snapshot          (snapshot),
    .update            (window_commit),
    .slicer_switch     (slicer_switch),
    .block_complete    (block_complete),
    .cfg_adapt_en      (cfg_adapt_en),
    .cfg_mod32         (cfg_mod32),
    .cfg_block_sel     (cfg_block_sel),
    .cfg_ffe_shift     (cfg_ffe_shift),
    .cfg_dfe_shift     (cfg_dfe_shift),
    .cfg_radius1       (cfg_radius1),
    .cfg_radius2       (cfg_radius2),
    .cfg_radius3       (cfg_radius3),
    .cfg_thresh12      (cfg_thresh12),
    .cfg_thresh23      (cfg_thresh23),
    .tap_bus_valid     (tap_bus_valid),
    .tap_bus_write     (tap_bus_write),
    .tap_bus_addr      (tap_bus_addr),
    .tap_bus_wdata     (tap_bus_wdata),
    .tap_bus_rdata     (tap_bus_rdata),
    .tap_bus_error     (tap_bus_error),
    .grad_valid        (grad_valid[0]),
    .grad_data         (grad_data),
    .feedback_gradient (feedback_gradient),
    .tap_load          (tap_load),
    .tap_index         (tap_index),
    .tap_data          (tap_data),
    .pending_mod32     (pending_mod32),
    .pending_block_sel (pending_block_sel),
    .pending_radius1   (pending_radius1),
    .pending_radius2   (pending_radius2),
    .pending_radius3   (pending_radius3),
    .feedback_taps     (feedback_taps),
    .slicer_mod32      (slicer_mod32),
    .slicer_thresh12   (slicer_thresh12),
    .slicer_thresh23   (slicer_thresh23),
    .update_count      (update_count)
  );

  // Output registers
  output_stage u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .decision_valid  (decision_valid),
    .decision        (decision),
    .decision_symbol (decision_symbol),
    .symbol_valid    (symbol_valid),
    .symbol_iq       (symbol_iq),
    .symbol_point    (symbol_point)
  );

endmodule
