// Bethel-DFE TAP side of the BIST link

module jtag_tap_link (
  input  logic        tck,
  input  logic        tap_rst_n,
  input  logic        core_reset_n,
  input  logic        start_request,
  input  logic        status_read,
  output logic        start_toggle,
  input  logic        answer_toggle,
  input  logic        answer_refused,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic        bist_pass,
  input  logic [7:0]  bist_fail,
  output logic [11:0] status
);

  logic        core_alive;
  logic [11:0] core_word;
  logic [11:0] word_sync;
  logic [11:0] word_last_q;
  logic [11:0] word_held_q;
  logic        answer_held;
  logic        answer_seen_q;
  logic        answered;
  logic        start_toggle_q;
  logic        in_flight;
  logic        refused_q;

  // See the core reset on tck
  sync_cell #(
    .STAGES(2)
  ) u_core_alive (
    .clk   (tck),
    .rst_n (tap_rst_n),
    .d     (core_reset_n),
    .q     (core_alive)
  );

  // Bring the answer toggle and run status over bit by bit
  assign core_word = {answer_toggle, bist_fail, bist_pass, bist_done, bist_busy};

  for (genvar bit_index = 0; bit_index < 12; bit_index++) begin : g_word_sync
    sync_cell #(
      .STAGES(2)
    ) u_word_sync (
      .clk   (tck),
      .rst_n (tap_rst_n),
      .d     (core_word[bit_index]),
      .q     (word_sync[bit_index])
    );
  end

  // Take the word once two successive edges agree
  // The bits are synchronized one by one, so an edge near a change can catch
  // some bits old and some new. The constraints keep their arrivals within
  // half a tck period of each other, so only one edge can catch such a mix,
  // and the word is held until the next edge confirms it.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      word_last_q <= '0;
      word_held_q <= '0;
    end else begin
      word_last_q <= word_sync;
      if (word_sync == word_last_q) begin
        word_held_q <= word_sync;
      end
    end
  end

  assign answer_held = word_held_q[11];

  // Send a start request, cleared while the core is in reset
  // A second start before the first is answered is refused here, since a double
  // toggle could cancel itself on the way. The request stays in flight until
  // the edge that takes its answer, so that BUSY holds until REFUSED is set.
  assign in_flight = start_toggle_q ^ answer_seen_q;

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      start_toggle_q <= 1'b0;
    end else if (!core_alive) begin
      start_toggle_q <= 1'b0;
    end else if (start_request && !in_flight) begin
      start_toggle_q <= ~start_toggle_q;
    end
  end

  // Detect the answer
  assign answered = core_alive & (answer_held ^ answer_seen_q);

  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      answer_seen_q <= 1'b0;
    end else if (!core_alive) begin
      answer_seen_q <= 1'b0;
    end else begin
      answer_seen_q <= answer_held;
    end
  end

  // Keep REFUSED until the capture that reads it
  // A refusal in the same cycle as that capture wins, so it is read next time.
  always_ff @(posedge tck or negedge tap_rst_n) begin
    if (!tap_rst_n) begin
      refused_q <= 1'b0;
    end else if ((answered && answer_refused) || (core_alive && start_request && in_flight)) begin
      refused_q <= 1'b1;
    end else if (status_read) begin
      refused_q <= 1'b0;
    end
  end

  assign start_toggle = start_toggle_q;
  assign status       = {word_held_q[10:3], refused_q, word_held_q[2:1], word_held_q[0] | in_flight | ~core_alive};

endmodule
