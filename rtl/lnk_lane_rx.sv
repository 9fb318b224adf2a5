// Lane receive path

module lnk_lane_rx
  import lnk_pkg::*;
#(
  parameter int FIFO_DEPTH = LANE_FIFO_DEPTH
) (
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [63:0] rx_data,
  output logic        rx_marker_error,
  output logic        rx_overflow,
  input  logic        core_clk,
  input  logic        core_hold,
  input  logic        core_hold_next,
  input  logic        core_fifo_rst_n,
  input  logic        core_enable,
  output logic [63:0] rx_word,
  output logic [31:0] rx_crc,
  output logic        rx_first,
  output logic [2:0]  rx_count,
  input  logic        rx_take,
  output logic        rx_locked,
  output logic        rx_underflow
);

  localparam int ENTRY_WIDTH = 97;

  typedef enum logic {
    LOCK_HUNT,
    LOCK_HELD
  } lock_state_t;

  logic [63:0] capture;
  logic [63:0] stage1_data;
  logic        stage1_match;
  lock_state_t lock_state;
  lock_state_t lock_state_next;
  logic [10:0] position;
  logic [1:0]  misses;
  logic        enable_sync;
  logic        at_marker;
  logic        is_marker;
  logic        write_word;
  logic        locked;
  logic [63:0] descrambled;
  logic [63:0] stage2_data;
  logic        stage2_valid;
  logic        stage2_first;
  logic [31:0] stage2_crc;
  logic [63:0] stage3_data;
  logic [31:0] stage3_crc;
  logic        stage3_valid;
  logic        stage3_first;
  logic        fifo_full;
  logic [ENTRY_WIDTH-1:0] fifo_data;
  logic        fifo_empty;
  logic [GRAY_MAX_WIDTH-1:0] fifo_level;
  logic        fifo_read;
  logic        head_valid;
  logic        head_valid_next;
  logic        head_stays;
  logic        take;
  logic        locked_sync;
  logic [GRAY_MAX_WIDTH:0] words_ready;

  // Capture at the pins
  always_ff @(posedge rx_clk) begin
    capture <= rx_data;
  end

  // Compare with the marker
  always_ff @(posedge rx_clk) begin
    stage1_data <= capture;
    stage1_match <= (capture == MARKER);
  end

  // Bring the enable into rx_clk
  lnk_sync #(.WIDTH(1)) u_enable_sync (
    .clk (rx_clk),
    .d   (core_enable),
    .q   (enable_sync)
  );

  // Hunt and hold marker lock. The lane locks on the first exact match, because scrambled
  // data matches the 64-bit marker with a chance of 2^-64 a word, and a false lock misses
  // the following markers and is dropped by the miss limit.
  assign at_marker = (position == 11'd0);
  assign is_marker = (lock_state == LOCK_HUNT) ? stage1_match : at_marker;
  assign write_word = (lock_state == LOCK_HELD) && !at_marker;

  always_comb begin
    lock_state_next = lock_state;
    case (lock_state)
      LOCK_HUNT: begin
        if (stage1_match) begin
          lock_state_next = LOCK_HELD;
        end
      end

      default: begin
        if (at_marker && !stage1_match && (misses == 2'(MARKER_MISS_LIMIT - 1))) begin
          lock_state_next = LOCK_HUNT;
        end
      end
    endcase
    if (!enable_sync) begin
      lock_state_next = LOCK_HUNT;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      lock_state <= LOCK_HUNT;
      position <= 11'd0;
      misses <= 2'd0;
      locked <= 1'b0;
      rx_marker_error <= 1'b0;
    end else begin
      lock_state <= lock_state_next;
      locked <= (lock_state_next == LOCK_HELD);
      position <= is_marker ? 11'd1 : position + 11'd1;
      rx_marker_error <= (lock_state == LOCK_HELD) && at_marker && !stage1_match;
      if (lock_state != LOCK_HELD || (at_marker && stage1_match)) begin
        misses <= 2'd0;
      end else if (at_marker) begin
        misses <= misses + 2'd1;
      end
    end
  end

  // Descramble, restarting after every marker
  lnk_scrambler u_descrambler (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .restart  (is_marker),
    .data_in  (stage1_data),
    .data_out (descrambled)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= write_word && enable_sync;
    end
    stage2_data <= descrambled;
    stage2_first <= (position == 11'd1);
  end

  // Take the CRC slice
  lnk_crc_slice u_crc_slice (
    .word (stage2_data),
    .crc  (stage2_crc)
  );

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
    stage3_data <= stage2_data;
    stage3_crc <= stage2_crc;
    stage3_first <= stage2_first;
  end

  assign rx_overflow = stage3_valid && fifo_full;

  lnk_async_fifo #(
    .WIDTH (ENTRY_WIDTH),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo (
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .wr_clk    (rx_clk),
    .wr_rst_n  (rx_rst_n),
    .wr_en     (stage3_valid),
    .wr_data   ({stage3_first, stage3_crc, stage3_data}),
    .wr_full   (fifo_full),
    .rd_clk    (core_clk),
    .rd_rst_n  (core_fifo_rst_n),
    .rd_en     (fifo_read),
    .rd_data   (fifo_data),
    .rd_empty  (fifo_empty),
    .rd_level  (fifo_level)
  );

  // Keep the head word in the output registers
  assign take = rx_take && head_valid && !core_hold;
  assign fifo_read = (take || !head_valid) && !fifo_empty && !core_hold;
  assign head_valid_next = fifo_read || (head_valid && !take);

  // Clear the tag and the slice, which the top reads as control, so that they are
  // never unknown after a reset; the word itself needs no reset
  always_ff @(posedge core_clk) begin
    if (!core_fifo_rst_n) begin
      rx_first <= 1'b0;
      rx_crc <= '0;
    end else if (fifo_read) begin
      {rx_first, rx_crc} <= fifo_data[96:64];
    end
  end

  always_ff @(posedge core_clk) begin
    if (fifo_read) begin
      rx_word <= fifo_data[63:0];
    end
  end

  // Count the words ready after this edge. A pop moves one word from the FIFO into
  // the head register, so only a head word that stays adds to the FIFO level.
  assign head_stays = head_valid && !take;
  assign words_ready = (GRAY_MAX_WIDTH+1)'(fifo_level) + (GRAY_MAX_WIDTH+1)'(head_stays);

  always_ff @(posedge core_clk) begin
    rx_underflow <= rx_take && !head_valid && !core_hold;
    if (core_hold_next) begin
      head_valid <= 1'b0;
      rx_count <= 3'd0;
    end else begin
      head_valid <= head_valid_next;
      rx_count <= (words_ready > (GRAY_MAX_WIDTH+1)'(7)) ? 3'd7 : words_ready[2:0];
    end
  end

  // Report lock in core_clk
  lnk_sync #(.WIDTH(1)) u_locked_sync (
    .clk (core_clk),
    .d   (locked),
    .q   (locked_sync)
  );

  always_ff @(posedge core_clk) begin
    rx_locked <= locked_sync && core_enable && !core_hold_next;
  end

  // Note when the receive reset has acted and one edge has followed, and when core_clk has
  // loaded the outputs once, since the flops hold power-up values until then. The flags
  // feed only the checks and start at 0 in every simulation.
  logic rx_reset_seen = 1'b0;
  logic rx_checks_on = 1'b0;
  logic core_checks_on = 1'b0;

  always @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      rx_reset_seen <= 1'b1;
    end
    rx_checks_on <= rx_reset_seen;
  end

  always @(posedge core_clk) begin
    core_checks_on <= 1'b1;
  end

  // Check that lock is taken only on a marker word
  lock_on_marker_check: assert property (@(posedge rx_clk)
    disable iff (rx_rst_n !== 1'b1 || scan_mode !== 1'b0)
    rx_checks_on && $rose(locked) |-> $past(stage1_match));

  // Check that the word after the locking marker is written with its first tag
  first_after_lock_check: assert property (@(posedge rx_clk)
    disable iff (rx_rst_n !== 1'b1 || scan_mode !== 1'b0)
    rx_checks_on && $rose(locked) && enable_sync |=> stage2_valid && stage2_first);

  // Check that the last allowed marker miss drops lock
  miss_limit_check: assert property (@(posedge rx_clk)
    disable iff (rx_rst_n !== 1'b1 || scan_mode !== 1'b0)
    rx_checks_on && (lock_state == LOCK_HELD) && at_marker && !stage1_match && (misses == 2'(MARKER_MISS_LIMIT - 1))
    |=> !locked);

  // Check that nothing is reported during a lane reset
  count_in_reset_check: assert property (@(posedge core_clk) disable iff (scan_mode !== 1'b0)
    core_checks_on && core_hold |-> (rx_count == 3'd0) && !rx_locked);

endmodule
