// Transmit link layer

module lnk_tx_link
  import lnk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_run,
  input  logic             partner_confirmed,
  input  logic             init_send,
  input  logic             seq_restart,
  input  logic [3:0]       init_id,
  input  logic [3:0]       echo_id,
  input  logic             echo_valid,
  input  logic             rx_hdr_current,
  input  logic [9:0]       rx_hdr_ack,
  input  logic             rx_hdr_nak,
  input  logic             rx_nak_request,
  input  logic [9:0]       rx_ack_seq,
  input  logic             head_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0]     head_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic             head_take,
  input  logic [191:0]     own_free,
  input  logic             return_valid,
  input  logic [4:0]       return_queue,
  input  logic [2:0]       return_count,
  output logic             return_taken,
  output logic             mem_ce,
  output logic             mem_we,
  output logic [7:0]       mem_addr,
  input  logic [511:0]     mem_rdata,
  output logic [7:0][63:0] tx_word,
  output logic [7:0]       tx_valid,
  output logic [7:0]       tx_marker,
  input  logic [7:0][31:0] tx_crc_slice,
  output logic [31:0]      tx_crc,
  output logic             init_sent,
  output logic             nak_sent,
  output logic             replay_start,
  output logic             discard_valid,
  output logic [8:0]       discard_count
);

  localparam int SLOT_WIDTH = $clog2(MARKER_PERIOD);
  localparam int TIMER_WIDTH = $clog2(REPLAY_TIMEOUT);

  // Slot schedule
  logic [SLOT_WIDTH-1:0] slot_index;
  logic marker_slot;
  logic marker_ahead;

  // Sequence window
  logic [9:0] next_seq;
  logic [9:0] newest;
  logic [9:0] last_acked;
  logic [8:0] outstanding;
  logic window_wraps;
  logic window_full;
  logic [8:0] ack_remaining;
  logic ack_in_range;
  logic ack_progress;
  logic all_acked;
  logic nak_received;
  logic nak_seen;
  logic nak_pending;

  // Replay
  logic replay_active;
  logic [9:0] replay_seq;
  logic [1:0] replay_pipe;
  logic replay_busy;
  logic replay_begin;
  logic replay_stale;
  logic read_issue;
  logic [TIMER_WIDTH-1:0] timer;
  logic timer_expired;

  // Slot content
  logic send_marker;
  logic send_replay;
  logic send_data;
  logic send_init;
  logic send_sequenced;
  logic attach_return;
  logic [63:0] link_fields;
  logic [63:0] header;
  logic [511:0] flit;
  logic [511:0] tx_word_n;

  // CRC
  logic [7:0][31:0] slice;
  logic [31:0] combined;
  logic [31:0] register_value;

  // Step the marker schedule. slot_index numbers the slot being decided, which
  // goes to the lanes in the next cycle; the marker flags are flops because
  // they steer the whole flit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_index <= '0;
      marker_slot <= 1'b1;
      marker_ahead <= 1'b0;
    end else begin
      slot_index <= slot_index + 1'b1;
      marker_slot <= (slot_index == SLOT_WIDTH'(MARKER_PERIOD - 1));

      // A replay read decided now fills the slot two after the one decided now
      marker_ahead <= (slot_index == SLOT_WIDTH'(MARKER_PERIOD - 3));
    end
  end

  // Take the acknowledgement and NAK of a flit of the current epochs only when
  // the acknowledgement lies within the outstanding range, so a stale one is
  // never taken for a new one after the sequence wraps. The window is kept as
  // the last acknowledged and newest numbers, their distance, and whether the
  // numbers wrap between them, all in flops, so the range check is two
  // comparisons side by side.
  assign window_full = outstanding[8];
  assign ack_remaining = 9'(newest - rx_hdr_ack);
  assign ack_in_range = link_run && rx_hdr_current
                        && (window_wraps ? (rx_hdr_ack >= last_acked) || (rx_hdr_ack <= newest)
                                         : (rx_hdr_ack >= last_acked) && (rx_hdr_ack <= newest));
  assign ack_progress = ack_in_range && (rx_hdr_ack != last_acked);
  assign all_acked = ack_progress ? (rx_hdr_ack == newest) : (outstanding == 9'd0);
  assign nak_received = ack_in_range && rx_hdr_nak;

  // Start a replay one cycle after a NAK, once its acknowledgement is taken, or
  // when the timer runs out
  assign timer_expired = (timer == TIMER_WIDTH'(REPLAY_TIMEOUT - 1));
  assign replay_begin = link_run && (nak_seen || timer_expired) && (outstanding != 9'd0);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      nak_seen <= 1'b0;
    end else begin
      nak_seen <= nak_received && !all_acked;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run || replay_begin || ack_progress || all_acked) begin
      timer <= '0;
    end else begin
      timer <= timer + 1'b1;
    end
  end

  // Read stored flits in order, skipping the read whose slot is a marker. The
  // mem registers carry one access at a time, so the write of the last new flit
  // is done before the first read. A replay starts after the last acknowledged
  // flit, and a read number that an acknowledgement has passed, also in the
  // cycle the replay starts, jumps to the oldest unacknowledged flit.
  // A read number behind the window by any amount reads as at least 512 ahead
  assign replay_stale = ((replay_seq - last_acked - 10'd1) >= 10'(REPLAY_WINDOW * 2));
  assign read_issue = replay_active && (replay_seq != next_seq) && !marker_ahead && !replay_stale;
  assign replay_busy = replay_active || (replay_pipe != 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n || !link_run) begin
      replay_active <= 1'b0;
      replay_seq <= 10'd0;
      replay_pipe <= 2'b00;
    end else begin
      replay_pipe <= {replay_pipe[0], read_issue};
      if (replay_begin) begin
        replay_active <= 1'b1;
        replay_seq <= last_acked + 10'd1;
      end else if (replay_active && replay_stale) begin
        replay_seq <= last_acked + 10'd1;
      end else if (read_issue) begin
        replay_seq <= replay_seq + 10'd1;
      end else if (replay_active && (replay_seq == next_seq)) begin
        replay_active <= 1'b0;
      end
    end
  end

  // Choose the slot content. The replay pipe is cleared only at the edge after
  // link_run falls, so a read issued in RUN is dropped rather than sent in the first
  // cycle of INIT or DOWN.
  assign send_marker = marker_slot;
  assign send_replay = link_run && !marker_slot && replay_pipe[1];
  assign send_sequenced = link_run && partner_confirmed && !replay_busy && !window_full && !marker_slot && (head_valid || return_valid);
  assign send_data = send_sequenced && head_valid;
  assign send_init = !marker_slot && !send_replay && !send_sequenced && init_send;
  assign attach_return = send_sequenced && return_valid;

  assign head_take = send_data;
  assign return_taken = attach_return;

  // Fields that every header carries as current
  always_comb begin
    link_fields = '0;
    link_fields[HDR_ACK_LSB +: HDR_ACK_WIDTH] = rx_ack_seq;
    link_fields[HDR_NAK_BIT] = nak_pending;
    link_fields[HDR_INIT_ID_LSB +: HDR_INIT_ID_WIDTH] = init_id;
    link_fields[HDR_ECHO_ID_LSB +: HDR_ECHO_ID_WIDTH] = echo_id;
    link_fields[HDR_ECHO_VALID_BIT] = echo_valid;
  end

  // Stamp the header. A replayed flit keeps its sequence number and credit
  // return but takes the current acknowledgement, NAK and epochs, so an old
  // acknowledgement is never sent again.
  always_comb begin
    header = link_fields;
    if (send_replay) begin
      header[HDR_FABRIC_LSB +: HDR_FABRIC_WIDTH] = mem_rdata[HDR_FABRIC_LSB +: HDR_FABRIC_WIDTH];
      header[HDR_CREDIT_COUNT_LSB +: HDR_CREDIT_COUNT_WIDTH] = mem_rdata[HDR_CREDIT_COUNT_LSB +: HDR_CREDIT_COUNT_WIDTH];
      header[HDR_CREDIT_QUEUE_LSB +: HDR_CREDIT_QUEUE_WIDTH] = mem_rdata[HDR_CREDIT_QUEUE_LSB +: HDR_CREDIT_QUEUE_WIDTH];
      header[HDR_CREDIT_VALID_BIT] = mem_rdata[HDR_CREDIT_VALID_BIT];
      header[HDR_SEQ_LSB +: HDR_SEQ_WIDTH] = mem_rdata[HDR_SEQ_LSB +: HDR_SEQ_WIDTH];
      header[7:0] = mem_rdata[7:0];
    end else if (send_sequenced) begin
      header[HDR_FABRIC_LSB +: HDR_FABRIC_WIDTH] = head_valid ? head_flit[HDR_FABRIC_LSB +: HDR_FABRIC_WIDTH] : '0;
      header[HDR_CREDIT_COUNT_LSB +: HDR_CREDIT_COUNT_WIDTH] = return_valid ? return_count : '0;
      header[HDR_CREDIT_QUEUE_LSB +: HDR_CREDIT_QUEUE_WIDTH] = return_valid ? return_queue : '0;
      header[HDR_CREDIT_VALID_BIT] = return_valid;
      header[HDR_SEQ_LSB +: HDR_SEQ_WIDTH] = next_seq;
      header[HDR_VC_LSB +: HDR_VC_WIDTH] = head_valid ? head_flit[HDR_VC_LSB +: HDR_VC_WIDTH] : '0;
      header[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH] = head_valid ? head_flit[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH] : '0;
      header[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] = head_valid ? (FLIT_REQUEST | {2'd0, head_flit[0]}) : FLIT_CREDIT;
    end else if (send_init) begin
      header[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] = FLIT_INIT;
    end else begin
      header[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] = FLIT_NULL;
    end
  end

  // Assemble the flit; lane 7 leaves its CRC bits at 0 for the lanes to fill
  always_comb begin
    flit = '0;
    if (send_replay) begin
      flit[CRC_LSB-1:64] = mem_rdata[CRC_LSB-1:64];
    end else if (send_data) begin
      flit[CRC_LSB-1:64] = head_flit[CRC_LSB-1:64];
    end else if (send_init) begin
      flit[INIT_FREE_LSB +: 192] = own_free;
    end
    flit[63:0] = header;
    if (send_marker) begin
      flit = '0;
    end
  end

  // Drive the lanes and the replay buffer from flops. The lane words are also
  // the write data of the replay buffer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= '0;
      tx_marker <= '0;
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
      mem_addr <= 8'd0;
    end else begin
      tx_valid <= '1;
      tx_marker <= {8{send_marker}};
      mem_ce <= send_sequenced || read_issue;
      mem_we <= send_sequenced;
      mem_addr <= send_sequenced ? next_seq[7:0] : replay_seq[7:0];
    end
  end

  // Store the transmit word inverted, so that the kit's inverted-output flops drive the lanes
  always_ff @(posedge clk) begin
    tx_word_n <= ~flit;
  end

  assign tx_word = ~tx_word_n;

  // Advance the window, and discard it when the link restarts
  always_ff @(posedge clk) begin
    if (!rst_n || seq_restart) begin
      next_seq <= 10'd0;
      newest <= 10'(SEQUENCE_NONE);
      last_acked <= 10'(SEQUENCE_NONE);
      outstanding <= 9'd0;
      window_wraps <= 1'b0;
    end else begin
      if (send_sequenced) begin
        next_seq <= next_seq + 10'd1;
        newest <= next_seq;
      end
      if (ack_progress) begin
        last_acked <= rx_hdr_ack;
      end
      outstanding <= ack_progress ? ack_remaining + 9'(send_sequenced) : outstanding + 9'(send_sequenced);
      case ({ack_progress, send_sequenced})
        2'b00: window_wraps <= (last_acked > newest);
        2'b01: window_wraps <= (last_acked > next_seq);
        2'b10: window_wraps <= (rx_hdr_ack > newest);
        default: window_wraps <= (rx_hdr_ack > next_seq);
      endcase
    end
  end

  assign discard_valid = seq_restart && (outstanding != 9'd0);
  assign discard_count = outstanding;

  // Send one NAK per request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      nak_pending <= 1'b0;
      nak_sent <= 1'b0;
      init_sent <= 1'b0;
      replay_start <= 1'b0;
    end else begin
      nak_pending <= (nak_pending && marker_slot) || rx_nak_request;
      nak_sent <= nak_pending && !marker_slot;
      init_sent <= send_init;
      replay_start <= replay_begin;
    end
  end

  // Complete the CRC from the lane slices: register them, combine, and drive
  // lane 7 four cycles after the word
  always_ff @(posedge clk) begin
    slice <= tx_crc_slice;
  end

  lnk_crc_combine #(
    .SHIFT_ADJUST (-32)
  ) u_crc_combine (
    .slice (slice),
    .crc   (combined)
  );

  assign register_value = combined ^ TX_CRC_CONSTANT;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 32; j++) begin
      tx_crc[j] <= register_value[31-j];
    end
  end

  // Hold the checks off until reset has been seen at two edges in a row and one edge has
  // followed. Each unit's reset copy powers up at any value for one edge, so a single
  // reset edge does not mean that every unit was reset. The flags feed only the checks.
  logic reset_before = 1'b0;
  logic reset_seen = 1'b0;
  logic checks_on = 1'b0;

  always @(posedge clk) begin
    reset_before <= !rst_n;
    if (!rst_n && reset_before) begin
      reset_seen <= 1'b1;
    end
    checks_on <= reset_seen;
  end

  // Check the window, the single port and the replayed data
  assert property (@(posedge clk) disable iff (!rst_n) checks_on |-> outstanding <= 9'(REPLAY_WINDOW))
    else $error("more than %0d flits outstanding", REPLAY_WINDOW);
  assert property (@(posedge clk) disable iff (!rst_n) checks_on |-> (next_seq - last_acked - 10'd1) == 10'(outstanding))
    else $error("window registers disagree");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on |-> !(read_issue && send_sequenced))
    else $error("replay read and write in the same cycle");
  assert property (@(posedge clk) disable iff (!rst_n)
                   checks_on && read_issue |-> ((next_seq - replay_seq) != 10'd0) && ((next_seq - replay_seq) <= 10'(REPLAY_WINDOW)))
    else $error("replay read of a row that does not hold an outstanding flit");
  assert property (@(posedge clk) disable iff (!rst_n || !link_run)
                   checks_on && send_replay |-> (mem_rdata[HDR_SEQ_LSB +: HDR_SEQ_WIDTH] == $past(replay_seq, 2)))
    else $error("replayed flit carries the wrong sequence number");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && replay_pipe[1] |-> !marker_slot)
    else $error("replay slot meets a marker");
  assert property (@(posedge clk) disable iff (!rst_n)
                   checks_on && $past(tx_valid[CRC_LANE] && !tx_marker[CRC_LANE], TX_CRC_DELAY)
                   |-> (tx_crc == flit_crc_field($past(tx_word, TX_CRC_DELAY))))
    else $error("transmit CRC not returned %0d cycles after its word", TX_CRC_DELAY);

endmodule
