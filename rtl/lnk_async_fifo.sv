// Asynchronous FIFO with Gray pointers

module lnk_async_fifo
  import lnk_pkg::*;
#(
  parameter int WIDTH = 64,
  parameter int DEPTH = 16
) (
  input  logic               scan_mode,
  input  logic               scan_en,
  input  logic               wr_clk,
  input  logic               wr_rst_n,
  input  logic               wr_en,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               wr_full,
  input  logic               rd_clk,
  input  logic               rd_rst_n,
  input  logic               rd_en,
  output logic [WIDTH-1:0]   rd_data,
  output logic               rd_empty,
  output logic [GRAY_MAX_WIDTH-1:0] rd_level
);

  localparam int POINTER_WIDTH = gray_width(DEPTH);
  localparam int ADDRESS_WIDTH = $clog2(DEPTH);
  localparam int LAST_INDEX = 2 * DEPTH - 1;
  localparam int LAST_ADDRESS = DEPTH - 1;
  localparam logic [POINTER_WIDTH-1:0] START_CODE = POINTER_WIDTH'(gray_encode(DEPTH, '0));

  logic [DEPTH-1:0][WIDTH-1:0] entries;
  logic [DEPTH-1:0] entry_clk;

  logic [POINTER_WIDTH-1:0] wr_index;
  logic [POINTER_WIDTH-1:0] wr_index_next;
  logic [ADDRESS_WIDTH-1:0] wr_address;
  logic [POINTER_WIDTH-1:0] wr_gray;
  logic [POINTER_WIDTH-1:0] wr_seen_gray;
  logic [POINTER_WIDTH-1:0] wr_seen_index;
  logic [POINTER_WIDTH-1:0] wr_used;
  logic                     wr_push;

  logic [POINTER_WIDTH-1:0] rd_index;
  logic [POINTER_WIDTH-1:0] rd_index_next;
  logic [ADDRESS_WIDTH-1:0] rd_address;
  logic [POINTER_WIDTH-1:0] rd_gray;
  logic [POINTER_WIDTH-1:0] rd_seen_gray;
  logic [POINTER_WIDTH-1:0] rd_seen_index;
  logic [POINTER_WIDTH-1:0] rd_available;
  logic                     rd_pop;

  // Return the distance between two indices modulo 2*DEPTH
  function automatic logic [POINTER_WIDTH-1:0] distance(input logic [POINTER_WIDTH-1:0] ahead,
                                                        input logic [POINTER_WIDTH-1:0] behind);
    logic [POINTER_WIDTH:0] difference;
    difference = {1'b0, ahead} - {1'b0, behind};
    if (difference[POINTER_WIDTH]) begin
      difference = difference + (POINTER_WIDTH+1)'(2 * DEPTH);
    end
    return difference[POINTER_WIDTH-1:0];
  endfunction

  // Decode a synchronized pointer
  function automatic logic [POINTER_WIDTH-1:0] decode(input logic [POINTER_WIDTH-1:0] code);
    return POINTER_WIDTH'(gray_decode(DEPTH, GRAY_MAX_WIDTH'(code)));
  endfunction

  // Write side: see the read pointer
  lnk_sync #(.WIDTH(POINTER_WIDTH)) u_rd_gray_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (wr_seen_gray)
  );

  assign wr_seen_index = decode(wr_seen_gray);
  assign wr_used = distance(wr_index, wr_seen_index);

  // A distance above DEPTH only appears while the other side is in reset, and is
  // treated as full so that nothing is written.
  assign wr_full = (wr_used >= POINTER_WIDTH'(DEPTH));
  assign wr_push = wr_en && !wr_full;
  assign wr_index_next = (wr_index == POINTER_WIDTH'(LAST_INDEX)) ? '0 : wr_index + 1'b1;

  // Advance the write pointer
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_index <= '0;
      wr_address <= '0;
      wr_gray <= START_CODE;
    end else if (wr_push) begin
      wr_index <= wr_index_next;
      wr_address <= (wr_address == ADDRESS_WIDTH'(LAST_ADDRESS)) ? '0 : wr_address + 1'b1;
      wr_gray <= POINTER_WIDTH'(gray_encode(DEPTH, GRAY_MAX_WIDTH'(wr_index_next)));
    end
  end

  // Write each entry on its own gated clock
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    lnk_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_push && (wr_address == ADDRESS_WIDTH'(i))),
      .scan_en (scan_en),
      .gclk    (entry_clk[i])
    );

    logic [WIDTH-1:0] stored;

    always_ff @(posedge entry_clk[i]) begin
      stored <= wr_data;
    end

    assign entries[i] = stored;
  end

  // Read side: see the write pointer
  lnk_sync #(.WIDTH(POINTER_WIDTH)) u_wr_gray_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (rd_seen_gray)
  );

  // Decide empty on the Gray codes themselves, which keeps the decoder off the pop
  // path. The level is only valid while both sides are out of reset.
  assign rd_seen_index = decode(rd_seen_gray);
  assign rd_empty = (rd_seen_gray == rd_gray);
  assign rd_available = distance(rd_seen_index, rd_index);
  assign rd_level = GRAY_MAX_WIDTH'(rd_available);
  assign rd_pop = rd_en && !rd_empty;
  assign rd_index_next = (rd_index == POINTER_WIDTH'(LAST_INDEX)) ? '0 : rd_index + 1'b1;
  assign rd_data = entries[rd_address];

  // Advance the read pointer
  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_index <= '0;
      rd_address <= '0;
      rd_gray <= START_CODE;
    end else if (rd_pop) begin
      rd_index <= rd_index_next;
      rd_address <= (rd_address == ADDRESS_WIDTH'(LAST_ADDRESS)) ? '0 : rd_address + 1'b1;
      rd_gray <= POINTER_WIDTH'(gray_encode(DEPTH, GRAY_MAX_WIDTH'(rd_index_next)));
    end
  end

  // Note on each side when its reset has acted and one edge has followed, and for the
  // level checks, when its last reset edge came two edges after the other side's reset,
  // so that its synchronized pointer was cleared too. Stages 3 and 4 of a reset
  // synchronizer power up at any value and keep it while their clock is stopped, and a
  // reset made of power-up values can last a single edge, so a reset input of 1 alone
  // does not mean that the pointers were cleared. The flags feed only the checks and
  // start at 0 in every simulation.
  logic wr_reset_seen = 1'b0;
  logic wr_checks_on = 1'b0;
  logic [1:0] wr_other_reset = 2'b00;
  logic wr_view_cleared = 1'b0;
  logic wr_level_on = 1'b0;
  logic rd_reset_seen = 1'b0;
  logic rd_checks_on = 1'b0;
  logic [1:0] rd_other_reset = 2'b00;
  logic rd_view_cleared = 1'b0;
  logic rd_level_on = 1'b0;

  always @(posedge wr_clk) begin
    wr_other_reset <= {wr_other_reset[0], rd_reset_seen};
    if (!wr_rst_n) begin
      wr_reset_seen <= 1'b1;
      wr_view_cleared <= wr_other_reset[1];
    end
    wr_checks_on <= wr_reset_seen;
    wr_level_on <= wr_view_cleared;
  end

  always @(posedge rd_clk) begin
    rd_other_reset <= {rd_other_reset[0], wr_reset_seen};
    if (!rd_rst_n) begin
      rd_reset_seen <= 1'b1;
      rd_view_cleared <= rd_other_reset[1];
    end
    rd_checks_on <= rd_reset_seen;
    rd_level_on <= rd_view_cleared;
  end

  // Check the pointer distance on both sides. Unknown resets count as asserted, so
  // the checks wait for reset in a four-state start.
  write_level_check: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || rd_rst_n !== 1'b1 || scan_mode !== 1'b0)
    wr_level_on && rd_level_on |-> distance(wr_index, wr_seen_index) <= POINTER_WIDTH'(DEPTH));

  read_level_check: assert property (@(posedge rd_clk) disable iff (wr_rst_n !== 1'b1 || rd_rst_n !== 1'b1 || scan_mode !== 1'b0)
    wr_level_on && rd_level_on |-> distance(rd_seen_index, rd_index) <= POINTER_WIDTH'(DEPTH));

  // Check that every pointer step changes one bit
  write_gray_check: assert property (@(posedge wr_clk) disable iff (wr_rst_n !== 1'b1 || scan_mode !== 1'b0)
    wr_checks_on && (wr_gray != $past(wr_gray)) |-> $onehot(wr_gray ^ $past(wr_gray)));

  read_gray_check: assert property (@(posedge rd_clk) disable iff (rd_rst_n !== 1'b1 || scan_mode !== 1'b0)
    rd_checks_on && (rd_gray != $past(rd_gray)) |-> $onehot(rd_gray ^ $past(rd_gray)));

endmodule
