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

  // Count core cycles and check the fabric ports in every cycle
  always @(posedge core_clk) begin
    core_cycle++;
    core_reset_cycles = core_rst_n ? 0 : core_reset_cycles + 1;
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
      $display("bench: stopped after %0d errors", errors);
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

  // Stop a run that hangs
  initial begin
    int limit;
    wait (clocks_configured);
    limit = 45000;
    #(limit * period_ns);
    $display("bench: watchdog expired at cycle %0d", core_cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // Helpers

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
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
    $display("bench: resets released, cycle %0d", core_cycle);
    id = windows ? standard_windows() : edge_windows();
    while (ring_done_id < id) begin
      @(posedge ring_clk);
    end
    $display("bench: windows configured, cycle %0d", core_cycle);
    wait_link_up("bring-up");
  endtask

  task automatic start_traffic(input bit [QUEUES-1:0] ingress, input bit [QUEUES-1:0] partner,
                               input bit [QUEUES-1:0] requests);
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
    partner_drain_stall = '0;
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
    if (rx_sram_flits == 0) begin
      fail("no flit reached a queue SRAM, so the receive latency went unmeasured");
    end else begin
      $display("bench: %0d flits timed from the lane take to the queue SRAM write", rx_sram_flits);
      $display("FIGURE rx_sram_cycles_max %0d", rx_sram_cycles_max);
    end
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
        measure(window, test_name);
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

    // Unused addresses read 0, also after a write
    if (test_name == "workload") begin
      ring(RING_WRITE, 0, 10'h00A, 32'hFFFF_FFFF, '1, "", 1'b0);
      ring(RING_CHECK, 0, 10'h00A, 0, '1, "unused address 0x00A after a write", 1'b0);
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
    cycles(800);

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
    cycles(WARM_UP);
    fork
      measure(2048, "ring reset window");
      begin
        // A frame in flight is lost; the reset is held until the master has given it up
        fork
          begin
            ring(RING_READ, 8, REG_LANE_CONTROL, 0, '1, "", 1'b1);
            $display("bench: frame caught by the ring reset returned status %0d", ring_last_status);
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

    // Soft reset of lane 3 in mid-traffic
    write_start = core_cycle;
    ring(RING_WRITE, LANE + 1, REG_LANE_CONTROL, 32'h3, '1, "", 1'b0);
    write_cycles = core_cycle - write_start;
    $display("bench: lane %0d soft reset written, cycle %0d", LANE, core_cycle);
    cycles(200);
    ring(RING_CHECK, LANE + 1, REG_LANE_STATUS, 32'h2, 32'h3, "lane 3 status in soft reset", 1'b0);

    // Time the release write to end at the offset
    while ((core_cycle + write_cycles - partner_marker_cycle) % longint'(MARKER_INTERVAL) != longint'(offset)) begin
      @(posedge core_clk);
    end
    ring(RING_WRITE, LANE + 1, REG_LANE_CONTROL, 32'h1, '1, "", 1'b0);
    release_cycle = core_cycle;
    phase = (core_cycle - partner_marker_cycle) % longint'(MARKER_INTERVAL);
    $display("bench: lane %0d soft reset released %0d cycles after a marker, cycle %0d", LANE, phase, core_cycle);

    // The worst phase lies a few cycles past a step in the recovery time, so a release that
    // drifts early would test the easy side of it
    if (phase < longint'(offset) || phase > longint'(offset + 4)) begin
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
    cycles(800);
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

  task automatic run_window_edges();
    int in_window_count [QUEUES];
    int directed [QUEUES];
    logic [57:0] low;
    logic [57:0] high;
    logic [57:0] granule;
    int queue;
    bit [QUEUES-1:0] spread_queues;

    // No egress credits: only dropped requests can return credits
    for (int q = 0; q < queue_count; q++) begin
      in_window_count[q] = 0;
      directed[q] = 0;
    end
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
          end
        end
      end
    end

    // A request to another instance's window
    directed_queue.push_back(3);
    directed_granule.push_back(window_low[3][0]);
    directed[3]++;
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
    cycles(1000);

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
    // leaves the lane's control register alone.
    while (partner_corrupt_markers != '0) begin
      @(posedge core_clk);
    end
    cycles(200);
    for (int k = 4; k < 8; k++) begin
      if (k != 5) begin
        void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, k == 4 ? 0 : 1, 32'hFFFF,
                        $sformatf("lane %0d marker errors", k), 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_LANE_CONTROL, 32'h1, 32'h3, $sformatf("lane %0d control", k), 1'b0));
        void'(ring_post(RING_WRITE, k + 1, REG_MARKER_ERRORS, 32'hFFFF_FFFF, '1, "", 1'b0));
        void'(ring_post(RING_CHECK, k + 1, REG_MARKER_ERRORS, 0, 32'hFFFF,
                        $sformatf("lane %0d marker errors after a write", k), 1'b0));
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

    // Requests of every instance without windows: the windows reset to empty
    expected_drops = 0;
    for (int i = 0; i < 8; i++) begin
      if (!window_set[i][0] && !window_set[i][1]) begin
        directed_queue.push_back(4 * i);
        directed_granule.push_back(window_low[1][0] + 58'h10);
        expected_drops++;
      end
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
    cycles(200);
    measure(2048, "restart after a fabric pause");
  endtask

  // Keep the design's assertions off until the resets have acted. From a random start state
  // a reset synchronizer can read released for some cycles while the state behind it is
  // still random, so no check is valid before then.
  initial begin
    $assertoff;
  end

  // Main sequence
  initial begin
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

    // Traffic of each run
    if (test_name == "reset_partner" || test_name == "init_loss") begin
      partner_corrupt_init = test_name == "init_loss" ? 1 : 0;
      partner_corrupt_port_init = test_name == "init_loss" ? 1 : 0;
    end
    if (test_name == "stall_instance") begin
      egress_stall = 32'hF << (4 * STALLED_INSTANCE);
    end
    if (test_name == "window_edges" || test_name == "bank_conflict") begin
      egress_hold_grants = 1'b1;
    end

    // Grow each group of lanes first while the link runs. Lane 5 is grown alone in the
    // partner reset run.
    if (test_name == "window_edges") begin
      fork
        begin
          wait (fab_link_up);
          grow_channels(8'b0000_1111);
          grow_channels(8'b1101_0000);
          growth_done = 1'b1;
        end
      join_none
    end

    // Transmit underflows for the lane counters, long before the port's first marker
    if (test_name == "reset_partner") begin
      fork
        begin
          cycles(300);
          transmit_bursts();
        end
      join_none
    end
    bring_up(test_name != "window_edges");
    if (test_name == "stall_instance") begin
      start_traffic(INGRESS_SET, (32'hF << (4 * STALLED_INSTANCE)) | (32'h1 << 7) | (32'h1 << 17) | (32'h1 << 24),
                    PARTNER_REQUESTS);
    end else if (test_name == "window_edges") begin
      start_traffic(INGRESS_SET, '0, '0);
    end else begin
      start_traffic(INGRESS_SET, PARTNER_SET, PARTNER_REQUESTS);
    end

    case (test_name)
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
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    quiesce();

    case (test_name)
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
                            "ADDR_DROPS of the instances without windows", 1'b0);
      "corrupt": after_corrupt();
      "init_loss": after_discard("partner link restart");
      default: ;
    endcase

    // Every lane restarted its transmit side at least once, at the bring-up
    for (int k = 0; k < 8; k++) begin
      if (partner_restarts[k] == 0) begin
        fail($sformatf("lane %0d: no transmit restart seen, so its idle words went unchecked", k));
      end else begin
        $display("bench: lane %0d transmit restarts %0d, fewest idle words %0d", k, partner_restarts[k],
                 partner_restart_idle_min[k]);
      end
    end

    // Every posted ring access has run
    while (ring_requests.size() > 0) begin
      @(posedge ring_clk);
    end
    finish_run();
  end

endmodule
