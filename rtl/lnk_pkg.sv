// Link port shared definitions

package lnk_pkg;

  // Lane framing
  localparam logic [63:0] MARKER = 64'hA5F0_C33C_5A0F_9669;
  localparam int MARKER_PERIOD = 2048;
  localparam int MARKER_MISS_LIMIT = 4;

  // Scrambler x^58 + x^39 + 1
  localparam logic [57:0] SEED = 58'h3FF_FFFF_FFFF_FFFF;

  // Depth of both lane FIFOs
  localparam int LANE_FIFO_DEPTH = 24;

  // Transmit timing in core cycles
  localparam int TX_CRC_DELAY = 4;

  // Smallest level at which the transmit FIFO starts reading. The synchronized write
  // pointer can be one word late on any cycle, so one word is kept as margin.
  localparam int TX_START_LEVEL = 2;

  // CRC-32C, MSB-first register
  localparam logic [31:0] CRC_POLY = 32'h1EDC6F41;
  localparam logic [31:0] CRC_INIT = 32'hFFFF_FFFF;

  typedef logic [31:0][31:0] crc_matrix_t;

  // Flit header in lane 0
  localparam int HDR_TYPE_LSB = 0;
  localparam int HDR_TYPE_WIDTH = 3;
  localparam int HDR_INSTANCE_LSB = 3;
  localparam int HDR_INSTANCE_WIDTH = 3;
  localparam int HDR_VC_LSB = 6;
  localparam int HDR_VC_WIDTH = 2;
  localparam int HDR_SEQ_LSB = 8;
  localparam int HDR_SEQ_WIDTH = 10;
  localparam int HDR_ACK_LSB = 18;
  localparam int HDR_ACK_WIDTH = 10;
  localparam int HDR_NAK_BIT = 28;
  localparam int HDR_CREDIT_VALID_BIT = 29;
  localparam int HDR_CREDIT_QUEUE_LSB = 30;
  localparam int HDR_CREDIT_QUEUE_WIDTH = 5;
  localparam int HDR_CREDIT_COUNT_LSB = 35;
  localparam int HDR_CREDIT_COUNT_WIDTH = 3;
  localparam int HDR_INIT_ID_LSB = 38;
  localparam int HDR_INIT_ID_WIDTH = 4;
  localparam int HDR_ECHO_ID_LSB = 42;
  localparam int HDR_ECHO_ID_WIDTH = 4;
  localparam int HDR_ECHO_VALID_BIT = 46;
  localparam int HDR_FABRIC_LSB = 47;
  localparam int HDR_FABRIC_WIDTH = 17;

  // Flit types
  localparam logic [2:0] FLIT_NULL = 3'd0;
  localparam logic [2:0] FLIT_INIT = 3'd1;
  localparam logic [2:0] FLIT_REQUEST = 3'd2;
  localparam logic [2:0] FLIT_RESPONSE = 3'd3;
  localparam logic [2:0] FLIT_CREDIT = 3'd4;

  // Flit layout
  localparam int ADDRESS_LANE = 1;
  localparam int ADDRESS_GRANULE_LSB = 6;
  localparam int CRC_LANE = 7;
  localparam int CRC_LSB = 480;
  localparam int INIT_FREE_LSB = 64;
  localparam int INIT_FREE_WIDTH = 6;
  localparam int SEQUENCE_NONE = 1023;

  // Register ring frame
  localparam int RING_FRAME_WORDS = 4;
  localparam logic [1:0] RING_OP_READ = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam int RING_OP_LSB = 14;
  localparam int RING_HOP_LSB = 10;
  localparam int RING_HOP_WIDTH = 4;
  localparam int RING_ADDR_WIDTH = 10;
  localparam logic [1:0] RING_STATUS_PENDING = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE = 2'd1;
  localparam logic [1:0] RING_STATUS_REFUSED = 2'd2;
  localparam logic [1:0] RING_STATUS_NO_TARGET = 2'd3;

  // Lane registers
  localparam logic [9:0] LANE_CONTROL = 10'h000;
  localparam logic [9:0] LANE_STATUS = 10'h001;
  localparam logic [9:0] LANE_MARKER_ERRORS = 10'h002;
  localparam logic [9:0] LANE_RX_OVERFLOWS = 10'h003;
  localparam logic [9:0] LANE_RX_UNDERFLOWS = 10'h004;
  localparam logic [9:0] LANE_TX_OVERFLOWS = 10'h005;
  localparam logic [9:0] LANE_TX_UNDERFLOWS = 10'h006;

  // Advance the scrambler by one data bit position
  function automatic logic [57:0] scrambler_step(input logic [57:0] state);
    logic key;
    key = state[57] ^ state[38];
    return {state[56:0], key};
  endfunction

  // Return the 64-bit key applied to one word
  function automatic logic [63:0] scrambler_key(input logic [57:0] state);
    logic [57:0] current;
    logic [63:0] key;
    current = state;
    for (int i = 0; i < 64; i++) begin
      key[i] = current[57] ^ current[38];
      current = scrambler_step(current);
    end
    return key;
  endfunction

  // Return the state after one word
  function automatic logic [57:0] scrambler_advance(input logic [57:0] state);
    logic [57:0] current;
    current = state;
    for (int i = 0; i < 64; i++) begin
      current = scrambler_step(current);
    end
    return current;
  endfunction

  // Return the state bits that feed each key bit of a word
  function automatic logic [63:0][57:0] scrambler_key_rows();
    logic [63:0][57:0] rows;
    logic [63:0] column;
    for (int i = 0; i < 58; i++) begin
      column = scrambler_key(58'h1 << i);
      for (int j = 0; j < 64; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  // Return the state bits that feed each bit of the next state
  function automatic logic [57:0][57:0] scrambler_advance_rows();
    logic [57:0][57:0] rows;
    logic [57:0] column;
    for (int i = 0; i < 58; i++) begin
      column = scrambler_advance(58'h1 << i);
      for (int j = 0; j < 58; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  // Process one data bit
  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic data_bit);
    logic feedback;
    feedback = crc[31] ^ data_bit;
    return {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
  endfunction

  // Process a 64-bit word, bit 0 first
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] current;
    current = crc;
    for (int i = 0; i < 64; i++) begin
      current = crc_step(current, word[i]);
    end
    return current;
  endfunction

  // Return the CRC remainder of one lane word, from a zero register
  function automatic logic [31:0] crc_slice(input logic [63:0] word);
    return crc_word(32'h0, word);
  endfunction

  // Multiply by x modulo G
  function automatic logic [31:0] crc_times_x(input logic [31:0] value);
    return crc_step(value, 1'b0);
  endfunction

  // Multiply by the inverse of x modulo G. G has a constant term, so adding G makes
  // an odd value divisible by x.
  function automatic logic [31:0] crc_divide_x(input logic [31:0] value);
    if (value[0]) begin
      return {1'b1, value[31:1] ^ CRC_POLY[31:1]};
    end
    return {1'b0, value[31:1]};
  endfunction

  // Multiply by x^n modulo G, n of either sign
  function automatic logic [31:0] crc_shift(input logic [31:0] value, input int n);
    logic [31:0] current;
    current = value;
    if (n >= 0) begin
      for (int i = 0; i < n; i++) begin
        current = crc_times_x(current);
      end
    end else begin
      for (int i = 0; i < -n; i++) begin
        current = crc_divide_x(current);
      end
    end
    return current;
  endfunction

  // Build the matrix of x^n modulo G, one column per input bit
  function automatic crc_matrix_t crc_shift_matrix(input int n);
    crc_matrix_t matrix;
    for (int j = 0; j < 32; j++) begin
      matrix[j] = crc_shift(32'h1 << j, n);
    end
    return matrix;
  endfunction

  // Apply a shift matrix
  function automatic logic [31:0] crc_matrix_apply(input crc_matrix_t matrix, input logic [31:0] value);
    logic [31:0] result;
    result = 32'h0;
    for (int j = 0; j < 32; j++) begin
      if (value[j]) begin
        result = result ^ matrix[j];
      end
    end
    return result;
  endfunction

  // Turn a matrix into one row per output bit, so each bit can be built as a
  // balanced XOR reduction: out[i] = ^(value & rows[i])
  function automatic crc_matrix_t crc_matrix_rows(input crc_matrix_t matrix);
    crc_matrix_t rows;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 32; j++) begin
        rows[i][j] = matrix[j][i];
      end
    end
    return rows;
  endfunction

  // Return the input bits that feed each bit of a lane slice
  function automatic logic [31:0][63:0] crc_slice_rows();
    logic [31:0][63:0] rows;
    logic [31:0] column;
    for (int i = 0; i < 64; i++) begin
      column = crc_slice(64'h1 << i);
      for (int j = 0; j < 32; j++) begin
        rows[j][i] = column[j];
      end
    end
    return rows;
  endfunction

  // Shift of lane k's receive slice to the end of the flit
  function automatic int crc_rx_shift(input int lane);
    return 64 * (7 - lane);
  endfunction

  // Shift of lane k's transmit slice to flit bit 480
  function automatic int crc_tx_shift(input int lane);
    return 64 * (7 - lane) - 32;
  endfunction

  // Receive residue of a good flit and the transmit start term
  localparam logic [31:0] RESIDUE = crc_shift(CRC_INIT, 512);
  localparam logic [31:0] TX_CRC_CONSTANT = crc_shift(CRC_INIT, 480);

  // Gray pointers with an offset
  localparam int GRAY_MAX_WIDTH = 6;

  function automatic int gray_width(input int depth);
    return $clog2(2 * depth);
  endfunction

  // Use the middle 2*depth codes of the reflected sequence, so the wrap changes one bit
  function automatic int gray_offset(input int depth);
    return (1 << (gray_width(depth) - 1)) - depth;
  endfunction

  // Encode a pointer index 0 .. 2*depth-1
  function automatic logic [GRAY_MAX_WIDTH-1:0] gray_encode(input int depth, input logic [GRAY_MAX_WIDTH-1:0] index);
    logic [GRAY_MAX_WIDTH-1:0] value;
    value = index + GRAY_MAX_WIDTH'(gray_offset(depth));
    return value ^ (value >> 1);
  endfunction

  // Decode back to the pointer index
  function automatic logic [GRAY_MAX_WIDTH-1:0] gray_decode(input int depth, input logic [GRAY_MAX_WIDTH-1:0] code);
    logic [GRAY_MAX_WIDTH-1:0] value;
    value[GRAY_MAX_WIDTH-1] = code[GRAY_MAX_WIDTH-1];
    for (int i = GRAY_MAX_WIDTH - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value - GRAY_MAX_WIDTH'(gray_offset(depth));
  endfunction

  // ---- Transmit link layer and top registers ----

  // Staging entries: a fabric loop of 8 cycles from credit pulse to flit, plus 3 cycles
  // from that flit at the port to the credit pulse that its entry frees
  localparam int STAGE_DEPTH = 11;
  localparam int CREDIT_COUNT_MAX = 7;
  localparam int REPLAY_WINDOW = 256;

  // Replay timer: over twice the acknowledgement round trip of about 100 cycles,
  // and the time to fill the window at one flit per cycle
  localparam int REPLAY_TIMEOUT = 256;

  // Cycles in INIT before the first init flit, so that flits accepted just before
  // the state change are allocated before the free slots are reported
  localparam int INIT_SETTLE = 8;

  // Link states
  localparam logic [1:0] LINK_DOWN = 2'd0;
  localparam logic [1:0] LINK_INIT = 2'd1;
  localparam logic [1:0] LINK_RUN = 2'd2;

  // Top registers
  localparam logic [9:0] TOP_LINK_CONTROL = 10'h000;
  localparam logic [9:0] TOP_LINK_STATUS = 10'h001;
  localparam logic [9:0] TOP_CRC_ERRORS = 10'h002;
  localparam logic [9:0] TOP_SEQ_ERRORS = 10'h003;
  localparam logic [9:0] TOP_NAKS_SENT = 10'h004;
  localparam logic [9:0] TOP_REPLAYS = 10'h005;
  localparam logic [9:0] TOP_ADDR_DROPS = 10'h006;
  localparam logic [9:0] TOP_REPLAY_DISCARDED = 10'h007;
  localparam logic [9:0] TOP_DESKEW_RETRIES = 10'h008;
  localparam logic [9:0] TOP_QUEUE_LOST = 10'h009;
  localparam logic [9:0] TOP_INSTANCE_BLOCK = 10'h00A;
  localparam logic [9:0] TOP_ADDR_DROP_INSTANCES = 10'h00B;
  localparam logic [9:0] TOP_WINDOW_BASE = 10'h100;

  // Return the CRC field of a flit as lane 7 sends it: bit j holds register bit 31-j
  function automatic logic [31:0] flit_crc_field(input logic [511:0] flit);
    logic [31:0] crc;
    logic [31:0] field;
    crc = CRC_INIT;
    for (int i = 0; i < CRC_LSB; i++) begin
      crc = crc_step(crc, flit[i]);
    end
    for (int j = 0; j < 32; j++) begin
      field[j] = crc[31-j];
    end
    return field;
  endfunction

  // Receive queues and egress

  localparam int QUEUE_COUNT = 32;
  localparam int QUEUE_SLOTS = 32;
  localparam int QUEUE_BANKS = 4;
  localparam int EGRESS_ENTRIES = 3;
  localparam int AHEAD_ENTRIES = 2;
  localparam int FABRIC_CREDIT_WIDTH = 6;

  // Controls from the queue controller to the queue memory. The egress selects come once
  // per column ([column][bank] and [column][entry]), each copy driving 128 bits.
  typedef struct packed {
    logic            write_valid;
    logic [1:0]      write_bank;
    logic [7:0]      write_row;
    logic [3:0]      read_enable;
    logic [3:0][7:0] read_row;
    logic [3:0][3:0] port_a_bank;
    logic [3:0][1:0] port_a_ahead;
    logic [3:0][3:0] port_b_bank;
    logic [1:0]      ahead_load;
    logic [EGRESS_ENTRIES-1:0]      entry_load;
    logic [3:0][EGRESS_ENTRIES-1:0] entry_from_b;
    logic [3:0][EGRESS_ENTRIES-1:0] out_entry;
  } queue_mem_ctrl_t;

endpackage
