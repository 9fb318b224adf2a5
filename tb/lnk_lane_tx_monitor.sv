// Transmit monitor at the forwarded clock

`timescale 1ns/1ps

module lnk_lane_tx_monitor (
  input  logic        tx_fclk,
  input  logic [63:0] tx_data,
  input  logic        crc_lane
);

  import lnk_lane_tb_pkg::*;

  localparam real SETUP_NS = 0.350;
  localparam real HOLD_NS = 0.060;

  typedef enum {HUNT, AFTER_RESET, LOCKED} state_t;

  // Controls, set by the test
  bit check_window = 1'b0;

  // State
  state_t      state = HUNT;
  logic [57:0] scrambler;
  logic [63:0] first_key;
  real         last_change_ns = 0.0;
  real         last_edge_ns = -1.0;
  longint      idle_words = 0;
  longint      unknown_words = 0;
  longint      non_idle_while_disabled = 0;
  longint      idle_while_disabled = 0;
  logic [63:0] previous_raw;
  bit          previous_idle = 1'b0;
  longint      losses = 0;
  bit          checking = 1'b0;
  bit          disabled = 1'b0;

  // Write cycle of the first entry checked after a lane reset, cleared by the test
  real         resume_sample_ns = -1.0;

  initial begin
    first_key = key_after_seed(0);
  end

  // The scrambler state after an idle word is its last 58 key bits
  function automatic logic [57:0] state_after(input logic [63:0] key);
    logic [57:0] state;
    for (int i = 0; i < 58; i++) begin
      state[i] = key[63-i];
    end
    return state;
  endfunction

  // Latency in words from the start of the tx_word cycle to rising tx_fclk is five core
  // edges to the FIFO write, four to six cycles to the pins and half a cycle
  function automatic void check_latency_range(input real latency);
    real words;
    words = latency / core_period_ns;
    if (words < 9.45 || words > 11.55) begin
      fail($sformatf("tx: latency %0.2f words, outside 9.5 to 11.5", words));
    end
  endfunction

  // Expected word on the wire, descrambled, for one entry
  function automatic logic [63:0] expected_word(input tx_entry_t entry);
    if (crc_lane === 1'b1) begin
      return {crc_field(entry.crc), entry.word[31:0]};
    end
    return entry.word;
  endfunction

  // Find a data entry by the number it carries in bits 31:12
  function automatic int find_entry(input logic [63:0] word);
    for (int i = 0; i < tx_expect.size(); i++) begin
      if (!tx_expect[i].marker && tx_expect[i].word[31:0] == word[31:0]) begin
        return i;
      end
    end
    return -1;
  endfunction

  // The marker written last before the given latency allows
  function automatic int find_marker();
    int found;
    real now;
    now = $realtime;
    found = -1;
    for (int i = 0; i < tx_expect.size(); i++) begin
      if (tx_expect[i].marker) begin
        if (tx_latency_ns > 0.0 && !tx_latency_may_move) begin
          if (now - tx_expect[i].sample_ns < tx_latency_ns + 1.5 * core_period_ns
              && now - tx_expect[i].sample_ns > tx_latency_ns - 1.5 * core_period_ns) begin
            return i;
          end
        end else if (now - tx_expect[i].sample_ns > 3.0 * core_period_ns) begin
          found = i;
        end
      end
    end
    return found;
  endfunction

  // Hold the latency constant, allowing one word of movement at a resync
  function automatic void check_latency(input tx_entry_t entry, input bit resync);
    real latency;
    latency = $realtime - entry.sample_ns;
    if (tx_latency_ns < 0.0) begin
      check_latency_range(latency);
      tx_latency_ns = latency;
      note($sformatf("tx: latency %0.3f ns (%0.2f words)", latency, latency / core_period_ns));
      return;
    end
    if (tx_latency_may_move) begin
      if (latency > tx_latency_ns + 0.02 || latency < tx_latency_ns - 0.02) begin
        note($sformatf("tx: latency now %0.3f ns (%0.2f words)", latency, latency / core_period_ns));
      end
      tx_latency_ns = latency;
      return;
    end
    check_latency_range(latency);
    if (resync) begin
      if (latency > tx_latency_ns + core_period_ns + 0.02 || latency < tx_latency_ns - core_period_ns - 0.02) begin
        fail($sformatf("tx: latency after resync %0.3f ns, was %0.3f ns", latency, tx_latency_ns));
      end else begin
        note($sformatf("tx: latency after resync %0.3f ns (%0.2f words)", latency, latency / core_period_ns));
      end
      tx_latency_ns = latency;
      return;
    end
    if (latency > tx_latency_ns + 0.02 || latency < tx_latency_ns - 0.02) begin
      fail($sformatf("tx: entry %0d latency %0.3f ns, constant value %0.3f ns", entry.index, latency, tx_latency_ns));
      tx_latency_ns = latency;
    end
  endfunction

  // Start checking at an entry, dropping those lost before it
  function automatic void lock_at(input int position, input bit is_marker);
    tx_entry_t entry;
    repeat (position) void'(tx_expect.pop_front());
    entry = tx_expect.pop_front();
    check_latency(entry, 1'b1);
    resume_sample_ns = entry.sample_ns;
    state = LOCKED;
    note($sformatf("tx: checking from entry %0d", entry.index));
    if (is_marker) begin
      scrambler = SEED;
      tx_markers_checked++;
    end else begin
      tx_words_checked++;
    end
  endfunction

  // Give up the current alignment
  function automatic void lose(input string why);
    if (!tx_resync_allowed) begin
      fail(why);
    end
    losses++;
    state = HUNT;
  endfunction

  // Data setup and hold around the forwarded clock
  always @(tx_data) begin
    if (check_window && $realtime - last_edge_ns < HOLD_NS) begin
      fail($sformatf("tx: tx_data changed %0.3f ns after rising tx_fclk", $realtime - last_edge_ns));
    end
    last_change_ns = $realtime;
  end

  always @(posedge tx_fclk) begin
    logic [63:0] raw;
    logic [63:0] word;
    tx_entry_t   entry;
    int          position;

    raw = tx_data;
    last_edge_ns = $realtime;
    if (check_window && $realtime - last_change_ns < SETUP_NS) begin
      fail($sformatf("tx: tx_data changed %0.3f ns before rising tx_fclk", $realtime - last_change_ns));
    end

    // While disabled every slot carries the idle word on one running key stream
    if (disabled) begin
      if (previous_idle) begin
        logic [57:0] state_now;
        state_now = state_after(previous_raw);
        if (raw != scramble(state_now, 64'h0)) begin
          if (non_idle_while_disabled == 0) begin
            fail($sformatf("tx: %h sent while disabled, expected the idle word", raw));
          end
          non_idle_while_disabled++;
        end else begin
          idle_while_disabled++;
        end
      end
      previous_raw = raw;
      previous_idle = 1'b1;
    end else begin
      previous_idle = 1'b0;
    end

    case (state)
      HUNT, AFTER_RESET: begin
        if (raw == MARKER) begin
          position = find_marker();
          if (position >= 0) begin
            lock_at(position, 1'b1);
          end
        end else if (raw == first_key) begin
          // Idle word from the seed, the first word after a reset
          state = AFTER_RESET;
          scrambler = SEED;
          void'(scramble(scrambler, 64'h0));
        end else if (state == AFTER_RESET) begin
          word = scramble(scrambler, raw);
          if (word != 64'h0) begin
            position = find_entry(word);
            if (position >= 0) begin
              lock_at(position, 1'b0);
            end else begin
              state = HUNT;
              unknown_words++;
            end
          end
        end else begin
          unknown_words++;
        end
      end

      LOCKED: begin
        if (tx_expect.size() == 0) begin
          lose("tx: word on tx_data with no entry written");
        end else if (tx_expect[0].marker) begin
          if (raw == MARKER) begin
            entry = tx_expect.pop_front();
            check_latency(entry, 1'b0);
            scrambler = SEED;
            tx_markers_checked++;
          end else begin
            lose($sformatf("tx: entry %0d should be a marker, tx_data %h", tx_expect[0].index, raw));
          end
        end else begin
          word = scramble(scrambler, raw);
          if (word == expected_word(tx_expect[0])) begin
            entry = tx_expect.pop_front();
            check_latency(entry, 1'b0);
            tx_words_checked++;
          end else if (word == 64'h0 && tx_resync_allowed) begin
            idle_words++;
          end else begin
            lose($sformatf("tx: entry %0d sent as %h, expected %h", tx_expect[0].index, word, expected_word(tx_expect[0])));
          end
        end
      end
    endcase

    checking = (state == LOCKED);

    // Keep the log bounded while not checking
    if (state != LOCKED) begin
      while (tx_expect.size() > 3 * MARKER_PERIOD) begin
        void'(tx_expect.pop_front());
      end
    end
  end

endmodule
