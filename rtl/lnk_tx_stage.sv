// Transmit staging FIFO

module lnk_tx_stage
  import lnk_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         link_up,
  input  logic         fab_link_up,
  input  logic         fab_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [511:0] fab_flit,
  // verilator lint_on UNUSEDSIGNAL
  output logic         fab_credit,
  output logic         head_valid,
  output logic [511:0] head_flit,
  output logic [4:0]   head_queue,
  input  logic         head_take
);

  // Only the fields that the fabric owns are kept: type, instance and vc, the
  // fabric bits of the header, and lanes 1 to 7 up to the CRC.
  localparam int KEEP_WIDTH = 8 + HDR_FABRIC_WIDTH + (CRC_LSB - 64);
  localparam int INDEX_WIDTH = $clog2(STAGE_DEPTH);
  localparam int COUNT_WIDTH = $clog2(STAGE_DEPTH + 1);
  localparam int LAST_INDEX = STAGE_DEPTH - 1;

  logic [STAGE_DEPTH-1:0][KEEP_WIDTH-1:0] entry;
  logic [STAGE_DEPTH-1:0] entry_clk;
  logic [STAGE_DEPTH-1:0] entry_load;
  logic [KEEP_WIDTH-1:0] fab_keep;
  logic [KEEP_WIDTH-1:0] head_keep;
  logic [INDEX_WIDTH-1:0] write_index;
  logic [INDEX_WIDTH-1:0] read_index;
  logic [COUNT_WIDTH-1:0] level;
  logic [COUNT_WIDTH-1:0] level_next;
  logic [COUNT_WIDTH-1:0] fabric_held;
  logic [COUNT_WIDTH:0] committed;
  logic grant;
  logic write;
  logic fab_link_up_prev;
  logic credits_dropped;

  // Pack the kept fields
  assign fab_keep = {fab_flit[CRC_LSB-1:64], fab_flit[63:HDR_FABRIC_LSB], fab_flit[7:0]};

  // Write an entry through its own clock gate. The gate opens on the free entry
  // at the write pointer whether or not a flit comes, so its enable starts at flops
  // and not at fab_rx_valid, which arrives late against the gate's early clock. The
  // entry counts only once a flit is written.
  assign write = fab_valid && (level != COUNT_WIDTH'(STAGE_DEPTH));

  for (genvar e = 0; e < STAGE_DEPTH; e++) begin : g_entry
    logic [KEEP_WIDTH-1:0] stored;

    assign entry_load[e] = (write_index == INDEX_WIDTH'(e)) && (level != COUNT_WIDTH'(STAGE_DEPTH));

    lnk_clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load[e]),
      .scan_en (scan_en),
      .gclk    (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      stored <= fab_keep;
    end

    assign entry[e] = stored;
  end

  // Advance the pointers, wrapping at the last entry
  assign level_next = level + COUNT_WIDTH'(write) - COUNT_WIDTH'(head_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      level <= '0;
      head_valid <= 1'b0;
    end else begin
      if (write) begin
        write_index <= (write_index == INDEX_WIDTH'(LAST_INDEX)) ? '0 : write_index + 1'b1;
      end
      if (head_take) begin
        read_index <= (read_index == INDEX_WIDTH'(LAST_INDEX)) ? '0 : read_index + 1'b1;
      end
      level <= level_next;
      head_valid <= (level_next != '0);
    end
  end

  // Present the head with the link fields cleared
  assign head_keep = entry[read_index];
  assign head_flit = {32'd0,
                      head_keep[KEEP_WIDTH-1 -: CRC_LSB - 64],
                      head_keep[8 +: HDR_FABRIC_WIDTH],
                      39'd0,
                      head_keep[7:0]};
  assign head_queue = {head_keep[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH], head_keep[HDR_VC_LSB +: HDR_VC_WIDTH]};

  // The fabric may still use a credit in the first cycle that it sees the link
  // down, so its credits are dropped here one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_link_up_prev <= 1'b0;
    end else begin
      fab_link_up_prev <= fab_link_up;
    end
  end

  assign credits_dropped = !fab_link_up && !fab_link_up_prev;

  // Grant a credit for every entry that is neither filled nor promised
  assign committed = (COUNT_WIDTH+1)'(fabric_held) + (COUNT_WIDTH+1)'(level);

  assign grant = link_up && (committed < (COUNT_WIDTH+1)'(STAGE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_credit <= 1'b0;
      fabric_held <= '0;
    end else begin
      fab_credit <= grant;
      if (credits_dropped) begin
        fabric_held <= COUNT_WIDTH'(grant);
      end else begin
        fabric_held <= fabric_held + COUNT_WIDTH'(grant) - COUNT_WIDTH'(fab_valid);
      end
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

  // Check the fabric against its credits
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && fab_valid |-> (level != COUNT_WIDTH'(STAGE_DEPTH)))
    else $error("staging FIFO written while full");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && fab_valid |-> (fabric_held != '0) && !credits_dropped)
    else $error("fabric sent a flit without a staging credit");
  assert property (@(posedge clk) disable iff (!rst_n) checks_on && head_take |-> head_valid)
    else $error("staging FIFO read while empty");

endmodule
