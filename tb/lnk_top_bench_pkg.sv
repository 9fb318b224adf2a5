// Top bench definitions and scoreboards

`timescale 1ns/1ps

package lnk_top_bench_pkg;

  // Lane framing
  localparam logic [63:0] MARKER = 64'hA5F0_C33C_5A0F_9669;
  localparam int MARKER_INTERVAL = 2048;
  localparam int MARKER_MISSES = 4;
  localparam logic [57:0] SCRAMBLER_SEED = {58{1'b1}};
  localparam int TRANSMIT_RESTART_IDLE = 10;

  // CRC-32C, MSB-first register
  localparam logic [31:0] CRC_POLY = 32'h1EDC6F41;

  // Flit types
  localparam logic [2:0] TYPE_NULL = 3'd0;
  localparam logic [2:0] TYPE_INIT = 3'd1;
  localparam logic [2:0] TYPE_REQUEST = 3'd2;
  localparam logic [2:0] TYPE_RESPONSE = 3'd3;
  localparam logic [2:0] TYPE_CREDIT = 3'd4;

  // Link layer sizes
  localparam int QUEUES = 32;
  localparam int QUEUE_SLOTS = 32;
  localparam int MAX_OUTSTANDING = 256;
  localparam int STAGING_CREDITS = 11;
  localparam logic [9:0] SEQ_NONE = 10'd1023;

  // Ring frame status as seen by the master
  localparam int RING_PENDING = 0;
  localparam int RING_DONE = 1;
  localparam int RING_REFUSED = 2;
  localparam int RING_NO_TARGET = 3;
  localparam int RING_TIMEOUT = 4;

  // Top registers
  localparam logic [9:0] REG_LINK_CONTROL = 10'h000;
  localparam logic [9:0] REG_LINK_STATUS = 10'h001;
  localparam logic [9:0] REG_CRC_ERRORS = 10'h002;
  localparam logic [9:0] REG_SEQ_ERRORS = 10'h003;
  localparam logic [9:0] REG_NAKS_SENT = 10'h004;
  localparam logic [9:0] REG_REPLAYS = 10'h005;
  localparam logic [9:0] REG_ADDR_DROPS = 10'h006;
  localparam logic [9:0] REG_REPLAY_DISCARDED = 10'h007;
  localparam logic [9:0] REG_DESKEW_RETRIES = 10'h008;
  localparam logic [9:0] REG_QUEUE_LOST = 10'h009;
  localparam logic [9:0] REG_INSTANCE_BLOCK = 10'h00A;
  localparam logic [9:0] REG_ADDR_DROP_INSTANCES = 10'h00B;
  localparam logic [9:0] REG_WINDOW_BASE = 10'h100;

  // Lane registers
  localparam logic [9:0] REG_LANE_CONTROL = 10'h000;
  localparam logic [9:0] REG_LANE_STATUS = 10'h001;
  localparam logic [9:0] REG_MARKER_ERRORS = 10'h002;
  localparam logic [9:0] REG_RX_OVERFLOWS = 10'h003;
  localparam logic [9:0] REG_RX_UNDERFLOWS = 10'h004;
  localparam logic [9:0] REG_TX_OVERFLOWS = 10'h005;
  localparam logic [9:0] REG_TX_UNDERFLOWS = 10'h006;

  // Header fields
  function automatic logic [2:0] flit_type(input logic [511:0] flit);
    return flit[2:0];
  endfunction

  function automatic logic [4:0] flit_queue(input logic [511:0] flit);
    return {flit[5:3], flit[7:6]};
  endfunction

  function automatic logic [9:0] flit_seq(input logic [511:0] flit);
    return flit[17:8];
  endfunction

  function automatic logic [9:0] flit_ack(input logic [511:0] flit);
    return flit[27:18];
  endfunction

  function automatic bit flit_nak(input logic [511:0] flit);
    return flit[28];
  endfunction

  function automatic bit flit_credit_valid(input logic [511:0] flit);
    return flit[29];
  endfunction

  function automatic logic [4:0] flit_credit_queue(input logic [511:0] flit);
    return flit[34:30];
  endfunction

  function automatic logic [2:0] flit_credit_count(input logic [511:0] flit);
    return flit[37:35];
  endfunction

  function automatic logic [3:0] flit_init_id(input logic [511:0] flit);
    return flit[41:38];
  endfunction

  function automatic logic [3:0] flit_echo_id(input logic [511:0] flit);
    return flit[45:42];
  endfunction

  function automatic bit flit_echo_valid(input logic [511:0] flit);
    return flit[46];
  endfunction

  function automatic int unsigned flit_tag(input logic [511:0] flit);
    return flit[159:128];
  endfunction

  function automatic bit is_sequenced(input logic [2:0] kind);
    return kind == TYPE_REQUEST || kind == TYPE_RESPONSE || kind == TYPE_CREDIT;
  endfunction

  function automatic int init_free(input logic [511:0] flit, input int queue);
    return int'(flit[64 + 6 * queue +: 6]);
  endfunction

  // Bits that the link layer owns: sequence, ack, nak, credit return, epochs and the CRC
  function automatic logic [511:0] link_fields_mask();
    logic [511:0] mask;
    mask = '0;
    mask[46:8] = '1;
    mask[511:480] = '1;
    return mask;
  endfunction

  // Bits that a replay may change: ack, nak, epochs and the CRC
  function automatic logic [511:0] replay_fields_mask();
    logic [511:0] mask;
    mask = '0;
    mask[28:18] = '1;
    mask[46:38] = '1;
    mask[511:480] = '1;
    return mask;
  endfunction

  // Sequence distance b - a modulo 1024
  function automatic int seq_distance(input logic [9:0] a, input logic [9:0] b);
    return int'(10'(b - a));
  endfunction

  // CRC register step over one bit, as the specification defines it
  function automatic logic [31:0] crc_bit(input logic [31:0] crc, input logic data);
    logic feedback;
    feedback = crc[31] ^ data;
    return {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
  endfunction

  // Byte table of the same register: entry b is eight steps from b in the top byte
  typedef logic [31:0] crc_table_t [256];

  function automatic crc_table_t crc_table_build();
    crc_table_t table_value;
    logic [31:0] crc;
    for (int b = 0; b < 256; b++) begin
      crc = 32'(b) << 24;
      for (int i = 0; i < 8; i++) begin
        crc = crc_bit(crc, 1'b0);
      end
      table_value[b] = crc;
    end
    return table_value;
  endfunction

  localparam crc_table_t CRC_TABLE = crc_table_build();

  // The CRC functions are compiled once instead of at every call
  function automatic logic [31:0] crc_run(input logic [511:0] flit, input int bytes);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    logic [7:0] data;
    crc = 32'hFFFF_FFFF;
    for (int m = 0; m < bytes; m++) begin
      data = {<<{flit[8 * m +: 8]}};
      crc = {crc[23:0], 8'h0} ^ CRC_TABLE[crc[31:24] ^ data];
    end
    return crc;
  endfunction

  // The same, bit by bit, to check the table
  function automatic logic [31:0] crc_run_serial(input logic [511:0] flit, input int bits);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    logic feedback;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < bits; i++) begin
      feedback = crc[31] ^ flit[i];
      crc = {crc[30:0], 1'b0} ^ (feedback ? CRC_POLY : 32'h0);
    end
    return crc;
  endfunction

  // Place the CRC of bits 0 to 479 in bits 511:480, register MSB first
  function automatic logic [511:0] with_crc(input logic [511:0] flit);
    logic [31:0] crc;
    logic [511:0] result;
    crc = crc_run(flit, 60);
    result = flit;
    result[511:480] = {<<{crc}};
    return result;
  endfunction

  function automatic bit crc_good(input logic [511:0] flit);
    return crc_run(flit, 64) == 32'h0;
  endfunction

  // Scrambler: k = s[57] ^ s[38] per bit, s shifts left and takes k. The bench keeps the
  // state bit-reversed (history[i] = s[57-i]), so a word is three vector steps. Returns the
  // next state above the scrambled word.
  function automatic logic [121:0] scramble(input logic [57:0] history, input logic [63:0] word);
    logic [121:0] stream;
    stream = '0;
    stream[57:0] = history;
    stream[96:58] = stream[38:0] ^ stream[57:19];
    stream[121:97] = stream[63:39] ^ stream[82:58];
    return {stream[121:64], word ^ stream[121:58]};
  endfunction

  // The specification's bit-serial scrambler on a normal state, to check the vector form
  function automatic logic [63:0] scramble_serial(inout logic [57:0] state, input logic [63:0] word);
    /*verilator no_inline_task*/
    logic [63:0] result;
    logic key;
    for (int i = 0; i < 64; i++) begin
      key = state[57] ^ state[38];
      result[i] = word[i] ^ key;
      state = {state[56:0], key};
    end
    return result;
  endfunction

  // Compare the fast forms with the serial definitions; returns the number of disagreements
  function automatic int self_check(input logic [511:0] seed);
    logic [511:0] flit;
    logic [57:0] state;
    logic [57:0] history;
    logic [63:0] word;
    logic [63:0] fast;
    int mismatches;
    mismatches = 0;
    flit = seed;
    for (int trial = 0; trial < 100; trial++) begin
      flit = {flit[510:0], flit[511] ^ flit[500] ^ flit[3]} ^ {16{32'(trial) * 32'h9E37_79B9}};
      if (crc_run(flit, 60) != crc_run_serial(flit, 480) || crc_run(flit, 64) != crc_run_serial(flit, 512)) begin
        mismatches++;
      end
      state = flit[57:0];
      history = {<<{state}};
      word = flit[127:64];
      {history, fast} = scramble(history, word);
      if (fast != scramble_serial(state, word) || history != {<<{state}}) begin
        mismatches++;
      end
    end
    flit = with_crc(seed);
    if (crc_run(flit, 64) != 32'h0) begin
      mismatches++;
    end
    return mismatches;
  endfunction

  // Window registers of instance i, window w
  function automatic logic [9:0] window_address(input int instance_index, input int window, input int word);
    return REG_WINDOW_BASE + 10'(8 * instance_index + 4 * window + word);
  endfunction

  // Scoreboard entry: a flit on its way through the port
  typedef struct {
    logic [511:0] flit;
    int unsigned tag;
    bit maybe_lost;
    longint sent_cycle;
    longint order;
    bit blockable;
  } expect_t;

  // Partner to port to fabric, and fabric to port to partner
  expect_t to_fabric[QUEUES][$];
  expect_t to_partner[QUEUES][$];

  // Loss accounting; an entry older than the mark of its side may be lost
  int lost_to_fabric = 0;
  int lost_to_partner = 0;
  int block_open_dropped = 0;
  longint next_order [2] = '{default: 0};
  longint maybe_below [2] = '{default: 0};

  // Loops over the queues take their bound from a variable, so that the simulator builds
  // one loop instead of unrolling it at every call
  int queue_count = QUEUES;

  // Errors
  int errors = 0;
  int error_limit = 12;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %0.1f ns: %s", $realtime, message);
  endfunction

  // Clock settings, written by the bench before the clocks start. The partner's clock takes its
  // offset at every edge, so a scenario may change it on a running link.
  real core_period_ns = 0.8888;
  real partner_ppm = 0.0;
  bit clocks_configured = '0;

  // Core cycle count, advanced by the bench
  longint core_cycle = 0;

  // Set once the resets have acted: outputs are judged only from then on
  bit checks_armed = 1'b0;

  // Receive latency from the lane take to the queue SRAM write, kept by the bound monitors
  int rx_sram_cycles_max = 0;
  int rx_sram_flits = 0;

  // Traffic control
  bit ingress_enable = '0;
  bit [QUEUES-1:0] ingress_queues = '0;
  bit partner_enable = '0;
  bit [QUEUES-1:0] partner_queues = '0;
  bit [QUEUES-1:0] partner_request_queues = '0;
  bit [QUEUES-1:0] partner_drain_stall = '0;
  bit [QUEUES-1:0] egress_stall = '0;
  bit egress_hold_grants = '0;

  // Egress grants in strict turn over these queues, one per cycle, when any is set
  bit [QUEUES-1:0] egress_turn_queues = '0;

  // Egress grants given first, one per cycle in this order. The turn then starts again from its
  // lowest queue.
  int egress_grant_order[$];

  // Cycles from a staging credit pulse to the earliest flit that it pays for
  int fabric_credit_delay = 1;

  // Fabric accesses for the first cycle after a core reset
  bit ingress_offer_without_credit = '0;
  int egress_credit_in_reset = -1;

  // Credits the fabric holds
  int fabric_staging_credits = 0;
  int fabric_queue_credits[QUEUES] = '{default: 0};
  int fabric_egress_held[QUEUES] = '{default: 0};

  // Address windows known to the bench, per instance and window (granules); cleared by the bench
  // at the start
  logic [57:0] window_low[8][2];
  logic [57:0] window_high[8][2];
  bit window_set[8][2];

  // Directed addresses for the window edge run: when set, the partner sends these requests
  logic [57:0] directed_granule[$];
  int directed_queue[$];

  // INSTANCE_BLOCK as the partner expects it for the requests that it builds now. Requests of
  // an instance in block_open are built close to a write of its bit, so their outcome is left
  // open and decided from the tracked requests afterwards.
  bit [7:0] instance_block = '0;
  bit [7:0] block_open = '0;

  // Requests and responses of the tracked instances: build cycle and the cycle in which they
  // left on fab_tx
  localparam int OUTCOME_PASS = 0;
  localparam int OUTCOME_DROP = 1;
  localparam int OUTCOME_OPEN = 2;

  typedef struct {
    int unsigned tag;
    int queue;
    bit request;
    logic [57:0] granule;
    longint sent;
    longint delivered;
    int outcome;
  } tracked_t;

  bit [7:0] track_instances = '0;
  tracked_t tracked[$];
  int tracked_index[int unsigned];

  function automatic void track_flit(input logic [511:0] flit, input int queue, input int outcome);
    tracked_t entry;
    entry.tag = flit[159:128];
    entry.queue = queue;
    entry.request = flit[2:0] == TYPE_REQUEST;
    entry.granule = flit[127:70];
    entry.sent = core_cycle;
    entry.delivered = -1;
    entry.outcome = outcome;
    tracked_index[entry.tag] = tracked.size();
    tracked.push_back(entry);
  endfunction

  // Counters of the fabric models
  longint fabric_in_flits = 0;
  longint fabric_out_flits = 0;
  longint fabric_out_by_queue[QUEUES] = '{default: 0};
  longint fabric_out_run_by_queue[QUEUES] = '{default: 0};
  longint partner_accepted_by_queue[QUEUES] = '{default: 0};

  // Partner requests
  int partner_reset_request = 0;
  bit partner_lane_skew = '0;
  bit partner_restart_request = '0;
  int partner_init_repeats = 0;
  int partner_bad_ack = 0;
  int partner_corrupt_data = 0;
  int partner_corrupt_nak = 0;
  int partner_corrupt_init = 0;
  int partner_corrupt_marker_lane = -1;
  bit [7:0] partner_corrupt_markers = '0;
  bit [7:0] partner_lane_clock_stop = '0;
  int partner_lane_pause[8] = '{default: 0};
  int partner_corrupt_before_credit = 0;
  int partner_corrupt_port_nak = 0;
  int partner_corrupt_port_init = 0;
  bit partner_corrupt_seq_active = '0;
  logic [9:0] partner_corrupt_seq = '0;

  // Partner behaviour: an acknowledgement held at its value, the cycles spent in DOWN at a link
  // restart, and new flits sent to its queues in strict turn, waiting for the next queue's credit
  bit partner_ack_stall = '0;
  int partner_restart_down = 1;
  bit partner_strict_turn = '0;

  // Restart the partner's turn at its lowest queue with the next new flit
  bit partner_turn_restart = '0;

  // New flits to the queue with the most credits, the turn deciding between equals
  bit partner_most_credits = '0;

  // Cycles added to the partner's channel from the port, beyond the assumed PHY latency
  int partner_receive_extra = 0;

  // Partner observables
  int partner_outstanding = 0;
  logic [9:0] partner_next_seq = '0;
  logic [9:0] partner_port_seq = '0;
  int partner_credits[QUEUES] = '{default: 0};
  int partner_queue_used[QUEUES] = '{default: 0};
  realtime partner_marker_time[8] = '{default: 0};
  longint partner_marker_cycle = 0;

  // Partner event counts
  int partner_accepted = 0;
  int partner_sent = 0;
  int partner_bad_flits = 0;
  int partner_naks_sent = 0;
  int partner_naks_received = 0;
  int partner_replays = 0;
  int partner_timer_replays = 0;
  int partner_discarded = 0;
  int partner_init_entries = 0;
  int partner_run_entries = 0;
  int partner_port_resets = 0;
  int partner_repeats_seen = 0;
  int partner_stale_flits = 0;
  int partner_duplicates = 0;
  int partner_outside_run = 0;
  int port_outstanding_max = 0;
  int partner_directed_drops = 0;
  int partner_blocked_drops = 0;
  int partner_corrupted_sent = 0;
  int partner_corrupted_received = 0;
  int partner_alignments = 0;
  int partner_alignment_errors = 0;
  int partner_lock_losses = 0;
  int partner_marker_errors[8] = '{default: 0};
  int partner_restarts[8] = '{default: 0};
  int partner_restart_idle_min[8] = '{default: -1};

  // Requests to the ring master, served in order
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_CHECK = 2;
  localparam int RING_NONZERO = 3;

  // A check whose read frame carries all ones in W1 and W2, which a read must ignore
  localparam int RING_CHECK_FILLED = 4;

  typedef struct {
    int kind;
    int hop;
    logic [9:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    bit single;
    string name;
    int id;
  } ring_request_t;

  ring_request_t ring_requests[$];
  int ring_next_id = 0;
  int ring_done_id = 0;
  logic [31:0] ring_last_data = '0;
  int ring_last_status = 0;

  // Queue a ring access and return its id
  function automatic int ring_post(input int kind, input int hop, input logic [9:0] address,
                                   input logic [31:0] data, input logic [31:0] mask, input string name,
                                   input bit single);
    ring_request_t request;
    ring_next_id++;
    request.kind = kind;
    request.hop = hop;
    request.address = address;
    request.data = data;
    request.mask = mask;
    request.single = single;
    request.name = name;
    request.id = ring_next_id;
    ring_requests.push_back(request);
    return ring_next_id;
  endfunction

  // Return whether a request for instance i at granule g passes its windows
  function automatic bit in_window(input int instance_index, input logic [57:0] granule);
    for (int w = 0; w < 2; w++) begin
      if (window_set[instance_index][w] && granule >= window_low[instance_index][w] &&
          granule <= window_high[instance_index][w]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Mark every flit still expected on one side as possibly lost
  function automatic void mark_all_maybe(input bit partner_side);
    maybe_below[partner_side] = next_order[partner_side];
  endfunction

  function automatic bit entry_maybe(input bit partner_side, input expect_t entry);
    return entry.maybe_lost || entry.order < maybe_below[partner_side];
  endfunction

  // Expect a flit on one side
  function automatic void expect_flit(input bit partner_side, input int queue, input logic [511:0] flit);
    expect_t entry;
    entry.flit = flit;
    entry.tag = flit[159:128];
    entry.maybe_lost = 1'b0;
    entry.sent_cycle = core_cycle;
    entry.blockable = 1'b0;
    entry.order = next_order[partner_side];
    next_order[partner_side]++;
    if (partner_side) begin
      to_partner[queue].push_back(entry);
    end else begin
      to_fabric[queue].push_back(entry);
    end
  endfunction

  // Leave the outcome of the flit just expected in a queue open
  function automatic void expect_open(input int queue);
    to_fabric[queue][to_fabric[queue].size() - 1].maybe_lost = 1'b1;
    to_fabric[queue][to_fabric[queue].size() - 1].blockable = 1'b1;
  endfunction

  // Forget the open flits that never arrived; returns their number
  function automatic int forget_open();
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++) begin
      for (int i = to_fabric[q].size() - 1; i >= 0; i--) begin
        if (to_fabric[q][i].blockable) begin
          to_fabric[q].delete(i);
          count++;
        end
      end
    end
    return count;
  endfunction

  // Count the flits still expected on one side, all or only those that must arrive
  function automatic int pending_entries(input bit partner_side, input bit firm_only);
    int count;
    count = 0;
    for (int q = 0; q < queue_count; q++) begin
      if (partner_side) begin
        foreach (to_partner[q][i]) begin
          count += (!firm_only || !entry_maybe(1'b1, to_partner[q][i])) ? 1 : 0;
        end
      end else begin
        foreach (to_fabric[q][i]) begin
          count += (!firm_only || !entry_maybe(1'b0, to_fabric[q][i])) ? 1 : 0;
        end
      end
    end
    return count;
  endfunction

  // Mark one flit expected at the fabric as possibly lost
  function automatic void mark_maybe_to_fabric(input int queue, input int unsigned tag);
    foreach (to_fabric[queue][i]) begin
      if (to_fabric[queue][i].tag == tag) begin
        to_fabric[queue][i].maybe_lost = 1'b1;
      end
    end
  endfunction

  // Match a delivered flit against the head of its queue; heads that may be lost are skipped
  function automatic void match_delivery(input bit partner_side, input int queue, input logic [511:0] flit);
    logic [511:0] mask;
    expect_t head;
    string where;
    where = partner_side ? "partner" : "fabric egress";
    mask = link_fields_mask();
    forever begin
      if (partner_side ? to_partner[queue].size() == 0 : to_fabric[queue].size() == 0) begin
        fail($sformatf("%s queue %0d: unexpected flit tag %08h", where, queue, flit_tag(flit)));
        return;
      end
      head = partner_side ? to_partner[queue][0] : to_fabric[queue][0];
      if (head.tag == flit_tag(flit)) begin
        if (partner_side) begin
          void'(to_partner[queue].pop_front());
        end else begin
          void'(to_fabric[queue].pop_front());
        end
        if ((head.flit & ~mask) !== (flit & ~mask)) begin
          fail($sformatf("%s queue %0d tag %08h: content differs from the flit sent", where, queue, head.tag));
        end
        return;
      end
      if (!entry_maybe(partner_side, head)) begin
        fail($sformatf("%s queue %0d: got tag %08h, expected tag %08h", where, queue, flit_tag(flit), head.tag));
        return;
      end
      if (partner_side) begin
        void'(to_partner[queue].pop_front());
        lost_to_partner++;
      end else begin
        void'(to_fabric[queue].pop_front());
        if (head.blockable) begin
          block_open_dropped++;
        end else begin
          lost_to_fabric++;
        end
      end
    end
  endfunction

endpackage
