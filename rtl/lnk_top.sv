// Link port top level

module lnk_top
  import lnk_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         fab_link_up,
  input  logic         fab_rx_valid,
  input  logic [511:0] fab_rx_flit,
  output logic         fab_rx_credit,
  output logic         fab_rx_qcredit_valid,
  output logic [4:0]   fab_rx_qcredit_queue,
  output logic [2:0]   fab_rx_qcredit_count,
  output logic         fab_tx_valid,
  output logic [511:0] fab_tx_flit,
  input  logic         fab_tx_credit_valid,
  input  logic [4:0]   fab_tx_credit_queue,
  input  logic         lane0_rx_fclk,
  input  logic [63:0]  lane0_rx_data,
  input  logic         lane0_tx_clk,
  output logic         lane0_tx_fclk,
  output logic [63:0]  lane0_tx_data,
  input  logic         lane1_rx_fclk,
  input  logic [63:0]  lane1_rx_data,
  input  logic         lane1_tx_clk,
  output logic         lane1_tx_fclk,
  output logic [63:0]  lane1_tx_data,
  input  logic         lane2_rx_fclk,
  input  logic [63:0]  lane2_rx_data,
  input  logic         lane2_tx_clk,
  output logic         lane2_tx_fclk,
  output logic [63:0]  lane2_tx_data,
  input  logic         lane3_rx_fclk,
  input  logic [63:0]  lane3_rx_data,
  input  logic         lane3_tx_clk,
  output logic         lane3_tx_fclk,
  output logic [63:0]  lane3_tx_data,
  input  logic         lane4_rx_fclk,
  input  logic [63:0]  lane4_rx_data,
  input  logic         lane4_tx_clk,
  output logic         lane4_tx_fclk,
  output logic [63:0]  lane4_tx_data,
  input  logic         lane5_rx_fclk,
  input  logic [63:0]  lane5_rx_data,
  input  logic         lane5_tx_clk,
  output logic         lane5_tx_fclk,
  output logic [63:0]  lane5_tx_data,
  input  logic         lane6_rx_fclk,
  input  logic [63:0]  lane6_rx_data,
  input  logic         lane6_tx_clk,
  output logic         lane6_tx_fclk,
  output logic [63:0]  lane6_tx_data,
  input  logic         lane7_rx_fclk,
  input  logic [63:0]  lane7_rx_data,
  input  logic         lane7_tx_clk,
  output logic         lane7_tx_fclk,
  output logic [63:0]  lane7_tx_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [23:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [23:0]  scan_out
);

  logic core_clk_root;
  logic ring_clk_root;
  logic core_rst_sync_n;
  logic ring_rst_sync_n;
  logic lost_rst_n;
  logic [7:0] lane_rst_n;
  logic node_rst_n;
  logic regs_rst_n;
  logic align_rst_n;
  logic check_rst_n;
  logic queue_rst_n;
  logic memory_rst_n;
  logic link_rst_n;
  logic stage_rst_n;
  logic credit_rst_n;
  logic transmit_rst_n;

  // Lanes
  logic [7:0][63:0] lane_rx_word;
  logic [7:0][31:0] lane_rx_crc;
  logic [7:0]       lane_rx_first;
  logic [7:0][2:0]  lane_rx_count;
  logic [7:0]       lane_rx_take;
  logic [7:0]       lane_rx_locked;
  logic [7:0][63:0] lane_tx_word;
  logic [7:0]       lane_tx_valid;
  logic [7:0]       lane_tx_marker;
  logic [7:0][31:0] lane_tx_crc_slice;
  logic [31:0]      tx_crc;

  // Register ring, from the top node through lanes 0 to 7
  logic [8:0]       ring_valid;
  logic [8:0][15:0] ring_data;
  logic             reg_req;
  logic             reg_write;
  logic [9:0]       reg_addr;
  logic [31:0]      reg_wdata;
  logic [31:0]      reg_rdata;

  // Receive side
  logic                  rx_flit_valid;
  logic [511:0]          rx_flit;
  logic [7:0][31:0]      rx_flit_crc;
  logic                  lanes_locked;
  logic                  aligned;
  logic                  deskew_retry;
  logic                  rx_hdr_valid;
  logic [2:0]            rx_hdr_type;
  logic [9:0]            rx_hdr_ack;
  logic                  rx_hdr_nak;
  logic [3:0]            rx_hdr_init_id;
  logic [3:0]            rx_hdr_echo_id;
  logic                  rx_hdr_echo_valid;
  logic [191:0]          rx_init_free;
  logic                  rx_credit_valid;
  logic [4:0]            rx_credit_queue;
  logic [2:0]            rx_credit_count;
  logic                  rx_nak_request;
  logic [9:0]            rx_ack_seq;
  logic                  rx_crc_error;
  logic                  rx_seq_error;
  logic                  rx_addr_drop;
  logic [4:0]            rx_addr_drop_queue;
  logic                  enq_hint_valid;
  logic [4:0]            enq_hint_queue;
  logic                  enq_valid;
  logic [4:0]            enq_queue;
  logic [511:0]          enq_flit;
  logic [1:0]            free_valid;
  logic [1:0][4:0]       free_queue;
  logic [31:0][5:0]      queue_used;
  logic [10:0]           queue_total;
  queue_mem_ctrl_t       queue_mem_ctrl;
  logic [7:0][1:0][57:0] win_base;
  logic [7:0][1:0][57:0] win_limit;
  logic [7:0] instance_block;

  // Transmit side and link control
  logic [1:0]   link_state;
  logic         link_run;
  logic         link_up;
  logic         link_enable;
  logic         seq_restart;
  logic         epoch_restart;
  logic         partner_load;
  logic         init_send;
  logic         init_sent;
  logic         rx_hdr_current;
  logic         partner_confirmed;
  logic [3:0]   init_id;
  logic [3:0]   echo_id;
  logic         echo_valid;
  logic         head_valid;
  logic [511:0] head_flit;
  logic [4:0]   head_queue;
  logic         head_take;
  logic [191:0] own_free;
  logic         return_valid;
  logic [4:0]   return_queue;
  logic [2:0]   return_count;
  logic         return_taken;
  logic         replay_ce;
  logic         replay_we;
  logic [7:0]   replay_addr;
  logic [511:0] replay_rdata;
  logic         nak_sent;
  logic         replay_start;
  logic         discard_valid;
  logic [8:0]   discard_count;

  // Multiplex scan_clk onto the core clock root; the ring clock takes its scan
  // input from there, so every flop has one clock entry in shift
  lnk_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .sel     (scan_mode),
    .clk_out (core_clk_root)
  );

  lnk_clock_mux u_ring_clock_mux (
    .clk0    (ring_clk),
    .clk1    (core_clk_root),
    .sel     (scan_mode),
    .clk_out (ring_clk_root)
  );

  // Synchronize the resets. The ring reset is also brought into core_clk for
  // QUEUE_LOST, which must survive the core reset that it counts.
  lnk_reset_sync u_core_reset_sync (
    .clk       (core_clk_root),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_sync_n)
  );

  lnk_reset_sync u_ring_reset_sync (
    .clk       (ring_clk_root),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (ring_rst_sync_n)
  );

  lnk_reset_sync u_lost_reset_sync (
    .clk       (core_clk_root),
    .rst_in_n  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (lost_rst_n)
  );

  // Copy the synchronized core reset once for each lane and unit, so no single
  // net reaches every flop and all of them see the same edge
  always_ff @(posedge core_clk_root) begin
    lane_rst_n <= {8{core_rst_sync_n}};
    node_rst_n <= core_rst_sync_n;
    regs_rst_n <= core_rst_sync_n;
    align_rst_n <= core_rst_sync_n;
    check_rst_n <= core_rst_sync_n;
    queue_rst_n <= core_rst_sync_n;
    memory_rst_n <= core_rst_sync_n;
    link_rst_n <= core_rst_sync_n;
    stage_rst_n <= core_rst_sync_n;
    credit_rst_n <= core_rst_sync_n;
    transmit_rst_n <= core_rst_sync_n;
  end

  // Lane partitions
  lnk_lane u_lane0 (
    .rx_fclk        (lane0_rx_fclk),
    .rx_data        (lane0_rx_data),
    .tx_clk         (lane0_tx_clk),
    .tx_fclk        (lane0_tx_fclk),
    .tx_data        (lane0_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[0]),
    .rx_word        (lane_rx_word[0]),
    .rx_crc         (lane_rx_crc[0]),
    .rx_first       (lane_rx_first[0]),
    .rx_count       (lane_rx_count[0]),
    .rx_take        (lane_rx_take[0]),
    .rx_locked      (lane_rx_locked[0]),
    .tx_word        (lane_tx_word[0]),
    .tx_valid       (lane_tx_valid[0]),
    .tx_marker      (lane_tx_marker[0]),
    .tx_crc_slice   (lane_tx_crc_slice[0]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0])
  );

  lnk_lane u_lane1 (
    .rx_fclk        (lane1_rx_fclk),
    .rx_data        (lane1_rx_data),
    .tx_clk         (lane1_tx_clk),
    .tx_fclk        (lane1_tx_fclk),
    .tx_data        (lane1_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[1]),
    .rx_word        (lane_rx_word[1]),
    .rx_crc         (lane_rx_crc[1]),
    .rx_first       (lane_rx_first[1]),
    .rx_count       (lane_rx_count[1]),
    .rx_take        (lane_rx_take[1]),
    .rx_locked      (lane_rx_locked[1]),
    .tx_word        (lane_tx_word[1]),
    .tx_valid       (lane_tx_valid[1]),
    .tx_marker      (lane_tx_marker[1]),
    .tx_crc_slice   (lane_tx_crc_slice[1]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2])
  );

  lnk_lane u_lane2 (
    .rx_fclk        (lane2_rx_fclk),
    .rx_data        (lane2_rx_data),
    .tx_clk         (lane2_tx_clk),
    .tx_fclk        (lane2_tx_fclk),
    .tx_data        (lane2_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[2]),
    .rx_word        (lane_rx_word[2]),
    .rx_crc         (lane_rx_crc[2]),
    .rx_first       (lane_rx_first[2]),
    .rx_count       (lane_rx_count[2]),
    .rx_take        (lane_rx_take[2]),
    .rx_locked      (lane_rx_locked[2]),
    .tx_word        (lane_tx_word[2]),
    .tx_valid       (lane_tx_valid[2]),
    .tx_marker      (lane_tx_marker[2]),
    .tx_crc_slice   (lane_tx_crc_slice[2]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4])
  );

  lnk_lane u_lane3 (
    .rx_fclk        (lane3_rx_fclk),
    .rx_data        (lane3_rx_data),
    .tx_clk         (lane3_tx_clk),
    .tx_fclk        (lane3_tx_fclk),
    .tx_data        (lane3_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[3]),
    .rx_word        (lane_rx_word[3]),
    .rx_crc         (lane_rx_crc[3]),
    .rx_first       (lane_rx_first[3]),
    .rx_count       (lane_rx_count[3]),
    .rx_take        (lane_rx_take[3]),
    .rx_locked      (lane_rx_locked[3]),
    .tx_word        (lane_tx_word[3]),
    .tx_valid       (lane_tx_valid[3]),
    .tx_marker      (lane_tx_marker[3]),
    .tx_crc_slice   (lane_tx_crc_slice[3]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6])
  );

  lnk_lane u_lane4 (
    .rx_fclk        (lane4_rx_fclk),
    .rx_data        (lane4_rx_data),
    .tx_clk         (lane4_tx_clk),
    .tx_fclk        (lane4_tx_fclk),
    .tx_data        (lane4_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[4]),
    .rx_word        (lane_rx_word[4]),
    .rx_crc         (lane_rx_crc[4]),
    .rx_first       (lane_rx_first[4]),
    .rx_count       (lane_rx_count[4]),
    .rx_take        (lane_rx_take[4]),
    .rx_locked      (lane_rx_locked[4]),
    .tx_word        (lane_tx_word[4]),
    .tx_valid       (lane_tx_valid[4]),
    .tx_marker      (lane_tx_marker[4]),
    .tx_crc_slice   (lane_tx_crc_slice[4]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[9:8]),
    .scan_out       (scan_out[9:8])
  );

  lnk_lane u_lane5 (
    .rx_fclk        (lane5_rx_fclk),
    .rx_data        (lane5_rx_data),
    .tx_clk         (lane5_tx_clk),
    .tx_fclk        (lane5_tx_fclk),
    .tx_data        (lane5_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[5]),
    .rx_word        (lane_rx_word[5]),
    .rx_crc         (lane_rx_crc[5]),
    .rx_first       (lane_rx_first[5]),
    .rx_count       (lane_rx_count[5]),
    .rx_take        (lane_rx_take[5]),
    .rx_locked      (lane_rx_locked[5]),
    .tx_word        (lane_tx_word[5]),
    .tx_valid       (lane_tx_valid[5]),
    .tx_marker      (lane_tx_marker[5]),
    .tx_crc_slice   (lane_tx_crc_slice[5]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[11:10]),
    .scan_out       (scan_out[11:10])
  );

  lnk_lane u_lane6 (
    .rx_fclk        (lane6_rx_fclk),
    .rx_data        (lane6_rx_data),
    .tx_clk         (lane6_tx_clk),
    .tx_fclk        (lane6_tx_fclk),
    .tx_data        (lane6_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[6]),
    .rx_word        (lane_rx_word[6]),
    .rx_crc         (lane_rx_crc[6]),
    .rx_first       (lane_rx_first[6]),
    .rx_count       (lane_rx_count[6]),
    .rx_take        (lane_rx_take[6]),
    .rx_locked      (lane_rx_locked[6]),
    .tx_word        (lane_tx_word[6]),
    .tx_valid       (lane_tx_valid[6]),
    .tx_marker      (lane_tx_marker[6]),
    .tx_crc_slice   (lane_tx_crc_slice[6]),
    .tx_crc         (32'd0),
    .crc_lane       (1'b0),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[13:12]),
    .scan_out       (scan_out[13:12])
  );

  lnk_lane u_lane7 (
    .rx_fclk        (lane7_rx_fclk),
    .rx_data        (lane7_rx_data),
    .tx_clk         (lane7_tx_clk),
    .tx_fclk        (lane7_tx_fclk),
    .tx_data        (lane7_tx_data),
    .core_clk       (core_clk_root),
    .core_rst_n     (lane_rst_n[7]),
    .rx_word        (lane_rx_word[7]),
    .rx_crc         (lane_rx_crc[7]),
    .rx_first       (lane_rx_first[7]),
    .rx_count       (lane_rx_count[7]),
    .rx_take        (lane_rx_take[7]),
    .rx_locked      (lane_rx_locked[7]),
    .tx_word        (lane_tx_word[7]),
    .tx_valid       (lane_tx_valid[7]),
    .tx_marker      (lane_tx_marker[7]),
    .tx_crc_slice   (lane_tx_crc_slice[7]),
    .tx_crc         (tx_crc),
    .crc_lane       (1'b1),
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:14]),
    .scan_out       (scan_out[15:14])
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data = ring_data[8];

  // Scan chains of the top are stitched in the layout
  assign scan_out[23:16] = 8'd0;

  // Top ring node and registers
  lnk_ring_node u_ring_node (
    .ring_clk       (ring_clk_root),
    .ring_rst_n     (ring_rst_sync_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_valid[0]),
    .ring_out_data  (ring_data[0]),
    .core_clk       (core_clk_root),
    .core_rst_n     (node_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata)
  );

  lnk_top_regs u_top_regs (
    .clk           (core_clk_root),
    .rst_n         (regs_rst_n),
    .lost_rst_n    (lost_rst_n),
    .scan_en       (scan_en),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (reg_rdata),
    .link_enable   (link_enable),
    .instance_block (instance_block),
    .fab_link_up   (fab_link_up),
    .link_state    (link_state),
    .lanes_locked  (lanes_locked),
    .crc_error     (rx_crc_error),
    .seq_error     (rx_seq_error),
    .nak_sent      (nak_sent),
    .replay_start  (replay_start),
    .addr_drop     (rx_addr_drop),
    .addr_drop_instance (rx_addr_drop_queue[4:2]),
    .discard_valid (discard_valid),
    .discard_count (discard_count),
    .deskew_retry  (deskew_retry),
    .queue_total   (queue_total),
    .win_base      (win_base),
    .win_limit     (win_limit)
  );

  // Receive pipeline
  lnk_rx_align u_rx_align (
    .clk            (core_clk_root),
    .rst_n          (align_rst_n),
    .scan_en        (scan_en),
    .lane_rx_word   (lane_rx_word),
    .lane_rx_crc    (lane_rx_crc),
    .lane_rx_first  (lane_rx_first),
    .lane_rx_count  (lane_rx_count),
    .lane_rx_locked (lane_rx_locked),
    .lane_rx_take   (lane_rx_take),
    .flit_valid     (rx_flit_valid),
    .flit           (rx_flit),
    .flit_crc       (rx_flit_crc),
    .lanes_locked   (lanes_locked),
    .aligned        (aligned),
    .deskew_retry   (deskew_retry)
  );

  lnk_rx_check u_rx_check (
    .clk                 (core_clk_root),
    .rst_n               (check_rst_n),
    .flit_valid          (rx_flit_valid),
    .flit                (rx_flit),
    .flit_crc            (rx_flit_crc),
    .link_run            (link_run),
    .seq_restart         (seq_restart),
    .own_epoch           (init_id),
    .partner_epoch       (echo_id),
    .partner_epoch_valid (echo_valid),
    .win_base            (win_base),
    .win_limit           (win_limit),
    .instance_block      (instance_block),
    .rx_hdr_valid        (rx_hdr_valid),
    .rx_hdr_type         (rx_hdr_type),
    .rx_hdr_ack          (rx_hdr_ack),
    .rx_hdr_nak          (rx_hdr_nak),
    .rx_hdr_init_id      (rx_hdr_init_id),
    .rx_hdr_echo_id      (rx_hdr_echo_id),
    .rx_hdr_echo_valid   (rx_hdr_echo_valid),
    .rx_init_free        (rx_init_free),
    .rx_credit_valid     (rx_credit_valid),
    .rx_credit_queue     (rx_credit_queue),
    .rx_credit_count     (rx_credit_count),
    .rx_nak_request      (rx_nak_request),
    .rx_ack_seq          (rx_ack_seq),
    .rx_crc_error        (rx_crc_error),
    .rx_seq_error        (rx_seq_error),
    .rx_addr_drop        (rx_addr_drop),
    .rx_addr_drop_queue  (rx_addr_drop_queue),
    .enq_hint_valid      (enq_hint_valid),
    .enq_hint_queue      (enq_hint_queue),
    .enq_valid           (enq_valid),
    .enq_queue           (enq_queue),
    .enq_flit            (enq_flit)
  );

  // Receive queues and egress to the fabric
  lnk_queue_ctrl u_queue_ctrl (
    .clk                 (core_clk_root),
    .rst_n               (queue_rst_n),
    .link_up             (link_up),
    .enq_hint_valid      (enq_hint_valid),
    .enq_hint_queue      (enq_hint_queue),
    .enq_valid           (enq_valid),
    .enq_queue           (enq_queue),
    .rx_addr_drop        (rx_addr_drop),
    .rx_addr_drop_queue  (rx_addr_drop_queue),
    .fab_tx_credit_valid (fab_tx_credit_valid),
    .fab_tx_credit_queue (fab_tx_credit_queue),
    .fab_tx_valid        (fab_tx_valid),
    .free_valid          (free_valid),
    .free_queue          (free_queue),
    .queue_used          (queue_used),
    .queue_total         (queue_total),
    .mem_ctrl            (queue_mem_ctrl)
  );

  // Hold the checks off until reset has been seen at two edges in a row and one edge has
  // followed. Each unit's reset copy powers up at any value for one edge, so a single
  // reset edge does not mean that every unit was reset. The flags feed only the checks.
  logic queue_reset_before = 1'b0;
  logic queue_reset_seen = 1'b0;
  logic queue_checks_on = 1'b0;

  always @(posedge core_clk_root) begin
    queue_reset_before <= !queue_rst_n;
    if (!queue_rst_n && queue_reset_before) begin
      queue_reset_seen <= 1'b1;
    end
    queue_checks_on <= queue_reset_seen;
  end

  // Check the receive latency. A queue write command is issued at E4 for the flit that filled
  // the input registers at E1, and the queue memory writes it at E6, six cycles after it left
  // the lanes.
  rx_write_latency_check: assert property (@(posedge core_clk_root) disable iff (!queue_rst_n)
    queue_checks_on && queue_mem_ctrl.write_valid |-> $past(rx_flit_valid, 3) && ($past(enq_flit) == $past(rx_flit, 3)));

  lnk_queue_mem u_queue_mem (
    .clk         (core_clk_root),
    .rst_n       (memory_rst_n),
    .scan_en     (scan_en),
    .enq_flit    (enq_flit),
    .mem_ctrl    (queue_mem_ctrl),
    .fab_tx_flit (fab_tx_flit)
  );

  // Link state and epochs
  lnk_link_ctrl u_link_ctrl (
    .clk               (core_clk_root),
    .rst_n             (link_rst_n),
    .link_enable       (link_enable),
    .aligned           (aligned),
    .rx_hdr_valid      (rx_hdr_valid),
    .rx_hdr_type       (rx_hdr_type),
    .rx_hdr_init_id    (rx_hdr_init_id),
    .rx_hdr_echo_id    (rx_hdr_echo_id),
    .rx_hdr_echo_valid (rx_hdr_echo_valid),
    .init_sent         (init_sent),
    .link_state        (link_state),
    .link_run          (link_run),
    .link_up           (link_up),
    .fab_link_up       (fab_link_up),
    .seq_restart       (seq_restart),
    .epoch_restart     (epoch_restart),
    .partner_load      (partner_load),
    .rx_hdr_current    (rx_hdr_current),
    .partner_confirmed (partner_confirmed),
    .init_send         (init_send),
    .init_id           (init_id),
    .echo_id           (echo_id),
    .echo_valid        (echo_valid)
  );

  // Staging of flits from the fabric
  lnk_tx_stage u_tx_stage (
    .clk         (core_clk_root),
    .rst_n       (stage_rst_n),
    .scan_en     (scan_en),
    .link_up     (link_up),
    .fab_link_up (fab_link_up),
    .fab_valid   (fab_rx_valid),
    .fab_flit    (fab_rx_flit),
    .fab_credit  (fab_rx_credit),
    .head_valid  (head_valid),
    .head_flit   (head_flit),
    .head_queue  (head_queue),
    .head_take   (head_take)
  );

  // Queue credits both ways
  lnk_credit_acct u_credit_acct (
    .clk             (core_clk_root),
    .rst_n           (credit_rst_n),
    .link_run        (link_run),
    .link_up         (link_up),
    .epoch_restart   (epoch_restart),
    .partner_load    (partner_load),
    .partner_free    (rx_init_free),
    .rx_credit_valid (rx_credit_valid),
    .rx_credit_queue (rx_credit_queue),
    .rx_credit_count (rx_credit_count),
    .arrival_valid   (fab_rx_valid),
    .arrival_queue   ({fab_rx_flit[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH], fab_rx_flit[HDR_VC_LSB +: HDR_VC_WIDTH]}),
    .sent_valid      (head_take),
    .sent_queue      (head_queue),
    .relay_valid     (fab_rx_qcredit_valid),
    .relay_queue     (fab_rx_qcredit_queue),
    .relay_count     (fab_rx_qcredit_count),
    .free_valid      (free_valid),
    .free_queue      (free_queue),
    .queue_used      (queue_used),
    .own_free        (own_free),
    .return_valid    (return_valid),
    .return_queue    (return_queue),
    .return_count    (return_count),
    .return_taken    (return_taken)
  );

  // Stamping, replay and transmit CRC
  lnk_tx_link u_tx_link (
    .clk               (core_clk_root),
    .rst_n             (transmit_rst_n),
    .link_run          (link_run),
    .partner_confirmed (partner_confirmed),
    .init_send         (init_send),
    .seq_restart       (seq_restart),
    .init_id           (init_id),
    .echo_id           (echo_id),
    .echo_valid        (echo_valid),
    .rx_hdr_current    (rx_hdr_current),
    .rx_hdr_ack        (rx_hdr_ack),
    .rx_hdr_nak        (rx_hdr_nak),
    .rx_nak_request    (rx_nak_request),
    .rx_ack_seq        (rx_ack_seq),
    .head_valid        (head_valid),
    .head_flit         (head_flit),
    .head_take         (head_take),
    .own_free          (own_free),
    .return_valid      (return_valid),
    .return_queue      (return_queue),
    .return_count      (return_count),
    .return_taken      (return_taken),
    .mem_ce            (replay_ce),
    .mem_we            (replay_we),
    .mem_addr          (replay_addr),
    .mem_rdata         (replay_rdata),
    .tx_word           (lane_tx_word),
    .tx_valid          (lane_tx_valid),
    .tx_marker         (lane_tx_marker),
    .tx_crc_slice      (lane_tx_crc_slice),
    .tx_crc            (tx_crc),
    .init_sent         (init_sent),
    .nak_sent          (nak_sent),
    .replay_start      (replay_start),
    .discard_valid     (discard_valid),
    .discard_count     (discard_count)
  );

  lnk_replay_mem u_replay_mem (
    .clk   (core_clk_root),
    .ce    (replay_ce),
    .we    (replay_we),
    .addr  (replay_addr),
    .wdata (lane_tx_word),
    .rdata (replay_rdata)
  );

endmodule
