// Top registers

module lnk_top_regs
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  lost_rst_n,
  input  logic                  scan_en,
  input  logic                  reg_req,
  input  logic                  reg_write,
  input  logic [9:0]            reg_addr,
  input  logic [31:0]           reg_wdata,
  output logic [31:0]           reg_rdata,
  output logic                  link_enable,
  output logic [7:0]            instance_block,
  input  logic                  fab_link_up,
  input  logic [1:0]            link_state,
  input  logic                  lanes_locked,
  input  logic                  crc_error,
  input  logic                  seq_error,
  input  logic                  nak_sent,
  input  logic                  replay_start,
  input  logic                  addr_drop,
  input  logic [2:0]            addr_drop_instance,
  input  logic                  discard_valid,
  input  logic [8:0]            discard_count,
  input  logic                  deskew_retry,
  input  logic [10:0]           queue_total,
  output logic [7:0][1:0][57:0] win_base,
  output logic [7:0][1:0][57:0] win_limit
);

  localparam int COUNTERS = 7;

  // Counter order matches the register addresses from CRC_ERRORS on
  localparam int CRC_ERRORS = 0;
  localparam int SEQ_ERRORS = 1;
  localparam int NAKS_SENT = 2;
  localparam int REPLAYS = 3;
  localparam int ADDR_DROPS = 4;
  localparam int REPLAY_DISCARDED = 5;
  localparam int DESKEW_RETRIES = 6;

  logic write;
  logic window_select;
  logic [2:0] window_instance;
  logic window_index;
  logic [1:0] window_word;
  logic [COUNTERS-1:0][15:0] counter;
  logic [COUNTERS-1:0] event_seen;
  logic [8:0] discard_amount;
  logic [COUNTERS-1:0] counter_clear;
  logic [15:0] queue_lost;
  logic core_active;
  logic [31:0] read_value;
  logic [57:0] base_value;
  logic [57:0] limit_value;
  logic [31:0] base_data_n;
  logic [31:0] limit_data_n;
  logic [7:0] drop_instances;
  logic [7:0] drop_set;
  logic [7:0] drop_clear;

  // Decode the access
  assign write = reg_req && reg_write;
  assign window_select = (reg_addr[9:6] == TOP_WINDOW_BASE[9:6]);
  assign window_instance = reg_addr[5:3];
  assign window_index = reg_addr[2];
  assign window_word = reg_addr[1:0];

  // Link control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_enable <= 1'b1;
    end else if (write && (reg_addr == TOP_LINK_CONTROL)) begin
      link_enable <= reg_wdata[0];
    end
  end

  // Instance block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      instance_block <= 8'd0;
    end else if (write && (reg_addr == TOP_INSTANCE_BLOCK)) begin
      instance_block <= reg_wdata[7:0];
    end
  end

  // Flag the instance of each dropped request. A drop and a clearing write of
  // one bit on the same edge leave it set, so that no drop goes unseen.
  assign drop_set = addr_drop ? (8'd1 << addr_drop_instance) : 8'd0;
  assign drop_clear = (write && (reg_addr == TOP_ADDR_DROP_INSTANCES)) ? reg_wdata[7:0] : 8'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_instances <= 8'd0;
    end else begin
      drop_instances <= drop_set | (drop_instances & ~drop_clear);
    end
  end

  // Register the events, which come from across the die
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_seen <= '0;
      discard_amount <= 9'd0;
    end else begin
      event_seen[CRC_ERRORS] <= crc_error;
      event_seen[SEQ_ERRORS] <= seq_error;
      event_seen[NAKS_SENT] <= nak_sent;
      event_seen[REPLAYS] <= replay_start;
      event_seen[ADDR_DROPS] <= addr_drop;
      event_seen[REPLAY_DISCARDED] <= discard_valid;
      event_seen[DESKEW_RETRIES] <= deskew_retry;
      discard_amount <= discard_valid ? discard_count : 9'd0;
    end
  end

  // Count events, saturating; a write in the cycle of an event clears and wins
  for (genvar c = 0; c < COUNTERS; c++) begin : g_counter
    logic [16:0] sum;

    assign counter_clear[c] = write && (reg_addr == TOP_CRC_ERRORS + 10'(c));

    if (c == REPLAY_DISCARDED) begin : g_amount
      assign sum = 17'(counter[c]) + 17'(discard_amount);
    end else begin : g_single
      assign sum = 17'(counter[c]) + 17'(counter[c] != 16'hffff);
    end

    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear[c]) begin
        counter[c] <= 16'd0;
      end else if (event_seen[c]) begin
        counter[c] <= sum[16] ? 16'hffff : sum[15:0];
      end
    end
  end

  // Add the queue contents lost at each core reset. These flops are cleared by
  // the ring reset alone, so the count survives the core reset that it records.
  always_ff @(posedge clk) begin
    if (!lost_rst_n) begin
      core_active <= 1'b0;
      queue_lost <= 16'd0;
    end else begin
      core_active <= rst_n;
      if (!rst_n && core_active) begin
        queue_lost <= (17'(queue_lost) + 17'(queue_total) > 17'hffff) ? 16'hffff : queue_lost + 16'(queue_total);
      end else if (rst_n && write && (reg_addr == TOP_QUEUE_LOST)) begin
        queue_lost <= 16'd0;
      end
    end
  end

  // Address windows: base all ones and limit 0 pass nothing after reset. Each
  // word has its own clock gate, which also runs in reset, and the reset value
  // is applied once on the shared write data. The words are held inverted,
  // because the kit's flops have only an inverted output.
  assign base_data_n = ~reg_wdata & {32{rst_n}};
  assign limit_data_n = ~reg_wdata | {32{!rst_n}};

  for (genvar i = 0; i < 8; i++) begin : g_instance
    for (genvar w = 0; w < 2; w++) begin : g_window
      logic [3:0] word_load;
      logic [3:0] word_clk;
      logic [31:0] base_low_n;
      logic [25:0] base_high_n;
      logic [31:0] limit_low_n;
      logic [25:0] limit_high_n;

      for (genvar r = 0; r < 4; r++) begin : g_word
        assign word_load[r] = !rst_n || (write && window_select && (window_instance == 3'(i)) && (window_index == 1'(w)) && (window_word == 2'(r)));

        lnk_clock_gate u_gate (
          .clk     (clk),
          .enable  (word_load[r]),
          .scan_en (scan_en),
          .gclk    (word_clk[r])
        );
      end

      always_ff @(posedge word_clk[0]) begin
        base_low_n <= base_data_n;
      end

      always_ff @(posedge word_clk[1]) begin
        base_high_n <= base_data_n[25:0];
      end

      always_ff @(posedge word_clk[2]) begin
        limit_low_n <= limit_data_n;
      end

      always_ff @(posedge word_clk[3]) begin
        limit_high_n <= limit_data_n[25:0];
      end

      assign win_base[i][w] = ~{base_high_n, base_low_n};
      assign win_limit[i][w] = ~{limit_high_n, limit_low_n};
    end
  end

  // Select the read data
  assign base_value = win_base[window_instance][window_index];
  assign limit_value = win_limit[window_instance][window_index];

  always_comb begin
    read_value = 32'd0;
    if (window_select) begin
      case (window_word)
        2'd0: read_value = base_value[31:0];
        2'd1: read_value = {6'd0, base_value[57:32]};
        2'd2: read_value = limit_value[31:0];
        default: read_value = {6'd0, limit_value[57:32]};
      endcase
    end else begin
      case (reg_addr)
        TOP_LINK_CONTROL: read_value = {31'd0, link_enable};
        TOP_LINK_STATUS: read_value = {28'd0, lanes_locked, link_state, fab_link_up};
        TOP_CRC_ERRORS: read_value = {16'd0, counter[CRC_ERRORS]};
        TOP_SEQ_ERRORS: read_value = {16'd0, counter[SEQ_ERRORS]};
        TOP_NAKS_SENT: read_value = {16'd0, counter[NAKS_SENT]};
        TOP_REPLAYS: read_value = {16'd0, counter[REPLAYS]};
        TOP_ADDR_DROPS: read_value = {16'd0, counter[ADDR_DROPS]};
        TOP_REPLAY_DISCARDED: read_value = {16'd0, counter[REPLAY_DISCARDED]};
        TOP_DESKEW_RETRIES: read_value = {16'd0, counter[DESKEW_RETRIES]};
        TOP_QUEUE_LOST: read_value = {16'd0, queue_lost};
        TOP_INSTANCE_BLOCK: read_value = {24'd0, instance_block};
        TOP_ADDR_DROP_INSTANCES: read_value = {24'd0, drop_instances};
        default: read_value = 32'd0;
      endcase
    end
  end

  // Load the read data at the request; the ring node samples it one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (reg_req) begin
      reg_rdata <= read_value;
    end
  end

endmodule
