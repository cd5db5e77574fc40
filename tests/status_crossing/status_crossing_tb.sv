// Bethel-DFE BIST status crossing testbench
`timescale 1ps/1ps

module status_crossing_tb;

  localparam longint TCK_PERIOD = 50000;
  localparam longint TCK_HALF   = TCK_PERIOD / 2;
  localparam longint CLK_PERIOD = 7518;
  localparam longint CLK_HALF   = CLK_PERIOD / 2;
  localparam int     ROUTE_MAX  = 25000;
  localparam longint SETTLE     = 10 * TCK_PERIOD;
  localparam int     PATTERNS   = 12;
  localparam int     DETAILS    = 12;

  localparam int START_APB  = 0;
  localparam int START_JTAG = 1;

  localparam int CHANGE_START = 0;
  localparam int CHANGE_END   = 1;

  // Refusals answered from 20 clk cycles before a run end to one after it
  localparam int     ANSWER_FIRST = -20;
  localparam int     ANSWER_LAST  = 1;
  localparam int     END_PHASES   = 25;
  localparam longint END_STEP     = 2000;

  // Status bits: 0 BUSY, 1 DONE, 2 PASS, 3 REFUSED, 11:4 FAIL
  // Core bits: 0 busy, 1 done, 2 pass, 10:3 fail, 11 answer toggle, 12 answer refused
  localparam int LINK_BITS = 13;

  logic        tck = 1'b0;
  logic        clk = 1'b0;
  logic        tap_rst_n = 1'b0;
  logic        core_reset_n = 1'b1;
  logic        start_request = 1'b0;
  logic        status_read = 1'b0;
  logic        start_toggle;
  logic [11:0] status;

  logic [LINK_BITS-1:0] core_bits = '0;
  logic [LINK_BITS-1:0] link_bits = '0;
  int                   bit_delay [0:LINK_BITS-1];
  int                   start_route = 0;
  logic                 start_toggle_core = 1'b0;

  jtag_tap_link dut (
    .tck            (tck),
    .tap_rst_n      (tap_rst_n),
    .core_reset_n   (core_reset_n),
    .start_request  (start_request),
    .status_read    (status_read),
    .start_toggle   (start_toggle),
    .answer_toggle  (link_bits[11]),
    .answer_refused (link_bits[12]),
    .bist_busy      (link_bits[0]),
    .bist_done      (link_bits[1]),
    .bist_pass      (link_bits[2]),
    .bist_fail      (link_bits[10:3]),
    .status         (status)
  );

  // Route each core bit with its own transport delay
  for (genvar bit_index = 0; bit_index < LINK_BITS; bit_index++) begin : g_route
    always @(core_bits[bit_index]) begin
      link_bits[bit_index] <= #(bit_delay[bit_index]) core_bits[bit_index];
    end
  end

  always @(start_toggle) begin
    start_toggle_core <= #(start_route) start_toggle;
  end

  // Checker state of one trial
  int     seed = 1;
  bit     checking = 1'b0;
  int     last_index = 0;
  int     end_index = 99;
  int     flip_state = -1;
  longint flip_time = -1;
  bit     busy_hold = 1'b0;
  longint busy_hold_from = 0;
  int     refused_state = 0;
  longint change_time = 0;
  bit     request_expected = 1'b0;
  bit     refusal_coming = 1'b0;
  bit     refusal_open = 1'b0;
  longint refusal_from = 0;
  int     refusal_reads = 0;
  bit     end_before_refused = 1'b0;
  int     answer_offset = 99;
  longint latency_max [0:1];

  int     trial_kind = START_APB;
  int     trial_pattern = 0;
  longint trial_phase = 0;
  string  trial_step = "reset";

  int     captures = 0;
  int     bad_captures = 0;
  int     incoherent_captures = 0;
  int     busy_drop_captures = 0;
  int     refused_bad_captures = 0;
  int     unanswered_captures = 0;
  int     refusal_errors = 0;
  int     final_errors = 0;
  int     bench_errors = 0;
  int     flight_captures = 0;
  int     refused_captures = 0;
  int     end_flight_captures = 0;
  int     end_refusal_trials = 0;
  int     end_before_refused_trials = 0;
  int     offset_trials [0:ANSWER_LAST-ANSWER_FIRST];
  int     offset_early [0:ANSWER_LAST-ANSWER_FIRST];
  int     offset_bad [0:ANSWER_LAST-ANSWER_FIRST];
  int     trials = 0;
  int     pattern_captures [0:PATTERNS-1];
  int     pattern_bad [0:PATTERNS-1];
  int     kind_bad [0:1];

  // Run tck at 50 ns and capture just before each rising edge
  logic [11:0] last_capture;

  initial begin
    #(TCK_HALF);
    forever begin
      #(TCK_HALF - 1);
      last_capture = status;
      check_capture(status, longint'($time) + 1);
      #1 tck = 1'b1;
      #(TCK_HALF) tck = 1'b0;
    end
  end

  // Run clk, moved onto a new grid on request while the core is idle
  // The core clock is shifted rather than tck, so that the link always sees
  // tck at its fastest period and the sweep still covers every phase.
  longint clk_anchor = 0;
  bit     clk_realign = 1'b0;

  initial begin
    longint next_rise;
    forever begin
      #(CLK_HALF) clk = 1'b1;
      #(CLK_HALF) clk = 1'b0;
      if (clk_realign) begin
        next_rise = clk_anchor - ((clk_anchor - longint'($time) - CLK_HALF) / CLK_PERIOD) * CLK_PERIOD;
        #(next_rise - CLK_HALF - longint'($time));
        clk_realign = 1'b0;
      end
    end
  end

  // Core BIST controller model
  logic [2:0]  start_sync = '0;
  logic        start_seen = 1'b0;
  logic        answer_due = 1'b0;
  logic        answer_refused_due = 1'b0;
  longint      decision_time = -1;
  longint      answer_time = -1;
  longint      refuse_time = -1;
  int          event_kind = -1;
  longint      event_time = -1;
  bit          event_jtag = 1'b0;
  logic [7:0]  event_fail = '0;

  logic [11:0] held_word [0:7];
  int          held_count = 0;

  // The answer toggle and answer_refused leave together one clk cycle after
  // the decision, and answer_refused is held until the next answer, as in the
  // core's link.
  always @(posedge clk) begin
    start_sync <= {start_sync[1:0], start_toggle_core};
    if (answer_due) begin
      if (longint'($time) - decision_time != CLK_PERIOD) begin
        bench_error("the answer did not leave one clk cycle after the decision");
      end
      answer_time = longint'($time);
      core_bits[11] <= ~core_bits[11];
      core_bits[12] <= answer_refused_due;
      answer_due    <= 1'b0;
    end

    // Refuse a JTAG start
    if (longint'($time) == refuse_time) begin
      take_start_request();
      answer_refused_due <= 1'b1;
      answer_due         <= 1'b1;
      decision_time = longint'($time);
      refused_state = 1;
      change_time   = longint'($time);
      refuse_time   = -1;
    end

    // Start or end a run
    if (longint'($time) == event_time) begin
      case (event_kind)
        CHANGE_START: begin
          core_bits[10:0] <= {8'h00, 1'b0, 1'b0, 1'b1};
          append_held({8'h00, 1'b0, 1'b0, 1'b0, 1'b1});
          if (event_jtag) begin
            take_start_request();
            answer_refused_due <= 1'b0;
            answer_due         <= 1'b1;
            decision_time = longint'($time);
          end
        end
        CHANGE_END: begin
          core_bits[10:0] <= {event_fail, event_fail == 8'h00, 1'b1, 1'b0};
          append_held({event_fail, 1'b0, event_fail == 8'h00, 1'b1, 1'b0});
          end_index = held_count - 1;
        end
        default: ;
      endcase
      change_time = longint'($time);
      event_kind  = -1;
    end
  end

  always @(core_bits[12]) begin
    if ($time > 0 && longint'($time) != answer_time) begin
      bench_error("answer_refused changed away from an answer");
    end
  end

  task automatic take_start_request();
    if (start_sync[2] == start_seen) begin
      bench_error("the core had not seen the start request at its start edge");
    end
    start_seen <= start_sync[2];
  endtask

  task automatic append_held(input logic [11:0] word);
    held_word[held_count] = word;
    held_count++;
  endtask

  function automatic string pattern_name(input int pattern);
    case (pattern)
      0:  return "all at 0 ns";
      1:  return "all at 25 ns";
      2:  return "all equal, random";
      3:  return "random per bit";
      4:  return "busy and done early";
      5:  return "busy late";
      6:  return "done late";
      7:  return "pass late";
      8:  return "fail bits split";
      9:  return "random 0 or 25 ns";
      10: return "edge +-0.2 ns";
      11: return "edge +-1 ps";
      default: return "unknown";
    endcase
  endfunction

  function automatic string word_text(input logic [11:0] word);
    return $sformatf("FAIL %02h REFUSED %0d PASS %0d DONE %0d BUSY %0d",
                     word[11:4], word[3], word[2], word[1], word[0]);
  endfunction

  function automatic string context_text();
    string text;
    text = $sformatf("%s, %s start, skew '%s', phase %0.1f ns",
                     trial_step, trial_kind == START_JTAG ? "JTAG" : "APB",
                     pattern_name(trial_pattern), trial_phase / 1000.0);
    if (answer_offset != 99) begin
      text = {text, $sformatf(", refusal answered %0d clk cycles from the end", answer_offset)};
    end
    return text;
  endfunction

  task automatic bench_error(input string message);
    bench_errors++;
    $display("bench error at %0.3f ns: %s (%s)", $time / 1000.0, message, context_text());
  endtask

  // Match a captured word against one held core word
  // A refused start stays in flight over every word from its Update-DR until
  // the TAP takes its answer, which can be after the run's end word. The
  // capture that reads REFUSED comes after that, so it must not show the
  // request in flight.
  function automatic bit word_matches(input logic [11:0] word, input int index, input longint edge_time);
    logic [11:0] held;
    held = held_word[index];
    if ({word[11:4], word[2:1]} != {held[11:4], held[2:1]}) return 1'b0;
    if (held[0]) return word[0];
    if (word[0]) begin
      return (index == flip_state || (refusal_open && !word[3] && index > flip_state)) && edge_time > flip_time;
    end
    return 1'b1;
  endfunction

  function automatic string joined(input string reason, input string text);
    if (reason.len() == 0) return text;
    return {reason, ", ", text};
  endfunction

  // Check the word that Capture-DR takes at one tck edge
  task automatic check_capture(input logic [11:0] word, input longint edge_time);
    int    lowest;
    int    highest;
    bit    bad;
    string reason;

    if (!checking) return;
    captures++;
    pattern_captures[trial_pattern]++;
    bad = 1'b0;
    reason = "";

    lowest = -1;
    highest = -1;
    for (int index = 0; index < held_count; index++) begin
      if (word_matches(word, index, edge_time)) begin
        if (lowest < 0 && index >= last_index) lowest = index;
        highest = index;
      end
    end
    if (highest < 0) begin
      bad = 1'b1;
      incoherent_captures++;
      reason = joined(reason, "a word the core never held");
    end else if (lowest < 0) begin
      bad = 1'b1;
      incoherent_captures++;
      reason = joined(reason, "an older word after a newer one");
    end else begin
      if (lowest == held_count - 1 && last_index != lowest && held_count > 1) begin
        if (edge_time - change_time > latency_max[trial_step == "run end" ? 1 : 0]) begin
          latency_max[trial_step == "run end" ? 1 : 0] = edge_time - change_time;
        end
      end
      last_index = lowest;
      if (word[0] && !held_word[lowest][0]) flight_captures++;
      if (word[0] && refusal_open && lowest >= end_index) end_flight_captures++;
    end
    if (word[3]) begin
      refused_captures++;
      refusal_reads++;
    end

    // A refused start must read BUSY until REFUSED is set
    if (refusal_open && edge_time >= refusal_from && !word[3]) begin
      if (!word[0]) begin
        bad = 1'b1;
        unanswered_captures++;
        reason = joined(reason, "BUSY 0 and REFUSED 0 after a refused start's Update-DR");
      end else if (lowest >= end_index) begin
        end_before_refused = 1'b1;
      end
    end
    if (word[3]) refusal_open = 1'b0;

    // A start must not look finished before its run ends
    if (busy_hold && edge_time >= busy_hold_from) begin
      if (!word[0] && lowest >= 0 && lowest >= end_index) begin
        busy_hold = 1'b0;
      end else if (!word[0]) begin
        bad = 1'b1;
        busy_drop_captures++;
        reason = joined(reason, "BUSY 0 while a JTAG-started run is active");
      end
    end

    // REFUSED is set by a refusal and kept until a capture reads it
    case (refused_state)
      0: if (word[3]) begin
        bad = 1'b1;
        refused_bad_captures++;
        reason = joined(reason, "REFUSED 1 with no refusal");
      end
      1: if (word[3]) refused_state = 2;
      2: if (!word[3]) begin
        bad = 1'b1;
        refused_bad_captures++;
        reason = joined(reason, "REFUSED cleared before it was read");
      end
      default: ;
    endcase
    if (status_read && refused_state == 2) refused_state = 0;

    if (bad) begin
      bad_captures++;
      pattern_bad[trial_pattern]++;
      kind_bad[trial_kind]++;
      if (bad_captures <= DETAILS) begin
        $display("bad capture at %0.3f ns: %s: %s (%s, change at %0.3f ns)", edge_time / 1000.0,
                 word_text(word), reason, context_text(), change_time / 1000.0);
        for (int index = 0; index < held_count; index++) begin
          $display("    core word %0d: %s", index, word_text(held_word[index]));
        end
      end
    end
  endtask

  // Compare the settled word with the core's
  task automatic check_settled(input string what);
    logic [11:0] expected;
    expected = held_word[held_count - 1];
    expected[3] = refused_state == 2;
    if (last_capture !== expected) begin
      final_errors++;
      if (final_errors <= DETAILS) begin
        $display("settled word wrong after %s at %0.3f ns: %s, core %s (%s)", what, $time / 1000.0,
                 word_text(last_capture), word_text(expected), context_text());
      end
    end
  endtask

  // Watch the start toggle
  always @(start_toggle) begin
    if (tap_rst_n && $time > 0) begin
      if (!request_expected) begin
        bench_error("start_toggle changed with no start request");
      end
      request_expected = 1'b0;
      flip_time  = longint'($time);
      flip_state = held_count - 1;
      busy_hold  = 1'b1;
      // Capture-DR can follow Update-DR two edges later at the earliest
      busy_hold_from = flip_time + 2 * TCK_PERIOD;
      if (refusal_coming) begin
        refusal_open   = 1'b1;
        refusal_from   = busy_hold_from;
        refusal_coming = 1'b0;
      end
    end
  end

  // Draw each route delay of the link for one change
  function automatic int route_random();
    return $unsigned($random(seed)) % (ROUTE_MAX + 1);
  endfunction

  function automatic int route_extreme();
    return ($unsigned($random(seed)) % 2) * ROUTE_MAX;
  endfunction

  task automatic set_delays(input int pattern, input longint at_time);
    int     equal;
    longint edge_offset;
    int     spread;
    int     early;
    int     late;
    int     late_count;

    equal = route_random();
    for (int index = 0; index < LINK_BITS; index++) begin
      case (pattern)
        0: bit_delay[index] = 0;
        1: bit_delay[index] = ROUTE_MAX;
        2: bit_delay[index] = equal;
        3: bit_delay[index] = route_random();
        4: bit_delay[index] = index <= 1 || index == 11 ? 0 : ROUTE_MAX;
        5: bit_delay[index] = index == 0 ? ROUTE_MAX : 0;
        6: bit_delay[index] = index == 1 || index == 11 ? ROUTE_MAX : 0;
        7: bit_delay[index] = index == 2 ? ROUTE_MAX : index == 11 ? route_random() : 0;
        8: bit_delay[index] = index >= 3 && index <= 10 ? (index % 2) * ROUTE_MAX : route_extreme();
        default: bit_delay[index] = route_extreme();
      endcase
    end

    // Put some arrivals just before the next tck edge and the rest just after it
    if (pattern == 10 || pattern == 11) begin
      spread = pattern == 10 ? 200 : 1;
      edge_offset = TCK_PERIOD - (at_time % TCK_PERIOD);
      if (edge_offset + spread <= ROUTE_MAX) begin
        early = edge_offset > spread ? int'(edge_offset) - spread : 0;
        late  = int'(edge_offset) + spread;
        late_count = 0;
        for (int index = 0; index < LINK_BITS; index++) begin
          bit_delay[index] = $random(seed) % 2 ? late : early;
          if (index <= 10 && bit_delay[index] == late) late_count++;
        end
        if (late_count == 0) bit_delay[2] = late;
        if (late_count == 11) bit_delay[1] = early;
      end
    end
    bit_delay[12] = pattern <= 2 ? bit_delay[12] : route_random();
  endtask

  // Move the core clock so that one of its rising edges falls at a given time
  task automatic align_clock(input longint edge_time);
    clk_anchor = edge_time;
    clk_realign = 1'b1;
    wait (!clk_realign);
  endtask

  // Drive start_request for the tck cycle before a given edge, as Update-DR does
  task automatic send_start(input longint edge_time);
    #(edge_time - TCK_HALF - longint'($time));
    request_expected = 1'b1;
    start_request = 1'b1;
    #(TCK_PERIOD);
    start_request = 1'b0;
    if (flip_time != edge_time) begin
      bench_error($sformatf("start_toggle did not change at the edge at %0.3f ns", edge_time / 1000.0));
    end
  endtask

  // Change the core status at one clk edge
  task automatic change_core(input int kind, input longint at_time, input bit jtag, input logic [7:0] fail);
    event_kind = kind;
    event_jtag = jtag;
    event_fail = fail;
    event_time = at_time;
    #(at_time - longint'($time) + 1);
    if (event_kind != -1) bench_error("the core change was not made");
  endtask

  task automatic wait_settled(input longint from_time);
    #(from_time + SETTLE - longint'($time));
    @(posedge tck);
  endtask

  task automatic begin_trial(input int kind, input int pattern, input longint phase);
    trial_kind         = kind;
    trial_pattern      = pattern;
    trial_phase        = phase;
    held_word[0]       = held_word[held_count - 1];
    held_count         = 1;
    last_index         = 0;
    end_index          = 99;
    flip_state         = -1;
    flip_time          = -1;
    busy_hold          = 1'b0;
    refusal_coming     = 1'b0;
    refusal_open       = 1'b0;
    refusal_reads      = 0;
    end_before_refused = 1'b0;
    answer_offset      = 99;
    start_route        = route_random();
    trials++;
  endtask

  // Start a run, settle, end it with a given FAIL word and settle
  task automatic run_trial(input int kind, input int pattern, input longint start_phase,
                           input longint end_phase, input logic [7:0] fail);
    longint edge_time;
    longint flip_edge;
    longint start_time;
    longint end_time;

    @(posedge tck);
    edge_time = longint'($time);
    begin_trial(kind, pattern, start_phase);
    trial_step = "run start";
    flip_edge = edge_time + 2 * TCK_PERIOD;
    start_time = kind == START_JTAG ? flip_edge + TCK_PERIOD + start_phase : flip_edge + start_phase;
    set_delays(pattern, start_time);
    align_clock(start_time);
    if (kind == START_JTAG) send_start(flip_edge);
    change_core(CHANGE_START, start_time, kind == START_JTAG, 8'h00);
    wait_settled(start_time);
    check_settled("the run start");

    edge_time = longint'($time);
    trial_step = "run end";
    trial_phase = end_phase;
    end_time = edge_time + 2 * TCK_PERIOD + end_phase;
    set_delays(pattern, end_time);
    align_clock(end_time);
    change_core(CHANGE_END, end_time, 1'b0, fail);
    wait_settled(end_time);
    check_settled("the run end");
  endtask

  // Refuse the JTAG start of the trial at one clk edge
  task automatic refuse_core(input longint at_time);
    refuse_time = at_time;
    #(at_time - longint'($time) + 1);
    if (refuse_time != -1) bench_error("the refusal was not made");
  endtask

  // Check that a refused start was answered and read as a trial asks
  task automatic check_refusal(input bit read_always);
    if (refused_state == 1 || (read_always && refusal_reads != 1)) begin
      refusal_errors++;
      if (refusal_errors <= DETAILS) begin
        $display("REFUSED read %0d times after one refused start (%s)", refusal_reads, context_text());
      end
    end
  endtask

  // Start a run with random skew and let it settle
  task automatic start_settled(input int kind);
    longint edge_time;
    longint flip_edge;

    @(posedge tck);
    edge_time = longint'($time);
    begin_trial(kind, 3, 0);
    trial_step = "run start";
    flip_edge = edge_time + 2 * TCK_PERIOD;
    set_delays(3, flip_edge + TCK_PERIOD);
    align_clock(flip_edge + TCK_PERIOD);
    if (kind == START_JTAG) send_start(flip_edge);
    change_core(CHANGE_START, flip_edge + TCK_PERIOD, kind == START_JTAG, 8'h00);
    wait_settled(flip_edge + TCK_PERIOD);
    check_settled("the run start");
  endtask

  // Refuse a JTAG start during a run
  // REFUSED is then read by one capture, or by every capture when read_always
  // is set.
  task automatic refused_trial(input int kind, input int pattern, input longint phase,
                               input logic [7:0] fail, input bit read_always);
    longint edge_time;
    longint flip_edge;
    longint decision;
    longint end_time;

    start_settled(kind);

    edge_time = longint'($time);
    trial_step = "refused start";
    trial_pattern = pattern;
    trial_phase = phase;
    flip_edge = edge_time + 2 * TCK_PERIOD;
    decision = flip_edge + TCK_PERIOD + phase;
    set_delays(pattern, decision + CLK_PERIOD);
    align_clock(decision);
    refusal_coming = 1'b1;
    send_start(flip_edge);
    status_read = read_always;
    refuse_core(decision);
    wait_settled(decision);
    check_refusal(read_always);
    check_settled("the refused start");
    if (!read_always) begin
      @(negedge tck) status_read = 1'b1;
      @(negedge tck) status_read = 1'b0;
      @(posedge tck);
      check_settled("the capture that reads REFUSED");
    end

    edge_time = longint'($time);
    trial_step = "run end";
    end_time = edge_time + 2 * TCK_PERIOD + phase;
    set_delays(pattern, end_time);
    align_clock(end_time);
    change_core(CHANGE_END, end_time, 1'b0, fail);
    wait_settled(end_time);
    @(negedge tck) status_read = 1'b0;
    @(posedge tck);
    check_settled("the run end");
  endtask

  // Refuse a JTAG start so that its answer leaves a given number of clk cycles
  // from the end of the run, and capture in every tck cycle
  // The answer can then reach the TAP in the same tck edge as the end word.
  task automatic end_refusal_trial(input int kind, input int pattern, input longint phase,
                                   input int offset, input logic [7:0] fail);
    longint edge_time;
    longint flip_edge;
    longint end_time;
    longint answer_edge;
    longint first_change;
    longint last_change;

    start_settled(kind);

    edge_time = longint'($time);
    trial_step = "run end";
    trial_pattern = pattern;
    trial_phase = phase;
    answer_offset = offset;
    end_refusal_trials++;
    flip_edge = edge_time + 2 * TCK_PERIOD;
    end_time = flip_edge + 5 * TCK_PERIOD + phase;
    answer_edge = end_time + offset * CLK_PERIOD;
    first_change = answer_edge < end_time ? answer_edge : end_time;
    last_change = answer_edge < end_time ? end_time : answer_edge;

    // Schedule the refusal and the run end together, since they can share a clk edge
    set_delays(pattern, first_change);
    align_clock(end_time);
    refusal_coming = 1'b1;
    send_start(flip_edge);
    status_read = 1'b1;
    refuse_time = answer_edge - CLK_PERIOD;
    event_kind = CHANGE_END;
    event_jtag = 1'b0;
    event_fail = fail;
    event_time = end_time;

    // Draw new delays for the later change
    #(first_change - longint'($time) + 1);
    if (last_change != first_change) begin
      set_delays(pattern, last_change);
      #(last_change - longint'($time) + 1);
    end
    if (refuse_time != -1 || event_kind != -1) bench_error("the refusal or the run end was not made");

    wait_settled(last_change);
    check_refusal(1'b1);
    if (end_before_refused) end_before_refused_trials++;
    @(negedge tck) status_read = 1'b0;
    @(posedge tck);
    check_settled("the run end");
  endtask

  function automatic int refusal_pattern(input int variant);
    case (variant)
      0: return 3;
      1: return 5;
      2: return 9;
      default: return 10;
    endcase
  endfunction

  function automatic logic [7:0] fail_word(input int index);
    case (index % 8)
      0: return 8'h00;
      1: return 8'hff;
      2: return 8'h01;
      3: return 8'h80;
      4: return 8'h00;
      5: return 8'h5a;
      6: return 8'ha5;
      default: return $random(seed);
    endcase
  endfunction

  // Stop a hung run
  longint watchdog_time = 0;

  initial begin
    wait (watchdog_time > 0);
    #(watchdog_time);
    $display("STATUS CROSSING FAIL: watchdog at %0.3f ns (%s)", $time / 1000.0, context_text());
    $fatal(1);
  end

  // Sweep
  longint phase_step = 100;
  int     phase_count;
  longint phase;
  int     end_captures;
  int     trial_bad;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if ($value$plusargs("phase_step=%d", phase_step) && (phase_step <= 0 || phase_step > 5000 || TCK_PERIOD % phase_step != 0)) begin
      $display("STATUS CROSSING FAIL: phase_step must divide %0d ps and be at most 5000 ps", TCK_PERIOD);
      $fatal(1);
    end
    phase_count = TCK_PERIOD / phase_step;
    watchdog_time = (longint'(phase_count) * 2 * PATTERNS * 3000 + 50 * 4 * 2 * 5000
                     + END_PHASES * PATTERNS * (ANSWER_LAST - ANSWER_FIRST + 1) * 5000 + 10000) * 1000;
    for (int index = 0; index < PATTERNS; index++) begin
      pattern_captures[index] = 0;
      pattern_bad[index] = 0;
    end
    kind_bad[0] = 0;
    kind_bad[1] = 0;
    latency_max[0] = 0;
    latency_max[1] = 0;
    for (int index = 0; index < LINK_BITS; index++) bit_delay[index] = 0;
    $display("status crossing: seed %0d, phase step %0.3f ns, %0d phases, %0d skew patterns",
             seed, phase_step / 1000.0, phase_count, PATTERNS);

    // Release the TAP reset early with the core out of reset
    #(TCK_PERIOD + TCK_HALF / 2);
    tap_rst_n = 1'b1;
    held_word[0] = '0;
    held_count = 1;
    repeat (10) @(posedge tck);
    checking = 1'b1;
    trial_step = "idle after reset";
    @(posedge tck);
    check_settled("the TAP reset");

    // Sweep the start and end of passing and failing runs over a tck period
    for (int phase_index = 0; phase_index < phase_count; phase_index++) begin
      phase = phase_index * phase_step;
      for (int kind = START_APB; kind <= START_JTAG; kind++) begin
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          run_trial(kind, pattern, phase, TCK_PERIOD - phase_step - phase,
                    fail_word(trials + phase_index));
        end
      end
      if ((phase_index + 1) % (phase_count / 10) == 0) begin
        $display("status crossing: phase %0.1f ns done, %0d trials, %0d captures, %0d bad, %0d settled words wrong",
                 phase / 1000.0, trials, captures, bad_captures, final_errors);
      end
    end

    // Refuse JTAG starts during runs
    $display("status crossing: refused starts during a run");
    for (int phase_index = 0; phase_index < 50; phase_index++) begin
      for (int variant = 0; variant < 4; variant++) begin
        refused_trial(phase_index % 2 ? START_JTAG : START_APB, refusal_pattern(variant),
                      phase_index * 1000, fail_word(trials), 1'b0);
        refused_trial(phase_index % 2 ? START_APB : START_JTAG, refusal_pattern(variant),
                      phase_index * 1000 + 500, fail_word(trials), 1'b1);
      end
    end
    $display("status crossing: %0d trials, %0d captures, %0d bad, %0d settled words wrong",
             trials, captures, bad_captures, final_errors);

    // Refuse JTAG starts near the end of runs, with a capture in every tck cycle
    $display("status crossing: refused starts answered from %0d to %0d clk cycles of a run end, %0d phases",
             ANSWER_FIRST, ANSWER_LAST, END_PHASES);
    end_captures = captures;
    for (int index = 0; index <= ANSWER_LAST - ANSWER_FIRST; index++) begin
      offset_trials[index] = 0;
      offset_early[index] = 0;
      offset_bad[index] = 0;
    end
    for (int phase_index = 0; phase_index < END_PHASES; phase_index++) begin
      for (int offset = ANSWER_FIRST; offset <= ANSWER_LAST; offset++) begin
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
          trial_bad = bad_captures;
          end_refusal_trial((phase_index + offset) % 4 == 0 ? START_JTAG : START_APB, pattern,
                            phase_index * END_STEP, offset, fail_word(trials));
          offset_trials[offset - ANSWER_FIRST]++;
          offset_early[offset - ANSWER_FIRST] += end_before_refused;
          offset_bad[offset - ANSWER_FIRST] += bad_captures - trial_bad;
        end
      end
      if ((phase_index + 1) % 5 == 0) begin
        $display({"status crossing: phase %0.1f ns done, %0d trials, %0d captures, %0d bad, %0d settled words wrong, ",
                  "%0d refused starts not read exactly once"},
                 phase_index * END_STEP / 1000.0, trials, captures, bad_captures, final_errors, refusal_errors);
      end
    end
    end_captures = captures - end_captures;

    // Report
    $display("status crossing: new word first captured at most %0.1f ns after a run start, %0.1f ns after a run end",
             latency_max[0] / 1000.0, latency_max[1] / 1000.0);
    $display("%-22s %10s %8s", "skew", "captures", "bad");
    for (int index = 0; index < PATTERNS; index++) begin
      $display("%-22s %10d %8d", pattern_name(index), pattern_captures[index], pattern_bad[index]);
    end
    $display("captures with BUSY from a start in flight %0d, with REFUSED %0d", flight_captures, refused_captures);
    $display("refused starts near a run end: %0d trials, %0d captures, %0d trials and %0d captures with the end word before REFUSED",
             end_refusal_trials, end_captures, end_before_refused_trials, end_flight_captures);
    $display("%-22s %10s %18s %8s", "answer from end (clk)", "trials", "end before REFUSED", "bad");
    for (int index = 0; index <= ANSWER_LAST - ANSWER_FIRST; index++) begin
      $display("%-22d %10d %18d %8d", index + ANSWER_FIRST, offset_trials[index], offset_early[index], offset_bad[index]);
    end
    $display("bad captures in APB-started trials %0d, JTAG-started trials %0d", kind_bad[START_APB], kind_bad[START_JTAG]);
    if (bad_captures == 0 && final_errors == 0 && refusal_errors == 0 && bench_errors == 0 && captures > 0) begin
      $display("STATUS CROSSING PASS");
      $finish;
    end
    $display({"STATUS CROSSING FAIL: %0d of %0d captures incoherent, %0d with BUSY 0 in a JTAG-started run, ",
              "%0d with BUSY 0 before REFUSED after a refused start, ",
              "%0d with REFUSED wrong, %0d settled words wrong, %0d refused starts not read exactly once, ",
              "%0d bench errors"},
             incoherent_captures, captures, busy_drop_captures, unanswered_captures, refused_bad_captures,
             final_errors, refusal_errors, bench_errors);
    $fatal(1);
  end

endmodule
