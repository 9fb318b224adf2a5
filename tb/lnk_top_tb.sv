// Link port top-level testbench

`timescale 1ns/1ps

module lnk_top_tb;

  import lnk_top_bench_pkg::*;

  // Fabric queues of the sustained workload: four instances, one virtual channel each
  localparam bit [QUEUES-1:0] INGRESS_SET = (32'h1 << 0) | (32'h1 << 9) | (32'h1 << 22) | (32'h1 << 31);
  localparam bit [QUEUES-1:0] PARTNER_SET = (32'h1 << 7) | (32'h1 << 14) | (32'h1 << 17) | (32'h1 << 24);
  localparam bit [QUEUES-1:0] PARTNER_REQUESTS = (32'h1 << 7) | (32'h1 << 17);
  localparam int WARM_UP = 1024;
  localparam int LINK_UP_LIMIT = 20000;

  // Clocks, resets and ports
  logic core_clk;
  logic ring_clk;
  logic scan_clk;
  logic [7:0] tx_clk;
  logic core_rst_n;
  logic ring_rst_n;
  logic fab_link_up;
  logic fab_rx_valid;
  logic [511:0] fab_rx_flit;
  logic fab_rx_credit;
  logic fab_rx_qcredit_valid;
  logic [4:0] fab_rx_qcredit_queue;
  logic [2:0] fab_rx_qcredit_count;
  logic fab_tx_valid;
  logic [511:0] fab_tx_flit;
  logic fab_tx_credit_valid;
  logic [4:0] fab_tx_credit_queue;
  logic [7:0] rx_fclk;
  logic [7:0][63:0] rx_data;
  logic [7:0] tx_fclk;
  logic [7:0][63:0] tx_data;
  logic ring_in_valid;
  logic [15:0] ring_in_data;
  logic ring_out_valid;
  logic [15:0] ring_out_data;
  logic [23:0] scan_out;

  string test_name;
  string scenario = "";
  string results [$];
  int clear_id = 0;
  int run_max_rx_cycles = 0;
  real period_ns;
  int core_reset_cycles = 0;
  int ring_reset_cycles = 0;
  int link_up_rises = 0;
  int link_up_falls = 0;
  logic link_up_last = 1'b0;
  real fabric_in_rate;
  real fabric_out_rate;

  // Transmit clock phase against core_clk, as a fraction of a period
  localparam real TX_PHASE = 0.31;

  // Run settings
  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("error_limit=%d", error_limit)) begin
      error_limit = 12;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    core_period_ns = period_ns;
    partner_ppm = test_name == "ppm_plus" ? 200.0 : test_name == "ppm_minus" ? -200.0 : 0.0;
    clocks_configured = 1'b1;
    $display("bench: test %s, core_clk %0.4f ns, partner %0.0f ppm", test_name, period_ns, partner_ppm);
  end

  // Generate a clock from absolute edge times so that the average period is exact
  task automatic run_clock(ref logic clock, input real half_ns, input real first_ns);
    realtime edge_time;
    edge_time = first_ns;
    forever begin
      #(edge_time - $realtime);
      clock = ~clock;
      edge_time += half_ns;
    end
  endtask

  initial begin
    core_clk = 1'b0;
    wait (clocks_configured);
    run_clock(core_clk, period_ns / 2.0, period_ns);
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_configured);
    run_clock(ring_clk, 2.5, 2.5);
  end

  initial begin
    scan_clk = 1'b0;
    wait (clocks_configured);
    run_clock(scan_clk, 5.0, 5.0);
  end

  // Every lane's transmit PLL shares core_clk's reference at one unknown phase. A burst
  // adds fast pulses inside one low phase of that clock.
  logic transmit_clock;
  logic transmit_burst = 1'b0;
  assign tx_clk = {8{transmit_clock | transmit_burst}};

  initial begin
    transmit_clock = 1'b0;
    wait (clocks_configured);
    run_clock(transmit_clock, period_ns / 2.0, period_ns * (1.0 + TX_PHASE));
  end

  // Design
  lnk_top dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fab_link_up          (fab_link_up),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_flit          (fab_rx_flit),
    .fab_rx_credit        (fab_rx_credit),
    .fab_rx_qcredit_valid (fab_rx_qcredit_valid),
    .fab_rx_qcredit_queue (fab_rx_qcredit_queue),
    .fab_rx_qcredit_count (fab_rx_qcredit_count),
    .fab_tx_valid         (fab_tx_valid),
    .fab_tx_flit          (fab_tx_flit),
    .fab_tx_credit_valid  (fab_tx_credit_valid),
    .fab_tx_credit_queue  (fab_tx_credit_queue),
    .lane0_rx_fclk        (rx_fclk[0]),
    .lane0_rx_data        (rx_data[0]),
    .lane0_tx_clk         (tx_clk[0]),
    .lane0_tx_fclk        (tx_fclk[0]),
    .lane0_tx_data        (tx_data[0]),
    .lane1_rx_fclk        (rx_fclk[1]),
    .lane1_rx_data        (rx_data[1]),
    .lane1_tx_clk         (tx_clk[1]),
    .lane1_tx_fclk        (tx_fclk[1]),
    .lane1_tx_data        (tx_data[1]),
    .lane2_rx_fclk        (rx_fclk[2]),
    .lane2_rx_data        (rx_data[2]),
    .lane2_tx_clk         (tx_clk[2]),
    .lane2_tx_fclk        (tx_fclk[2]),
    .lane2_tx_data        (tx_data[2]),
    .lane3_rx_fclk        (rx_fclk[3]),
    .lane3_rx_data        (rx_data[3]),
    .lane3_tx_clk         (tx_clk[3]),
    .lane3_tx_fclk        (tx_fclk[3]),
    .lane3_tx_data        (tx_data[3]),
    .lane4_rx_fclk        (rx_fclk[4]),
    .lane4_rx_data        (rx_data[4]),
    .lane4_tx_clk         (tx_clk[4]),
    .lane4_tx_fclk        (tx_fclk[4]),
    .lane4_tx_data        (tx_data[4]),
    .lane5_rx_fclk        (rx_fclk[5]),
    .lane5_rx_data        (rx_data[5]),
    .lane5_tx_clk         (tx_clk[5]),
    .lane5_tx_fclk        (tx_fclk[5]),
    .lane5_tx_data        (tx_data[5]),
    .lane6_rx_fclk        (rx_fclk[6]),
    .lane6_rx_data        (rx_data[6]),
    .lane6_tx_clk         (tx_clk[6]),
    .lane6_tx_fclk        (tx_fclk[6]),
    .lane6_tx_data        (tx_data[6]),
    .lane7_rx_fclk        (rx_fclk[7]),
    .lane7_rx_data        (rx_data[7]),
    .lane7_tx_clk         (tx_clk[7]),
    .lane7_tx_fclk        (tx_fclk[7]),
    .lane7_tx_data        (tx_data[7]),
    .ring_clk             (ring_clk),
    .ring_rst_n           (ring_rst_n),
    .ring_in_valid        (ring_in_valid),
    .ring_in_data         (ring_in_data),
    .ring_out_valid       (ring_out_valid),
    .ring_out_data        (ring_out_data),
    .scan_clk             (scan_clk),
    .scan_mode            (1'b0),
    .scan_en              (1'b0),
    .scan_in              (24'h0),
    .scan_out             (scan_out)
  );

  // Models around the port
  lnk_top_partner u_partner (
    .rx_fclk (rx_fclk),
    .rx_data (rx_data),
    .tx_fclk (tx_fclk),
    .tx_data (tx_data)
  );

  lnk_top_fabric_in u_fabric_in (
    .clk                  (core_clk),
    .link_up              (fab_link_up),
    .fab_rx_valid         (fab_rx_valid),
    .fab_rx_flit          (fab_rx_flit),
    .fab_rx_credit        (fab_rx_credit),
    .fab_rx_qcredit_valid (fab_rx_qcredit_valid),
    .fab_rx_qcredit_queue (fab_rx_qcredit_queue),
    .fab_rx_qcredit_count (fab_rx_qcredit_count)
  );

  lnk_top_fabric_out u_fabric_out (
    .clk                 (core_clk),
    .link_up             (fab_link_up),
    .fab_tx_valid        (fab_tx_valid),
    .fab_tx_flit         (fab_tx_flit),
    .fab_tx_credit_valid (fab_tx_credit_valid),
    .fab_tx_credit_queue (fab_tx_credit_queue)
  );

  lnk_top_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // INSTANCE_BLOCK writes, each with the fourth core edge after the ring edge that took its W3
  typedef struct {
    longint access_edge;
    logic [7:0] value;
  } block_access_t;

  block_access_t block_accesses[$];
  int ring_word_count = 0;
  logic [15:0] ring_frame_head;
  logic [15:0] ring_frame_low;
  realtime block_w3_time = 0.0;
  logic [7:0] block_w3_value;
  int block_edges_after = -1;

  // ADDR_DROP_INSTANCES writes and the access edges of its reads, found and timed in the same
  // way, because the node starts a read's access exactly as a write's
  block_access_t flag_accesses[$];
  longint flag_read_edges[$];
  realtime flag_w3_time = 0.0;
  logic [7:0] flag_w3_value;
  bit flag_w3_write;
  int flag_edges_after = -1;

  // Drop flags that the scenario before leaves to block_readback, which responses cannot change
  logic [7:0] drop_flags_left = 8'h00;

  // Count core cycles and check the fabric ports in every cycle
  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;

    // Note when a tracked request left on fab_tx, in the cycle that this edge ends
    if (checks_armed && fab_tx_valid && tracked_index.exists(flit_tag(fab_tx_flit))) begin
      tracked[tracked_index[flit_tag(fab_tx_flit)]].delivered = core_cycle - 1;
    end

    // Count core edges after the ring edge that took W3 of an INSTANCE_BLOCK write; a core
    // edge at the same instant is not after it
    if (block_edges_after >= 0 && $realtime > block_w3_time) begin
      block_edges_after++;
      if (block_edges_after == 4) begin
        block_accesses.push_back('{core_cycle, block_w3_value});
        block_edges_after = -1;
      end
    end
    if (flag_edges_after >= 0 && $realtime > flag_w3_time) begin
      flag_edges_after++;
      if (flag_edges_after == 4) begin
        if (flag_w3_write) begin
          flag_accesses.push_back('{core_cycle, flag_w3_value});
        end else begin
          flag_read_edges.push_back(core_cycle);
        end
        flag_edges_after = -1;
      end
    end
    if (checks_armed) begin
      if (!fab_link_up && (fab_tx_valid || fab_rx_credit || fab_rx_qcredit_valid)) begin
        fail("fabric transfer offered while fab_link_up is low");
      end
      if (fab_rx_qcredit_valid && fab_rx_qcredit_count == 3'd0) begin
        fail("fab_rx_qcredit_count of 0");
      end
      if (core_reset_cycles > 4 && fab_link_up) begin
        fail("fab_link_up high during core reset");
      end
      if (fab_link_up && !link_up_last) begin
        link_up_rises++;
        $display("bench: fab_link_up rises, cycle %0d", core_cycle);
      end
      if (!fab_link_up && link_up_last) begin
        link_up_falls++;
        $display("bench: fab_link_up falls, cycle %0d", core_cycle);

        // Leaving RUN discards the unacknowledged flits sent so far
        mark_all_maybe(1'b1);
      end
    end
    link_up_last = fab_link_up;
    if (errors >= error_limit) begin
      $display("bench: stopped after %0d errors, in scenario %s", errors, scenario);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Show the first fabric-side events of a run when asked
  int fabric_trace;

  initial begin
    if (!$value$plusargs("fabric_trace=%d", fabric_trace)) begin
      fabric_trace = 0;
    end
  end

  always @(posedge core_clk) begin
    if (fabric_trace > 0 && (fab_rx_credit || fab_rx_qcredit_valid || fab_tx_valid || fab_rx_valid ||
                             fab_tx_credit_valid)) begin
      fabric_trace--;
      $display("fabric: cycle %0d up %b staging credit %b queue credit %b %0d+%0d, in %b, out %b q%0d, egress credit %b %0d",
               core_cycle, fab_link_up, fab_rx_credit, fab_rx_qcredit_valid, fab_rx_qcredit_queue, fab_rx_qcredit_count,
               fab_rx_valid, fab_tx_valid, flit_queue(fab_tx_flit), fab_tx_credit_valid, fab_tx_credit_queue);
    end
  end

  // A ring node in its own reset sends nothing
  always @(posedge ring_clk) begin
    ring_reset_cycles = ring_rst_n ? 0 : ring_reset_cycles + 1;
    if (checks_armed && ring_reset_cycles > 4 && ring_out_valid) begin
      fail("ring_out_valid during ring reset");
    end
  end

  // Find W3 of every INSTANCE_BLOCK write and every ADDR_DROP_INSTANCES access at the ring
  // input, where the top node takes it
  always @(posedge ring_clk) begin
    if (ring_in_valid) begin
      if (ring_word_count == 0) begin
        ring_frame_head = ring_in_data;
      end
      if (ring_word_count == 1) begin
        ring_frame_low = ring_in_data;
      end
      if (ring_word_count == 3 && ring_frame_head == {2'b01, 4'd0, REG_INSTANCE_BLOCK}) begin
        block_w3_time = $realtime;
        block_w3_value = ring_frame_low[7:0];
        block_edges_after = 0;
      end
      if (ring_word_count == 3 && ring_frame_head[15] == 1'b0 && ring_frame_head[13:0] == {4'd0, REG_ADDR_DROP_INSTANCES}) begin
        flag_w3_time = $realtime;
        flag_w3_value = ring_frame_low[7:0];
        flag_w3_write = ring_frame_head[14];
        flag_edges_after = 0;
      end
      ring_word_count++;
    end else begin
      ring_word_count = 0;
    end
  end

  // Stop a scenario that hangs
  localparam int SCENARIO_LIMIT = 45000;
  longint scenario_start = 0;

  initial begin
    wait (clocks_configured);
    forever begin
      #(1000 * period_ns);
      if (core_cycle - scenario_start > longint'(SCENARIO_LIMIT)) begin
        $display("bench: watchdog expired in scenario %s at cycle %0d", scenario, core_cycle);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // Helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // Let the scenario's traffic run for a number of cycles from its start. On a running link the
  // counter clears of the scenario must have landed first.
  task automatic warm_up(input int count);
    while (ring_done_id < clear_id) begin
      @(posedge ring_clk);
    end
    while (core_cycle < traffic_start + longint'(count)) begin
      @(posedge core_clk);
    end
  endtask

  // Read every transmit FIFO dry with eight extra tx_clk pulses in one low phase. At most
  // one word is written meanwhile, so each burst is exactly one underflow on every lane,
  // and the FIFO starts again at its start level before the next one.
  localparam int TRANSMIT_BURSTS = 4;

  task automatic transmit_bursts();
    repeat (TRANSMIT_BURSTS) begin
      @(negedge transmit_clock);
      #0.05;
      repeat (8) begin
        transmit_burst = 1'b1;
        #0.02;
        transmit_burst = 1'b0;
        #0.02;
      end
      cycles(40);
    end
    $display("bench: %0d transmit clock bursts sent, cycle %0d", TRANSMIT_BURSTS, core_cycle);
  endtask

  // Ring access through the master, which retries while the target refuses
  task automatic ring(input int kind, input int hop, input logic [9:0] address, input logic [31:0] data,
                      input logic [31:0] mask, input string name, input bit single);
    int id;
    id = ring_post(kind, hop, address, data, mask, name, single);
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
  endtask

  // Queue the writes of one window and record it; returns the last request's id. Words that
  // keep their reset value (base all ones, limit zero) are not written, which saves ring time
  // and relies on the reset values.
  function automatic int post_window(input int instance_index, input int window, input logic [57:0] low,
                                     input logic [57:0] high);
    logic [31:0] words [4];
    logic [31:0] reset_words [4];
    int id;
    words = '{low[31:0], {6'b0, low[57:32]}, high[31:0], {6'b0, high[57:32]}};
    reset_words = '{32'hFFFF_FFFF, 32'h03FF_FFFF, 32'h0, 32'h0};
    id = ring_next_id;
    for (int word = 0; word < 4; word++) begin
      if (words[word] != reset_words[word]) begin
        id = ring_post(RING_WRITE, 0, window_address(instance_index, window, word), words[word], '1, "", 1'b0);
      end
    end
    window_low[instance_index][window] = low;
    window_high[instance_index][window] = high;
    window_set[instance_index][window] = 1'b1;
    return id;
  endfunction

  // Windows of the workload's request instances
  function automatic int standard_windows();
    void'(post_window(1, 0, 58'h000_0000_0010_0000, 58'h000_0000_0010_FFFF));
    return post_window(4, 0, 58'h2A5_0000_4000_0000, 58'h2A5_0000_4000_FFFF);
  endfunction

  // Both windows of every instance, each with its own values. Window 0 lies below 2^32 and
  // window 1 at the top of the range, so that one word of each keeps its reset value and the
  // bounds' neighbours fall outside both windows. The carries at base - 1 and limit + 1 run
  // through different bit groups of the compare, and instance 7's window 0 ends at 2^32 - 1.
  function automatic int edge_windows();
    logic [57:0] low;
    logic [57:0] high;
    int id;
    for (int i = 0; i < 8; i++) begin
      low = 58'h1 << (4 * i + 1);
      high = i == 7 ? 58'h000_0000_FFFF_FFFF : low + (58'h1 << (3 * i + 2)) - 58'h1;
      void'(post_window(i, 0, low, high));
      low = {26'h3FF_FFFF, 32'h1 << (4 * i + 3)};
      high = i == 7 ? 58'h3FF_FFFF_FFFF_FFFE : i == 3 ? low : low + (58'h1 << (3 * i + 1)) - 58'h1;
      id = post_window(i, 1, low, high);
    end
    return id;
  endfunction

  task automatic wait_link_up(input string what);
    longint start;
    start = core_cycle;
    while (!fab_link_up && core_cycle - start < longint'(LINK_UP_LIMIT)) begin
      @(posedge core_clk);
    end
    if (!fab_link_up) begin
      fail($sformatf("%s: fab_link_up did not rise within %0d cycles", what, LINK_UP_LIMIT));
      finish_run();
    end
    $display("bench: %s: link up after %0d cycles, cycle %0d", what, core_cycle - start, core_cycle);
  endtask

  // Wait for a count of link falls to change
  task automatic wait_link_fall(input int falls, input string what);
    longint start;
    start = core_cycle;
    while (link_up_falls == falls && core_cycle - start < longint'(LINK_UP_LIMIT)) begin
      @(posedge core_clk);
    end
    if (link_up_falls == falls) begin
      fail($sformatf("%s: fab_link_up did not fall", what));
      finish_run();
    end
  endtask

  // Reset both domains, configure the windows and wait for the link
  task automatic bring_up(input bit windows);
    int id;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cycles(24);
    #1.3;
    ring_rst_n = 1'b1;

    // The ring nodes leave reset some ring cycles after the pin; the first-cycle access is
    // the ring reset run's own case
    repeat (16) @(posedge ring_clk);
    $asserton;
    #0.3;
    core_rst_n = 1'b1;
    checks_armed = 1'b1;
    drop_flags_left = 8'h00;
    $display("bench: resets released, cycle %0d", core_cycle);
    id = windows ? standard_windows() : edge_windows();
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
    $display("bench: windows configured, cycle %0d", core_cycle);
    wait_link_up("bring-up");
  endtask

  longint traffic_start = 0;

  task automatic start_traffic(input bit [QUEUES-1:0] ingress, input bit [QUEUES-1:0] partner,
                               input bit [QUEUES-1:0] requests);
    traffic_start = core_cycle;
    ingress_queues = ingress;
    partner_queues = partner;
    partner_request_queues = requests;
    ingress_enable = 1'b1;
    partner_enable = 1'b1;
  endtask

  // Flits per thousand core cycles on both fabric links over a window
  task automatic measure(input int window, input string what);
    longint in_start;
    longint out_start;
    in_start = fabric_in_flits;
    out_start = fabric_out_flits;
    $display("bench: measuring %0d cycles from cycle %0d", window, core_cycle);
    $display("FIGURE window_start_ns %0.1f", $realtime);
    cycles(window);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    fabric_in_rate = real'(fabric_in_flits - in_start) * 1000.0 / real'(window);
    fabric_out_rate = real'(fabric_out_flits - out_start) * 1000.0 / real'(window);
    $display("FIGURE fabric_in_flits_per_kcycle %0.1f", fabric_in_rate);
    $display("FIGURE fabric_out_flits_per_kcycle %0.1f", fabric_out_rate);
    if (fabric_in_rate < 999.0) begin
      fail($sformatf("%s: fabric in %0.1f flits per kcycle, below 999", what, fabric_in_rate));
    end
    if (fabric_out_rate < 999.0) begin
      fail($sformatf("%s: fabric out %0.1f flits per kcycle, below 999", what, fabric_out_rate));
    end
  endtask

  function automatic bit settled();
    if (pending_entries(1'b1, 1'b1) != 0 || pending_entries(1'b0, 1'b1) != 0) begin
      return 1'b0;
    end
    if (!fab_link_up || fabric_staging_credits != STAGING_CREDITS || partner_outstanding != 0) begin
      return 1'b0;
    end
    for (int q = 0; q < queue_count; q++) begin
      if (fabric_queue_credits[q] != QUEUE_SLOTS || partner_credits[q] != QUEUE_SLOTS ||
          partner_queue_used[q] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stop the traffic and require every flit delivered and every credit home
  task automatic quiesce();
    longint start;
    ingress_enable = 1'b0;
    partner_enable = 1'b0;
    egress_stall = '0;
    egress_hold_grants = 1'b0;
    egress_turn_queues = '0;
    partner_drain_stall = '0;
    partner_ack_stall = 1'b0;
    partner_strict_turn = 1'b0;
    partner_most_credits = 1'b0;
    partner_receive_extra = 0;
    egress_grant_order.delete();
    fabric_credit_delay = 1;
    start = core_cycle;
    $display("bench: draining, cycle %0d", core_cycle);
    while (!settled() && core_cycle - start < 6000) begin
      @(posedge core_clk);
    end
    if (pending_entries(1'b0, 1'b1) != 0) begin
      fail($sformatf("%0d flits sent by the partner never reached the fabric", pending_entries(1'b0, 1'b1)));
    end
    if (pending_entries(1'b1, 1'b1) != 0) begin
      fail($sformatf("%0d flits sent by the fabric never reached the partner", pending_entries(1'b1, 1'b1)));
    end
    block_open_dropped += forget_open();
    lost_to_fabric += pending_entries(1'b0, 1'b0);
    lost_to_partner += pending_entries(1'b1, 1'b0);
    if (fabric_staging_credits != STAGING_CREDITS) begin
      fail($sformatf("fabric holds %0d staging credits after the drain", fabric_staging_credits));
    end
    for (int q = 0; q < queue_count; q++) begin
      if (fabric_queue_credits[q] != QUEUE_SLOTS) begin
        fail($sformatf("fabric holds %0d credits for partner queue %0d after the drain", fabric_queue_credits[q], q));
      end
      if (partner_credits[q] != QUEUE_SLOTS) begin
        fail($sformatf("partner holds %0d credits for port queue %0d after the drain", partner_credits[q], q));
      end
    end
    if (partner_outstanding != 0) begin
      fail($sformatf("partner has %0d flits unacknowledged after the drain", partner_outstanding));
    end
    $display("bench: drained after %0d cycles; lost at resets: %0d to the fabric, %0d to the partner",
             core_cycle - start, lost_to_fabric, lost_to_partner);
  endtask

  task automatic finish_run();
    $display("FIGURE cycles %0d", core_cycle);
`ifdef LNK_RX_LATENCY_MONITOR
    if (rx_sram_cycles_max > run_max_rx_cycles) begin
      run_max_rx_cycles = rx_sram_cycles_max;
    end
    $display("FIGURE rx_sram_cycles_max %0d", run_max_rx_cycles);
`endif
    $display("bench: partner sent %0d, accepted %0d, bad flits %0d, stale flits %0d, replays %0d; fabric in %0d, out %0d",
             partner_sent, partner_accepted, partner_bad_flits, partner_stale_flits, partner_replays, fabric_in_flits,
             fabric_out_flits);
    $display("bench: partner NAKs sent %0d, received %0d, timer replays %0d, INIT entries %0d, RUN entries %0d",
             partner_naks_sent, partner_naks_received, partner_timer_replays, partner_init_entries, partner_run_entries);
    $display("bench: partner saw %0d port resets, %0d init repeats; corrupted %0d sent, %0d received",
             partner_port_resets, partner_repeats_seen, partner_corrupted_sent, partner_corrupted_received);
    $display("bench: partner alignments %0d, alignment errors %0d, lock losses %0d, marker errors %p",
             partner_alignments, partner_alignment_errors, partner_lock_losses, partner_marker_errors);
    foreach (results[i]) begin
      $display("bench: result %s", results[i]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("bench: %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Runs

  int bad_at_start;
  int queue_lost;
  int discarded_before;
  longint accepted_before;
  int expected_drops;

  localparam int STALLED_QUEUE = 9;
  localparam int LANE = 3;

  task automatic run_workload(input int window, input bit lane_counters);
    bad_at_start = partner_bad_flits;
    fork
      begin
        cycles(WARM_UP);
        measure(window, scenario);
      end
      begin
        cycles(WARM_UP / 2);
        ring(RING_WRITE, 0, REG_CRC_ERRORS, 0, '1, "", 1'b0);
        ring(RING_WRITE, 0, REG_SEQ_ERRORS, 0, '1, "", 1'b0);
        ring(RING_WRITE, 0, REG_REPLAYS, 0, '1, "", 1'b0);

        // Read the lanes' FIFO counters near the end of the window, where the skew and the
        // clock offset have run for several marker periods
        cycles(window - WARM_UP / 2 - 2000);
        if (lane_counters) begin
          for (int k = 0; k < 8; k++) begin
            void'(ring_post(RING_CHECK, k + 1, REG_RX_OVERFLOWS, 0, 32'hFFFF, $sformatf("lane %0d receive overflows", k), 1'b0));
            void'(ring_post(RING_CHECK, k + 1, REG_RX_UNDERFLOWS, 0, 32'hFFFF, $sformatf("lane %0d receive underflows", k), 1'b0));
          end
        end
      end
    join
  endtask

  task automatic after_workload();
    ring(RING_CHECK, 0, REG_CRC_ERRORS, 0, 32'hFFFF, "CRC errors after the start", 1'b0);
    ring(RING_CHECK, 0, REG_SEQ_ERRORS, 0, 32'hFFFF, "sequence errors after the start", 1'b0);
    ring(RING_CHECK, 0, REG_REPLAYS, 0, 32'hFFFF, "replays after the start", 1'b0);
    ring(RING_CHECK, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "address drops", 1'b0);
    ring(RING_CHECK, 0, REG_LINK_STATUS, 32'hD, 32'hF, "link status (up, RUN, locked)", 1'b0);
    ring(RING_CHECK, 0, REG_DESKEW_RETRIES, 0, 32'hFFFF, "deskew retries since reset", 1'b0);

    // No instance flagged, and unused addresses read 0, also after a write
    if (scenario == "workload") begin
      ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES with no drop", 1'b0);
      ring(RING_WRITE, 0, 10'h00C, 32'hFFFF_FFFF, '1, "", 1'b0);
      ring(RING_CHECK, 0, 10'h00C, 0, '1, "unused address 0x00C after a write", 1'b0);
      ring(RING_CHECK, 0, 10'h0FF, 0, '1, "unused address 0x0FF", 1'b0);
    end
    if (partner_bad_flits != bad_at_start) begin
      fail($sformatf("partner received %0d bad flits after link up", partner_bad_flits - bad_at_start));
    end
    if (link_up_falls != 0) begin
      fail("fab_link_up fell during the run");
    end
  endtask

  task automatic run_reset_core();
    int id;
    warm_up(800);

    // Fill one partner queue and hold flits in the port's queues
    partner_drain_stall[STALLED_QUEUE] = 1'b1;
    egress_stall[17] = 1'b1;
    while (partner_queue_used[STALLED_QUEUE] < QUEUE_SLOTS) begin
      @(posedge core_clk);
    end
    cycles(300);
    $display("bench: partner queue %0d full, port holds flits of queue 17", STALLED_QUEUE);

    // Core reset in mid-traffic, with ring accesses while it is held
    discarded_before = partner_discarded;
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    mark_all_maybe(1'b0);
    mark_all_maybe(1'b1);
    partner_enable = 1'b0;
    $display("bench: core reset asserted, cycle %0d", core_cycle);

    // Every lane's receive clock stops during the reset, so no lane can leave its reset
    // when the core reset ends
    partner_lane_clock_stop = '1;
    cycles(8);
    ring(RING_WRITE, 0, window_address(7, 0, 0), 32'h1234_5678, '1, "", 1'b1);
    if (ring_last_status != RING_REFUSED) begin
      fail($sformatf("ring write to the top during core reset returned status %0d", ring_last_status));
    end
    ring(RING_READ, 3, REG_LANE_CONTROL, 0, '1, "", 1'b1);
    if (ring_last_status != RING_REFUSED) begin
      fail($sformatf("ring read of lane 2 during core reset returned status %0d", ring_last_status));
    end
    for (int i = 0; i < 8; i++) begin
      window_set[i][0] = 1'b0;
      window_set[i][1] = 1'b0;
    end

    // Release, then access the fabric and the ring in the first cycle
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    ingress_offer_without_credit = 1'b1;
    egress_credit_in_reset = 17;
    $display("bench: core reset released, cycle %0d", core_cycle);
    ring(RING_CHECK, 0, window_address(7, 0, 0), 32'hFFFF_FFFF, '1, "window 7 base after the core reset", 1'b0);
    ring(RING_READ, 0, REG_QUEUE_LOST, 0, '1, "", 1'b0);
    queue_lost = int'(ring_last_data[15:0]);
    $display("bench: QUEUE_LOST %0d", queue_lost);
    if (queue_lost == 0) begin
      fail("QUEUE_LOST is 0 after a core reset with flits queued");
    end
    for (int k = 0; k < 8; k++) begin
      void'(ring_post(RING_CHECK, k + 1, REG_LANE_STATUS, 32'h2, 32'h3,
                      $sformatf("lane %0d status, receive clock stopped over the core reset", k), 1'b0));
    end
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end
    partner_lane_clock_stop = '0;
    $display("bench: receive clocks running again, cycle %0d", core_cycle);
    id = standard_windows();
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
    partner_enable = 1'b1;
    accepted_before = partner_accepted_by_queue[STALLED_QUEUE];
    wait_link_up("after core reset");

    // The stalled queue gets traffic again once the partner drains it
    cycles(400);
    partner_drain_stall[STALLED_QUEUE] = 1'b0;
    egress_stall[17] = 1'b0;
    cycles(500);
    if (partner_accepted_by_queue[STALLED_QUEUE] == accepted_before) begin
      fail($sformatf("partner queue %0d got no traffic after the core reset", STALLED_QUEUE));
    end
  endtask

  task automatic after_reset_core();
    if (lost_to_fabric < queue_lost || lost_to_fabric > queue_lost + (partner_discarded - discarded_before) + 16) begin
      fail($sformatf("%0d flits lost to the fabric against QUEUE_LOST %0d and %0d discarded by the partner",
                     lost_to_fabric, queue_lost, partner_discarded - discarded_before));
    end

    // A ring reset alone clears QUEUE_LOST
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (16) @(posedge ring_clk);
    ring(RING_CHECK, 0, REG_QUEUE_LOST, 0, 32'hFFFF, "QUEUE_LOST after a ring reset", 1'b0);
  endtask

  task automatic run_reset_ring();
    warm_up(WARM_UP);
    fork
      measure(2048, "ring reset window");
      begin
        // A frame in flight is lost; the reset is held until the master has given it up
        fork
          begin
            ring(RING_READ, 8, REG_LANE_CONTROL, 0, '1, "", 1'b1);
            $display("bench: frame caught by the ring reset returned status %0d", ring_last_status);
            if (ring_last_status != RING_TIMEOUT) begin
              fail("the frame in flight at the ring reset was not lost");
            end
          end
          begin
            repeat (6) @(posedge ring_clk);
            #1.0;
            ring_rst_n = 1'b0;
            $display("bench: ring reset asserted, cycle %0d", core_cycle);
          end
        join
        @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b1;
        $display("bench: ring reset released, cycle %0d", core_cycle);

        // First ring cycle after release: the frame is served or lost, never half done
        ring(RING_READ, 0, window_address(1, 0, 0), 0, '1, "", 1'b1);
        $display("bench: first frame after the ring reset returned status %0d", ring_last_status);
        if (ring_last_status == RING_DONE && ring_last_data != window_low[1][0][31:0]) begin
          fail($sformatf("window 1 base reads %08h after the ring reset", ring_last_data));
        end
        if (ring_last_status != RING_DONE && ring_last_status != RING_TIMEOUT) begin
          fail($sformatf("first frame after the ring reset returned status %0d", ring_last_status));
        end
        void'(ring_post(RING_CHECK, 0, window_address(1, 0, 0), window_low[1][0][31:0], '1,
                        "window 1 base after the ring reset", 1'b0));
        void'(ring_post(RING_CHECK, 0, window_address(4, 0, 3), {6'b0, window_high[4][0][57:32]}, '1,
                        "window 4 limit after the ring reset", 1'b0));
        void'(ring_post(RING_CHECK, 3, REG_LANE_CONTROL, 32'h1, 32'h3, "lane 2 control after the ring reset", 1'b0));
        while (ring_requests.size() > 0) begin
          @(posedge ring_clk);
        end
      end
    join
  endtask

  realtime skew_before;
  longint recovery_worst;

  // Soft reset of lane 3 released at an offset from the partner's marker on its pins, then
  // the time until a flit sent after the release reaches the fabric
  task automatic lane_reset_at(input int offset);
    longint release_cycle;
    longint recovered_cycle;
    longint write_start;
    longint write_cycles;
    longint phase;
    bit found;

    // Soft reset of lane 3 in mid-traffic. Both writes are posted just after a ring_clk edge, so
    // that the master starts each one at the next edge and both take the same time.
    @(posedge ring_clk);
    #0.5;
    write_start = core_cycle;
    ring(RING_WRITE, LANE + 1, REG_LANE_CONTROL, 32'h3, '1, "", 1'b0);
    write_cycles = core_cycle - write_start;
    $display("bench: lane %0d soft reset written, cycle %0d", LANE, core_cycle);
    cycles(200);
    ring(RING_CHECK, LANE + 1, REG_LANE_STATUS, 32'h2, 32'h3, "lane 3 status in soft reset", 1'b0);

    // Time the release write to end at the offset. A frame starts only at a ring_clk edge, 5.6
    // core cycles apart, so the first edge that ends it at the offset or up to five cycles later
    // is taken.
    do begin
      @(posedge ring_clk);
      #0.5;
      phase = (core_cycle + write_cycles - partner_marker_cycle) % longint'(MARKER_INTERVAL);
    end while (phase < longint'(offset) || phase > longint'(offset + 5));
    ring(RING_WRITE, LANE + 1, REG_LANE_CONTROL, 32'h1, '1, "", 1'b0);
    release_cycle = core_cycle;
    phase = (core_cycle - partner_marker_cycle) % longint'(MARKER_INTERVAL);
    $display("bench: lane %0d soft reset released %0d cycles after a marker, cycle %0d", LANE, phase, core_cycle);

    // The worst phase lies a few cycles past a step in the recovery time, so a release that
    // drifts early would test the easy side of it
    if (phase < longint'(offset) || phase > longint'(offset + 6)) begin
      fail($sformatf("soft reset released %0d cycles after a marker, meant for %0d", phase, offset));
    end
    ring(RING_READ, LANE + 1, REG_LANE_STATUS, 0, '1, "", 1'b1);
    if (ring_last_status != RING_DONE) begin
      fail($sformatf("first access after the soft reset returned status %0d", ring_last_status));
    end

    // Good flits again: a flit sent after the release reaches the fabric
    found = 1'b0;
    while (!found && core_cycle - release_cycle < longint'(3 * MARKER_INTERVAL + 2048)) begin
      @(posedge core_clk);
      if (fab_tx_valid) begin
        for (int q = 0; q < queue_count; q++) begin
          if (to_fabric[q].size() > 0 && to_fabric[q][0].tag == flit_tag(fab_tx_flit) &&
              to_fabric[q][0].sent_cycle > release_cycle) begin
            found = 1'b1;
          end
        end
      end
    end
    recovered_cycle = core_cycle;
    $display("bench: release offset %0d, recovery %0d cycles", offset, recovered_cycle - release_cycle);
    if (recovered_cycle - release_cycle > recovery_worst) begin
      recovery_worst = recovered_cycle - release_cycle;
    end
    if (!found || recovered_cycle - release_cycle > longint'(2 * MARKER_INTERVAL + 1024)) begin
      fail($sformatf("no good flit within two marker intervals and a replay of the soft reset (%0d cycles)",
                     recovered_cycle - release_cycle));
    end
  endtask

  // The worst release phase is just after a marker has passed the lane: the lane misses it
  // and locks at the next one, a whole period later. A release later in the period follows.
  task automatic run_reset_lane();
    warm_up(800);
    skew_before = partner_marker_time[LANE] - partner_marker_time[0];
    recovery_worst = 0;
    lane_reset_at(170);
    cycles(512);
    lane_reset_at(1900);
    $display("FIGURE lane_reset_recovery_cycles %0d", recovery_worst);

    // Other lanes never overflowed
    for (int k = 0; k < 8; k++) begin
      if (k != LANE) begin
        void'(ring_post(RING_CHECK, k + 1, REG_RX_OVERFLOWS, 0, 32'hFFFF, $sformatf("lane %0d receive overflows", k), 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_TX_OVERFLOWS, 0, 32'hFFFF, $sformatf("lane %0d transmit overflows", k), 1'b0));
      end
    end
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic after_reset_lane();
    realtime skew_after;
    skew_after = partner_marker_time[LANE] - partner_marker_time[0];
    $display("bench: lane 3 marker offset to lane 0: %0.3f ns before, %0.3f ns after", skew_before, skew_after);
    if (skew_after - skew_before > period_ns + 0.01 || skew_before - skew_after > period_ns + 0.01) begin
      fail("lane 3 transmit latency moved by more than one word");
    end
    if (link_up_falls != 0) begin
      fail("fab_link_up fell at the lane soft reset");
    end
    if (lost_to_fabric != 0 || lost_to_partner != 0) begin
      fail("flits lost at the lane soft reset");
    end
  endtask

  task automatic run_reset_partner();
    int falls;
    longint last_marker;
    longint reset_cycle;
    cycles(800);

    // Fill one partner queue, then reset the partner in mid-traffic
    partner_drain_stall[STALLED_QUEUE] = 1'b1;
    while (partner_queue_used[STALLED_QUEUE] < QUEUE_SLOTS) begin
      @(posedge core_clk);
    end
    cycles(300);
    if (fabric_queue_credits[STALLED_QUEUE] != 0) begin
      fail($sformatf("fabric holds %0d credits for a full partner queue", fabric_queue_credits[STALLED_QUEUE]));
    end
    falls = link_up_falls;
    last_marker = partner_marker_cycle;
    reset_cycle = core_cycle;
    partner_reset_request = 300;
    cycles(2);
    partner_drain_stall[STALLED_QUEUE] = 1'b0;
    accepted_before = partner_accepted_by_queue[STALLED_QUEUE];

    // The port sees lost alignment and then an init flit. Its lanes are checked meanwhile.
    fork
      begin
        wait_link_fall(falls, "partner reset");
        wait_link_up("after partner reset");
        cycles(400);
        if (partner_accepted_by_queue[STALLED_QUEUE] == accepted_before) begin
          fail($sformatf("partner queue %0d got no traffic after the partner reset", STALLED_QUEUE));
        end
      end
      lanes_after_partner_reset(last_marker, reset_cycle);
    join
  endtask

  localparam int LANE_PAUSE = 24;

  // The port's lanes stay locked to the markers of the partner's old schedule, count
  // MARKER_MISS_LIMIT marker errors each and hunt again
  task automatic lanes_after_partner_reset(input longint last_marker, input longint reset_cycle);
    int lane2_misses;

    // Lane 5's channel grows by a FIFO's depth while the port reads in lockstep, so the
    // other lanes overflow and the first tags of a later flit disagree. The other lanes'
    // channels then grow by as much, which restores the skew.
    partner_lane_pause[5] = LANE_PAUSE;
    while (core_cycle < last_marker + longint'(MARKER_INTERVAL + 64)) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 8; k++) begin
      if (k != 5) begin
        partner_lane_pause[k] = LANE_PAUSE;
      end
    end
    $display("bench: lane 5 channel and then the others grown by %0d words, cycle %0d", LANE_PAUSE, core_cycle);

    // Lane 2 stays in reset when its soft reset is released with its receive clock stopped.
    // Its marker errors stop at the misses before the reset.
    lane2_misses = 0;
    for (longint position = last_marker; position < core_cycle; position += longint'(MARKER_INTERVAL)) begin
      lane2_misses += position > reset_cycle ? 1 : 0;
    end
    ring(RING_WRITE, 3, REG_LANE_CONTROL, 32'h3, '1, "", 1'b0);
    partner_lane_clock_stop[2] = 1'b1;
    cycles(16);
    ring(RING_WRITE, 3, REG_LANE_CONTROL, 32'h1, '1, "", 1'b0);
    cycles(64);
    ring(RING_CHECK, 3, REG_LANE_STATUS, 32'h2, 32'h3, "lane 2 status, receive clock stopped after the release", 1'b0);
    partner_lane_clock_stop[2] = 1'b0;
    $display("bench: lane 2 receive clock running again, cycle %0d", core_cycle);

    // Count the dropped flit and clear the count. The lanes follow two marker schedules
    // now, so no hold can add a retry before the check.
    ring(RING_READ, 0, REG_DESKEW_RETRIES, 0, '1, "", 1'b0);
    $display("bench: DESKEW_RETRIES %0d", ring_last_data[15:0]);
    if (ring_last_data[15:0] == 0) begin
      fail("DESKEW_RETRIES did not count the flit whose first tags disagreed");
    end
    ring(RING_WRITE, 0, REG_DESKEW_RETRIES, 32'hFFFF_FFFF, '1, "", 1'b0);
    ring(RING_CHECK, 0, REG_DESKEW_RETRIES, 0, 32'hFFFF, "DESKEW_RETRIES after a write", 1'b0);

    // Every lane counted each transmit clock burst of the bring-up once
    for (int k = 0; k < 8; k++) begin
      void'(ring_post(RING_CHECK, k + 1, REG_TX_UNDERFLOWS, TRANSMIT_BURSTS, 32'hFFFF,
                      $sformatf("lane %0d transmit underflows", k), 1'b0));
    end

    // Marker errors once the last lane has hunted again
    while (core_cycle < last_marker + longint'(MARKER_MISSES * MARKER_INTERVAL + 256)) begin
      @(posedge core_clk);
    end
    $display("bench: old marker schedule over, cycle %0d", core_cycle);
    for (int k = 0; k < 8; k++) begin
      void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, k == 2 ? lane2_misses : MARKER_MISSES, 32'hFFFF,
                      $sformatf("lane %0d marker errors", k), 1'b0));
    end

    // A write of any value clears a counter
    for (int k = 0; k < 4; k++) begin
      void'(ring_post(RING_WRITE, k + 1, REG_MARKER_ERRORS, 32'hFFFF_FFFF, '1, "", 1'b0));
      void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, 0, 32'hFFFF,
                      $sformatf("lane %0d marker errors after a write", k), 1'b0));
    end
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic after_discard(input string what);
    ring(RING_READ, 0, REG_REPLAY_DISCARDED, 0, '1, "", 1'b0);
    $display("bench: REPLAY_DISCARDED %0d, flits lost to the partner %0d", ring_last_data[15:0], lost_to_partner);
    if (lost_to_partner > int'(ring_last_data[15:0])) begin
      fail($sformatf("%s: more flits lost to the partner than the port discarded", what));
    end
  endtask

  localparam int STALLED_INSTANCE = 2;

  task automatic run_stall_instance();
    longint start;

    // A window write reaches its own register alone. Window 1 of instance 0 gets a base
    // word, which leaves it empty, and the same word of every other instance keeps its
    // reset value.
    void'(ring_post(RING_WRITE, 0, window_address(0, 1, 0), 32'h0000_1000, '1, "", 1'b0));
    void'(ring_post(RING_CHECK, 0, window_address(0, 1, 0), 32'h0000_1000, '1, "instance 0 window 1 base", 1'b0));
    for (int i = 1; i < 8; i++) begin
      void'(ring_post(RING_CHECK, 0, window_address(i, 1, 0), 32'hFFFF_FFFF, '1,
                      $sformatf("instance %0d window 1 base", i), 1'b0));
    end

    // Wait until the stalled instance holds its 128 flits
    start = core_cycle;
    while ((partner_credits[4 * STALLED_INSTANCE] | partner_credits[4 * STALLED_INSTANCE + 1] |
            partner_credits[4 * STALLED_INSTANCE + 2] | partner_credits[4 * STALLED_INSTANCE + 3]) != 0 &&
           core_cycle - start < 8000) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 8000) begin
      fail("stalled instance never filled its queues");
    end
    $display("bench: instance %0d holds its 128 flits, cycle %0d", STALLED_INSTANCE, core_cycle);
    cycles(256);
    measure(2048, "three instances beside a stalled one");
    for (int q = 4 * STALLED_INSTANCE; q < 4 * STALLED_INSTANCE + 4; q++) begin
      if (partner_credits[q] != 0) begin
        fail($sformatf("port returned a credit of stalled queue %0d", q));
      end
    end
  endtask

  // Grow the channels of a group of lanes by a FIFO's depth just before a marker reaches the
  // port in lockstep, so that the other lanes overflow and the first tags of that marker's flit
  // disagree. The other lanes' channels then grow by as much, and the port realigns two markers
  // later.
  localparam int GROW_EPISODES = 2;
  bit growth_done = 1'b0;

  task automatic grow_channels(input bit [7:0] lanes);
    longint target;
    target = partner_marker_cycle;
    while (target < core_cycle + 200) begin
      target += longint'(MARKER_INTERVAL);
    end
    while (core_cycle < target - 150) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 8; k++) begin
      partner_lane_pause[k] = lanes[k] ? LANE_PAUSE : 0;
    end
    $display("bench: channels of lanes %08b grown by %0d words, cycle %0d", lanes, LANE_PAUSE, core_cycle);
    while (core_cycle < target + 64) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 8; k++) begin
      partner_lane_pause[k] = lanes[k] ? 0 : LANE_PAUSE;
    end
    while (core_cycle < target + longint'(2 * MARKER_INTERVAL + 100)) begin
      @(posedge core_clk);
    end
  endtask

  localparam int BLOCK_EDGE_QUEUE = 21;

  task automatic run_window_edges();
    int in_window_count [QUEUES];
    int directed [QUEUES];
    logic [57:0] low;
    logic [57:0] high;
    logic [57:0] granule;
    int queue;
    bit [QUEUES-1:0] spread_queues;
    bit [7:0] flagged;

    // No egress credits: only dropped requests can return credits
    for (int q = 0; q < queue_count; q++) begin
      in_window_count[q] = 0;
      directed[q] = 0;
    end
    flagged = '0;
    for (int i = 0; i < 8; i++) begin
      for (int w = 0; w < 2; w++) begin
        if (window_set[i][w]) begin
          low = window_low[i][w];
          high = window_high[i][w];
          queue = 4 * i + (w == 0 ? 1 : 2);
          for (int edge_index = 0; edge_index < 4; edge_index++) begin
            granule = edge_index == 0 ? low - 1 : edge_index == 1 ? low : edge_index == 2 ? high : high + 1;
            directed_queue.push_back(queue);
            directed_granule.push_back(granule);
            directed[queue]++;
            in_window_count[queue] += in_window(i, granule) ? 1 : 0;
            flagged[i] |= !in_window(i, granule);
          end
        end
      end
    end

    // A request to another instance's window
    directed_queue.push_back(3);
    directed_granule.push_back(window_low[3][0]);
    directed[3]++;
    flagged[0] |= !in_window(0, window_low[3][0]);
    expected_drops = 0;
    for (int q = 0; q < queue_count; q++) begin
      expected_drops += directed[q] - in_window_count[q];
    end
    $display("bench: %0d edge requests, %0d outside their windows", directed_queue.size(), expected_drops);

    // Each lane's channel grew once while the windows were written, and every lane overflowed
    // while another group was late
    while (!growth_done) begin
      @(posedge core_clk);
    end
    for (int k = 0; k < 8; k++) begin
      void'(ring_post(RING_NONZERO, k + 1, REG_RX_OVERFLOWS, 0, 32'hFFFF, $sformatf("lane %0d receive overflows", k), 1'b0));
    end

    // Responses outside every window pass beside them. A few go to every queue that the
    // requests leave alone, and all of them wait in the port for fabric credits.
    spread_queues = '0;
    for (int q = 0; q < queue_count; q++) begin
      spread_queues[q] = directed[q] == 0;
    end
    partner_queues = spread_queues;
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
    end

    // Instance 5 blocked: a request inside its window 0 is dropped, and passes once cleared.
    // The write completes before the request is built and the clear starts only after the
    // request has been decided.
    cycles(64);
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h20, '1, "", 1'b0);
    instance_block = 8'h20;
    directed_queue.push_back(BLOCK_EDGE_QUEUE);
    directed_granule.push_back(window_low[5][0] + 58'h5);
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
    end
    cycles(100);
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h0, '1, "", 1'b0);
    instance_block = 8'h00;
    directed_queue.push_back(BLOCK_EDGE_QUEUE);
    directed_granule.push_back(window_high[5][0] - 58'h5);
    directed[BLOCK_EDGE_QUEUE] += 2;
    in_window_count[BLOCK_EDGE_QUEUE]++;
    expected_drops++;
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
    end
    $display("bench: instance 5 request blocked inside its window, then passed, cycle %0d", core_cycle);

    // Every instance with a request outside its windows is flagged, and instance 5 for its block
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, {24'h0, flagged | 8'h20}, '1,
                    "ADDR_DROP_INSTANCES after the edge requests", 1'b0));
    cycles(96);
    partner_queues = 32'h1 << 15;
    cycles(204);
    for (int q = 0; q < queue_count; q++) begin
      if (directed[q] > 0 && partner_credits[q] != QUEUE_SLOTS - in_window_count[q]) begin
        fail($sformatf("queue %0d: %0d credits with %0d requests held, dropped ones not returned at once",
                       q, partner_credits[q], in_window_count[q]));
      end
    end
    if (partner_directed_drops != expected_drops) begin
      fail("bench: drop count mismatch");
    end
  endtask

  task automatic run_corrupt();
    int replays_before;
    longint start;
    logic [9:0] partner_seq_start;
    warm_up(1000);

    // A corrupted flit just ahead of one with a credit return
    $display("bench: corrupting a port flit ahead of a credit return, cycle %0d", core_cycle);
    partner_corrupt_before_credit = 1;
    while (partner_corrupt_before_credit > 0) begin
      @(posedge core_clk);
    end
    cycles(800);

    // Corrupted markers on lanes 5, 6 and 7, and a corrupted partner flit whose NAK is lost
    partner_corrupt_marker_lane = 5;
    partner_corrupt_markers = 8'hC0;
    replays_before = partner_timer_replays;
    partner_corrupt_port_nak = 1;
    partner_corrupt_data = 1;
    $display("bench: corrupting a partner flit and the port's NAK, cycle %0d", core_cycle);
    start = core_cycle;
    while (partner_timer_replays == replays_before && core_cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (partner_timer_replays == replays_before) begin
      fail("partner replay timer never recovered the lost NAK");
    end
    cycles(500);

    // Check the marker errors of lanes 4, 6 and 7. A write of all ones clears them and
    // leaves the lane's control register alone. The control register is read just before the
    // write too, so that a write that took the address of the frame before would change it.
    while (partner_corrupt_markers != '0) begin
      @(posedge core_clk);
    end
    cycles(200);
    for (int k = 4; k < 8; k++) begin
      if (k != 5) begin
        void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, k == 4 ? 0 : 1, 32'hFFFF,
                        $sformatf("lane %0d marker errors", k), 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_LANE_CONTROL, 32'h1, 32'h3,
                        $sformatf("lane %0d control before the write", k), 1'b0));
        void'(ring_post(RING_WRITE, k + 1, REG_MARKER_ERRORS, 32'hFFFF_FFFF, '1, "", 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, 0, 32'hFFFF,
                        $sformatf("lane %0d marker errors after a write", k), 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_LANE_CONTROL, 32'h1, 32'h3,
                        $sformatf("lane %0d control after the write", k), 1'b0));
      end
    end

    // Port flit X lost with its NAK: replay timer, 256 outstanding, sequence wrap
    while (partner_port_seq < 10'd780 || partner_port_seq > 10'd820) begin
      @(posedge core_clk);
    end
    partner_queues = '1;
    partner_request_queues = '0;
    partner_corrupt_seq = partner_port_seq + 10'd100;
    partner_corrupt_seq_active = 1'b1;
    partner_corrupt_nak = 1;
    partner_seq_start = partner_next_seq;
    $display("bench: corrupting port seq %0d and its NAK, cycle %0d", partner_corrupt_seq, core_cycle);
    start = core_cycle;
    while (seq_distance(partner_seq_start, partner_next_seq) < 600 && core_cycle - start < 6000) begin
      @(posedge core_clk);
    end
    $display("bench: partner seq advanced %0d while port seq %0d was lost, cycle %0d",
             seq_distance(partner_seq_start, partner_next_seq), partner_corrupt_seq, core_cycle);
    partner_corrupt_seq_active = 1'b0;
    start = core_cycle;
    while (seq_distance(partner_corrupt_seq, partner_port_seq) >= 512 && core_cycle - start < 3000) begin
      @(posedge core_clk);
    end
    if (seq_distance(partner_corrupt_seq, partner_port_seq) >= 512) begin
      fail("port never replayed the lost flit");
    end
    partner_queues = PARTNER_SET;
    partner_request_queues = PARTNER_REQUESTS;
    cycles(1000);

    // An acknowledgement outside the outstanding range, then a real loss
    partner_bad_ack = 1;
    cycles(100);
    partner_corrupt_seq = partner_port_seq + 10'd100;
    partner_corrupt_seq_active = 1'b1;
    cycles(200);
    partner_corrupt_seq_active = 1'b0;
    cycles(800);
  endtask

  task automatic after_corrupt();
    void'(ring_post(RING_CHECK, 6, REG_MARKER_ERRORS, 1, 32'hFFFF, "lane 5 marker errors", 1'b0));
    void'(ring_post(RING_CHECK, 5, REG_MARKER_ERRORS, 0, 32'hFFFF, "lane 4 marker errors", 1'b0));
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end
    ring(RING_READ, 0, REG_CRC_ERRORS, 0, '1, "", 1'b0);
    $display("bench: CRC_ERRORS %0d", ring_last_data[15:0]);
    if (ring_last_data[15:0] == 0) begin
      fail("CRC_ERRORS did not count the corrupted partner flit");
    end
    ring(RING_WRITE, 0, REG_CRC_ERRORS, 32'hFFFF_FFFF, '1, "", 1'b0);
    ring(RING_CHECK, 0, REG_CRC_ERRORS, 0, 32'hFFFF, "CRC_ERRORS after a write", 1'b0);
    ring(RING_READ, 0, REG_REPLAYS, 0, '1, "", 1'b0);
    $display("bench: REPLAYS %0d", ring_last_data[15:0]);
    if (ring_last_data[15:0] < 3) begin
      fail("REPLAYS counts fewer than the replays forced");
    end
    ring(RING_READ, 0, REG_NAKS_SENT, 0, '1, "", 1'b0);
    if (ring_last_data[15:0] == 0) begin
      fail("NAKS_SENT is 0");
    end
    $display("FIGURE port_outstanding_max %0d", port_outstanding_max);
    if (port_outstanding_max != MAX_OUTSTANDING) begin
      fail($sformatf("the port never reached %0d flits outstanding", MAX_OUTSTANDING));
    end
    if (link_up_falls != 0) begin
      fail("fab_link_up fell during the error run");
    end
    if (lost_to_fabric != 0 || lost_to_partner != 0) begin
      fail("flits lost in the error run");
    end
  endtask

  task automatic run_init_loss();
    int falls;

    // Every queue carries traffic, so that every queue's pointers have moved far at each
    // link restart
    partner_queues = '1;
    cycles(800);

    // Repeated init flits in RUN are ignored
    partner_init_repeats = 3;
    cycles(400);
    ring(RING_CHECK, 0, REG_REPLAY_DISCARDED, 0, 32'hFFFF, "REPLAY_DISCARDED after init repeats", 1'b0);
    if (link_up_falls != 0 || lost_to_fabric != 0 || lost_to_partner != 0 ||
        pending_entries(1'b0, 1'b1) != pending_entries(1'b0, 1'b0) ||
        pending_entries(1'b1, 1'b1) != pending_entries(1'b1, 1'b0)) begin
      fail("init repeats disturbed the link");
    end

    // Partner restarts its link; its first init flit and the port's first reply are lost
    partner_corrupt_init = 1;
    partner_corrupt_port_init = 1;
    falls = link_up_falls;
    partner_restart_request = 1'b1;
    wait_link_fall(falls, "partner link restart");
    wait_link_up("after partner link restart");
    cycles(600);

    // The port leaves RUN by link_enable and comes back; the partner's first reply is lost
    falls = link_up_falls;
    ring(RING_WRITE, 0, REG_LINK_CONTROL, 0, '1, "", 1'b0);
    wait_link_fall(falls, "link_enable cleared");
    cycles(200);
    partner_corrupt_init = 1;
    ring(RING_WRITE, 0, REG_LINK_CONTROL, 1, '1, "", 1'b0);
    wait_link_up("after link_enable");
    cycles(600);
  endtask

  task automatic run_bank_conflict();
    longint start;
    logic [57:0] granule;

    // A request of every instance dropped: those without windows, which reset to empty, and one
    // just above window 0 of each of the others, so that every ADDR_DROP_INSTANCES bit is set
    expected_drops = 0;
    for (int i = 0; i < 8; i++) begin
      granule = window_set[i][0] ? window_high[i][0] + 58'h1 : window_low[1][0] + 58'h10;
      if (in_window(i, granule)) begin
        fail($sformatf("bench: the dropped request of instance %0d lies inside its windows", i));
      end
      directed_queue.push_back(4 * i);
      directed_granule.push_back(granule);
      expected_drops++;
    end

    // All four queues full with heads at slot 0
    start = core_cycle;
    while ((partner_credits[7] | partner_credits[14] | partner_credits[17] | partner_credits[24]) != 0 &&
           core_cycle - start < 6000) begin
      @(posedge core_clk);
    end
    if (core_cycle - start >= 6000) begin
      fail("queues never filled while the fabric paused");
    end
    cycles(200);
    $display("bench: four queues full, fabric resumes, cycle %0d", core_cycle);
    egress_hold_grants = 1'b0;

    // Every flag set, and a read with ones in its data words leaves them. A write of 0 leaves
    // them too, a write of 1 clears exactly the bits written, and bits 31:8 read 0 whatever was
    // written. The accesses run while the fabric drains.
    void'(ring_post(RING_CHECK_FILLED, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "ADDR_DROP_INSTANCES with every instance dropped", 1'b0));
    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFFFF_FF00, '1, "", 1'b0));
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "ADDR_DROP_INSTANCES after writing ffffff00", 1'b0));
    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h5A, '1, "", 1'b0));
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hA5, '1, "ADDR_DROP_INSTANCES after writing 0000005a", 1'b0));
    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFFFF_FFFF, '1, "", 1'b0));
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES after writing ffffffff", 1'b0));
    cycles(200);
    measure(2048, "restart after a fabric pause");
  endtask

  // Staging credits held by the fabric for longer turnarounds, each measured on fab_rx
  localparam int TURNAROUND_WINDOW = 2048;
  int turnaround_delays [2] = '{6, 8};

  task automatic run_fabric_turnaround();
    longint in_start;
    real rate;
    warm_up(WARM_UP / 2);
    foreach (turnaround_delays[i]) begin
      fabric_credit_delay = turnaround_delays[i];
      $display("bench: each staging credit pays for a flit %0d cycles after its pulse, cycle %0d",
               fabric_credit_delay, core_cycle);
      cycles(256);
      in_start = fabric_in_flits;
      cycles(TURNAROUND_WINDOW);
      rate = real'(fabric_in_flits - in_start) * 1000.0 / real'(TURNAROUND_WINDOW);
      $display("FIGURE turnaround_%0d_fabric_in_flits_per_kcycle %0.1f", fabric_credit_delay, rate);
      if (rate < 999.0) begin
        fail($sformatf("fabric in %0.1f flits per kcycle with a staging credit loop of %0d cycles, below 999",
                       rate, fabric_credit_delay));
      end
    end
    fabric_credit_delay = 1;
  endtask

  // Replays in flight when the link leaves RUN. Each trial holds the partner's acknowledgement
  // until the port replays, then leaves RUN some cycles into the replays, which restart every
  // REPLAY_TIMEOUT cycles once the window is full.
  localparam int EXIT_TRIALS = 3;
  int exit_down_cycles [EXIT_TRIALS] = '{2, 21, 40};
  int exit_offsets [EXIT_TRIALS] = '{23, 97, 161};
  int exit_replays = 0;

  task automatic hold_ack_until_replay(input int offset, input string what);
    longint start;
    int duplicates;
    duplicates = partner_duplicates;
    partner_ack_stall = 1'b1;
    start = core_cycle;
    while (partner_duplicates == duplicates && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    if (partner_duplicates == duplicates) begin
      fail($sformatf("%s: the port never replayed while the acknowledgement was held", what));
      return;
    end
    $display("bench: %s: replayed flits reach the partner after %0d cycles, %0d flits outstanding at most, cycle %0d",
             what, core_cycle - start, port_outstanding_max, core_cycle);
    cycles(offset);
    exit_replays++;
  endtask

  task automatic run_replay_exit();
    int falls;
    string what;
    warm_up(400);
    exit_replays = 0;

    // The partner restarts its link, held in DOWN for a while, and returns in a new epoch
    for (int trial = 0; trial < EXIT_TRIALS; trial++) begin
      what = $sformatf("partner restart %0d", trial);
      hold_ack_until_replay(exit_offsets[trial], what);
      falls = link_up_falls;
      partner_restart_down = exit_down_cycles[trial];
      partner_restart_request = 1'b1;
      partner_ack_stall = 1'b0;
      wait_link_fall(falls, what);
      wait_link_up(what);
      partner_restart_down = 1;
      cycles(200);
    end

    // The port's link_enable is cleared during a replay and set again
    for (int trial = 0; trial < EXIT_TRIALS; trial++) begin
      what = $sformatf("link disable %0d", trial);
      hold_ack_until_replay(exit_offsets[trial], what);
      falls = link_up_falls;
      ring(RING_WRITE, 0, REG_LINK_CONTROL, 0, '1, "", 1'b0);
      wait_link_fall(falls, what);
      partner_ack_stall = 1'b0;
      cycles(exit_down_cycles[trial]);
      ring(RING_WRITE, 0, REG_LINK_CONTROL, 1, '1, "", 1'b0);
      wait_link_up(what);
      cycles(200);
    end
  endtask

  task automatic after_replay_exit();
    $display("FIGURE replay_exit_trials %0d", exit_replays);
    $display("FIGURE replay_exit_flits_outside_run %0d", partner_outside_run);
    if (exit_replays != 2 * EXIT_TRIALS) begin
      fail($sformatf("%0d of %0d trials left RUN during a replay", exit_replays, 2 * EXIT_TRIALS));
    end
    after_discard("replay exit");
  endtask

  // Four queues of four instances, one each, whose heads share a bank, are refilled in strict
  // turn while the fabric grants them one credit per cycle in turn. Each setting takes queues
  // that no flit has used since the bring-up, and adds cycles to the partner's channel from the
  // port, which sets how far behind the heads the refilling writes land.
  localparam int TURN_SETTINGS = 2;
  localparam int TURN_WINDOW = 2048;
  localparam bit [QUEUES-1:0] TURN_QUEUES [TURN_SETTINGS] = '{
    (32'h1 << 1) | (32'h1 << 10) | (32'h1 << 23) | (32'h1 << 28),
    (32'h1 << 2) | (32'h1 << 11) | (32'h1 << 20) | (32'h1 << 29)};
  localparam int TURN_RECEIVE_EXTRA [TURN_SETTINGS] = '{6, 5};

  function automatic bit turn_queues_full(input bit [QUEUES-1:0] queues);
    for (int q = 0; q < queue_count; q++) begin
      if (queues[q] && (partner_credits[q] != 0 || fabric_egress_held[q] != 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic bank_turn_setting(input bit [QUEUES-1:0] queues, input int receive_extra);
    longint start;
    longint counted;
    longint resume;
    longint head;
    longint first_idle;
    int idle;
    real rate;

    // The queues carried nothing before in this run, so their heads start at slot 0
    for (int q = 0; q < queue_count; q++) begin
      if (queues[q] && fabric_out_run_by_queue[q] != 0) begin
        fail($sformatf("queue %0d carried %0d flits before, so its head slot is unknown", q, fabric_out_run_by_queue[q]));
      end
    end

    // Fill the queues in strict turn while the fabric grants nothing. Credits that the port
    // held already are used on the way, the same number for each queue, so the heads stay in
    // one bank.
    egress_hold_grants = 1'b1;
    partner_receive_extra = receive_extra;
    partner_strict_turn = 1'b1;
    partner_queues = queues;
    $display("bench: queues %08h filled in turn, partner channel from the port %0d cycles longer, cycle %0d",
             queues, receive_extra, core_cycle);
    start = core_cycle;
    while (!turn_queues_full(queues) && core_cycle - start < 6000) begin
      @(posedge core_clk);
    end
    cycles(300);
    if (!turn_queues_full(queues)) begin
      fail("the turn queues never filled while the fabric paused");
    end
    head = -1;
    for (int q = 0; q < queue_count; q++) begin
      if (queues[q]) begin
        if (head >= 0 && fabric_out_by_queue[q] != head) begin
          fail($sformatf("queue %0d delivered %0d flits during the fill, another %0d", q, fabric_out_by_queue[q], head));
        end
        head = fabric_out_by_queue[q];
      end
    end
    $display("bench: four queues full with their heads at slot %0d, fabric grants in turn, cycle %0d", head, core_cycle);

    // Resume, and start the window with the first flit out
    egress_turn_queues = queues;
    egress_hold_grants = 1'b0;
    resume = core_cycle;
    counted = fabric_out_flits;
    while (fabric_out_flits == counted && core_cycle - resume < 100) begin
      @(posedge core_clk);
      #0.1;
    end
    $display("bench: first flit out %0d cycles after the resume, cycle %0d", core_cycle - resume - 1, core_cycle);
    counted = fabric_out_flits - 1;
    idle = 0;
    first_idle = -1;
    repeat (TURN_WINDOW - 1) begin
      @(posedge core_clk);
      #0.1;
      if (!fab_tx_valid) begin
        idle++;
        first_idle = first_idle < 0 ? core_cycle - resume - 1 : first_idle;
      end
    end
    rate = real'(fabric_out_flits - counted) * 1000.0 / real'(TURN_WINDOW);
    $display("bench: %0d idle cycles on fab_tx, the first of them %0d cycles after the resume", idle, first_idle);
    $display("FIGURE bank_turn_extra_%0d_out_flits_per_kcycle %0.1f", receive_extra, rate);
    if (rate < 999.0) begin
      fail($sformatf("fabric out %0.1f flits per kcycle over the first %0d cycles from four refilled queues, below 999",
                     rate, TURN_WINDOW));
    end

    // Drain the queues with the fabric's usual grants, which also give every queue its credits
    // again before the next setting
    partner_queues = '0;
    partner_strict_turn = 1'b0;
    egress_turn_queues = '0;
    partner_receive_extra = 0;
    start = core_cycle;
    while (pending_entries(1'b0, 1'b1) != 0 && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    cycles(300);
  endtask

  task automatic run_bank_turn();
    warm_up(0);
    for (int setting = 0; setting < TURN_SETTINGS; setting++) begin
      bank_turn_setting(TURN_QUEUES[setting], TURN_RECEIVE_EXTRA[setting]);
    end
  endtask

  // Four unused queues of four instances, A to D in queue order, fill from empty in strict turn,
  // which starts their heads in four banks. The fabric's first grants (A, A, A, B, B, C) bring the
  // heads into one bank, and its grants in turn from A keep them there while the partner refills.
  // Each setting sets the partner's channel from the port, its clock offset and its refill order.
  localparam int MEET_SETTINGS = 4;
  localparam int MEET_WINDOW = 2048;
  localparam bit [QUEUES-1:0] MEET_QUEUES [MEET_SETTINGS] = '{
    (32'h1 << 0) | (32'h1 << 9) | (32'h1 << 18) | (32'h1 << 27),
    (32'h1 << 5) | (32'h1 << 14) | (32'h1 << 23) | (32'h1 << 28),
    (32'h1 << 2) | (32'h1 << 11) | (32'h1 << 16) | (32'h1 << 25),
    (32'h1 << 7) | (32'h1 << 12) | (32'h1 << 21) | (32'h1 << 30)};
  localparam int MEET_RECEIVE_EXTRA [MEET_SETTINGS] = '{6, 5, 7, 6};
  localparam int MEET_PPM [MEET_SETTINGS] = '{-200, 120, -200, -150};
  localparam bit MEET_MOST_CREDITS [MEET_SETTINGS] = '{1'b0, 1'b1, 1'b1, 1'b1};

  function automatic string meet_name(input int receive_extra, input int ppm, input bit most_credits);
    return $sformatf("%s_extra_%0d_%s", most_credits ? "most" : "turn", receive_extra,
                     ppm < 0 ? $sformatf("slow_%0d", -ppm) : ppm > 0 ? $sformatf("fast_%0d", ppm) : "nominal");
  endfunction

  task automatic bank_meet_setting(input bit [QUEUES-1:0] queues, input int receive_extra, input int ppm,
                                   input bit most_credits);
    string name;
    int order [$];
    longint start;
    longint resume;
    longint counted;
    longint first_idle;
    int idle;
    real rate;
    real ppm_before;
    name = meet_name(receive_extra, ppm, most_credits);

    // Check that the queues are unused and that the port holds no fabric credit for them
    for (int q = 0; q < queue_count; q++) begin
      if (queues[q]) begin
        order.push_back(q);
        if (fabric_out_run_by_queue[q] != 0 || fabric_egress_held[q] != 0) begin
          fail($sformatf("%s: queue %0d carried %0d flits and holds %0d fabric credits before the fill", name, q,
                         fabric_out_run_by_queue[q], fabric_egress_held[q]));
        end
      end
    end

    // Fill the queues in strict turn from A while the fabric grants nothing
    ppm_before = partner_ppm;
    partner_ppm = real'(ppm);
    partner_receive_extra = receive_extra;
    partner_strict_turn = 1'b1;
    partner_turn_restart = 1'b1;
    partner_queues = queues;
    $display("bench: setting %s, queues %0d, %0d, %0d and %0d filled in turn, cycle %0d", name, order[0], order[1],
             order[2], order[3], core_cycle);
    start = core_cycle;
    while (!turn_queues_full(queues) && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    cycles(100);
    if (!turn_queues_full(queues)) begin
      fail($sformatf("%s: the queues never filled while the fabric paused", name));
    end

    // Resume with the grants that bring the heads into one bank, and refill in the setting's order
    partner_strict_turn = !most_credits;
    partner_most_credits = most_credits;
    egress_grant_order = '{order[0], order[0], order[0], order[1], order[1], order[2]};
    egress_turn_queues = queues;
    egress_hold_grants = 1'b0;
    resume = core_cycle;
    counted = fabric_out_flits;
    while (fabric_out_flits == counted && core_cycle - resume < 100) begin
      @(posedge core_clk);
      #0.1;
    end
    $display("bench: first flit out %0d cycles after the resume, cycle %0d", core_cycle - resume - 1, core_cycle);

    // Count from the first flit out
    counted = fabric_out_flits - 1;
    idle = 0;
    first_idle = -1;
    repeat (MEET_WINDOW - 1) begin
      @(posedge core_clk);
      #0.1;
      if (!fab_tx_valid) begin
        idle++;
        first_idle = first_idle < 0 ? core_cycle - resume - 1 : first_idle;
      end
    end
    rate = real'(fabric_out_flits - counted) * 1000.0 / real'(MEET_WINDOW);
    $display("bench: %s: %0d idle cycles on fab_tx, the first of them %0d cycles after the resume", name, idle,
             first_idle);
    $display("FIGURE bank_meet_%s_out_flits_per_kcycle %0.2f", name, rate);
    $display("FIGURE bank_meet_%s_idle_cycles %0d", name, idle);
    if (rate < 999.0) begin
      fail($sformatf("%s: fabric out %0.2f flits per kcycle over the %0d cycles from the first flit, below 999", name,
                     rate, MEET_WINDOW));
    end

    // Drain the queues with grants to them alone, so that the queues of later settings still hold
    // no fabric credit
    partner_queues = '0;
    partner_strict_turn = 1'b0;
    partner_most_credits = 1'b0;
    start = core_cycle;
    while (pending_entries(1'b0, 1'b1) != 0 && core_cycle - start < 2000) begin
      @(posedge core_clk);
    end
    egress_hold_grants = 1'b1;
    egress_turn_queues = '0;
    partner_receive_extra = 0;
    partner_ppm = ppm_before;
    cycles(100);
  endtask

  task automatic run_bank_meet();
    warm_up(0);
    for (int setting = 0; setting < MEET_SETTINGS; setting++) begin
      bank_meet_setting(MEET_QUEUES[setting], MEET_RECEIVE_EXTRA[setting], MEET_PPM[setting], MEET_MOST_CREDITS[setting]);
    end
  endtask

  // Writes of INSTANCE_BLOCK while requests run. The partner leaves open the outcome of the
  // requests that it builds from BLOCK_MARGIN cycles before a write until the write has
  // returned, because those can be decided on either side of its access edge.
  localparam int BLOCK_MARGIN = 120;

  task automatic write_block(input logic [7:0] value);
    logic [7:0] changed;
    int accesses;
    changed = value ^ instance_block;
    block_open |= changed;
    cycles(BLOCK_MARGIN);
    accesses = block_accesses.size();
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, {24'h0, value}, '1, "", 1'b0);
    instance_block = value;
    block_open &= ~changed;
    if (block_accesses.size() == accesses) begin
      fail("INSTANCE_BLOCK write: its W3 was not seen at the ring input");
    end else begin
      $display("bench: INSTANCE_BLOCK %02h written, access edge %0d or %0d, cycle %0d", value,
               block_accesses[$].access_edge, block_accesses[$].access_edge + 1, core_cycle);
    end
  endtask

  // Tracked requests of a set of instances built from a cycle on that never reached the fabric
  function automatic int tracked_dropped(input bit [7:0] instances, input longint from_cycle);
    int count;
    count = 0;
    foreach (tracked[j]) begin
      if (tracked[j].request && instances[tracked[j].queue / 4] && tracked[j].sent >= from_cycle &&
          tracked[j].delivered < 0) begin
        count++;
      end
    end
    return count;
  endfunction

  // Every tracked flit with a fixed outcome had it. Flits built before a core reset ends may
  // be lost with it.
  longint tracked_lossy_until = -1;

  task automatic check_tracked_outcomes();
    int counts [3][2];
    for (int outcome = 0; outcome < 3; outcome++) begin
      counts[outcome] = '{0, 0};
    end
    foreach (tracked[j]) begin
      counts[tracked[j].outcome][tracked[j].delivered >= 0]++;
      if (tracked[j].outcome == OUTCOME_PASS && tracked[j].delivered < 0 && tracked[j].sent >= tracked_lossy_until) begin
        fail($sformatf("queue %0d flit tag %08h granule %h built at cycle %0d was dropped", tracked[j].queue,
                       tracked[j].tag, tracked[j].granule, tracked[j].sent));
      end
      if (tracked[j].outcome == OUTCOME_DROP && tracked[j].delivered >= 0) begin
        fail($sformatf("queue %0d request tag %08h granule %h built at cycle %0d reached the fabric", tracked[j].queue,
                       tracked[j].tag, tracked[j].granule, tracked[j].sent));
      end
    end
    $display("bench: tracked flits: %0d to pass (%0d delivered), %0d to drop (%0d delivered), %0d open (%0d delivered)",
             counts[0][0] + counts[0][1], counts[0][1], counts[1][0] + counts[1][1], counts[1][1],
             counts[2][0] + counts[2][1], counts[2][1]);
    $display("bench: the partner expected %0d requests dropped for a block and %0d left open", partner_blocked_drops,
             block_open_dropped + counts[2][1]);

    // The scoreboard skipped or forgot exactly the open flits that never arrived
    if (block_open_dropped != counts[2][0]) begin
      fail($sformatf("scoreboard gave up %0d open flits, the tracked ones show %0d dropped", block_open_dropped,
                     counts[2][0]));
    end
  endtask

  // Build cycle of the first request to get a new INSTANCE_BLOCK value, less the access edge of
  // its write, for each change between requests built one cycle apart
  longint block_first_new[$];

  // The dropped requests of one instance form one run for each interval in which its bit was
  // set. E3 is not visible, but a flit leaves on fab_tx six cycles after its E3 edge at the
  // earliest (E4, then five cycles from the read), and the latency from its build to E3 stays
  // constant while the lanes run. The fastest tracked delivery therefore bounds the E3 edge of
  // every request, and a change of outcome must not come before the edge after the access edge.
  // With consecutive set, the two requests at each change are built in consecutive cycles.
  task automatic check_block_runs(input int instance_index, input bit consecutive);
    int order [$];
    int changes [$];
    int writes [$];
    bit state;
    longint bound;
    longint access_edge;
    longint span;
    tracked_t old_side;
    tracked_t new_side;
    tracked_t run_end;
    tracked_t run_next;
    bound = -1;
    foreach (tracked[j]) begin
      if (tracked[j].request && tracked[j].queue / 4 == instance_index) begin
        order.push_back(j);
      end
      if (tracked[j].delivered >= 0 && (bound < 0 || tracked[j].delivered - 6 - tracked[j].sent < bound)) begin
        bound = tracked[j].delivered - 6 - tracked[j].sent;
      end
    end
    if (order.size() == 0 || bound < 0) begin
      fail($sformatf("instance %0d: no tracked request reached the fabric, so no boundary can be judged", instance_index));
      return;
    end
    $display("bench: instance %0d: %0d requests tracked, each decided at most %0d cycles after its build",
             instance_index, order.size(), bound);

    // Writes that change this instance's bit
    state = 1'b0;
    foreach (block_accesses[k]) begin
      if (block_accesses[k].value[instance_index] != state) begin
        writes.push_back(k);
        state = !state;
      end
    end

    // Changes of outcome in build order
    if (tracked[order[0]].delivered < 0) begin
      fail($sformatf("instance %0d: its first request was dropped before any block", instance_index));
    end
    for (int n = 1; n < order.size(); n++) begin
      if ((tracked[order[n]].delivered < 0) != (tracked[order[n - 1]].delivered < 0)) begin
        changes.push_back(n);
      end
    end
    if (changes.size() != writes.size()) begin
      fail($sformatf("instance %0d: the outcome of its requests changes %0d times, its INSTANCE_BLOCK bit %0d times",
                     instance_index, changes.size(), writes.size()));
      return;
    end

    for (int i = 0; i < changes.size(); i++) begin
      old_side = tracked[order[changes[i] - 1]];
      new_side = tracked[order[changes[i]]];
      access_edge = block_accesses[writes[i]].access_edge;
      $display("bench: instance %0d %s: requests built at cycles %0d and %0d on either side, the second decided by edge %0d; access edge %0d or %0d",
               instance_index, new_side.delivered < 0 ? "blocked" : "cleared", old_side.sent, new_side.sent, new_side.sent + bound,
               access_edge, access_edge + 1);
      if (new_side.sent + bound < access_edge + 1) begin
        fail($sformatf("instance %0d: the request built at cycle %0d was decided by edge %0d with the new INSTANCE_BLOCK, before the edge after the access edge (%0d at the earliest)",
                       instance_index, new_side.sent, new_side.sent + bound, access_edge + 1));
      end
      if (consecutive && new_side.sent - old_side.sent != 1) begin
        fail($sformatf("instance %0d: the requests at the change were built %0d cycles apart, so a one-cycle shift would go unseen",
                       instance_index, new_side.sent - old_side.sent));
      end
      if (consecutive) begin
        block_first_new.push_back(new_side.sent - access_edge);
      end

      // A run decided between two access edges, whatever the latency
      if (i + 1 < changes.size()) begin
        run_end = tracked[order[changes[i + 1] - 1]];
        run_next = tracked[order[changes[i + 1]]];
        span = block_accesses[writes[i + 1]].access_edge - access_edge;
        $display("bench: instance %0d: run from cycle %0d to %0d between access edges %0d apart", instance_index,
                 new_side.sent, run_end.sent, span);
        if (run_end.sent - new_side.sent > span || run_next.sent - old_side.sent < span) begin
          fail($sformatf("instance %0d: requests built from cycle %0d to %0d share one outcome, but the access edges lie %0d apart",
                         instance_index, new_side.sent, run_end.sent, span));
        end
      end
    end
  endtask

  // Flits that the fabric took from a set of queues
  function automatic longint queue_flits(input bit [QUEUES-1:0] queues);
    longint count;
    count = 0;
    for (int q = 0; q < queue_count; q++) begin
      count += queues[q] ? fabric_out_by_queue[q] : 0;
    end
    return count;
  endfunction

  localparam int BLOCKED_INSTANCE = 4;
  localparam bit [QUEUES-1:0] UNBLOCKED_SET = PARTNER_SET & ~(32'hF << (4 * BLOCKED_INSTANCE));
  localparam int THROUGHPUT_WINDOW = 2048;

  // Wait between a request's build and a read of its flag. The port decides a request about 41
  // cycles after the partner builds it, and a read posted then makes its access at least 26
  // cycles later.
  localparam int FLAG_SETTLE = 64;

  task automatic run_block_traffic();
    longint start;
    longint in_start;
    longint flits_before;
    longint flits_after;
    real in_rate;

    // Four instances run. A request of instance 1 above its window flags instance 1 alone while
    // the requests of instance 4 pass, and a write of 1 clears the flag. The accesses run
    // while the traffic warms up and is measured.
    while (ring_done_id < clear_id) begin
      @(posedge ring_clk);
    end
    send_directed(4, window_high[1][0] + 58'h1);
    cycles(FLAG_SETTLE);
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "ADDR_DROP_INSTANCES after a drop of instance 1", 1'b0));
    void'(ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "", 1'b0));
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h00, '1, "ADDR_DROP_INSTANCES after its clear", 1'b0));
    warm_up(WARM_UP);

    // Four instances, then the same traffic with instance 4 blocked
    start = queue_flits(UNBLOCKED_SET);
    measure(THROUGHPUT_WINDOW, "four instances before the block");
    flits_before = queue_flits(UNBLOCKED_SET) - start;
    write_block(8'h1 << BLOCKED_INSTANCE);
    cycles(256);
    $display("bench: measuring %0d cycles with instance %0d blocked from cycle %0d", THROUGHPUT_WINDOW,
             BLOCKED_INSTANCE, core_cycle);
    start = queue_flits(UNBLOCKED_SET);
    in_start = fabric_in_flits;
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << BLOCKED_INSTANCE, '1,
                    "ADDR_DROP_INSTANCES with instance 4 blocked", 1'b0));
    cycles(THROUGHPUT_WINDOW);
    flits_after = queue_flits(UNBLOCKED_SET) - start;
    in_rate = real'(fabric_in_flits - in_start) * 1000.0 / real'(THROUGHPUT_WINDOW);
    $display("bench: unblocked instances delivered %0d flits before the block and %0d with it, in %0d cycles each",
             flits_before, flits_after, THROUGHPUT_WINDOW);
    $display("FIGURE unblocked_out_flits_per_kcycle %0.1f", real'(flits_after) * 1000.0 / real'(THROUGHPUT_WINDOW));
    $display("FIGURE blocked_fabric_in_flits_per_kcycle %0.1f", in_rate);

    // The marker slot may fall into either window, which moves one flit
    if (flits_after < flits_before - 1) begin
      fail($sformatf("the three unblocked instances fell from %0d to %0d flits per %0d cycles", flits_before, flits_after,
                     THROUGHPUT_WINDOW));
    end
    if (in_rate < 999.0) begin
      fail($sformatf("fabric in %0.1f flits per kcycle with an instance blocked, below 999", in_rate));
    end
  endtask

  task automatic after_block_traffic();
    int dropped;
    check_tracked_outcomes();
    check_block_runs(BLOCKED_INSTANCE, 1'b0);
    dropped = tracked_dropped(8'h1 << BLOCKED_INSTANCE, 0);
    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped + tracked_dropped(8'h02, 0), 32'hFFFF,
         "ADDR_DROPS of the blocked instance and of instance 1", 1'b0);
    if (dropped == 0) begin
      fail("no request of the blocked instance was dropped");
    end
    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
      fail("flits lost or the link restarted while an instance was blocked");
    end
  endtask

  // Instance 1 sends a request in every partner slot, over its four queues, while its bit is
  // set and cleared twice at two ring phases
  task automatic run_block_edge();
    warm_up(400);
    for (int pass = 0; pass < 2; pass++) begin
      write_block(8'h02);
      cycles(200 + 37 * pass);
      write_block(8'h00);
      cycles(200);
    end
  endtask

  task automatic after_block_edge();
    check_tracked_outcomes();
    check_block_runs(1, 1'b1);
    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h02, 0), 32'hFFFF, "ADDR_DROPS of the blocked runs", 1'b0);
    drop_flag_edges();
  endtask

  // Same-edge rule of ADDR_DROP_INSTANCES. Single requests of instance 4, blocked, are built so
  // that the edge which sets their flag lies from two cycles before to two after the access edge
  // of a write of 1 to that flag, and the register is read after each write. E3 is not visible,
  // but the first request to get a new INSTANCE_BLOCK value is decided at the edge after its
  // write's access edge, and block_edge's changes of outcome give its build cycle from that
  // access edge. A request built first_new - 2 + k cycles from an access edge therefore sets its
  // flag k edges after it.
  //
  // The clears alone cannot tell a flag set at D+1, where the set wins, from one set at D+2,
  // where the clear wins, so single requests are also placed around the access edge of a read.
  // The read returns the register as it stood before that edge, so only the earlier flag is in it.
  localparam int FLAG_INSTANCE = 4;
  localparam real RING_PERIOD_NS = 5.0;

  // Trials in order, each a clear (1) or a read (0) and the flag edge from its access edge. A read
  // follows a clear that left the flag clear, so that it needs no clear of its own.
  bit trial_clears [$] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
  int trial_offsets [$] = '{0, 1, 2, -1, 0, -2, -1};

  // Spacing of the single drops, and the least distance of each from a ring access
  localparam int SINGLE_SPACING = 16;
  localparam int RING_QUIET = 16;
  int flag_same_edge = 0;
  bit flag_left = 1'b1;

  task automatic flag_edge_trial(input bit clear, input int target, input longint first_new,
                                 input logic [7:0] others, output int offset);
    realtime post_edge;
    realtime w3_time;
    real phase;
    longint predicted;
    longint build;
    longint built;
    longint access_edge;
    int accesses;
    string access;
    logic [7:0] expected;

    // A read must find the flag clear before its drop
    if (!clear && flag_left) begin
      ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
    end

    // Choose the ring edge after which the access is posted, far enough ahead for the request to
    // be built first. The master starts the frame at the next edge and the node takes W3 four
    // edges later. That edge must lie well away from a core edge, where the request's
    // synchronizer could resolve late and move the access edge by one.
    @(posedge ring_clk);
    post_edge = $realtime;
    do begin
      post_edge += RING_PERIOD_NS;
      w3_time = post_edge + 5.0 * RING_PERIOD_NS;
      phase = w3_time / period_ns - $floor(w3_time / period_ns);
      predicted = longint'($floor(w3_time / period_ns)) + 4;
      build = predicted + first_new - 2 + longint'(target);
    end while (build < core_cycle + 2 || phase < 0.15 || phase > 0.85);

    // The partner builds the request in its cycle after core edge build, unless a marker takes
    // that slot. Its build cycle is the one that it records, as for block_edge's requests.
    while (core_cycle < build) begin
      @(posedge core_clk);
      #0.05;
    end
    directed_queue.push_back(4 * FLAG_INSTANCE);
    directed_granule.push_back(window_low[FLAG_INSTANCE][0] + 58'h9);
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
      #0.05;
    end
    if (tracked.size() == 0 || tracked[$].queue != 4 * FLAG_INSTANCE) begin
      fail("the directed request of the flag trial was not tracked");
      offset = -99;
      return;
    end
    built = tracked[$].sent;

    // Clear the flag, then read the register, or read it alone
    while ($realtime < post_edge - 0.1) begin
      @(posedge ring_clk);
    end
    #0.5;
    if (clear) begin
      accesses = flag_accesses.size();
      ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
      if (flag_accesses.size() != accesses + 1) begin
        fail("ADDR_DROP_INSTANCES write: its W3 was not seen at the ring input");
        offset = -99;
        return;
      end
      access_edge = flag_accesses[$].access_edge;
      ring(RING_READ, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "", 1'b0);
    end else begin
      accesses = flag_read_edges.size();
      ring(RING_READ, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "", 1'b0);
      if (flag_read_edges.size() != accesses + 1) begin
        fail("ADDR_DROP_INSTANCES read: its W3 was not seen at the ring input");
        offset = -99;
        return;
      end
      access_edge = flag_read_edges[$];
    end
    offset = int'(built - access_edge - first_new + 2);

    // A clear leaves a flag set at its access edge or later, and a read sees one set before it
    expected = others | ((clear ? offset >= 0 : offset < 0) ? 8'h1 << FLAG_INSTANCE : 8'h00);
    flag_left = ring_last_data[FLAG_INSTANCE] || !clear;
    if (clear) begin
      access = "clear";
    end else begin
      access = "read";
    end
    $display("bench: request built at cycle %0d sets its flag %0d edges from the access edge %0d of the %s (predicted %0d): reads %02h, expected %02h",
             built, offset, access_edge, access, predicted, ring_last_data[7:0], expected);
    if (ring_last_data != {24'h0, expected}) begin
      fail($sformatf("ADDR_DROP_INSTANCES reads %08h after a drop that sets the flag %0d edges from the %s's access edge, expected %08h",
                     ring_last_data, offset, access, {24'h0, expected}));
    end
    if (clear && offset == 0) begin
      flag_same_edge++;
    end
  endtask

  task automatic drop_flag_edges();
    longint first_new;
    logic [7:0] others;
    longint set_edge;
    longint nearest;
    int first_single;
    int offset;
    bit [4:0] clear_covered;
    bit [4:0] read_covered;
    logic [57:0] granule;

    // The build offset of the first request with a new INSTANCE_BLOCK value, the same at every change
    if (block_first_new.size() == 0) begin
      fail("no INSTANCE_BLOCK change fell between consecutive requests, so no flag edge can be placed");
      return;
    end
    first_new = block_first_new[0];
    foreach (block_first_new[k]) begin
      if (block_first_new[k] != first_new) begin
        fail($sformatf("the first requests with a new INSTANCE_BLOCK value were built %0d and %0d cycles from the access edges",
                       first_new, block_first_new[k]));
        return;
      end
    end
    $display("bench: the first request to get a new INSTANCE_BLOCK value is built %0d cycles from the access edge", first_new);

    // Instance 4 blocked and tracked, and the partner sends only these requests. Instance 1
    // keeps its flag.
    others = tracked_dropped(8'h02, 0) > 0 ? 8'h02 : 8'h00;
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h1 << FLAG_INSTANCE, '1, "", 1'b0);
    instance_block = 8'h1 << FLAG_INSTANCE;
    track_instances |= 8'h1 << FLAG_INSTANCE;
    partner_queues = '0;
    partner_enable = 1'b1;

    // Flag edges from two before to two after a clear's access edge, and at the edge before and
    // at a read's, each tried again if a marker moved its request
    clear_covered = '0;
    read_covered = '0;
    foreach (trial_offsets[n]) begin
      for (int attempt = 0; attempt < 3; attempt++) begin
        if (trial_clears[n] ? clear_covered[trial_offsets[n] + 2] : read_covered[trial_offsets[n] + 2]) begin
          break;
        end
        flag_edge_trial(trial_clears[n], trial_offsets[n], first_new, others, offset);
        if (offset >= -2 && offset <= 2 && trial_clears[n]) begin
          clear_covered[offset + 2] = 1'b1;
        end
        if (offset >= -2 && offset <= 2 && !trial_clears[n]) begin
          read_covered[offset + 2] = 1'b1;
        end
      end
    end
    $display("bench: cover: set and clear of one flag on one edge %0d times", flag_same_edge);
    if (clear_covered != 5'b11111) begin
      fail($sformatf("flag edges at %05b of the offsets -2 to +2 from a clear's access edge", clear_covered));
    end
    if (read_covered[2:1] != 2'b11) begin
      fail($sformatf("flag edges at %02b of the offsets -1 and 0 from a read's access edge", read_covered[2:1]));
    end

    // One single drop of every instance, with no ring access near it, sets its flag. Instance 4
    // is blocked, instance 1 misses its window, and the others have none. Each flag's edge must
    // lie clear of the access edges of the write before and the read after.
    ring(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "", 1'b0);
    track_instances = 8'hFF;
    cycles(SINGLE_SPACING);
    first_single = tracked.size();
    for (int i = 0; i < 8; i++) begin
      granule = i == FLAG_INSTANCE ? window_low[i][0] + 58'h9 :
                i == 1 ? window_high[1][0] + 58'h1 : window_low[1][0];
      send_directed(4 * i, granule);
      cycles(SINGLE_SPACING);
    end
    cycles(FLAG_SETTLE);
    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1,
         "ADDR_DROP_INSTANCES after a single drop of each instance with the ring idle", 1'b0);
    if (tracked.size() != first_single + 8) begin
      fail($sformatf("%0d single drops tracked, 8 expected", tracked.size() - first_single));
    end else begin
      nearest = flag_read_edges[$] - flag_accesses[$].access_edge;
      for (int j = first_single; j < tracked.size(); j++) begin
        set_edge = tracked[j].sent - first_new + 2;
        if (set_edge - flag_accesses[$].access_edge < nearest) begin
          nearest = set_edge - flag_accesses[$].access_edge;
        end
        if (flag_read_edges[$] - set_edge < nearest) begin
          nearest = flag_read_edges[$] - set_edge;
        end
      end
      $display("bench: single drops set their flags at least %0d cycles from a ring access", nearest);
      if (nearest < RING_QUIET) begin
        fail($sformatf("a single drop set its flag %0d cycles from a ring access, fewer than %0d", nearest, RING_QUIET));
      end
    end
    partner_enable = 1'b0;
  endtask

  // Directed requests against the windows of instances 1 and 4 with instance 1 blocked
  localparam int HELD_QUEUE = 6;
  localparam int HELD_FLITS = 12;

  task automatic send_directed(input int queue, input logic [57:0] granule);
    directed_queue.push_back(queue);
    directed_granule.push_back(granule);
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
    end
  endtask

  task automatic run_block_window();
    logic [57:0] covered;
    covered = window_low[1][0] + 58'h40;
    warm_up(0);

    // Hold flits of instance 1 in the port: the stalled fabric takes eight of queue 6
    egress_stall[HELD_QUEUE] = 1'b1;
    for (int i = 0; i < HELD_FLITS; i++) begin
      send_directed(HELD_QUEUE, covered + 58'(i));
    end
    cycles(200);
    $display("bench: queue %0d holds %0d flits in the port, cycle %0d", HELD_QUEUE,
             HELD_FLITS - fabric_out_by_queue[HELD_QUEUE], core_cycle);
    if (fabric_out_by_queue[HELD_QUEUE] >= HELD_FLITS) begin
      fail($sformatf("queue %0d holds no flit in the port, so their delivery under the block is untested", HELD_QUEUE));
    end

    // Block instance 1
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h02, '1, "", 1'b0);
    instance_block = 8'h02;
    $display("bench: instance 1 blocked, cycle %0d", core_cycle);

    // A blocked instance inside its window, an instance without windows and one whose window
    // misses, all dropped and each flagged, and a request inside instance 4's window that passes
    send_directed(4, covered);
    cycles(FLAG_SETTLE);
    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h02, '1, "ADDR_DROP_INSTANCES after the blocked request", 1'b0);
    send_directed(12, covered);
    send_directed(17, covered);
    send_directed(16, window_low[4][0] + 58'h7);
    expected_drops = 3;
    cycles(FLAG_SETTLE);
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h1A, '1, "ADDR_DROP_INSTANCES after the window cases", 1'b0));

    // Responses of the blocked instance still pass
    partner_queues = 32'h1 << 5;
    cycles(64);
    partner_queues = '0;
    cycles(200);
    if (fabric_out_by_queue[5] == 0) begin
      fail("no response of the blocked instance reached the fabric");
    end

    // Flits queued before the block still reach the fabric
    egress_stall[HELD_QUEUE] = 1'b0;
    cycles(200);
    $display("bench: queue %0d delivered %0d of %0d flits after the block, cycle %0d", HELD_QUEUE,
             fabric_out_by_queue[HELD_QUEUE], HELD_FLITS, core_cycle);
    if (fabric_out_by_queue[HELD_QUEUE] != HELD_FLITS) begin
      fail($sformatf("queue %0d delivered %0d of the %0d flits queued before the block", HELD_QUEUE,
                     fabric_out_by_queue[HELD_QUEUE], HELD_FLITS));
    end

    // Cleared, instance 1 passes again
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'h0, '1, "", 1'b0);
    instance_block = 8'h00;
    send_directed(4, covered);
    cycles(200);
  endtask

  task automatic after_block_window();
    check_tracked_outcomes();
    ring(RING_CHECK, 0, REG_ADDR_DROPS, expected_drops, 32'hFFFF, "ADDR_DROPS of the window cases", 1'b0);
    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK after the clear", 1'b0);
    if (partner_directed_drops != expected_drops) begin
      fail($sformatf("%0d directed requests dropped by the bench's model, %0d expected", partner_directed_drops,
                     expected_drops));
    end
  endtask

  // Core reset with instances 1 and 4 blocked; the first request after it is one of theirs
  longint reset_release_cycle;

  task automatic run_block_reset_core();
    int id;
    warm_up(400);
    write_block(8'h12);

    // Instance 7, which sends nothing else, is flagged by one drop beside the blocked instances
    send_directed(28, window_low[1][0]);
    cycles(FLAG_SETTLE);
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES before the core reset", 1'b0));
    cycles(400 - FLAG_SETTLE);
    void'(ring_post(RING_NONZERO, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "ADDR_DROPS before the core reset", 1'b0));
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end

    // Core reset in mid-traffic; a write during it is refused
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    mark_all_maybe(1'b0);
    mark_all_maybe(1'b1);
    partner_enable = 1'b0;
    instance_block = 8'h00;
    for (int i = 0; i < 8; i++) begin
      window_set[i][0] = 1'b0;
      window_set[i][1] = 1'b0;
    end
    $display("bench: core reset asserted with INSTANCE_BLOCK 12, cycle %0d", core_cycle);
    cycles(8);
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 32'hFF, '1, "", 1'b1);
    if (ring_last_status != RING_REFUSED) begin
      fail($sformatf("INSTANCE_BLOCK write during the core reset returned status %0d", ring_last_status));
    end

    // Release; the first access that the node serves reads the reset value
    @(posedge core_clk);
    #0.3;
    core_rst_n = 1'b1;
    reset_release_cycle = core_cycle;
    tracked_lossy_until = core_cycle;
    $display("bench: core reset released, cycle %0d", core_cycle);
    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK after the core reset", 1'b0);

    // Windows again. The partner keeps its old epoch until its lanes have lost the old marker
    // schedule, so it sends again only once the port is up, and its first flit of the new
    // epoch is a request of instance 4. The next, of instance 7, is the first drop after the
    // reset. The flags read 0 until then.
    id = standard_windows();
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 0, '1, "ADDR_DROP_INSTANCES after the core reset", 1'b0));
    directed_queue.push_back(4 * BLOCKED_INSTANCE);
    directed_granule.push_back(window_low[BLOCKED_INSTANCE][0] + 58'h3);
    directed_queue.push_back(28);
    directed_granule.push_back(window_low[1][0]);
    wait_link_up("after core reset");
    partner_enable = 1'b1;
    while (directed_queue.size() > 0) begin
      @(posedge core_clk);
    end
    cycles(FLAG_SETTLE);
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h80, '1,
                    "ADDR_DROP_INSTANCES after the first drop after the core reset", 1'b0));
    cycles(600 - FLAG_SETTLE);
  endtask

  task automatic after_block_reset_core();
    int first;
    check_tracked_outcomes();
    first = -1;
    foreach (tracked[j]) begin
      if (first < 0 && tracked[j].sent > reset_release_cycle) begin
        first = j;
      end
    end
    if (first < 0 || tracked[first].queue != 4 * BLOCKED_INSTANCE) begin
      fail("the first tracked request after the core reset was not the directed one");
    end else begin
      $display("bench: first request after the core reset built at cycle %0d, %s", tracked[first].sent,
               tracked[first].delivered >= 0 ? $sformatf("delivered in cycle %0d", tracked[first].delivered) : "dropped");
      if (tracked[first].delivered < 0) begin
        fail("the first request of a formerly blocked instance after the core reset was dropped");
      end
    end

    // The next request, of instance 7, is the first drop after the reset
    if (first >= 0 && (first + 1 >= tracked.size() || tracked[first + 1].queue != 28 ||
                       tracked[first + 1].delivered >= 0)) begin
      fail("the request after the first one after the core reset was not the dropped one of instance 7");
    end else if (first >= 0) begin
      $display("bench: first drop after the core reset built at cycle %0d, %0d cycles after the first request",
               tracked[first + 1].sent, tracked[first + 1].sent - tracked[first].sent);
    end
    ring(RING_CHECK, 0, REG_ADDR_DROPS, tracked_dropped(8'h92, reset_release_cycle), 32'hFFFF,
         "ADDR_DROPS after the core reset, instance 7 included", 1'b0);
    drop_flags_left = 8'h80;
  endtask

  // Ring reset with instances 1 and 4 blocked; INSTANCE_BLOCK keeps its value
  task automatic run_block_reset_ring();
    int around;
    warm_up(400);
    write_block(8'h12);

    // Instance 7, which sends nothing else, is flagged by one drop, so that only the register
    // keeps that flag across the reset
    send_directed(28, window_low[1][0]);
    cycles(FLAG_SETTLE);
    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES before the ring reset", 1'b0);

    // A frame in flight is lost; the reset is held until the master has given it up
    fork
      begin
        ring(RING_READ, 8, REG_LANE_CONTROL, 0, '1, "", 1'b1);
        $display("bench: frame caught by the ring reset returned status %0d", ring_last_status);
        if (ring_last_status != RING_TIMEOUT) begin
          fail("the frame in flight at the ring reset was not lost");
        end
      end
      begin
        repeat (6) @(posedge ring_clk);
        #1.0;
        ring_rst_n = 1'b0;
        $display("bench: ring reset asserted with INSTANCE_BLOCK 12, cycle %0d", core_cycle);
      end
    join
    @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    reset_release_cycle = core_cycle;
    $display("bench: ring reset released, cycle %0d", core_cycle);

    // First ring cycle after the release: the frame is served or lost, and never clears the bits
    ring(RING_READ, 0, REG_INSTANCE_BLOCK, 0, '1, "", 1'b1);
    $display("bench: first frame after the ring reset returned status %0d, data %08h", ring_last_status, ring_last_data);
    if (ring_last_status == RING_DONE && ring_last_data != 32'h12) begin
      fail($sformatf("INSTANCE_BLOCK reads %08h in the first frame after the ring reset", ring_last_data));
    end
    if (ring_last_status != RING_DONE && ring_last_status != RING_TIMEOUT) begin
      fail($sformatf("first frame after the ring reset returned status %0d", ring_last_status));
    end
    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 32'h12, '1, "INSTANCE_BLOCK after the ring reset", 1'b0);
    void'(ring_post(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, 32'h92, '1, "ADDR_DROP_INSTANCES after the ring reset", 1'b0));

    // The requests built around the release were all dropped
    around = 0;
    foreach (tracked[j]) begin
      if (tracked[j].request && tracked[j].sent >= reset_release_cycle - 64 &&
          tracked[j].sent <= reset_release_cycle + 64) begin
        around++;
      end
    end
    $display("bench: %0d blocked requests built within 64 cycles of the ring reset release", around);
    if (around == 0) begin
      fail("no blocked request was built around the ring reset release");
    end
    cycles(200);
    write_block(8'h00);
    cycles(400);
  endtask

  task automatic after_block_reset_ring();
    int dropped;
    check_tracked_outcomes();
    check_block_runs(1, 1'b0);
    check_block_runs(BLOCKED_INSTANCE, 1'b0);
    dropped = tracked_dropped(8'h12, 0);
    ring(RING_CHECK, 0, REG_ADDR_DROPS, dropped + 1, 32'hFFFF, "ADDR_DROPS over the ring reset, instance 7 included", 1'b0);
    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
      fail("flits lost or the link restarted at the ring reset");
    end
  endtask

  // Readback of INSTANCE_BLOCK. The partner sends responses only, which no bit blocks.
  task automatic block_readback(input logic [31:0] value);
    longint start;
    start = fabric_out_flits;
    ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, value, '1, "", 1'b0);
    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, {24'h0, value[7:0]}, '1,
         $sformatf("INSTANCE_BLOCK after writing %08h", value), 1'b0);
    if (fabric_out_flits == start) begin
      fail($sformatf("no response reached the fabric with INSTANCE_BLOCK %02h", value[7:0]));
    end
  endtask

  task automatic run_block_readback();
    logic [31:0] queue_lost_start;
    warm_up(200);
    ring(RING_CHECK, 0, REG_INSTANCE_BLOCK, 0, '1, "INSTANCE_BLOCK at the start", 1'b0);

    // QUEUE_LOST keeps the count of the last core reset until a reset clears it
    ring(RING_READ, 0, REG_QUEUE_LOST, 0, '1, "", 1'b0);
    queue_lost_start = ring_last_data;
    $display("bench: QUEUE_LOST %0d at the start", queue_lost_start);
    block_readback(32'hFFFF_FFFF);
    block_readback(32'hFFFF_FF5A);
    block_readback(32'h8000_01A5);

    // The write leaves its neighbours alone
    ring(RING_CHECK, 0, REG_LINK_CONTROL, 32'h1, '1, "LINK_CONTROL beside INSTANCE_BLOCK", 1'b0);
    ring(RING_CHECK, 0, REG_QUEUE_LOST, queue_lost_start, '1, "QUEUE_LOST beside INSTANCE_BLOCK", 1'b0);
    ring(RING_CHECK, 0, REG_ADDR_DROP_INSTANCES, {24'h0, drop_flags_left}, '1, "ADDR_DROP_INSTANCES beside INSTANCE_BLOCK", 1'b0);
    ring(RING_CHECK, 0, 10'h00C, 0, '1, "unused address 0x00C beside INSTANCE_BLOCK", 1'b0);
    ring(RING_CHECK, 0, window_address(1, 0, 0), window_low[1][0][31:0], '1, "window 1 base beside INSTANCE_BLOCK", 1'b0);
    ring(RING_CHECK, 0, window_address(4, 0, 3), {6'b0, window_high[4][0][57:32]}, '1,
         "window 4 limit beside INSTANCE_BLOCK", 1'b0);
    block_readback(32'h0000_0000);
  endtask

  task automatic after_block_readback();
    ring(RING_CHECK, 0, REG_ADDR_DROPS, 0, 32'hFFFF, "ADDR_DROPS with responses only", 1'b0);
    if (lost_to_fabric != 0 || lost_to_partner != 0 || link_up_falls != 0) begin
      fail("flits lost or the link restarted while INSTANCE_BLOCK was written");
    end
  endtask

  // Keep the design's assertions off until the resets have acted. From a random start state
  // a reset synchronizer can read released for some cycles while the state behind it is
  // still random, so no check is valid before then.
  initial begin
    $assertoff;
  end

  // Scenarios of each run. The first starts from a fresh reset of every domain and of the
  // partner; the others start on the running link that the one before leaves behind.
  function automatic void plan_run(input string run, output string plan [$]);
    case (run)
      "resets": plan = '{"reset_partner", "reset_ring", "reset_core"};
      "ppm_plus": plan = '{"ppm_plus", "fabric_turnaround"};
      "recovery": plan = '{"init_loss", "corrupt", "reset_lane", "replay_exit"};
      "instances": plan = '{"bank_conflict", "bank_turn", "stall_instance", "block_traffic", "block_edge", "block_window",
                            "block_reset_ring", "block_reset_core", "block_readback"};
      default: plan = '{run};
    endcase
  endfunction

  // Scenarios whose stimulus or checks begin at the reset itself
  function automatic bit needs_reset(input string name);
    return name inside {"workload", "ppm_plus", "ppm_minus", "reset_partner", "window_edges", "init_loss",
                        "bank_conflict", "bank_meet"};
  endfunction

  function automatic bit known_scenario(input string name);
    return name inside {"workload", "ppm_plus", "ppm_minus", "reset_core", "reset_ring", "reset_lane",
                        "reset_partner", "stall_instance", "window_edges", "corrupt", "init_loss", "bank_conflict",
                        "block_traffic", "block_edge", "block_window", "block_reset_core", "block_reset_ring",
                        "block_readback", "fabric_turnaround", "replay_exit", "bank_turn", "bank_meet"};
  endfunction

  // Forget what the scenario before left in the bench: its scoreboard leftovers, which the drain
  // has already counted, its tracked requests and its event counts
  task automatic clear_bench_state();
    for (int q = 0; q < queue_count; q++) begin
      to_fabric[q].delete();
      to_partner[q].delete();
      fabric_out_by_queue[q] = 0;
    end
    directed_queue.delete();
    directed_granule.delete();
    tracked.delete();
    tracked_index.delete();
    block_accesses.delete();
    flag_accesses.delete();
    flag_read_edges.delete();
    block_first_new.delete();
    tracked_lossy_until = -1;
    lost_to_fabric = 0;
    lost_to_partner = 0;
    block_open_dropped = 0;
    link_up_rises = 0;
    link_up_falls = 0;
    expected_drops = 0;
    port_outstanding_max = 0;
    partner_directed_drops = 0;
    partner_blocked_drops = 0;
    rx_sram_cycles_max = 0;
    rx_sram_flits = 0;
  endtask

  // Clear the port's counters that a scenario checks for an exact count or for any count at all,
  // so that the scenario before cannot supply them. A write of any value clears a counter.
  task automatic clear_counters(input string name);
    clear_id = ring_next_id;
    if (name == "corrupt") begin
      clear_id = ring_post(RING_WRITE, 0, REG_CRC_ERRORS, 0, '1, "", 1'b0);
      clear_id = ring_post(RING_WRITE, 0, REG_REPLAYS, 0, '1, "", 1'b0);
      clear_id = ring_post(RING_WRITE, 0, REG_NAKS_SENT, 0, '1, "", 1'b0);
      for (int k = 4; k < 8; k++) begin
        clear_id = ring_post(RING_WRITE, k + 1, REG_MARKER_ERRORS, 0, '1, "", 1'b0);
      end
    end
    if (name.substr(0, 5) == "block_") begin
      clear_id = ring_post(RING_WRITE, 0, REG_ADDR_DROPS, 0, '1, "", 1'b0);
    end

    // Clear the drop flags too, which a write of 1 clears; block_readback checks those left to it
    if (name.substr(0, 5) == "block_" && name != "block_readback") begin
      clear_id = ring_post(RING_WRITE, 0, REG_ADDR_DROP_INSTANCES, 32'hFF, '1, "", 1'b0);
    end
  endtask

  task automatic run_scenario(input string name, input bit fresh);
    int errors_before;
    errors_before = errors;
    scenario = name;
    scenario_start = core_cycle;
    $display("bench: scenario %s starts %s, cycle %0d", name, fresh ? "from reset" : "on the running link", core_cycle);
    if (!fresh && needs_reset(name)) begin
      fail($sformatf("scenario %s must start from reset", name));
    end
    if (!fresh) begin
      clear_bench_state();

      // Start with no instance blocked, before any request is built
      if (instance_block != 8'h00) begin
        ring(RING_WRITE, 0, REG_INSTANCE_BLOCK, 0, '1, "", 1'b0);
        instance_block = 8'h00;
        $display("bench: INSTANCE_BLOCK cleared, cycle %0d", core_cycle);
      end
      clear_counters(name);
    end

    // Settings that act from the bring-up
    if (fresh) begin
      partner_corrupt_init = name == "init_loss" ? 1 : 0;
      partner_corrupt_port_init = name == "init_loss" ? 1 : 0;
      egress_hold_grants = name inside {"window_edges", "bank_conflict", "bank_turn", "bank_meet"};
    end
    if (name == "stall_instance") begin
      egress_stall = 32'hF << (4 * STALLED_INSTANCE);
    end

    // Grow each group of lanes first while the link runs. Lane 5 is grown alone in the
    // partner reset scenario.
    if (name == "window_edges") begin
      fork
        begin
          // A netlist starts from random state, so wait for the link only once reset has acted
          wait (checks_armed && fab_link_up);
          grow_channels(8'b0000_1111);
          grow_channels(8'b1101_0000);
          growth_done = 1'b1;
        end
      join_none
    end

    // Transmit underflows for the lane counters, long before the port's first marker
    if (name == "reset_partner") begin
      fork
        begin
          cycles(300);
          transmit_bursts();
        end
      join_none
    end

    // Requests of the instances whose INSTANCE_BLOCK bit a scenario changes, and in
    // block_reset_core those of instance 7, whose drop is the first after the reset
    case (name)
      "block_traffic", "block_reset_ring": track_instances = 8'h5A;
      "block_reset_core": track_instances = 8'hDA;
      "block_edge": track_instances = 8'h02;
      "block_window": track_instances = 8'h1A;
      default: track_instances = 8'h00;
    endcase

    if (fresh) begin
      bring_up(name != "window_edges");
    end
    if (name == "block_edge") begin
      start_traffic(INGRESS_SET, 32'hF << 4, 32'hF << 4);
    end else if (name == "block_window") begin
      start_traffic(INGRESS_SET, '0, '0);
    end else if (name == "block_readback") begin
      start_traffic(INGRESS_SET, PARTNER_SET, '0);
    end else if (name == "stall_instance") begin
      start_traffic(INGRESS_SET, (32'hF << (4 * STALLED_INSTANCE)) | (32'h1 << 7) | (32'h1 << 17) | (32'h1 << 24),
                    PARTNER_REQUESTS);
    end else if (name == "window_edges") begin
      start_traffic(INGRESS_SET, '0, '0);
    end else if (name == "bank_turn" || name == "bank_meet") begin
      start_traffic(INGRESS_SET, '0, '0);
    end else begin
      start_traffic(INGRESS_SET, PARTNER_SET, PARTNER_REQUESTS);
    end

    case (name)
      "workload": run_workload(4096, 1'b0);
      "ppm_plus": run_workload(4096, 1'b1);
      "ppm_minus": run_workload(4096, 1'b1);
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_lane": run_reset_lane();
      "reset_partner": run_reset_partner();
      "stall_instance": run_stall_instance();
      "window_edges": run_window_edges();
      "corrupt": run_corrupt();
      "init_loss": run_init_loss();
      "bank_conflict": run_bank_conflict();
      "block_traffic": run_block_traffic();
      "block_edge": run_block_edge();
      "block_window": run_block_window();
      "block_reset_core": run_block_reset_core();
      "block_reset_ring": run_block_reset_ring();
      "block_readback": run_block_readback();
      "fabric_turnaround": run_fabric_turnaround();
      "replay_exit": run_replay_exit();
      "bank_turn": run_bank_turn();
      "bank_meet": run_bank_meet();
      default: fail($sformatf("unknown scenario %s", name));
    endcase

    quiesce();

    case (name)
      "workload": after_workload();
      "ppm_plus": after_workload();
      "ppm_minus": after_workload();
      "reset_core": after_reset_core();
      "reset_lane": after_reset_lane();
      "reset_partner": after_discard("partner reset");
      "window_edges": begin
        ring(RING_CHECK, 0, REG_ADDR_DROPS, expected_drops, 32'hFFFF, "ADDR_DROPS", 1'b0);
        ring(RING_CHECK, 0, REG_DESKEW_RETRIES, GROW_EPISODES, 32'hFFFF, "DESKEW_RETRIES after the grown channels", 1'b0);
      end
      "bank_conflict": ring(RING_CHECK, 0, REG_ADDR_DROPS, expected_drops, 32'hFFFF,
                            "ADDR_DROPS of the requests outside every window", 1'b0);
      "corrupt": after_corrupt();
      "init_loss": after_discard("partner link restart");
      "block_traffic": after_block_traffic();
      "block_edge": after_block_edge();
      "block_window": after_block_window();
      "block_reset_core": after_block_reset_core();
      "block_reset_ring": after_block_reset_ring();
      "block_readback": after_block_readback();
      "replay_exit": after_replay_exit();
      default: ;
    endcase

    // Every lane restarted its transmit side at least once, at the bring-up
    for (int k = 0; k < 8; k++) begin
      if (partner_restarts[k] == 0) begin
        fail($sformatf("lane %0d: no transmit restart seen, so its idle words went unchecked", k));
      end else if (fresh) begin
        $display("bench: lane %0d transmit restarts %0d, fewest idle words %0d", k, partner_restarts[k],
                 partner_restart_idle_min[k]);
      end
    end

    // Every posted ring access has run
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end

`ifdef LNK_RX_LATENCY_MONITOR
    if (rx_sram_flits == 0) begin
      fail($sformatf("%s: no flit reached a queue SRAM, so the receive latency went unmeasured", name));
    end else begin
      $display("bench: scenario %s: %0d flits timed from the lane take to the queue SRAM write, at most %0d cycles",
               name, rx_sram_flits, rx_sram_cycles_max);
      if (rx_sram_cycles_max > run_max_rx_cycles) begin
        run_max_rx_cycles = rx_sram_cycles_max;
      end
    end
    rx_sram_cycles_max = 0;
    rx_sram_flits = 0;
`endif
    results.push_back($sformatf("%s %s", name, errors == errors_before ? "PASS" : "FAIL"));
    $display("bench: scenario %s %s, %0d errors, cycles %0d to %0d", name, errors == errors_before ? "PASS" : "FAIL",
             errors - errors_before, scenario_start, core_cycle);
  endtask

  // Main sequence
  initial begin
    string plan [$];
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    link_up_last = 1'b0;
    wait (clocks_configured);

    for (int i = 0; i < 8; i++) begin
      window_set[i][0] = 1'b0;
      window_set[i][1] = 1'b0;
    end

    // Hold the partner in reset until just after the port's core reset ends; the runs at
    // +/-200 ppm also take the largest stated lane-to-lane skew
    partner_reset_request = 150;
    partner_lane_skew = test_name == "ppm_plus" || test_name == "ppm_minus";
    begin
      logic [511:0] seed;
      for (int i = 0; i < 16; i++) begin
        seed[32 * i +: 32] = $urandom();
      end
      if (self_check(seed) != 0) begin
        fail("bench CRC or scrambler disagrees with the serial definition");
      end
    end

    plan_run(test_name, plan);
    foreach (plan[i]) begin
      if (!known_scenario(plan[i])) begin
        fail($sformatf("unknown run or scenario %s", plan[i]));
        finish_run();
      end
    end
    $display("bench: run %s, scenarios %s", test_name, plan_text(plan));
    foreach (plan[i]) begin
      run_scenario(plan[i], i == 0);
    end
    finish_run();
  end

  function automatic string plan_text(input string plan [$]);
    string text;
    text = "";
    foreach (plan[i]) begin
      text = {text, i == 0 ? "" : ", ", plan[i]};
    end
    return text;
  endfunction

endmodule
