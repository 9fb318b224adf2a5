// Receive lane alignment

module lnk_rx_align
  import lnk_pkg::*;
#(
  parameter int TAKE_LAG = 1,
  parameter int HOLD_LIMIT = LANE_FIFO_DEPTH - 9
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [7:0][63:0] lane_rx_word,
  input  logic [7:0][31:0] lane_rx_crc,
  input  logic [7:0]       lane_rx_first,
  input  logic [7:0][2:0]  lane_rx_count,
  input  logic [7:0]       lane_rx_locked,
  output logic [7:0]       lane_rx_take,
  output logic             flit_valid,
  output logic [511:0]     flit,
  output logic [7:0][31:0] flit_crc,
  output logic             lanes_locked,
  output logic             aligned,
  output logic             deskew_retry
);

  // A lane skew seen while reading freely is accepted one cycle below the hold limit, to
  // leave a cycle for the jitter of the synchronized word counts.
  localparam int SPREAD_LIMIT = HOLD_LIMIT - 1;
  localparam int TIMER_WIDTH = $clog2(HOLD_LIMIT + 2);
  localparam logic [TIMER_WIDTH-1:0] STALE = TIMER_WIDTH'(HOLD_LIMIT + 1);

  logic [7:0]                    take_copy;
  logic [7:0]                    locked_held;
  logic                          all_locked;
  logic                          retry_pulse;
  logic [7:0][TAKE_LAG:0]        take_history;
  logic [7:0]                    lane_ready;
  logic                          all_ready;
  logic [7:0]                    first_taken;
  logic                          tags_agree;
  logic                          lockstep_taken;
  logic [7:0][TIMER_WIDTH-1:0]   since_first;
  logic                          spread_seen;
  logic                          holding;
  logic                          holding_next;
  logic [7:0]                    held;
  logic [7:0]                    held_next;
  logic [7:0]                    take_next;
  logic                          aligned_next;
  logic                          flit_valid_next;
  logic                          retry_next;
  logic [TIMER_WIDTH-1:0]        hold_timer;
  logic                          hold_expired;
  logic [7:0]                    capture_clk;

  // Count takes that the lane's rx_count does not show yet. The take register itself is
  // the newest of them, and older ones are kept only when the lane reports later.
  for (genvar lane = 0; lane < 8; lane++) begin : g_ready
    logic [2:0] in_flight;

    assign take_history[lane][0] = take_copy[lane];

    for (genvar age = 1; age <= TAKE_LAG; age++) begin : g_age
      if (age < TAKE_LAG) begin : g_keep
        logic older;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older <= 1'b0;
          end else begin
            older <= take_history[lane][age-1];
          end
        end

        assign take_history[lane][age] = older;
      end else begin : g_end
        assign take_history[lane][age] = 1'b0;
      end
    end

    always_comb begin
      in_flight = 3'd0;
      for (int age = 0; age < TAKE_LAG; age++) begin
        in_flight = in_flight + 3'(take_history[lane][age]);
      end
    end

    assign lane_ready[lane] = lane_rx_count[lane] > in_flight;
  end

  assign all_ready = &lane_ready;

  // Look at the tags of the words taken at the coming edge
  assign first_taken = take_copy & lane_rx_first;
  assign lockstep_taken = &take_copy;
  assign tags_agree = (lane_rx_first == 8'h00) || (lane_rx_first == 8'hff);
  assign hold_expired = hold_timer == TIMER_WIDTH'(HOLD_LIMIT);

  // Time each lane's last first word while the lanes are read freely
  for (genvar lane = 0; lane < 8; lane++) begin : g_since
    always_ff @(posedge clk) begin
      if (!rst_n || holding_next || aligned_next) begin
        since_first[lane] <= STALE;
      end else if (first_taken[lane]) begin
        since_first[lane] <= '0;
      end else if (since_first[lane] != STALE) begin
        since_first[lane] <= since_first[lane] + 1'b1;
      end
    end
  end

  always_comb begin
    spread_seen = 1'b1;
    for (int lane = 0; lane < 8; lane++) begin
      if (since_first[lane] > TIMER_WIDTH'(SPREAD_LIMIT)) begin
        spread_seen = 1'b0;
      end
    end
  end

  // Choose the next takes, holds and mode. Lanes are held at a marker only after their skew
  // has been seen to fit, because words piled up by a failed hold never drain: the top can
  // read a lane no faster than it fills.
  always_comb begin
    take_next = lane_ready;
    held_next = 8'h00;
    holding_next = 1'b0;
    aligned_next = 1'b0;
    flit_valid_next = 1'b0;
    retry_next = 1'b0;

    if (!all_locked) begin
      take_next = lane_ready;
    end else if (aligned) begin
      if (lockstep_taken && !tags_agree) begin
        retry_next = 1'b1;
      end else begin
        aligned_next = 1'b1;
        take_next = {8{all_ready}};
        flit_valid_next = lockstep_taken;
      end
    end else if (holding) begin
      held_next = held | first_taken;
      if (held_next == 8'hff) begin
        held_next = 8'h00;
        aligned_next = 1'b1;
        take_next = {8{all_ready}};
        flit_valid_next = 1'b1;
      end else if (hold_expired) begin
        held_next = 8'h00;
        retry_next = 1'b1;
      end else begin
        holding_next = 1'b1;
        take_next = lane_ready & ~held_next;
      end
    end else begin
      holding_next = spread_seen;
    end
  end

  // Register the mode and the takes. The takes are kept twice, beside the lanes for their
  // ports and here for the decision, and lock is combined after its per-lane register, so the
  // decision does not wait for wires to the far lanes. The status outputs lag one cycle.
  assign all_locked = &locked_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_rx_take <= 8'h00;
      take_copy <= 8'h00;
      held <= 8'h00;
      holding <= 1'b0;
      aligned <= 1'b0;
      flit_valid <= 1'b0;
      retry_pulse <= 1'b0;
      deskew_retry <= 1'b0;
      locked_held <= 8'h00;
      lanes_locked <= 1'b0;
      hold_timer <= '0;
    end else begin
      lane_rx_take <= take_next;
      take_copy <= take_next;
      held <= held_next;
      holding <= holding_next;
      aligned <= aligned_next;
      flit_valid <= flit_valid_next;
      retry_pulse <= retry_next;
      deskew_retry <= retry_pulse;
      locked_held <= lane_rx_locked;
      lanes_locked <= all_locked;
      if (held_next == 8'h00) begin
        hold_timer <= '0;
      end else begin
        hold_timer <= hold_timer + 1'b1;
      end
    end
  end

  // Capture each lane's word on the edge that takes it
  for (genvar lane = 0; lane < 8; lane++) begin : g_capture
    logic [63:0] word;
    logic [31:0] crc;

    lnk_clock_gate u_gate (
      .clk     (clk),
      .enable  (lane_rx_take[lane]),
      .scan_en (scan_en),
      .gclk    (capture_clk[lane])
    );

    always_ff @(posedge capture_clk[lane]) begin
      word <= lane_rx_word[lane];
      crc <= lane_rx_crc[lane];
    end

    assign flit[64*lane +: 64] = word;
    assign flit_crc[lane] = crc;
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

  // Check the take rule against the lane's count
  for (genvar lane = 0; lane < 8; lane++) begin : g_check
    take_ready_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && take_next[lane] |-> lane_ready[lane]);
  end

  // Check that a flit is only formed from a lockstep take or a completed hold
  flit_lockstep_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && flit_valid_next && aligned |-> lockstep_taken);

  // Check that a hold never outlasts its limit
  hold_limit_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> hold_timer <= TIMER_WIDTH'(HOLD_LIMIT));

endmodule
