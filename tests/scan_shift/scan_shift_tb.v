// Bethel-DFE scan shift test
`timescale 1ns / 1ps

module scan_shift_tb;

`ifdef LANE
  localparam CHAINS = 2;
`else
  localparam CHAINS = 9;
`endif
  localparam LONGEST = 4096;
  localparam CYCLES = LONGEST + 512;

  reg               clk = 1'b0;
  reg               pclk = 1'b0;
  reg               tck = 1'b0;
  reg  [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  reg  [CHAINS-1:0] sent [0:CYCLES-1];
  reg  [CHAINS-1:0] seen [0:CYCLES-1];
  integer           cycle;
  integer           chain;
  integer           source;
  integer           length;
  integer           step;
  integer           found;
  integer           matched;
  integer           inverted;
  integer           failures;
  integer           expected;
  integer           total;

  // Hold the design in scan shift with every reset released
`ifdef LANE
  dfe_lane dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .window_valid  (1'b0),
    .window_commit (1'b0),
    .window_data   ('0),
    .tap_load      (1'b0),
    .tap_index     (3'd0),
    .tap_data      (24'd0),
    .ffe_valid     (),
    .ffe_data      (),
    .err_valid     (1'b0),
    .err_sign      (8'd0),
    .err_last      (1'b0),
    .grad_valid    (),
    .grad_data     (),
    .mbist_hold    (1'b0),
    .mbist_bist_en (1'b0),
    .mbist_a_men   (1'b0),
    .mbist_a_wen   (1'b0),
    .mbist_a_ren   (1'b0),
    .mbist_b_men   (1'b0),
    .mbist_b_wen   (1'b0),
    .mbist_b_ren   (1'b0),
    .mbist_addr    (8'd0),
    .mbist_wdata   (1'b0),
    .mbist_cmp_a   (1'b0),
    .mbist_cmp_b   (1'b0),
    .mbist_expect  (1'b0),
    .mbist_clear   (1'b0),
    .mbist_fail    ()
  );
`else
  bethel_dfe dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .sample_valid (1'b0),
    .sample_data  (128'd0),
    .symbol_valid (),
    .symbol_iq    (),
    .symbol_point (),
    .pclk         (pclk),
    .presetn      (1'b1),
    .psel         (1'b0),
    .penable      (1'b0),
    .pwrite       (1'b0),
    .paddr        (12'd0),
    .pwdata       (32'd0),
    .prdata       (),
    .pready       (),
    .pslverr      (),
    .tck          (tck),
    .trst_n       (1'b1),
    .tms          (1'b1),
    .tdi          (1'b0),
    .tdo          (),
    .tdo_en       (),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  // Shift clocks: clk and pclk together at 25 MHz
  always #20.0 clk = ~clk;
  always #20.0 pclk = ~pclk;
  always #25.0 tck = ~tck;

  // Record the outputs and send new random bits between edges
  initial begin
    failures = 0;
    total = 0;
    if (!$value$plusargs("scan_flops=%d", expected)) begin
      $fatal(1, "SCAN SHIFT FAIL: no +scan_flops=N given");
    end
    $display("shifting %0d random bits into each of %0d chains", CYCLES, CHAINS);
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      scan_in = CHAINS'($random);
      sent[cycle] = scan_in;
      if (cycle % 1024 == 1023) begin
        $display("%0d cycles shifted", cycle + 1);
      end
    end

    // Find each chain's length as the delay at which its output repeats its input
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      found = 0;
      for (length = 1; length <= LONGEST && !found; length = length + 1) begin
        matched = 1;
        inverted = 1;
        for (step = length; step < CYCLES && (matched || inverted); step = step + 1) begin
          if (seen[step][chain] !== sent[step - length][chain]) matched = 0;
          if (seen[step][chain] !== !sent[step - length][chain]) inverted = 0;
        end
        if (matched) begin
          found = 1;
          total = total + length;
          $display("chain %0d: %0d flops", chain, length);
        end else if (inverted) begin
          found = 1;
          failures = failures + 1;
          total = total + length;
          $display("chain %0d: %0d flops, inverting", chain, length);
        end
      end
      if (!found) begin
        failures = failures + 1;
        $display("chain %0d: the output never repeats the input within %0d flops", chain, LONGEST);
      end

      // Name the other input that a broken chain follows
      for (source = 0; source < CHAINS && !found; source = source + 1) begin
        for (length = 1; length <= LONGEST && !found; length = length + 1) begin
          matched = source != chain;
          for (step = length; step < CYCLES && matched; step = step + 1) begin
            if (seen[step][chain] !== sent[step - length][source]) matched = 0;
          end
          if (matched) begin
            found = 1;
            $display("chain %0d: the output repeats scan_in[%0d] after %0d flops", chain, source, length);
          end
        end
      end
    end

    // Compare the chain lengths with the scan flop count
    if (total != expected) begin
      failures = failures + 1;
      $display("chains hold %0d flops, the netlists have %0d scan flops", total, expected);
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
