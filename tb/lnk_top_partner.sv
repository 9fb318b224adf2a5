// Link partner model for the top bench

`timescale 1ns/1ps

module lnk_top_partner
  import lnk_top_bench_pkg::*;
(
  output logic [7:0]       rx_fclk,
  output logic [7:0][63:0] rx_data,
  input  logic [7:0]       tx_fclk,
  input  logic [7:0][63:0] tx_data
);

  // The partner is a port like this one behind the assumed PHY and channel: 16 cycles of PHY
  // and channel each way, plus its own transmit and receive stages.
  localparam int PHY_LATENCY = 16;
  localparam int OWN_TX_STAGES = 12;
  localparam int OWN_RX_STAGES = 12;
  localparam int TX_LATENCY = PHY_LATENCY + OWN_TX_STAGES;

  // Lane-to-lane channel skew, in words, when a run asks for it: up to the stated 4 words
  localparam int MAX_SKEW = 4;
  localparam int LANE_SKEW [8] = '{0, 4, 1, 3, 2, 4, 0, 2};
  localparam int PIPE_DEPTH = TX_LATENCY + MAX_SKEW + 1;
  localparam int RX_LATENCY = PHY_LATENCY + OWN_RX_STAGES;
  localparam int REPLAY_TIMEOUT = 256;
  localparam int INIT_SETTLE = 8;

  // The partner's own queue path: a flit can leave its queue 10 cycles after it is accepted,
  // and the freed slot is ready for a header 5 cycles after it leaves
  localparam int EGRESS_DELAY = 10;
  localparam int REPORT_DELAY = 5;

  // Lane phases as fractions of a period; lane 0's clock is the partner's reference
  localparam real REFERENCE_PHASE = 0.17;
  localparam real LANE_PHASE [8] = '{0.0, 0.62, 0.37, 0.90, 0.24, 0.75, 0.49, 0.13};

  typedef enum int {DOWN, INIT, RUN} link_state_t;

  typedef struct {
    logic [511:0] flit;
    bit marker;
  } wire_item_t;

  typedef struct {
    logic [511:0] flit;
    longint ready;
  } receive_item_t;

  logic partner_clock;
  real half_period;

  // Link layer state
  link_state_t state;
  logic [3:0] epoch;
  bit peer_known;
  int trace_flits;
  int trace_sent;
  int settle;
  bit init_sent;
  logic [3:0] peer_epoch;
  logic [9:0] next_seq;
  logic [9:0] acked;
  logic [511:0] replay_flit [1024];
  int unsigned replay_tag [1024];
  bit replaying;
  logic [9:0] replay_next;
  int replay_timer;
  int credits [QUEUES];
  int queue_used [QUEUES];
  longint queue_arrivals [QUEUES][$];
  longint free_ready [$];
  int free_queue [$];
  int pending_return [QUEUES];
  int snapshot_free [QUEUES];
  int send_pointer;
  int return_pointer;
  int drain_pointer;
  logic [9:0] expected;
  bit nak_episode;
  bit nak_pending;
  logic [9:0] ack_sent_latest;
  bit port_ack_seen;
  logic [9:0] port_ack_last;
  logic [511:0] seen_flit [1024];
  bit seen_valid [1024];
  int unsigned tag_count [QUEUES];
  int marker_count;
  longint cycle;
  bit in_reset;
  int reset_hold;
  int down_hold;
  bit ack_held;
  logic [9:0] ack_frozen;
  bit port_epoch_seen;
  logic [3:0] port_epoch_init;

  // Transmit pipe to the wire and scrambler per lane
  wire_item_t transmit_pipe [PIPE_DEPTH];
  logic [57:0] transmit_scrambler [8];
  logic [63:0] wire_word [8];
  logic [63:0] lane_held [8];
  logic [63:0] lane_words [8][$];

  // Receive lanes
  bit lane_locked [8];
  int lane_position [8];
  int lane_misses [8];
  bit lane_first_next [8];
  logic [57:0] lane_scrambler [8];
  logic [64:0] lane_queue [8][$];
  bit aligned;
  receive_item_t receive_pipe [$];

  assign partner_clock = g_lane[0].clock;

  // Lane clocks; each word is taken at the rising edge and launched at the falling edge
  for (genvar k = 0; k < 8; k++) begin : g_lane
    logic clock;
    logic [63:0] data;
    logic stopped = 1'b0;
    logic paused = 1'b0;

    // A stopped lane clock stays low and the words meanwhile are lost. A paused lane keeps
    // its word for one more cycle and sends the following words later, so its channel
    // delay grows by one word. Both are decided while the clock is low.
    always @(negedge clock) begin
      data = lane_held[k];
      paused = partner_lane_pause[k] > 0;
      if (paused) begin
        partner_lane_pause[k]--;
      end
      stopped = paused || partner_lane_clock_stop[k];
    end

    assign rx_fclk[k] = clock && !stopped;
    assign rx_data[k] = data;

    initial begin
      realtime edge_time;
      clock = 1'b0;
      data = '0;
      wait (clocks_configured);
      half_period = core_period_ns / (1.0 + partner_ppm * 1.0e-6) / 2.0;
      edge_time = (2.0 + REFERENCE_PHASE + LANE_PHASE[k]) * 2.0 * half_period;
      forever begin
        #(edge_time - $realtime);
        clock = ~clock;
        half_period = core_period_ns / (1.0 + partner_ppm * 1.0e-6) / 2.0;
        edge_time += half_period;
      end
    end

    // Lane 0 takes its word from the partner cycle itself, at the same edge
    if (k > 0) begin : g_take
      always @(posedge clock) begin
        if (!paused && lane_words[k].size() > 0) begin
          lane_held[k] = lane_words[k].pop_front();
        end
      end
    end

    always @(posedge tx_fclk[k]) begin
      receive_lane(k, tx_data[k]);
      watch_restart(k, tx_data[k]);
    end
  end

  // Transmit restart: while a lane's transmit side is in reset its pins hold the idle word
  // under SEED. Once they move, every slot must carry the idle word under the running key
  // until the first entry arrives.
  logic [63:0] seed_idle;
  logic [57:0] restart_key [8];
  int seed_slots [8] = '{default: 0};
  bit restart_watch [8] = '{default: 1'b0};
  int restart_idle [8] = '{default: 0};

  initial begin
    logic [57:0] next;
    {next, seed_idle} = scramble(SCRAMBLER_SEED, 64'h0);
  end

  function automatic void watch_restart(input int k, input logic [63:0] raw);
    logic [57:0] next;
    logic [63:0] idle;
    if (raw === seed_idle) begin
      seed_slots[k]++;
      if (seed_slots[k] >= 2) begin
        restart_watch[k] = 1'b1;
        restart_idle[k] = 0;
        {restart_key[k], idle} = scramble(SCRAMBLER_SEED, 64'h0);
      end
      return;
    end
    seed_slots[k] = 0;
    if (!restart_watch[k]) begin
      return;
    end
    {next, idle} = scramble(restart_key[k], 64'h0);
    if (raw === idle) begin
      restart_key[k] = next;
      restart_idle[k]++;
      return;
    end
    restart_watch[k] = 1'b0;
    partner_restarts[k]++;
    if (partner_restart_idle_min[k] < 0 || restart_idle[k] < partner_restart_idle_min[k]) begin
      partner_restart_idle_min[k] = restart_idle[k];
    end
    $display("partner: lane %0d transmit restarted after %0d idle words, cycle %0d", k, restart_idle[k], core_cycle);
    if (restart_idle[k] < TRANSMIT_RESTART_IDLE) begin
      fail($sformatf("lane %0d sent its first entry after a reset behind %0d idle words, fewer than %0d",
                     k, restart_idle[k], TRANSMIT_RESTART_IDLE));
    end
  endfunction

  // Lane receive: lock at the first exact marker, flywheel, descrambler, first tag after each marker
  function automatic void receive_lane(input int k, input logic [63:0] raw);
    logic [63:0] word;
    if (in_reset) begin
      return;
    end

    // Note when each lane last carried a marker, wherever it was
    if (raw == MARKER) begin
      partner_marker_time[k] = $realtime;
    end
    if (lane_locked[k]) begin
      lane_position[k]++;
      if (lane_position[k] == MARKER_INTERVAL) begin
        lane_position[k] = 0;
        lane_scrambler[k] = SCRAMBLER_SEED;
        lane_first_next[k] = 1'b1;
        if (raw == MARKER) begin
          lane_misses[k] = 0;
        end else begin
          lane_misses[k]++;
          partner_marker_errors[k]++;
          if (lane_misses[k] == MARKER_MISSES) begin
            lane_locked[k] = 1'b0;
            partner_lock_losses++;
          end
        end
      end else begin
        {lane_scrambler[k], word} = scramble(lane_scrambler[k], raw);
        lane_queue[k].push_back({lane_first_next[k], word});
        lane_first_next[k] = 1'b0;
      end
      return;
    end
    if (raw == MARKER) begin
      lane_locked[k] = 1'b1;
      lane_misses[k] = 0;
      lane_position[k] = 0;
      lane_scrambler[k] = SCRAMBLER_SEED;
      lane_first_next[k] = 1'b1;
    end
  endfunction

  // Outstanding sequenced flits not yet acknowledged by the port
  function automatic int outstanding();
    return int'(10'(next_seq - acked - 10'd1));
  endfunction

  // Forget every unacknowledged flit; the port's copies may or may not have arrived
  function automatic void discard_replay();
    logic [9:0] seq;
    int count;
    count = outstanding();
    seq = acked + 10'd1;
    for (int i = 0; i < count; i++) begin
      if (replay_tag[seq] != 0) begin
        mark_maybe_to_fabric(int'(flit_queue(replay_flit[seq])), replay_tag[seq]);
      end
      seq++;
    end
    partner_discarded += count;
  endfunction

  // Restart sequencing and take the free-slot snapshot for a new epoch
  function automatic void restart_sequence();
    next_seq = '0;
    acked = SEQ_NONE;
    expected = '0;
    ack_sent_latest = SEQ_NONE;
    nak_episode = 1'b0;
    nak_pending = 1'b0;
    replaying = 1'b0;
    replay_timer = 0;
    port_ack_seen = 1'b0;
    ack_held = 1'b0;
    for (int i = 0; i < 1024; i++) begin
      seen_valid[i] = 1'b0;
      replay_tag[i] = 0;
    end
    for (int q = 0; q < queue_count; q++) begin
      snapshot_free[q] = QUEUE_SLOTS - queue_used[q];
      pending_return[q] = 0;
      credits[q] = 0;
    end
  endfunction

  // Enter INIT with a new epoch; unacknowledged flits are discarded
  function automatic void enter_init();
    if (state == RUN) begin
      discard_replay();
    end
    epoch++;
    state = INIT;
    settle = INIT_SETTLE;
    init_sent = 1'b0;
    restart_sequence();
    mark_all_maybe(1'b1);
    partner_init_entries++;
    $display("partner: INIT, epoch %0d, cycle %0d", epoch, core_cycle);
  endfunction

  // Leave for DOWN, forgetting the port's epoch
  function automatic void enter_down();
    if (state == RUN) begin
      discard_replay();
      mark_all_maybe(1'b1);
    end
    state = DOWN;
    peer_known = 1'b0;
    $display("partner: DOWN, cycle %0d", core_cycle);
  endfunction

  // A flit of the current epochs: the port's recorded epoch, and an echo of ours
  function automatic bit current_epochs(input logic [511:0] flit);
    return peer_known && flit_init_id(flit) == peer_epoch && flit_echo_valid(flit) && flit_echo_id(flit) == epoch;
  endfunction

  function automatic void take_free(input logic [511:0] flit);
    for (int q = 0; q < queue_count; q++) begin
      credits[q] = init_free(flit, q);
      if (credits[q] > QUEUE_SLOTS) begin
        fail($sformatf("partner: init flit reports %0d free slots for queue %0d", credits[q], q));
      end
    end
  endfunction

  // Acknowledgement and NAK from the port
  function automatic void take_ack(input logic [511:0] flit);
    logic [9:0] ack;
    int progress;
    ack = flit_ack(flit);
    if (port_ack_seen && seq_distance(port_ack_last, ack) >= 512) begin
      fail($sformatf("partner: port acknowledgement went back from %0d to %0d", port_ack_last, ack));
    end
    port_ack_seen = 1'b1;
    port_ack_last = ack;
    progress = seq_distance(acked, ack);
    if (progress > outstanding()) begin
      fail($sformatf("partner: port acknowledged %0d, outside the %0d flits sent after %0d",
                     ack, outstanding(), acked));
      return;
    end
    if (progress > 0) begin
      acked = ack;
      replay_timer = 0;

      // An acknowledgement that passes the replay pointer moves it on
      if (replaying && (seq_distance(acked, replay_next) == 0 || seq_distance(acked, replay_next) >= 512)) begin
        replay_next = acked + 10'd1;
      end
      if (replaying && replay_next == next_seq) begin
        replaying = 1'b0;
      end
    end
    if (flit_nak(flit)) begin
      partner_naks_received++;
      start_replay();
    end
  endfunction

  function automatic void start_replay();
    if (outstanding() == 0) begin
      return;
    end
    replaying = 1'b1;
    replay_next = acked + 10'd1;
    replay_timer = 0;
    partner_replays++;
  endfunction

  // Sequenced flit from the port, in RUN
  function automatic void receive_sequenced(input logic [511:0] flit);
    logic [9:0] seq;
    int distance;
    int queue;
    seq = flit_seq(flit);
    distance = seq_distance(ack_sent_latest, seq);
    if (distance > MAX_OUTSTANDING && distance < 1024 - MAX_OUTSTANDING) begin
      fail($sformatf("partner: port sent seq %0d with only %0d acknowledged", seq, ack_sent_latest));
    end
    if (distance <= MAX_OUTSTANDING && distance > port_outstanding_max) begin
      port_outstanding_max = distance;
    end
    if (seen_valid[seq]) begin
      if ((seen_flit[seq] & ~replay_fields_mask()) !== (flit & ~replay_fields_mask())) begin
        fail($sformatf("partner: seq %0d sent again with different content", seq));
      end
    end else begin
      seen_flit[seq] = flit;
      seen_valid[seq] = 1'b1;
    end
    distance = seq_distance(expected, seq);
    if (distance == 0) begin
      if (flit_type(flit) != TYPE_CREDIT) begin
        queue = int'(flit_queue(flit));
        if (queue_used[queue] >= QUEUE_SLOTS) begin
          fail($sformatf("partner: queue %0d above %0d flits", queue, QUEUE_SLOTS));
        end
        queue_used[queue]++;
        queue_arrivals[queue].push_back(cycle);
        partner_accepted_by_queue[queue]++;
        match_delivery(1'b1, queue, flit);
      end
      if (flit_credit_valid(flit)) begin
        queue = int'(flit_credit_queue(flit));
        credits[queue] += int'(flit_credit_count(flit));
        if (flit_credit_count(flit) == 0) begin
          fail("partner: credit return with count 0");
        end
        if (credits[queue] > QUEUE_SLOTS) begin
          fail($sformatf("partner: %0d credits for port queue %0d", credits[queue], queue));
        end
      end
      expected++;
      seen_valid[10'(expected + 10'd256)] = 1'b0;
      nak_episode = 1'b0;
      partner_accepted++;
      partner_port_seq = seq;
    end else if (distance < 512) begin
      if (!nak_episode) begin
        nak_episode = 1'b1;
        nak_pending = 1'b1;
      end
    end else begin
      partner_duplicates++;
    end
  endfunction

  // The port sends a sequenced flit only in RUN. In DOWN it has no partner epoch, and it enters
  // RUN in an epoch only after it has sent an init flit of that epoch, which the partner must
  // have recorded before the port can take the partner as confirmed. A sequenced flit without an
  // echo, or of an epoch whose init flit never arrived, therefore left the port outside RUN.
  function automatic void check_port_state(input logic [511:0] flit);
    logic [2:0] kind;
    kind = flit_type(flit);
    if (kind == TYPE_INIT) begin
      port_epoch_seen = 1'b1;
      port_epoch_init = flit_init_id(flit);
      return;
    end
    if (!is_sequenced(kind) || !checks_armed) begin
      return;
    end
    if (!flit_echo_valid(flit)) begin
      partner_outside_run++;
      fail($sformatf("partner: port sent seq %0d type %0d with echo_valid 0, outside RUN", flit_seq(flit), kind));
    end else if (!port_epoch_seen || flit_init_id(flit) != port_epoch_init) begin
      partner_outside_run++;
      fail($sformatf("partner: port sent seq %0d type %0d of epoch %0d before any init flit of that epoch",
                     flit_seq(flit), kind, flit_init_id(flit)));
    end
  endfunction

  // One good or bad flit from the port
  function automatic void receive_flit(input logic [511:0] flit);
    logic [2:0] kind;
    kind = flit_type(flit);
    if (trace_flits > 0) begin
      trace_flits--;
      $display("partner: received %0s flit %h, cycle %0d", crc_good(flit) ? "good" : "bad", flit, core_cycle);
    end
    if (!crc_good(flit) || kind > TYPE_CREDIT) begin
      partner_bad_flits++;
      if (state == RUN && !nak_episode) begin
        nak_episode = 1'b1;
        nak_pending = 1'b1;
      end
      return;
    end
    check_port_state(flit);
    if (state == DOWN) begin
      return;
    end

    // INIT: record every init flit; RUN once an init flit was sent and the current epochs came in
    if (state == INIT) begin
      if (kind == TYPE_INIT) begin
        peer_known = 1'b1;
        peer_epoch = flit_init_id(flit);
        take_free(flit);
      end
      if (init_sent && current_epochs(flit)) begin
        state = RUN;
        partner_run_entries++;
        $display("partner: RUN, epoch %0d, port epoch %0d, cycle %0d", epoch, peer_epoch, core_cycle);
      end
      return;
    end

    // RUN: an init flit of the current epochs is a repeat, any other is a reset of the port
    if (kind == TYPE_INIT) begin
      if (current_epochs(flit)) begin
        partner_repeats_seen++;
        return;
      end
      partner_port_resets++;
      $display("partner: port reset seen, cycle %0d", core_cycle);
      enter_init();
      peer_known = 1'b1;
      peer_epoch = flit_init_id(flit);
      take_free(flit);
      return;
    end
    if (!current_epochs(flit)) begin
      partner_stale_flits++;
      return;
    end
    take_ack(flit);
    if (is_sequenced(kind)) begin
      receive_sequenced(flit);
    end
  endfunction

  // Pick a queue with data to send, round robin. In strict turn the next queue is waited for
  // until it has a credit.
  function automatic int pick_queue();
    int queue;
    int best;
    if (partner_turn_restart) begin
      send_pointer = QUEUES - 1;
      partner_turn_restart = 1'b0;
    end

    // Send to the queue with the most credits, the first of equals after the pointer
    if (partner_most_credits) begin
      best = -1;
      for (int i = 1; i <= queue_count; i++) begin
        queue = (send_pointer + i) % QUEUES;
        if (partner_queues[queue] && credits[queue] > 0 && (best < 0 || credits[queue] > credits[best])) begin
          best = queue;
        end
      end
      if (best >= 0) begin
        send_pointer = best;
      end
      return best;
    end
    for (int i = 1; i <= queue_count; i++) begin
      queue = (send_pointer + i) % QUEUES;
      if (partner_queues[queue] && credits[queue] > 0) begin
        send_pointer = queue;
        return queue;
      end
      if (partner_queues[queue] && partner_strict_turn) begin
        return -1;
      end
    end
    return -1;
  endfunction

  // Stamp the credit return of a new sequenced flit
  function automatic void stamp_return(inout logic [511:0] flit);
    int queue;
    int count;
    for (int i = 1; i <= queue_count; i++) begin
      queue = (return_pointer + i) % QUEUES;
      if (pending_return[queue] > 0) begin
        count = pending_return[queue] > 7 ? 7 : pending_return[queue];
        pending_return[queue] -= count;
        flit[29] = 1'b1;
        flit[34:30] = 5'(queue);
        flit[37:35] = 3'(count);
        return_pointer = queue;
        return;
      end
    end
  endfunction

  function automatic bit returns_pending();
    for (int q = 0; q < queue_count; q++) begin
      if (pending_return[q] > 0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // New request or response for queue q
  function automatic logic [511:0] new_data_flit(input int queue, input bit directed, input logic [57:0] granule);
    logic [511:0] flit;
    int instance_index;
    bit request;
    bit covered;
    bit undecided;
    logic [57:0] span;
    for (int i = 0; i < 16; i++) begin
      flit[32 * i +: 32] = $urandom();
    end
    instance_index = queue / 4;
    request = directed || partner_request_queues[queue];
    flit[2:0] = request ? TYPE_REQUEST : TYPE_RESPONSE;
    flit[5:3] = 3'(instance_index);
    flit[7:6] = 2'(queue % 4);
    flit[46:8] = '0;
    if (request && !directed) begin
      span = window_high[instance_index][0] - window_low[instance_index][0];
      granule = window_low[instance_index][0] + 58'($urandom_range(0, span > 65535 ? 65535 : int'(span)));
    end
    if (request) begin
      flit[127:70] = granule;
    end
    tag_count[queue]++;
    flit[159:128] = {1'b0, 5'(queue), 26'(tag_count[queue])};

    // A covered request passes unless its instance is blocked, and is left open near a write
    covered = request && in_window(instance_index, granule);
    undecided = covered && block_open[instance_index];
    if (!request || (covered && !instance_block[instance_index]) || undecided) begin
      expect_flit(1'b0, queue, flit);
      if (undecided) begin
        expect_open(queue);
      end
    end else if (covered && !directed) begin
      partner_blocked_drops++;
    end else begin
      partner_directed_drops++;
    end
    if (track_instances[instance_index]) begin
      track_flit(flit, queue, !request ? OUTCOME_PASS : undecided ? OUTCOME_OPEN :
                    !covered || instance_block[instance_index] ? OUTCOME_DROP : OUTCOME_PASS);
    end
    return flit;
  endfunction

  // Build the flit of this cycle
  function automatic logic [511:0] build_flit();
    logic [511:0] flit;
    int queue;
    logic [57:0] granule;
    bit directed;
    bit data;
    data = 1'b0;
    flit = '0;
    if (state == DOWN || (state == INIT && settle > 0)) begin
      flit[2:0] = TYPE_NULL;
      if (settle > 0) begin
        settle--;
      end
    end else if (state == INIT || partner_init_repeats > 0) begin
      flit[2:0] = TYPE_INIT;
      for (int q = 0; q < queue_count; q++) begin
        flit[64 + 6 * q +: 6] = 6'(snapshot_free[q]);
      end
      flit[27:18] = SEQ_NONE;
      init_sent = 1'b1;
      if (state == RUN) begin
        partner_init_repeats--;
      end
    end else if (replaying) begin
      flit = replay_flit[replay_next];
      replay_next++;
      if (replay_next == next_seq) begin
        replaying = 1'b0;
      end
    end else begin
      queue = -1;
      directed = 1'b0;
      if (outstanding() < MAX_OUTSTANDING && partner_enable) begin
        if (directed_queue.size() > 0) begin
          if (credits[directed_queue[0]] > 0) begin
            queue = directed_queue.pop_front();
            granule = directed_granule.pop_front();
            directed = 1'b1;
          end
        end else begin
          queue = pick_queue();
        end
      end
      if (queue >= 0) begin
        credits[queue]--;
        flit = new_data_flit(queue, directed, granule);
        data = 1'b1;
      end else if (outstanding() < MAX_OUTSTANDING && returns_pending()) begin
        flit[2:0] = TYPE_CREDIT;
      end
      if (is_sequenced(flit[2:0])) begin
        flit[17:8] = next_seq;
        stamp_return(flit);
        replay_flit[next_seq] = flit;
        replay_tag[next_seq] = data ? flit_tag(flit) : 0;
        next_seq++;
        partner_sent++;
      end
    end

    // Current acknowledgement, NAK and epochs
    if (flit[2:0] != TYPE_INIT) begin
      if (partner_ack_stall && state == RUN && !ack_held) begin
        ack_held = 1'b1;
        ack_frozen = expected - 10'd1;
        $display("partner: acknowledgement held at %0d, cycle %0d", ack_frozen, core_cycle);
      end
      if (!partner_ack_stall) begin
        ack_held = 1'b0;
      end
      flit[27:18] = ack_held ? ack_frozen : expected - 10'd1;
      ack_sent_latest = flit[27:18];
      if (partner_bad_ack > 0) begin
        flit[27:18] = expected + 10'd500;
        flit[28] = 1'b1;
        partner_bad_ack--;
      end else begin
        flit[28] = nak_pending;
        if (nak_pending) begin
          partner_naks_sent++;
        end
        nak_pending = 1'b0;
      end
    end
    flit[41:38] = epoch;
    flit[45:42] = peer_epoch;
    flit[46] = peer_known;
    flit = with_crc(flit);
    if (trace_sent > 0 && state == RUN && is_sequenced(flit[2:0])) begin
      trace_sent--;
      $display("partner: sent header %h, cycle %0d", flit[63:0], core_cycle);
    end

    // Corrupt on request
    if (data && partner_corrupt_data > 0) begin
      flit[300] = ~flit[300];
      partner_corrupt_data--;
      partner_corrupted_sent++;
    end else if (flit[28] && partner_corrupt_nak > 0) begin
      flit[200] = ~flit[200];
      partner_corrupt_nak--;
      partner_corrupted_sent++;
    end else if (flit[2:0] == TYPE_INIT && state == INIT && partner_corrupt_init > 0) begin
      flit[100] = ~flit[100];
      partner_corrupt_init--;
      partner_corrupted_sent++;
    end
    return flit;
  endfunction

  // Receive side: align the lanes and assemble flits
  function automatic void assemble();
    bit all_locked;
    bit all_first;
    logic [511:0] flit;
    bit firsts [8];
    all_locked = 1'b1;
    for (int k = 0; k < 8; k++) begin
      all_locked &= lane_locked[k];
    end
    if (!all_locked) begin
      if (aligned) begin
        $display("partner: receive alignment lost, cycle %0d", core_cycle);
      end
      aligned = 1'b0;
      for (int k = 0; k < 8; k++) begin
        lane_queue[k].delete();
      end
      return;
    end
    if (!aligned) begin
      all_first = 1'b1;
      for (int k = 0; k < 8; k++) begin
        while (lane_queue[k].size() > 0 && !lane_queue[k][0][64]) begin
          void'(lane_queue[k].pop_front());
        end
        all_first &= lane_queue[k].size() > 0;
      end
      if (!all_first) begin
        return;
      end
      aligned = 1'b1;
      partner_alignments++;
      $display("partner: receive aligned, cycle %0d", core_cycle);
    end
    forever begin
      for (int k = 0; k < 8; k++) begin
        if (lane_queue[k].size() == 0) begin
          return;
        end
      end
      for (int k = 0; k < 8; k++) begin
        logic [64:0] entry;
        entry = lane_queue[k].pop_front();
        flit[64 * k +: 64] = entry[63:0];
        firsts[k] = entry[64];
      end
      for (int k = 1; k < 8; k++) begin
        if (firsts[k] != firsts[0]) begin
          aligned = 1'b0;
          partner_alignment_errors++;
          return;
        end
      end
      receive_inject(flit);
    end
  endfunction

  // Channel errors on the way from the port, then the receive stages
  function automatic void receive_inject(input logic [511:0] flit);
    receive_item_t item;
    int last;
    bit good;
    good = crc_good(flit);
    last = receive_pipe.size() - 1;
    if (good && is_sequenced(flit_type(flit))) begin
      if (partner_corrupt_before_credit > 0 && flit_credit_valid(flit) && last >= 0 &&
          is_sequenced(flit_type(receive_pipe[last].flit)) && crc_good(receive_pipe[last].flit)) begin
        item = receive_pipe[last];
        $display("partner: corrupted port seq %0d ahead of a credit return, cycle %0d",
                 flit_seq(item.flit), core_cycle);
        item.flit[400] = ~item.flit[400];
        receive_pipe[last] = item;
        partner_corrupt_before_credit--;
        partner_corrupted_received++;
      end
      if (partner_corrupt_seq_active && flit_seq(flit) == partner_corrupt_seq) begin
        flit[401] ^= 1'b1;
        partner_corrupted_received++;
      end
    end
    if (good && flit_nak(flit) && flit_type(flit) != TYPE_INIT && partner_corrupt_port_nak > 0) begin
      flit[402] ^= 1'b1;
      partner_corrupt_port_nak--;
      partner_corrupted_received++;
      $display("partner: corrupted a port NAK, cycle %0d", core_cycle);
    end
    if (good && flit_type(flit) == TYPE_INIT && partner_corrupt_port_init > 0) begin
      flit[403] ^= 1'b1;
      partner_corrupt_port_init--;
      partner_corrupted_received++;
    end
    item.flit = flit;
    item.ready = cycle + longint'(RX_LATENCY + partner_receive_extra);
    receive_pipe.push_back(item);
  endfunction

  // Reset of the whole partner, its lanes included
  function automatic void reset_all();
    if (state == RUN) begin
      discard_replay();
    end
    mark_all_maybe(1'b1);
    state = DOWN;
    peer_known = 1'b0;
    for (int q = 0; q < queue_count; q++) begin
      queue_used[q] = 0;
      queue_arrivals[q].delete();
    end
    free_ready.delete();
    free_queue.delete();
    restart_sequence();
    marker_count = 0;
    aligned = 1'b0;
    receive_pipe.delete();
    for (int k = 0; k < 8; k++) begin
      lane_locked[k] = 1'b0;
      lane_queue[k].delete();
      transmit_scrambler[k] = SCRAMBLER_SEED;
      wire_word[k] = '0;
    end
    for (int i = 0; i < PIPE_DEPTH; i++) begin
      transmit_pipe[i].marker = 1'b0;
      transmit_pipe[i].flit = '0;
    end
  endfunction

  initial begin
    if (!$value$plusargs("partner_trace=%d", trace_flits)) begin
      trace_flits = 0;
    end
    if (!$value$plusargs("partner_send_trace=%d", trace_sent)) begin
      trace_sent = 0;
    end
    epoch = '0;
    peer_epoch = '0;
    reset_all();
    cycle = 0;
    in_reset = 1'b0;
    down_hold = 0;
    port_epoch_seen = 1'b0;
    send_pointer = 0;
    return_pointer = 0;
    drain_pointer = 0;
    for (int q = 0; q < queue_count; q++) begin
      tag_count[q] = 0;
    end
  end

  // Partner cycle
  always @(posedge partner_clock) begin
    wire_item_t item;
    int slot;
    int queue;
    int delay;
    cycle++;

    // Hold or release a requested reset
    if (partner_reset_request > 0) begin
      reset_hold = partner_reset_request;
      partner_reset_request = 0;
      in_reset = 1'b1;
      reset_all();
      $display("partner: reset for %0d cycles, cycle %0d", reset_hold, core_cycle);
    end
    if (in_reset) begin
      reset_hold--;
      if (reset_hold <= 0) begin
        in_reset = 1'b0;
        reset_all();
        $display("partner: reset released, cycle %0d", core_cycle);
      end
      for (int k = 0; k < 8; k++) begin
        wire_word[k] = '0;
      end
    end else begin

      // Receive
      assemble();
      if (state == DOWN && aligned && down_hold == 0) begin
        enter_init();
      end
      if (down_hold > 0) begin
        down_hold--;
      end
      if (state == INIT && !aligned) begin
        enter_down();
      end
      while (receive_pipe.size() > 0 && receive_pipe[0].ready <= cycle) begin
        receive_flit(receive_pipe[0].flit);
        void'(receive_pipe.pop_front());
      end

      // Link restart without a reset of the lanes: through DOWN to INIT with a new epoch
      if (partner_restart_request) begin
        partner_restart_request = 1'b0;
        down_hold = partner_restart_down > 1 ? partner_restart_down - 1 : 0;
        $display("partner: link restart, %0d cycles in DOWN, cycle %0d", down_hold + 1, core_cycle);
        enter_down();
      end

      // Replay timer
      if (state == RUN && outstanding() > 0) begin
        replay_timer++;
        if (replay_timer >= REPLAY_TIMEOUT) begin
          partner_timer_replays++;
          start_replay();
        end
      end else begin
        replay_timer = 0;
      end

      // Drain one flit of the partner's own queues, round robin; its slot counts as used
      // until the free report lands
      for (int i = 1; i <= queue_count; i++) begin
        queue = (drain_pointer + i) % QUEUES;
        if (queue_arrivals[queue].size() > 0 && !partner_drain_stall[queue] &&
            queue_arrivals[queue][0] + longint'(EGRESS_DELAY) <= cycle) begin
          void'(queue_arrivals[queue].pop_front());
          free_ready.push_back(cycle + longint'(REPORT_DELAY));
          free_queue.push_back(queue);
          drain_pointer = queue;
          break;
        end
      end
      while (free_ready.size() > 0 && free_ready[0] <= cycle) begin
        queue = free_queue.pop_front();
        void'(free_ready.pop_front());
        queue_used[queue]--;
        pending_return[queue]++;
      end

      // Transmit: a marker slot every 2048 cycles, otherwise a flit
      slot = int'(cycle % longint'(PIPE_DEPTH));
      if (marker_count == 0) begin
        transmit_pipe[slot].marker = 1'b1;
        transmit_pipe[slot].flit = '0;
        partner_marker_cycle = core_cycle + longint'(TX_LATENCY);
      end else begin
        transmit_pipe[slot].marker = 1'b0;
        transmit_pipe[slot].flit = build_flit();
      end
      marker_count = (marker_count + 1) % MARKER_INTERVAL;

      // Wire words, each lane with its own channel delay
      for (int k = 0; k < 8; k++) begin
        delay = TX_LATENCY + (partner_lane_skew ? LANE_SKEW[k] : 0);
        item = transmit_pipe[int'((cycle + longint'(PIPE_DEPTH - delay)) % longint'(PIPE_DEPTH))];
        if (item.marker) begin
          wire_word[k] = MARKER;
          if (partner_corrupt_marker_lane == k || partner_corrupt_markers[k]) begin
            wire_word[k][17] = ~wire_word[k][17];
            if (partner_corrupt_marker_lane == k) begin
              partner_corrupt_marker_lane = -1;
            end
            partner_corrupt_markers[k] = 1'b0;
            $display("partner: corrupted the marker on lane %0d, cycle %0d", k, core_cycle);
          end
          transmit_scrambler[k] = SCRAMBLER_SEED;
        end else begin
          {transmit_scrambler[k], wire_word[k]} = scramble(transmit_scrambler[k], item.flit[64 * k +: 64]);
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      lane_words[k].push_back(wire_word[k]);
    end
    if (!g_lane[0].paused) begin
      lane_held[0] = lane_words[0].pop_front();
    end

    // Observables
    partner_outstanding = outstanding();
    partner_next_seq = next_seq;
    for (int q = 0; q < queue_count; q++) begin
      partner_credits[q] = credits[q];
      partner_queue_used[q] = queue_used[q];
    end
  end

endmodule
