// Bethel-DFE tap update comparison
//
// Drives the tap update of the current RTL and a reference version of it
// with the same random inputs and fails on the first cycle where any output
// differs. The random traffic starts snapshots both between and inside the
// accumulator sweeps, with the adaptation enable, the block flag, gradient
// words and tap bus reads and writes at random.
`timescale 1ns/1ps

module tap_update_compare_tb;

  localparam integer CYCLES = 200000;

  reg          clk = 1'b0;
  reg          rst_n = 1'b0;
  reg          scan_en = 1'b0;
  reg          hold = 1'b0;
  reg          snapshot = 1'b0;
  reg          update = 1'b0;
  reg          slicer_switch = 1'b0;
  reg          block_complete = 1'b0;
  reg          cfg_adapt_en = 1'b0;
  reg          cfg_mod32 = 1'b0;
  reg  [1:0]   cfg_block_sel = 2'd0;
  reg  [3:0]   cfg_ffe_shift = 4'd0;
  reg  [3:0]   cfg_dfe_shift = 4'd0;
  reg  [8:0]   cfg_radius1 = 9'd0;
  reg  [8:0]   cfg_radius2 = 9'd0;
  reg  [8:0]   cfg_radius3 = 9'd0;
  reg  [16:0]  cfg_thresh12 = 17'd0;
  reg  [16:0]  cfg_thresh23 = 17'd0;
  reg          tap_bus_valid = 1'b0;
  reg          tap_bus_write = 1'b0;
  reg  [7:0]   tap_bus_addr = 8'd0;
  reg  [31:0]  tap_bus_wdata = 32'd0;
  reg          grad_valid = 1'b0;
  reg  [95:0]  grad_data = 96'd0;
  reg  [191:0] feedback_gradient = 192'd0;

  wire [244:0] out_dut;
  wire [244:0] out_ref;

  tap_update dut (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .hold (hold), .snapshot (snapshot), .update (update),
    .slicer_switch (slicer_switch), .block_complete (block_complete), .cfg_adapt_en (cfg_adapt_en),
    .cfg_mod32 (cfg_mod32), .cfg_block_sel (cfg_block_sel), .cfg_ffe_shift (cfg_ffe_shift),
    .cfg_dfe_shift (cfg_dfe_shift), .cfg_radius1 (cfg_radius1), .cfg_radius2 (cfg_radius2),
    .cfg_radius3 (cfg_radius3), .cfg_thresh12 (cfg_thresh12), .cfg_thresh23 (cfg_thresh23),
    .tap_bus_valid (tap_bus_valid), .tap_bus_write (tap_bus_write), .tap_bus_addr (tap_bus_addr),
    .tap_bus_wdata (tap_bus_wdata), .grad_valid (grad_valid), .grad_data (grad_data),
    .feedback_gradient (feedback_gradient),
    .tap_bus_rdata (out_dut[31:0]), .tap_bus_error (out_dut[32]), .tap_load (out_dut[33]),
    .tap_index (out_dut[36:34]), .tap_data (out_dut[60:37]), .pending_mod32 (out_dut[61]),
    .pending_block_sel (out_dut[63:62]), .pending_radius1 (out_dut[72:64]), .pending_radius2 (out_dut[81:73]),
    .pending_radius3 (out_dut[90:82]), .feedback_taps (out_dut[170:91]), .slicer_mod32 (out_dut[171]),
    .slicer_thresh12 (out_dut[188:172]), .slicer_thresh23 (out_dut[205:189]), .update_count (out_dut[221:206])
  );

  tap_update_reference reference (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .hold (hold), .snapshot (snapshot), .update (update),
    .slicer_switch (slicer_switch), .block_complete (block_complete), .cfg_adapt_en (cfg_adapt_en),
    .cfg_mod32 (cfg_mod32), .cfg_block_sel (cfg_block_sel), .cfg_ffe_shift (cfg_ffe_shift),
    .cfg_dfe_shift (cfg_dfe_shift), .cfg_radius1 (cfg_radius1), .cfg_radius2 (cfg_radius2),
    .cfg_radius3 (cfg_radius3), .cfg_thresh12 (cfg_thresh12), .cfg_thresh23 (cfg_thresh23),
    .tap_bus_valid (tap_bus_valid), .tap_bus_write (tap_bus_write), .tap_bus_addr (tap_bus_addr),
    .tap_bus_wdata (tap_bus_wdata), .grad_valid (grad_valid), .grad_data (grad_data),
    .feedback_gradient (feedback_gradient),
    .tap_bus_rdata (out_ref[31:0]), .tap_bus_error (out_ref[32]), .tap_load (out_ref[33]),
    .tap_index (out_ref[36:34]), .tap_data (out_ref[60:37]), .pending_mod32 (out_ref[61]),
    .pending_block_sel (out_ref[63:62]), .pending_radius1 (out_ref[72:64]), .pending_radius2 (out_ref[81:73]),
    .pending_radius3 (out_ref[90:82]), .feedback_taps (out_ref[170:91]), .slicer_mod32 (out_ref[171]),
    .slicer_thresh12 (out_ref[188:172]), .slicer_thresh23 (out_ref[205:189]), .update_count (out_ref[221:206])
  );

  assign out_dut[244:222] = 23'd0;
  assign out_ref[244:222] = 23'd0;

  always #5 clk = ~clk;

  integer cycle;
  integer seed;
  integer sweeps;
  integer writes;
  integer since;
  integer changes;
  reg [244:0] last;

  // A wide random word from 32-bit draws
  function [191:0] wide;
    input integer dummy;
    integer i;
    begin
      for (i = 0; i < 6; i = i + 1) begin
        wide[32*i +: 32] = $random(seed);
      end
    end
  endfunction

  initial begin
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin end
    sweeps = 0;
    writes = 0;
    since = 0;
    changes = 0;
    last = 245'd0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      @(negedge clk);
      if (out_dut !== out_ref) begin
        $display("TAP UPDATE COMPARE FAIL at cycle %0d: %h against %h", cycle, out_dut, out_ref);
        $finish;
      end
      // Count the cycles where the taps that the sweeps load change
      if (out_dut[170:91] !== last[170:91] || out_dut[60:33] !== last[60:33]) begin
        changes = changes + 1;
      end
      last = out_dut;
      // Snapshots mostly after a whole sweep, sometimes inside one
      since = since + 1;
      snapshot = (since > 34 && ($random(seed) & 7) == 0) || (($random(seed) & 255) == 0);
      if (snapshot) begin
        since = 0;
        sweeps = sweeps + 1;
      end
      cfg_adapt_en = ($random(seed) & 7) != 0;
      block_complete = ($random(seed) & 3) != 0;
      cfg_ffe_shift = $random(seed);
      cfg_dfe_shift = $random(seed);
      cfg_mod32 = $random(seed);
      cfg_block_sel = $random(seed);
      cfg_radius1 = $random(seed);
      cfg_radius2 = $random(seed);
      cfg_radius3 = $random(seed);
      cfg_thresh12 = $random(seed);
      cfg_thresh23 = $random(seed);
      hold = ($random(seed) & 63) == 0;
      update = $random(seed);
      slicer_switch = ($random(seed) & 15) == 0;
      grad_valid = $random(seed);
      grad_data = wide(0);
      feedback_gradient = wide(0);
      tap_bus_valid = ($random(seed) & 3) == 0;
      tap_bus_write = $random(seed);
      tap_bus_addr = $random(seed);
      tap_bus_wdata = $random(seed);
      if (tap_bus_valid && tap_bus_write) begin
        writes = writes + 1;
      end
      // A reset now and then
      if (($random(seed) % 20011) == 0) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
      end
    end
    $display("%0d cycles, %0d snapshots, %0d bus writes, %0d cycles with new taps", CYCLES, sweeps, writes, changes);
    if (changes < CYCLES / 100) begin
      $display("TAP UPDATE COMPARE FAIL: the taps changed in only %0d cycles", changes);
    end else begin
      $display("TAP UPDATE COMPARE PASS");
    end
    $finish;
  end

endmodule
