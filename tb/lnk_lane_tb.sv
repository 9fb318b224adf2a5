// Lane partition testbench

`timescale 1ns/1ps

module lnk_lane_tb;

  import lnk_lane_tb_pkg::*;

  // Takes in flight in the lockstep read loop
  localparam int TAKE_WINDOW = 1;

  // Deskew can use the whole receive FIFO but its standing need of 8 entries, and the
  // sender's start skew counts against it
  localparam int FIFO_DEPTH = 24;
  localparam int LARGEST_SKEW_WORDS = FIFO_DEPTH - 8;

  localparam real RING_PERIOD_NS = 5.0;
  localparam int SCAN_CYCLES = 256;
  localparam real WATCHDOG_NS = 40000.0;

  // Run settings
  string  test_name;
  int     seed;
  real    period_ns = 0.8888;
  real    rx_period_ns = 0.8888;
  real    rx_phase_ns = 0.0;
  real    core_phase_ns = 0.0;
  real    tx_phase_ns = 0.0;
  real    ring_phase_ns = 0.0;
  int     ppm = 0;
  logic [63:0] random_state;
  int     expected_marker_errors = 0;
  bit     counters_disturbed = 1'b0;
  longint core_cycles = 0;

  // Clocks and resets
  logic clocks_on = 1'b0;
  logic tx_clock_on = 1'b1;
  logic rx_clock_on = 1'b1;
  logic core_clk;
  logic tx_clk;
  logic ring_clk;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic crc_lane = 1'b0;
  logic scan_mode = 1'b0;
  logic scan_en = 1'b0;

  // Lane ports
  logic        rx_fclk;
  logic [63:0] rx_data;
  logic        tx_fclk;
  logic [63:0] tx_data;
  logic [63:0] rx_word;
  logic [31:0] rx_crc;
  logic        rx_first;
  logic [2:0]  rx_count;
  logic        rx_take;
  logic        rx_locked;
  logic [63:0] tx_word;
  logic        tx_valid;
  logic        tx_marker;
  logic [31:0] tx_crc_slice;
  logic [31:0] tx_crc;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [1:0]  scan_out;

  lnk_lane_clock u_core_clock (
    .period_ns (period_ns),
    .phase_ns  (core_phase_ns),
    .run       (clocks_on),
    .clk       (core_clk)
  );

  lnk_lane_clock u_tx_clock (
    .period_ns (period_ns),
    .phase_ns  (tx_phase_ns),
    .run       (clocks_on & tx_clock_on),
    .clk       (tx_clk)
  );

  lnk_lane_clock u_ring_clock (
    .period_ns (RING_PERIOD_NS),
    .phase_ns  (ring_phase_ns),
    .run       (clocks_on),
    .clk       (ring_clk)
  );

  lnk_lane_partner u_partner (
    .period_ns (rx_period_ns),
    .phase_ns  (rx_phase_ns),
    .run       (clocks_on & rx_clock_on),
    .core_clk  (core_clk),
    .rx_fclk   (rx_fclk),
    .rx_data   (rx_data)
  );

  lnk_lane_rx_reader #(
    .TAKE_WINDOW (TAKE_WINDOW)
  ) u_reader (
    .core_clk  (core_clk),
    .rx_word   (rx_word),
    .rx_crc    (rx_crc),
    .rx_first  (rx_first),
    .rx_count  (rx_count),
    .rx_locked (rx_locked),
    .rx_take   (rx_take)
  );

  lnk_lane_tx_source u_source (
    .core_clk     (core_clk),
    .tx_crc_slice (tx_crc_slice),
    .tx_word      (tx_word),
    .tx_valid     (tx_valid),
    .tx_marker    (tx_marker),
    .tx_crc       (tx_crc)
  );

  lnk_lane_tx_monitor u_monitor (
    .tx_fclk  (tx_fclk),
    .tx_data  (tx_data),
    .crc_lane (crc_lane)
  );

  lnk_lane_ring_master u_ring (
    .ring_clk       (ring_clk),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  lnk_lane dut (
    .rx_fclk        (rx_fclk),
    .rx_data        (rx_data),
    .tx_clk         (tx_clk),
    .tx_fclk        (tx_fclk),
    .tx_data        (tx_data),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_word        (rx_word),
    .rx_crc         (rx_crc),
    .rx_first       (rx_first),
    .rx_count       (rx_count),
    .rx_take        (rx_take),
    .rx_locked      (rx_locked),
    .tx_word        (tx_word),
    .tx_valid       (tx_valid),
    .tx_marker      (tx_marker),
    .tx_crc_slice   (tx_crc_slice),
    .tx_crc         (tx_crc),
    .crc_lane       (crc_lane),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (2'b00),
    .scan_out       (scan_out)
  );

  always @(posedge core_clk) begin
    core_cycles++;
  end

  // Edges of the PHY clocks, for the scan case
  longint rx_fclk_edges = 0;
  longint tx_clk_edges = 0;
  longint tx_fclk_edges = 0;

  always @(posedge rx_fclk) rx_fclk_edges++;
  always @(posedge tx_clk) tx_clk_edges++;
  always @(posedge tx_fclk) tx_fclk_edges++;

  // Recent core edges by number, each with its time and the takes sampled up to it
  localparam int EDGE_LOG = 1024;
  longint edges_seen = 0;
  real    edge_ns[longint];
  longint edge_takes[longint];
  longint takes_sampled = 0;

  always @(posedge core_clk) begin
    if (rx_take === 1'b1) begin
      takes_sampled++;
    end
    edges_seen++;
    edge_ns[edges_seen] = $realtime;
    edge_takes[edges_seen] = takes_sampled;
    if (edges_seen > EDGE_LOG) begin
      edge_ns.delete(edges_seen - EDGE_LOG);
      edge_takes.delete(edges_seen - EDGE_LOG);
    end
  end

  // Helpers

  function automatic real random_fraction();
    return real'(random_next(random_state) % 64'd1000000) / 1000000.0;
  endfunction

  task automatic core_wait(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic ring_wait(input int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Wait for a partner marker count, in core cycles
  task automatic wait_markers(input longint count);
    while (u_partner.markers_sent < count) begin
      @(posedge core_clk);
    end
  endtask

  // Hand one frame to the ring master and wait for its reply. With check_status set,
  // the reply must come from the lane node with the expected status.
  task automatic ring_step(input logic [1:0] op, input logic [3:0] hop, input logic [9:0] address,
                           input logic [31:0] data, input logic [1:0] status_in, input bit retry,
                           input bit check_status, input logic [1:0] status_expected,
                           input bit check_data, input logic [31:0] expected, input string name);
    int target;
    u_ring.step_op = op;
    u_ring.step_hop = hop;
    u_ring.step_address = address;
    u_ring.step_data = data;
    u_ring.step_status_in = status_in;
    u_ring.step_retry = retry;
    u_ring.step_check_status = check_status;
    u_ring.step_status_expected = status_expected;
    u_ring.step_check_data = check_data;
    u_ring.step_expected = expected;
    u_ring.step_name = name;
    u_ring.posted++;
    target = u_ring.posted;
    wait (u_ring.completed == target);
  endtask

  // Frame of any kind, judged by the caller
  task automatic ring_transfer(input logic [1:0] op, input logic [3:0] hop, input logic [9:0] address,
                               input logic [31:0] data, input logic [1:0] status_in);
    ring_step(op, hop, address, data, status_in, 1'b0, 1'b0, STATUS_DONE, 1'b0, 32'h0, "");
  endtask

  // Access that must be refused
  task automatic ring_refused(input logic [1:0] op, input logic [9:0] address);
    ring_step(op, 4'd0, address, 32'h0, STATUS_PENDING, 1'b0, 1'b1, STATUS_REFUSED, 1'b0, 32'h0, "");
  endtask

  // Register access, retrying refusals on request
  task automatic reg_access(input logic [1:0] op, input logic [9:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, input bit retry);
    ring_step(op, 4'd0, address, data, STATUS_PENDING, retry, 1'b1, STATUS_DONE, 1'b0, 32'h0, "");
    read_data = u_ring.reply_data;
  endtask

  task automatic reg_write(input logic [9:0] address, input logic [31:0] data);
    ring_step(OP_WRITE, 4'd0, address, data, STATUS_PENDING, 1'b0, 1'b1, STATUS_DONE, 1'b0, 32'h0, "");
  endtask

  task automatic reg_read(input logic [9:0] address, output logic [31:0] data);
    ring_step(OP_READ, 4'd0, address, 32'h0, STATUS_PENDING, 1'b0, 1'b1, STATUS_DONE, 1'b0, 32'h0, "");
    data = u_ring.reply_data;
  endtask

  task automatic reg_expect(input logic [9:0] address, input logic [31:0] expected, input string name);
    ring_step(OP_READ, 4'd0, address, 32'h0, STATUS_PENDING, 1'b0, 1'b1, STATUS_DONE, 1'b1, expected, name);
  endtask

  // Counter read with a range, for counts that depend on synchronizer timing
  task automatic reg_expect_range(input logic [9:0] address, input int low, input int high,
                                  input string name, output int value);
    logic [31:0] data;
    reg_read(address, data);
    value = int'(data);
    if (value < low || value > high) begin
      fail($sformatf("reg: %s reads %0d, expected %0d to %0d", name, value, low, high));
    end else begin
      note($sformatf("reg: %s = %0d", name, value));
    end
  endtask

  // Number of the k-th core edge after a time, or -1 when it is not in the log
  function automatic longint edge_after(input real time_ns, input int k);
    for (longint n = edges_seen - EDGE_LOG + 1; n <= edges_seen; n++) begin
      if (n >= 1 && edge_ns[n] > time_ns + 0.0005) begin
        return (n + k - 1 <= edges_seen) ? n + k - 1 : -1;
      end
    end
    return -1;
  endfunction

  // Number of the core edge at a time, or -1
  function automatic longint edge_at(input real time_ns);
    for (longint n = edges_seen - EDGE_LOG + 1; n <= edges_seen; n++) begin
      if (n >= 1 && edge_ns[n] > time_ns - 0.0005 && edge_ns[n] < time_ns + 0.0005) begin
        return n;
      end
    end
    return -1;
  endfunction

  // Possible access edges of the last frame: the fourth or fifth core edge after the ring
  // edge at which the node took its last word. A core edge within 2 ps of that ring edge may
  // already capture the request, so the third is then allowed too.
  function automatic bit access_window(input string name, output longint low, output longint high);
    low = edge_after(u_ring.last_word_ns, 4);
    high = low + 1;
    if (low < 0 || high > edges_seen || !edge_ns.exists(low - 4)) begin
      fail($sformatf("ring: core edges of the %s not in the log", name));
      return 1'b0;
    end
    if (edge_ns[low - 4] > u_ring.last_word_ns - 0.002) begin
      note($sformatf("ring: %s ends on a core edge", name));
      low--;
    end
    return 1'b1;
  endfunction

  // Wait for the lane to lock and the reader to check words again
  task automatic wait_rx_checking(input real intervals);
    real deadline;
    deadline = $realtime + intervals * MARKER_PERIOD * period_ns;
    while (!(u_reader.synced && rx_locked === 1'b1) && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!u_reader.synced) begin
      fail("rx: no lock with checked words in time");
    end else begin
      note($sformatf("rx: locked, partner word %0d next", rx_expect.size() > 0 ? rx_expect[0].index : -1));
    end
  endtask

  task automatic wait_tx_checking(input real intervals);
    real deadline;
    deadline = $realtime + intervals * MARKER_PERIOD * period_ns;
    while (!u_monitor.checking && $realtime < deadline) begin
      @(posedge core_clk);
    end
    if (!u_monitor.checking) begin
      fail("tx: transmit words not found on tx_data in time");
    end
  endtask

  // Deadline one marker period from now
  function automatic real latency_deadline();
    return $realtime + MARKER_PERIOD * period_ns;
  endfunction

  // Power-on reset of both domains, then the first ring access straight after
  task automatic bring_up();
    logic [31:0] value;
    clocks_on = 1'b1;
    core_wait(4);
    lane_held_in_reset = 1'b1;
    core_wait(20);
    $asserton;
    lane_held_in_reset = 1'b0;
    core_rst_n <= #0.2 1'b1;
    u_source.active = 1'b1;
    u_reader.active = 1'b1;
    note("core reset released");
    core_wait(2);
    u_monitor.check_window = 1'b1;
    core_wait(8);
    tx_slice_check = 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= #1.0 1'b1;
    note("ring reset released");

    // Access in the first ring cycle after the reset ends
    reg_access(OP_READ, REG_CONTROL, 32'h0, value, 1'b1);
    if (value !== 32'h1) begin
      fail($sformatf("reg: LANE_CONTROL after reset %h, expected 1", value));
    end
  endtask

  // Locked receive and transmit checking in steady state
  task automatic settle();
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
  endtask

  // Run for a number of marker intervals
  task automatic run_intervals(input real intervals);
    core_wait(int'(intervals * real'(MARKER_PERIOD)));
  endtask

  // Report the checked words once per marker interval
  always @(posedge core_clk) begin
    if (core_cycles % MARKER_PERIOD == 0) begin
      note($sformatf("progress: rx %0d words %0d markers, tx %0d words %0d markers, %0d slices",
                     rx_words_checked, rx_markers_checked, tx_words_checked, tx_markers_checked, tx_slices_checked));
    end
  end

  // Counters and status at the end of every run
  task automatic final_checks();
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value !== 32'h1) begin
      fail($sformatf("reg: LANE_STATUS at the end %h, expected locked and out of reset", value));
    end
    reg_expect(REG_MARKER_ERRORS, 32'(expected_marker_errors), "MARKER_ERRORS");
    if (!counters_disturbed) begin
      reg_expect(REG_RX_OVERFLOWS, 32'h0, "RX_OVERFLOWS");
      reg_expect(REG_RX_UNDERFLOWS, 32'h0, "RX_UNDERFLOWS");
      reg_expect(REG_TX_OVERFLOWS, 32'h0, "TX_OVERFLOWS");
      reg_expect(REG_TX_UNDERFLOWS, 32'h0, "TX_UNDERFLOWS");
    end
    if (rx_words_checked < 2 * MARKER_PERIOD) begin
      fail($sformatf("rx: only %0d words checked", rx_words_checked));
    end
    if (tx_words_checked < 2 * MARKER_PERIOD) begin
      fail($sformatf("tx: only %0d words checked", tx_words_checked));
    end
    if (tx_markers_checked < 1) begin
      fail("tx: no marker checked");
    end
    if (tx_slices_checked < 2 * MARKER_PERIOD) begin
      fail($sformatf("tx: only %0d slices checked", tx_slices_checked));
    end
  endtask

  // Possible cycles of the first entry after a soft reset, from the clearing write's frame:
  // cycle c+6 to c+8 after its access edge c
  function automatic bit release_window(input string name, output longint low, output longint high);
    if (!access_window(name, low, high)) begin
      return 1'b0;
    end
    low += 6;
    high += 8;
    return 1'b1;
  endfunction

  // Wait for the first entry on tx_data after a soft reset and check its write cycle
  task automatic check_release(input string name, input bit window_ok, input longint low, input longint high);
    real    deadline;
    longint resumed;
    deadline = $realtime + 256 * period_ns;
    while (u_monitor.resume_sample_ns < 0.0 && $realtime < deadline) begin
      @(posedge core_clk);
    end
    resumed = edge_at(u_monitor.resume_sample_ns);
    if (u_monitor.resume_sample_ns < 0.0 || resumed < 0) begin
      fail($sformatf("tx: no entry found on tx_data after the %s", name));
    end else if (window_ok && (resumed < low || resumed > high)) begin
      fail($sformatf("tx: first entry after the %s from core edge %0d, expected %0d to %0d",
                     name, resumed, low, high));
    end else if (window_ok) begin
      note($sformatf("tx: first entry after the %s from core edge %0d, %0d after the earliest",
                     name, resumed, resumed - low));
    end
  endtask

  // Soft reset through LANE_CONTROL in mid-traffic
  task automatic soft_reset_cycle();
    logic [31:0] value;
    bit          window_ok;
    longint      low;
    longint      high;
    note("soft reset: set");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    reg_write(REG_CONTROL, 32'h3);
    lane_held_in_reset = 1'b1;
    reg_expect(REG_CONTROL, 32'h3, "LANE_CONTROL in soft reset");
    reg_read(REG_STATUS, value);
    if (value !== 32'h2) begin
      fail($sformatf("reg: LANE_STATUS in soft reset %h, expected in_reset only", value));
    end
    core_wait(300);
    lane_held_in_reset = 1'b0;
    u_monitor.resume_sample_ns = -1.0;
    reg_write(REG_CONTROL, 32'h1);
    note("soft reset: cleared");
    window_ok = release_window("soft reset", low, high);

    // Access in the first ring cycle after the reset is cleared
    reg_access(OP_READ, REG_CONTROL, 32'h0, value, 1'b0);
    if (value !== 32'h1) begin
      fail($sformatf("reg: LANE_CONTROL after soft reset %h", value));
    end
    check_release("soft reset", window_ok, low, high);
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (value[1] == 1'b0) begin
        break;
      end
    end
    if (value[1] !== 1'b0) begin
      fail("reg: LANE_STATUS.in_reset stays set after the soft reset is cleared");
    end
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
  endtask

  // Soft resets cleared straight after they are set, at six hold times, so that the
  // clearing write meets the reset sequence at different points
  task automatic short_soft_resets();
    string  name;
    bit     window_ok;
    longint low;
    longint high;
    note("soft reset: six short ones");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    for (int hold = 0; hold < 6; hold++) begin
      reg_write(REG_CONTROL, 32'h3);
      lane_held_in_reset = 1'b1;
      ring_wait(hold);
      lane_held_in_reset = 1'b0;
      u_monitor.resume_sample_ns = -1.0;
      reg_write(REG_CONTROL, 32'h1);
      name = $sformatf("soft reset held %0d ring cycles", hold);
      window_ok = release_window(name, low, high);
      check_release(name, window_ok, low, high);
    end
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
  endtask

  // Core reset in mid-traffic, with ring accesses during and straight after it
  task automatic core_reset_cycle();
    logic [31:0] value;
    note("core reset: asserted");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    tx_slice_check = 1'b0;
    // Start the reset while a write is in the ring node. It is refused, or done just
    // before the reset, and the reset value holds afterwards either way. rx_count and
    // rx_locked read 0 from the edge after the one that samples the reset.
    fork
      ring_transfer(OP_WRITE, 4'd0, REG_CONTROL, 32'h0, STATUS_PENDING);
      begin
        ring_wait(3);
        @(posedge core_clk);
        core_rst_n <= #0.2 1'b0;
        u_source.active = 1'b0;
        u_reader.active = 1'b0;
        core_wait(2);
        #0.1;
        lane_held_in_reset = 1'b1;
      end
    join
    if (!u_ring.reply_ok || (u_ring.reply_status != STATUS_DONE && u_ring.reply_status != STATUS_REFUSED)) begin
      fail($sformatf("ring: write meeting the core reset came back with status %0d", u_ring.reply_status));
    end else begin
      note($sformatf("ring: write meeting the core reset came back with status %0d", u_ring.reply_status));
    end

    // The node must refuse and drop accesses while the core side is in reset
    ring_wait(6);
    ring_refused(OP_WRITE, REG_CONTROL);
    ring_refused(OP_READ, REG_MARKER_ERRORS);
    core_wait(20);
    lane_held_in_reset = 1'b0;
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    u_source.active = 1'b1;
    u_source.cycle_count = 0;
    u_reader.active = 1'b1;
    note("core reset: released");

    // Access in the first ring cycle after the release. It may be refused, but the write
    // refused during the reset must never take effect.
    reg_access(OP_READ, REG_CONTROL, 32'h0, value, 1'b1);
    if (value !== 32'h1) begin
      fail($sformatf("reg: LANE_CONTROL after core reset %h, expected 1", value));
    end
    core_wait(8);
    tx_slice_check = 1'b1;
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
  endtask

  // Soft reset left while rx_fclk stands. The lane must stay in reset until the clock
  // runs, and a second soft reset may arrive while it waits.
  task automatic stopped_clock_reset_cycle();
    logic [31:0] value;
    note("soft reset with rx_fclk stopped: set");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    reg_write(REG_CONTROL, 32'h3);
    lane_held_in_reset = 1'b1;
    core_wait(64);
    rx_clock_on = 1'b0;
    core_wait(16);
    reg_write(REG_CONTROL, 32'h1);
    core_wait(64);
    reg_expect(REG_STATUS, 32'h2, "LANE_STATUS with rx_fclk stopped after the soft reset");
    reg_write(REG_CONTROL, 32'h3);
    reg_expect(REG_CONTROL, 32'h3, "LANE_CONTROL set again while leaving reset");
    reg_write(REG_CONTROL, 32'h1);
    core_wait(64);
    reg_expect(REG_STATUS, 32'h2, "LANE_STATUS with rx_fclk still stopped");
    lane_held_in_reset = 1'b0;
    rx_clock_on = 1'b1;
    note("soft reset with rx_fclk stopped: clock runs again");
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (value[1] == 1'b0) begin
        break;
      end
    end
    if (value[1] !== 1'b0) begin
      fail("reg: LANE_STATUS.in_reset stays set after rx_fclk runs again");
    end
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
  endtask

  // Scan mode with scan_en low and the PHY clocks parked. Every lane domain must then run
  // on core_clk, so the partner launches on core_clk as well and every word is still
  // checked on both sides. Run it parked at each level, because a multiplexer that still
  // lets the parked clock through shows at one level only.
  task automatic scan_clock_phase(input bit park_high);
    longint rx_words_before;
    longint tx_words_before;
    longint fclk_before;
    longint rx_edges_before;
    longint tx_edges_before;
    longint rx_words;
    longint tx_words;
    longint fclk_edges;
    string  level;
    level = park_high ? "high" : "low";
    note($sformatf("scan: rx_fclk and tx_clk parked %s, scan_mode set", level));
    tx_latency_may_move = 1'b1;
    u_monitor.check_window = 1'b0;

    // Park the receive clock, then the transmit clock
    u_partner.u_clock.stop_high = park_high;
    u_tx_clock.stop_high = park_high;
    rx_clock_on = 1'b0;
    core_wait(2);
    tx_clock_on = 1'b0;
    core_wait(2);

    // Switch while core_clk is low, so the multiplexers add no rising edge
    @(negedge core_clk);
    #0.1;
    scan_mode = 1'b1;
    u_partner.launch_on_core = 1'b1;
    core_wait(16);

    // Count words and edges over a fixed window
    rx_words_before = rx_words_checked;
    tx_words_before = tx_words_checked;
    fclk_before = tx_fclk_edges;
    rx_edges_before = rx_fclk_edges;
    tx_edges_before = tx_clk_edges;
    core_wait(SCAN_CYCLES);
    rx_words = rx_words_checked - rx_words_before;
    tx_words = tx_words_checked - tx_words_before;
    fclk_edges = tx_fclk_edges - fclk_before;
    if (rx_fclk_edges != rx_edges_before || tx_clk_edges != tx_edges_before) begin
      fail("bench: rx_fclk or tx_clk toggled while parked");
    end
    note($sformatf("scan: %0d receive words, %0d transmit words, %0d tx_fclk edges in %0d cycles",
                   rx_words, tx_words, fclk_edges, SCAN_CYCLES));

    // One word per core cycle each way, less a marker slot
    if (rx_words < SCAN_CYCLES - 2) begin
      fail($sformatf("scan: receive side took %0d words in %0d core cycles, parked %s",
                     rx_words, SCAN_CYCLES, level));
    end
    if (tx_words < SCAN_CYCLES - 2) begin
      fail($sformatf("scan: transmit side sent %0d words in %0d core cycles, parked %s",
                     tx_words, SCAN_CYCLES, level));
    end
    if (fclk_edges != SCAN_CYCLES) begin
      fail($sformatf("scan: %0d tx_fclk edges in %0d core cycles, parked %s", fclk_edges, SCAN_CYCLES, level));
    end

    // Return to functional clocks, again while core_clk is low
    @(negedge core_clk);
    #0.1;
    scan_mode = 1'b0;
    u_partner.launch_on_core = 1'b0;
    rx_clock_on = 1'b1;
    tx_clock_on = 1'b1;
    note("scan: scan_mode cleared, clocks running");
    core_wait(16);
    u_monitor.check_window = 1'b1;
  endtask

  // Tests

  task automatic test_basic();
    bring_up();
    settle();
    run_intervals(2.0);

    // A forwarded clock that pauses loses no word. Pause it at four different word
    // counts, so the FIFO runs dry at different pointer values.
    for (int pause = 0; pause < 4; pause++) begin
      note($sformatf("partner: rx_fclk paused for %0d cycles", 17 + 5 * pause));
      rx_clock_on = 1'b0;
      core_wait(17 + 5 * pause);
      rx_clock_on = 1'b1;
      core_wait(200 + 37 * pause);
    end
    run_intervals(0.5);
    final_checks();
  endtask

  // Clock offset with a slip placed next to the third marker
  task automatic test_ppm();
    bring_up();
    settle();
    wait_markers(4);
    run_intervals(1.0);
    final_checks();
  endtask

  task automatic test_reset();
    bring_up();
    settle();
    run_intervals(0.25);
    soft_reset_cycle();
    run_intervals(1.0);
    short_soft_resets();
    run_intervals(0.5);
    core_reset_cycle();
    run_intervals(1.0);
    stopped_clock_reset_cycle();
    run_intervals(1.0);
    final_checks();
  endtask

  // Wait until the partner has launched a word, in core cycles
  task automatic wait_words(input longint index);
    while (u_partner.words_sent <= index) begin
      @(posedge core_clk);
    end
  endtask

  // Wait up to a number of core cycles for rx_locked to reach a level
  task automatic wait_locked(input logic level, input int limit, output bit reached);
    reached = 1'b0;
    for (int i = 0; i < limit && !reached; i++) begin
      @(posedge core_clk);
      reached = (rx_locked === level);
    end
  endtask

  task automatic test_marker_errors();
    longint fake_index;
    longint false_marker;
    longint real_marker;
    longint launched;
    logic [63:0] expected_word;
    logic [57:0] state;
    bit reached;
    bit kept;
    bring_up();

    // Lock on a marker pattern in a data slot while hunting
    fake_index = u_partner.fake_marker_index;
    note($sformatf("partner: marker pattern in data word %0d while the lane hunts", fake_index));
    wait_words(fake_index);
    if (rx_locked === 1'b1) begin
      fail("rx: locked before any marker pattern reached the lane");
    end
    wait_locked(1'b1, 64, reached);
    launched = u_partner.words_sent;
    if (!reached) begin
      fail("rx: no lock on the marker pattern in a data slot");
    end else begin
      note($sformatf("rx: locked on the marker pattern, partner word %0d launched", launched - 1));
    end

    // The word after it carries first and is descrambled from the seed
    core_wait(32);
    state = SEED;
    expected_word = u_partner.after_fake_wire ^ scramble(state, 64'h0);
    if (u_reader.unsynced_first_pops == 0) begin
      fail("rx: no word tagged first after the false lock");
    end else if (u_reader.unsynced_first_word !== expected_word ||
                 u_reader.unsynced_first_crc !== crc_slice(expected_word)) begin
      fail($sformatf("rx: word after the false marker %h crc %h, expected %h crc %h",
                     u_reader.unsynced_first_word, u_reader.unsynced_first_crc,
                     expected_word, crc_slice(expected_word)));
    end

    // Three misses keep the false lock and count one error each
    for (int miss = 1; miss < MARKER_MISS_LIMIT; miss++) begin
      false_marker = fake_index + miss * MARKER_PERIOD;
      kept = 1'b1;
      while (u_partner.words_sent <= false_marker + 64) begin
        @(posedge core_clk);
        kept &= (rx_locked === 1'b1);
      end
      if (!kept) begin
        fail($sformatf("rx: false lock dropped before miss %0d", miss + 1));
      end
      reg_expect(REG_MARKER_ERRORS, 32'(miss), $sformatf("MARKER_ERRORS after false miss %0d", miss));
    end

    // The fourth miss drops lock at its own position
    false_marker = fake_index + MARKER_MISS_LIMIT * MARKER_PERIOD;
    kept = 1'b1;
    while (u_partner.words_sent <= false_marker) begin
      @(posedge core_clk);
      kept &= (rx_locked === 1'b1);
    end
    if (!kept) begin
      fail("rx: false lock dropped before the fourth miss");
    end
    wait_locked(1'b0, 64, reached);
    if (!reached) begin
      fail("rx: false lock kept after the fourth miss");
    end else begin
      note($sformatf("rx: false lock dropped at the fourth miss, partner word %0d", false_marker));
    end

    // Relock on the next real marker, with nothing taken as a marker before it
    real_marker = u_partner.first_marker_index;
    while (real_marker <= false_marker) begin
      real_marker += MARKER_PERIOD;
    end
    while (u_partner.words_sent <= real_marker) begin
      @(posedge core_clk);
      if (rx_locked === 1'b1) begin
        fail($sformatf("rx: locked again before the real marker at word %0d", real_marker));
        break;
      end
    end
    wait_locked(1'b1, 64, reached);
    if (!reached) begin
      fail($sformatf("rx: no relock on the real marker at word %0d", real_marker));
    end
    wait_rx_checking(0.5);
    if (u_reader.synced_from != real_marker + 1) begin
      fail($sformatf("rx: checking from partner word %0d, expected %0d", u_reader.synced_from, real_marker + 1));
    end
    expected_marker_errors = MARKER_MISS_LIMIT;
    reg_expect(REG_MARKER_ERRORS, 32'(MARKER_MISS_LIMIT), "MARKER_ERRORS after the false lock");
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;

    // A marker pattern in a data slot while locked is data
    u_partner.fake_marker_index = u_partner.words_sent + 1000;
    note("partner: marker pattern in a data slot while locked");

    wait_words(u_partner.fake_marker_index + 64);
    reg_expect(REG_MARKER_ERRORS, 32'(MARKER_MISS_LIMIT), "MARKER_ERRORS after the pattern while locked");

    // Three corrupted markers in a row keep the lock
    wait_markers(u_partner.markers_sent + 1);
    u_partner.corrupt_markers = MARKER_MISS_LIMIT - 1;
    note("partner: corrupting the next three markers");
    wait_markers(u_partner.markers_sent + 4);
    run_intervals(0.5);
    expected_marker_errors = 2 * MARKER_MISS_LIMIT - 1;
    reg_expect(REG_MARKER_ERRORS, 32'(expected_marker_errors), "MARKER_ERRORS after three misses");
    final_checks();

    // Write clears
    reg_write(REG_MARKER_ERRORS, 32'hFFFF_FFFF);
    reg_expect(REG_MARKER_ERRORS, 32'h0, "MARKER_ERRORS after write");
  endtask

  task automatic test_lock_loss();
    real corrupt_ns;
    logic [31:0] value;
    bring_up();
    settle();

    // Four misses drop the lock only at the fourth
    wait_markers(u_partner.markers_sent + 1);
    u_partner.corrupt_markers = MARKER_MISS_LIMIT;
    note("partner: corrupting the next four markers");
    while (u_partner.corrupted_sent < MARKER_MISS_LIMIT) begin
      @(posedge core_clk);
    end
    corrupt_ns = $realtime;
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b0;
    while (rx_locked === 1'b1 && $realtime < corrupt_ns + 64 * period_ns) begin
      @(posedge core_clk);
    end
    if (rx_locked === 1'b1) begin
      fail("rx: lock kept after four missed markers");
    end else begin
      note("rx: lock dropped after the fourth miss");
    end
    expected_marker_errors = MARKER_MISS_LIMIT;
    wait_rx_checking(3.5);
    rx_expect_locked = 1'b1;
    run_intervals(0.5);
    final_checks();

    // Core reset clears the counters
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b0;
    core_wait(24);
    core_rst_n <= #0.2 1'b1;
    reg_access(OP_READ, REG_MARKER_ERRORS, 32'h0, value, 1'b1);
    if (value !== 32'h0) begin
      fail($sformatf("reg: MARKER_ERRORS after core reset %h", value));
    end
  endtask

  task automatic test_skew();
    int skew_words;
    int overflows;
    skew_words = LARGEST_SKEW_WORDS;
    void'($value$plusargs("skew_words=%d", skew_words));
    bring_up();
    settle();
    run_intervals(0.25);

    // The largest skew fits over two marker periods and the slip next to the third marker
    note($sformatf("reader: holding the lane %0d words behind the partner", skew_words));
    u_reader.skew_words = skew_words;
    run_intervals(2.0);
    wait_markers(4);
    run_intervals(0.125);
    if (rx_count_max < (skew_words < 7 ? skew_words : 7)) begin
      fail($sformatf("rx: skew not seen, rx_count reached only %0d", rx_count_max));
    end
    reg_expect(REG_RX_OVERFLOWS, 32'h0, "RX_OVERFLOWS at the largest skew");

    // One word more overflows the FIFO within a marker period at +200 ppm, where the
    // writer gains on the reader
    note($sformatf("reader: holding the lane %0d words behind the partner", skew_words + 1));
    rx_gap_allowed = 1'b1;
    u_reader.skew_words = skew_words + 1;
    for (int i = 0; i < MARKER_PERIOD && u_reader.gap_words == 0; i++) begin
      @(posedge core_clk);
    end
    u_reader.skew_words = 0;
    if (u_reader.gap_words == 0) begin
      fail($sformatf("rx: no overflow with the lane %0d words behind", skew_words + 1));
    end

    // Words already dropped while the reader catches up show as further gaps
    for (int i = 0; i < 64; i++) begin
      rx_gap_allowed = 1'b1;
      @(posedge core_clk);
    end
    rx_gap_allowed = 1'b0;
    counters_disturbed = 1'b1;
    run_intervals(0.25);
    overflows = int'(u_reader.gap_words);
    reg_expect(REG_RX_OVERFLOWS, 32'(overflows), "RX_OVERFLOWS one word beyond the largest skew");
    reg_expect(REG_RX_UNDERFLOWS, 32'h0, "RX_UNDERFLOWS");
    reg_expect(REG_TX_OVERFLOWS, 32'h0, "TX_OVERFLOWS");
    reg_expect(REG_TX_UNDERFLOWS, 32'h0, "TX_UNDERFLOWS");
    final_checks();
  endtask

  // Reads and a clearing write of RX_UNDERFLOWS among takes in every cycle, with the lane
  // disabled and the counter at 0. A take sampled at edge s is counted at edge s+2. A read
  // returns the count before its access edge, and a clear drops what is counted up to it.
  task automatic counter_access_timing();
    logic [31:0] value;
    longint      base;
    longint      low;
    longint      high;
    bit          checked;
    bit          found;
    longint      dropped[$];
    note("ring: RX_UNDERFLOWS read and cleared among takes in every cycle");
    base = takes_sampled;
    #0.1;
    u_reader.take_always = 1'b1;
    core_wait(16);
    for (int read = 0; read < 3; read++) begin
      reg_read(REG_RX_UNDERFLOWS, value);
      if (access_window("counter read", low, high)) begin
        found = 1'b0;
        for (longint number = low; number <= high; number++) begin
          found |= (longint'(value) == edge_takes[number - 3] - base);
        end
        if (!found) begin
          fail($sformatf("reg: RX_UNDERFLOWS read %0d among takes, expected %0d to %0d",
                         value, edge_takes[low - 3] - base, edge_takes[high - 3] - base));
        end else begin
          note($sformatf("reg: RX_UNDERFLOWS read %0d among takes", value));
        end
      end
      ring_wait(read + 1);
    end

    // Clear, keep taking, then stop and read the takes kept
    reg_write(REG_RX_UNDERFLOWS, 32'h0);
    checked = access_window("counter clear", low, high);
    if (checked) begin
      for (longint number = low; number <= high; number++) begin
        dropped.push_back(edge_takes[number - 2]);
      end
    end
    core_wait(24);
    #0.1;
    u_reader.take_always = 1'b0;
    core_wait(4);
    reg_read(REG_RX_UNDERFLOWS, value);
    if (checked) begin
      found = 1'b0;
      foreach (dropped[i]) begin
        found |= (longint'(value) == takes_sampled - dropped[i]);
      end
      if (!found) begin
        fail($sformatf("reg: RX_UNDERFLOWS %0d after a clear among takes, expected %0d to %0d",
                       value, takes_sampled - dropped[dropped.size() - 1], takes_sampled - dropped[0]));
      end else begin
        note($sformatf("reg: RX_UNDERFLOWS %0d after a clear among takes", value));
      end
    end
    reg_write(REG_RX_UNDERFLOWS, 32'h0);
  endtask

  task automatic test_enable();
    logic [31:0] value;
    bring_up();
    settle();
    run_intervals(0.25);

    // Check no lock and idle words only while disabled
    note("enable: cleared");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    tx_latency_may_move = 1'b1;
    reg_write(REG_CONTROL, 32'h0);
    core_wait(64);
    u_monitor.disabled = 1'b1;
    for (int i = 0; i < 2 * MARKER_PERIOD + 200; i++) begin
      @(posedge core_clk);
      if (rx_locked !== 1'b0 || rx_count !== 3'd0) begin
        fail($sformatf("rx: rx_locked %b rx_count %0d while the lane is disabled", rx_locked, rx_count));
        break;
      end
    end
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) begin
      fail("reg: LANE_STATUS.rx_locked set while disabled");
    end
    u_monitor.disabled = 1'b0;
    note($sformatf("tx: %0d idle words checked while disabled, %0d wrong",
                   u_monitor.idle_while_disabled, u_monitor.non_idle_while_disabled));
    if (u_monitor.idle_while_disabled < 2 * MARKER_PERIOD) begin
      fail("tx: too few idle words checked while disabled");
    end

    // Five takes with no word held count five underflows
    #0.1;
    u_reader.take_always = 1'b1;
    core_wait(5);
    #0.1;
    u_reader.take_always = 1'b0;
    core_wait(4);
    reg_expect(REG_RX_UNDERFLOWS, 32'h5, "RX_UNDERFLOWS after five takes while disabled");
    reg_write(REG_RX_UNDERFLOWS, 32'h0);
    counter_access_timing();
    note("enable: set");
    reg_write(REG_CONTROL, 32'h1);
    wait_rx_checking(3.5);
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
    tx_latency_may_move = 1'b0;
    run_intervals(2.0);
    final_checks();
  endtask

  // Lane clocks taken from core_clk in scan mode
  task automatic test_scan();
    bring_up();
    settle();
    run_intervals(0.25);
    scan_clock_phase(1'b0);
    core_wait(200);
    scan_clock_phase(1'b1);

    // Words held while tx_clk was parked leave late. A soft reset restarts the transmit
    // side at its start level, and the latency is held constant again from there.
    soft_reset_cycle();
    tx_latency_may_move = 1'b0;
    run_intervals(1.25);
    final_checks();
  endtask

  task automatic test_ring();
    logic [31:0] value;
    logic [15:0] reply[4];
    int          underflows;
    int          overflows;
    int          tx_overflows;
    longint      losses_before;
    real         latency_before;

    bring_up();

    // Reset values, unused bits and addresses
    note("ring: reset values");
    for (int i = 0; i < 20; i++) begin
      reg_read(REG_STATUS, value);
      if (value[1] == 1'b0) begin
        break;
      end
    end
    if (value[31:1] !== 31'h0) begin
      fail($sformatf("reg: LANE_STATUS after reset %h", value));
    end
    reg_expect(REG_CONTROL, 32'h1, "LANE_CONTROL");
    reg_expect(REG_MARKER_ERRORS, 32'h0, "MARKER_ERRORS");
    reg_expect(REG_RX_OVERFLOWS, 32'h0, "RX_OVERFLOWS");
    reg_expect(REG_RX_UNDERFLOWS, 32'h0, "RX_UNDERFLOWS");
    reg_expect(REG_TX_OVERFLOWS, 32'h0, "TX_OVERFLOWS");
    reg_expect(REG_TX_UNDERFLOWS, 32'h0, "TX_UNDERFLOWS");
    reg_expect(10'h007, 32'h0, "unused 0x007");
    reg_expect(10'h0FF, 32'h0, "unused 0x0FF");
    reg_expect(10'h3FF, 32'h0, "unused 0x3FF");

    // Read and write behaviour
    note("ring: read and write");
    reg_write(REG_CONTROL, 32'hFFFF_FFF1);
    reg_expect(REG_CONTROL, 32'h1, "LANE_CONTROL written with unused bits");
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    reg_read(REG_STATUS, value);
    if (value[31:1] !== 31'h0) begin
      fail($sformatf("reg: LANE_STATUS after a write %h", value));
    end
    reg_write(10'h007, 32'hFFFF_FFFF);
    reg_expect(10'h007, 32'h0, "unused 0x007 after a write");
    for (int address = REG_MARKER_ERRORS; address <= REG_TX_UNDERFLOWS; address++) begin
      reg_write(10'(address), 32'hFFFF_FFFF);
      reg_expect(10'(address), 32'h0, "counter written with ones");
    end

    // Frames for other nodes and frames already served pass unchanged
    note("ring: pass-through");
    ring_transfer(OP_READ, 4'd1, REG_CONTROL, 32'hDEAD_BEEF, STATUS_PENDING);
    reply = u_ring.reply;
    if (!u_ring.reply_ok || reply[0] != {OP_READ, 4'd0, REG_CONTROL} || {reply[2], reply[1]} != 32'hDEAD_BEEF || reply[3] != 16'h0) begin
      fail($sformatf("ring: hop 1 frame came back as %h %h %h %h", reply[0], reply[1], reply[2], reply[3]));
    end
    ring_transfer(OP_WRITE, 4'd15, REG_CONTROL, 32'h0, STATUS_PENDING);
    reply = u_ring.reply;
    if (!u_ring.reply_ok || reply[0] != {OP_WRITE, 4'd14, REG_CONTROL} || reply[3] != 16'h0) begin
      fail($sformatf("ring: hop 15 frame came back as %h %h %h %h", reply[0], reply[1], reply[2], reply[3]));
    end
    for (int served = 1; served <= 3; served++) begin
      ring_transfer(OP_WRITE, 4'd0, REG_CONTROL, 32'h0, 2'(served));
      reply = u_ring.reply;
      if (!u_ring.reply_ok || reply[0] != {OP_WRITE, 4'd0, REG_CONTROL} || reply[1] != 16'h0 || reply[2] != 16'h0 || reply[3] != 16'(served)) begin
        fail($sformatf("ring: frame with status %0d came back as %h %h %h %h", served, reply[0], reply[1], reply[2], reply[3]));
      end
    end
    reg_expect(REG_CONTROL, 32'h1, "LANE_CONTROL after passed frames");

    // Reserved operations are not accepted and change nothing
    ring_refused(2'd2, REG_CONTROL);
    ring_refused(2'd3, REG_CONTROL);
    reg_expect(REG_CONTROL, 32'h1, "LANE_CONTROL after reserved ops");

    settle();

    // One corrupted marker
    wait_markers(u_partner.markers_sent + 1);
    u_partner.corrupt_markers = 1;
    wait_markers(u_partner.markers_sent + 1);
    core_wait(64);
    expected_marker_errors = 1;
    reg_expect(REG_MARKER_ERRORS, 32'h1, "MARKER_ERRORS after one miss");

    // Pops while empty
    note("ring: receive underflow");
    counters_disturbed = 1'b1;
    rx_empty_pops_allowed = 1'b1;
    // The reader runs one or two words ahead of the counted level, and each missing
    // marker word takes one of them, so three markers are needed to run dry
    u_reader.take_always = 1'b1;
    wait_markers(u_partner.markers_sent + 3);
    core_wait(64);
    u_reader.take_always = 1'b0;
    core_wait(16);
    rx_empty_pops_allowed = 1'b0;
    note($sformatf("rx: %0d takes found no new word", u_reader.empty_pops));
    underflows = int'(u_reader.empty_pops);
    if (underflows == 0) begin
      fail("rx: no take found the lane empty");
    end
    reg_expect(REG_RX_UNDERFLOWS, 32'(underflows), "RX_UNDERFLOWS after takes that found no word");

    // Reads held until the FIFO overflows, three times at different spacings, and every
    // lost word counted
    note("ring: receive overflow");
    for (int episode = 0; episode < 3; episode++) begin
      rx_gap_allowed = 1'b1;
      u_reader.hold = 1'b1;
      core_wait(80 + 7 * episode);
      if (rx_count !== 3'd7) begin
        fail($sformatf("rx: rx_count %0d with the FIFO full, expected 7", rx_count));
      end
      u_reader.hold = 1'b0;
      core_wait(64);
      if (rx_gap_allowed) begin
        fail("rx: no words lost although reads were held for 80 cycles");
      end
      rx_gap_allowed = 1'b0;
      overflows = int'(u_reader.gap_words);
      reg_expect(REG_RX_OVERFLOWS, 32'(overflows), "RX_OVERFLOWS after words lost to the overflow");
      core_wait(101 + episode);
    end

    // Writes paused until the transmit FIFO underflows
    note("ring: transmit underflow");
    tx_resync_allowed = 1'b1;
    tx_latency_may_move = 1'b1;
    u_source.gap_cycles = 8;
    core_wait(64);
    reg_expect(REG_TX_UNDERFLOWS, 32'h1, "TX_UNDERFLOWS after a gap in the writes");
    wait_tx_checking(1.5);
    tx_resync_allowed = 1'b0;
    tx_latency_may_move = 1'b0;
    core_wait(64);

    // Transmit clock stopped until the transmit FIFO overflows. The overflow starts the
    // lane reset, so both sides restart and the lane relocks.
    // Words held in the FIFO while the clock stands leave late, so the latency is only
    // compared again after the restart.
    note("ring: transmit overflow");
    rx_expect_locked = 1'b0;
    tx_resync_allowed = 1'b1;
    tx_latency_may_move = 1'b1;
    latency_before = tx_latency_ns;
    u_monitor.check_window = 1'b0;
    losses_before = u_monitor.losses;
    tx_clock_on = 1'b0;
    core_wait(40);
    tx_clock_on = 1'b1;
    core_wait(16);
    u_monitor.check_window = 1'b1;
    reg_expect_range(REG_TX_OVERFLOWS, 1, 2, "TX_OVERFLOWS", tx_overflows);
    while (u_monitor.losses == losses_before && $realtime < latency_deadline()) begin
      @(posedge core_clk);
    end
    if (u_monitor.losses == losses_before) begin
      fail("tx: the lane did not restart after the overflow");
    end
    wait_tx_checking(1.5);
    tx_latency_may_move = 1'b0;
    if (tx_latency_ns > latency_before + period_ns + 0.02 || tx_latency_ns < latency_before - period_ns - 0.02) begin
      fail($sformatf("tx: latency after the overflow restart %0.3f ns, was %0.3f ns", tx_latency_ns, latency_before));
    end else begin
      note($sformatf("tx: latency after the overflow restart %0.3f ns, was %0.3f ns", tx_latency_ns, latency_before));
    end
    wait_rx_checking(3.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;

    // Cut a frame with a ring reset, leaving registers and traffic untouched
    note("ring: ring reset with a frame in flight");
    fork
      begin
        ring_transfer(OP_READ, 4'd0, REG_CONTROL, 32'h0, STATUS_PENDING);
        if (u_ring.reply_ok) begin
          fail("ring: a frame cut by the ring reset came back");
        end
      end
      begin
        ring_wait(3);
        ring_rst_n <= #1.0 1'b0;
        ring_wait(2);
        for (int i = 0; i < 8; i++) begin
          @(posedge ring_clk);
          if (ring_out_valid !== 1'b0) begin
            fail("ring: ring_out_valid set during the ring reset");
          end
        end
        ring_rst_n <= #1.0 1'b1;
      end
    join
    note("ring: reset released");
    reg_expect(REG_MARKER_ERRORS, 32'h1, "MARKER_ERRORS after ring reset");
    reg_expect(REG_RX_UNDERFLOWS, 32'(underflows), "RX_UNDERFLOWS after ring reset");
    reg_expect(REG_RX_OVERFLOWS, 32'(overflows), "RX_OVERFLOWS after ring reset");

    // A read leaves a counter as it was
    reg_expect(REG_TX_UNDERFLOWS, 32'h1, "TX_UNDERFLOWS read again");
    reg_expect(REG_TX_OVERFLOWS, 32'(tx_overflows), "TX_OVERFLOWS read again");

    // Ring reset, then an access in the first cycle after it ends
    @(posedge ring_clk);
    ring_rst_n <= #1.0 1'b0;
    ring_wait(6);
    ring_rst_n <= #1.0 1'b1;
    reg_expect(REG_CONTROL, 32'h1, "LANE_CONTROL straight after ring reset");

    // Write clears
    for (int address = REG_MARKER_ERRORS; address <= REG_TX_UNDERFLOWS; address++) begin
      reg_write(10'(address), address == REG_MARKER_ERRORS ? 32'h0 : 32'h1234_5678);
      reg_expect(10'(address), 32'h0, "counter after a clearing write");
    end
    expected_marker_errors = 0;
    counters_disturbed = 1'b0;
    run_intervals(0.5);
    final_checks();
  endtask

  // Power-up with rx_fclk stopped, ring reset released before the core reset, and rx_fclk
  // started 300 core cycles after the core reset ends
  task automatic test_late_rx_clock();
    logic [31:0] value;
    longint      release_cycle;
    bit          locked_early;

    // Start every clock but rx_fclk
    rx_clock_on = 1'b0;
    clocks_on = 1'b1;
    core_wait(4);
    lane_held_in_reset = 1'b1;

    // Release the ring reset while the core side is still in reset
    ring_wait(6);
    @(posedge ring_clk);
    ring_rst_n <= #1.0 1'b1;
    note("ring reset released, core reset held");
    ring_refused(OP_READ, REG_STATUS);

    // Turn the design's checks on once the core and ring resets have acted. The receive
    // domain has never been reset, and its checks must hold all the same.
    core_wait(8);
    $asserton;

    // Release the core reset
    @(posedge core_clk);
    core_rst_n <= #0.2 1'b1;
    release_cycle = core_cycles;
    u_source.active = 1'b1;
    u_reader.active = 1'b1;
    note("core reset released, rx_fclk stopped");

    // Set the receive clock's phase past its start. The clock model counts its edges from
    // that phase, and would otherwise give every edge it missed at once.
    rx_phase_ns = $realtime + 300.0 * period_ns + random_fraction() * period_ns;
    core_wait(2);
    u_monitor.check_window = 1'b1;
    core_wait(8);
    tx_slice_check = 1'b1;

    // Access in the first ring cycle after the core reset ends
    reg_access(OP_READ, REG_CONTROL, 32'h0, value, 1'b1);
    if (value !== 32'h1) begin
      fail($sformatf("reg: LANE_CONTROL after reset %h, expected 1", value));
    end
    reg_expect(REG_STATUS, 32'h2, "LANE_STATUS with rx_fclk stopped since power-up");

    // Keep rx_fclk stopped for 300 core cycles after the release
    while (core_cycles < release_cycle + 300) begin
      @(posedge core_clk);
    end
    if (rx_fclk_edges != 0) begin
      fail($sformatf("bench: %0d rx_fclk edges before the clock was started", rx_fclk_edges));
    end
    if (u_reader.pops != 0) begin
      fail($sformatf("rx: %0d words taken while rx_fclk was stopped", u_reader.pops));
    end
    note($sformatf("rx: no lock and no word in %0d core cycles with rx_fclk stopped", core_cycles - release_cycle));

    // Start rx_fclk
    lane_held_in_reset = 1'b0;
    rx_clock_on = 1'b1;
    note($sformatf("partner: rx_fclk started, first marker at word %0d", u_partner.first_marker_index));

    // Check no lock before the partner's first marker
    locked_early = 1'b0;
    while (u_partner.markers_sent == 0) begin
      @(posedge core_clk);
      locked_early |= (rx_locked === 1'b1);
    end
    if (locked_early) begin
      fail("rx: locked before the partner's first marker");
    end
    reg_read(REG_STATUS, value);
    if (value[1] !== 1'b0) begin
      fail($sformatf("reg: LANE_STATUS %h at the partner's first marker, expected out of reset", value));
    end

    // Lock at the first marker, then check words both ways
    wait_rx_checking(1.0);
    if (u_reader.synced_from != u_partner.first_marker_index + 1) begin
      fail($sformatf("rx: checking from partner word %0d, expected %0d", u_reader.synced_from,
                     u_partner.first_marker_index + 1));
    end
    wait_tx_checking(1.5);
    rx_expect_locked = 1'b1;
    tx_resync_allowed = 1'b0;
    run_intervals(2.0);
    final_checks();
  endtask

  // Run

  // Keep the design's assertions off until the reset has acted. From a random start state
  // a reset synchronizer can read released for some cycles while the FIFO pointers are still
  // random, so no check is valid before then.
  initial begin
    $assertoff;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "lane_basic";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.8888;
    end
    core_period_ns = period_ns;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 17) ^ 64'(seed);
    void'(random_next(random_state));
    u_partner.random_state = random_next(random_state);
    u_source.random_state = random_next(random_state);
    u_ring.random_state = random_next(random_state);

    // Lane position, clock offsets and phases
    crc_lane_index = int'(random_next(random_state) % 7);
    ppm = 0;
    case (test_name)
      "lane_ppm_plus", "lane_skew", "lane_marker_errors", "lane_lock_loss": ppm = 200;
      "lane_ppm_minus", "lane_reset", "lane_enable": ppm = -200;
      default: ;
    endcase
    void'($value$plusargs("ppm=%d", ppm));
    if (test_name == "lane_crc_lane") begin
      crc_lane_index = 7;
    end
    crc_lane = (crc_lane_index == 7);
    rx_period_ns = period_ns / (1.0 + real'(ppm) * 1.0e-6);
    tx_phase_ns = random_fraction() * period_ns;
    ring_phase_ns = random_fraction() * RING_PERIOD_NS;
    rx_phase_ns = random_fraction() * period_ns;
    u_partner.first_marker_index = 150 + longint'(random_fraction() * 200.0);
    if (test_name == "lane_marker_errors") begin
      u_partner.first_marker_index = 700;
      u_partner.fake_marker_index = 400;
    end

    // Place a slip next to the third marker, whose capture edge lands 10 ps after a core edge
    if (ppm != 0) begin
      longint capture_index;
      real offset;
      capture_index = u_partner.first_marker_index + 3 * MARKER_PERIOD + 1;
      offset = core_phase_ns + period_ns / 2.0 + 0.010 - rx_period_ns / 2.0 - real'(capture_index) * rx_period_ns;
      rx_phase_ns = offset - period_ns * $floor(offset / period_ns);
    end
    note($sformatf("test %s seed %0d: core %0.4f ns, rx %0.6f ns (%0d ppm), lane %0d, crc_lane %0b",
                   test_name, seed, period_ns, rx_period_ns, ppm, crc_lane_index, crc_lane));

    self_check();

    case (test_name)
      "lane_basic", "lane_crc_lane": test_basic();
      "lane_ppm_plus", "lane_ppm_minus": test_ppm();
      "lane_reset": test_reset();
      "lane_ring": test_ring();
      "lane_enable": test_enable();
      "lane_marker_errors": test_marker_errors();
      "lane_lock_loss": test_lock_loss();
      "lane_skew": test_skew();
      "lane_scan": test_scan();
      "lane_late_rx_clock": test_late_rx_clock();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    $display("FIGURE cycles %0d", core_cycles);
    $display("FIGURE lane_rx_words_checked %0d", rx_words_checked);
    $display("FIGURE lane_tx_words_checked %0d", tx_words_checked);
    $display("FIGURE lane_tx_latency_ns %0.3f", tx_latency_ns);
    $display("FIGURE lane_rx_latency_max_ns %0.3f", u_reader.max_latency_ns);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

  // Bench reference against the CRC rules: slices recombine to the serial CRC,
  // and a flit carrying its CRC runs to zero
  task automatic self_check();
    logic [7:0][63:0] words;
    logic [31:0] serial;
    logic [31:0] combined;
    logic [31:0] residue;
    for (int trial = 0; trial < 4; trial++) begin
      for (int k = 0; k < 8; k++) begin
        words[k] = random_next(random_state);
      end
      words[7][63:32] = 32'h0;
      serial = flit_crc(words);
      combined = crc_shift(CRC_INIT, 480);
      for (int k = 0; k < 8; k++) begin
        combined ^= crc_shift(crc_slice(words[k]), 64 * (7 - k) - 32);
      end
      words[7][63:32] = crc_field(serial);
      residue = CRC_INIT;
      for (int k = 0; k < 8; k++) begin
        residue = crc_bits(residue, words[k], 64);
      end
      if (combined !== serial || residue !== 32'h0) begin
        fail($sformatf("bench: CRC reference inconsistent (%h %h %h)", serial, combined, residue));
      end
    end
  endtask

endmodule
