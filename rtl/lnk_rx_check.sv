// Receive flit check

module lnk_rx_check
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flit_valid,
  input  logic [511:0]          flit,
  input  logic [7:0][31:0]      flit_crc,
  input  logic                  link_run,
  input  logic                  seq_restart,
  input  logic [3:0]            own_epoch,
  input  logic [3:0]            partner_epoch,
  input  logic                  partner_epoch_valid,
  input  logic [7:0][1:0][57:0] win_base,
  input  logic [7:0][1:0][57:0] win_limit,
  input  logic [7:0]            instance_block,
  output logic                  rx_hdr_valid,
  output logic [2:0]            rx_hdr_type,
  output logic [9:0]            rx_hdr_ack,
  output logic                  rx_hdr_nak,
  output logic [3:0]            rx_hdr_init_id,
  output logic [3:0]            rx_hdr_echo_id,
  output logic                  rx_hdr_echo_valid,
  output logic [191:0]          rx_init_free,
  output logic                  rx_credit_valid,
  output logic [4:0]            rx_credit_queue,
  output logic [2:0]            rx_credit_count,
  output logic                  rx_nak_request,
  output logic [9:0]            rx_ack_seq,
  output logic                  rx_crc_error,
  output logic                  rx_seq_error,
  output logic                  rx_addr_drop,
  output logic [4:0]            rx_addr_drop_queue,
  output logic                  enq_valid,
  output logic [4:0]            enq_queue,
  output logic                  enq_hint_valid,
  output logic [4:0]            enq_hint_queue,
  output logic [511:0]          enq_flit
);

  localparam int GRANULE_LSB = 64 * ADDRESS_LANE + ADDRESS_GRANULE_LSB;

  logic [31:0]         combined_crc;
  logic [2:0]          flit_instance;

  logic                check_valid;
  logic [511:0]        check_flit;
  logic [511:0]        check_flit_n;
  logic [31:0]         check_crc;
  logic                check_type_ok;
  logic                check_sequenced;
  logic                check_request;
  logic                check_queued;
  logic [1:0][57:0]    check_base;
  logic [1:0][57:0]    check_limit;

  logic [4:0]          check_queue;
  logic [9:0]          check_seq;
  logic [1:0][57:0]    check_granule;
  logic                check_current;
  logic                check_credit_valid;
  logic [1:0]          window_hit;
  logic                address_ok;
  logic                blocked;
  logic                residue_ok;
  logic                good;
  logic [9:0]          seq_distance;
  logic                in_order;
  logic                gap;
  logic                judged;
  logic                accept;
  logic                nak_active;
  logic [9:0]          expected_seq;

  // Decode the header and select the instance's windows (E2)
  lnk_crc_combine #(
    .SHIFT_ADJUST (0)
  ) u_combine (
    .slice (flit_crc),
    .crc   (combined_crc)
  );

  assign flit_instance = flit[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= flit_valid;
    end
  end

  // Keep a copy of the granule for each window compare, so the compares do not wait for the
  // buffers of the flit register's other loads
  always_ff @(posedge clk) begin
    check_flit_n <= ~flit;
    check_granule <= {2{flit[GRANULE_LSB +: 58]}};
    check_crc <= combined_crc;
    check_type_ok <= flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] <= FLIT_CREDIT;
    check_sequenced <= flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] inside {FLIT_REQUEST, FLIT_RESPONSE, FLIT_CREDIT};
    check_request <= flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] == FLIT_REQUEST;
    check_queued <= flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] inside {FLIT_REQUEST, FLIT_RESPONSE};
    check_base <= win_base[flit_instance];
    check_limit <= win_limit[flit_instance];
  end

  // Tell the queues one cycle ahead which queue the flit in E3 may go to, so they can keep
  // the bank of its write free of reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enq_hint_valid <= 1'b0;
    end else begin
      enq_hint_valid <= flit_valid && (flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH] inside {FLIT_REQUEST, FLIT_RESPONSE});
    end
  end

  always_ff @(posedge clk) begin
    enq_hint_queue <= {flit_instance, flit[HDR_VC_LSB +: HDR_VC_WIDTH]};
  end

  // Read the flit register, which stores the complement for the kit's inverted-output flops
  assign check_flit = ~check_flit_n;

  // Compare the residue, both windows and the sequence number (E3)
  assign check_queue = {check_flit[HDR_INSTANCE_LSB +: HDR_INSTANCE_WIDTH], check_flit[HDR_VC_LSB +: HDR_VC_WIDTH]};
  assign check_seq = check_flit[HDR_SEQ_LSB +: HDR_SEQ_WIDTH];
  assign check_credit_valid = check_flit[HDR_CREDIT_VALID_BIT];

  // Compare granules as a tree of bit groups, so that the one-cycle check does not
  // map to a ripple chain over all 58 bits
  function automatic logic at_least(input logic [57:0] value, input logic [57:0] bound);
    logic [63:0] greater;
    logic [63:0] equal;
    greater = {6'h00, value & ~bound};
    equal = {6'h3f, ~(value ^ bound)};
    for (int width = 1; width < 64; width = width * 2) begin
      for (int group = 0; group < 64; group = group + 2 * width) begin
        greater[group] = greater[group + width] | (equal[group + width] & greater[group]);
        equal[group] = equal[group + width] & equal[group];
      end
    end
    return greater[0] | equal[0];
  endfunction

  for (genvar window = 0; window < 2; window++) begin : g_window
    assign window_hit[window] = at_least(check_granule[window], check_base[window])
                                && at_least(check_limit[window], check_granule[window]);
  end

  assign address_ok = |window_hit;

  // Take the block bit from the register itself, so a write applies from the next decision edge
  assign blocked = instance_block[check_queue[4:2]];
  assign residue_ok = check_crc == RESIDUE;
  assign good = check_valid && residue_ok && check_type_ok;

  // Judge only sequenced flits of the current epochs: those that carry the recorded partner
  // epoch and echo the own one. Others are dropped with their header.
  assign check_current = partner_epoch_valid
                         && (check_flit[HDR_INIT_ID_LSB +: HDR_INIT_ID_WIDTH] == partner_epoch)
                         && check_flit[HDR_ECHO_VALID_BIT]
                         && (check_flit[HDR_ECHO_ID_LSB +: HDR_ECHO_ID_WIDTH] == own_epoch);

  assign seq_distance = check_seq - expected_seq;
  assign in_order = seq_distance == 10'd0;
  assign gap = !in_order && !seq_distance[9];
  assign judged = good && check_sequenced && check_current;
  assign accept = judged && link_run && in_order && !seq_restart;

  // Register the outcome of the flit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_hdr_valid <= 1'b0;
      rx_credit_valid <= 1'b0;
      rx_nak_request <= 1'b0;
      rx_crc_error <= 1'b0;
      rx_seq_error <= 1'b0;
      rx_addr_drop <= 1'b0;
      enq_valid <= 1'b0;
    end else begin
      rx_hdr_valid <= good;
      rx_credit_valid <= accept && check_credit_valid;
      rx_nak_request <= link_run && !seq_restart && !nak_active
                        && (check_valid && !good || judged && gap);
      rx_crc_error <= check_valid && !good;
      rx_seq_error <= link_run && judged && gap;
      rx_addr_drop <= accept && check_request && (!address_ok || blocked);
      enq_valid <= accept && check_queued && (address_ok && !blocked || !check_request);
    end
  end

  always_ff @(posedge clk) begin
    enq_flit <= check_flit;
    enq_queue <= check_queue;
    rx_addr_drop_queue <= check_queue;
  end

  assign rx_hdr_type = enq_flit[HDR_TYPE_LSB +: HDR_TYPE_WIDTH];
  assign rx_hdr_ack = enq_flit[HDR_ACK_LSB +: HDR_ACK_WIDTH];
  assign rx_hdr_nak = enq_flit[HDR_NAK_BIT];
  assign rx_hdr_init_id = enq_flit[HDR_INIT_ID_LSB +: HDR_INIT_ID_WIDTH];
  assign rx_hdr_echo_id = enq_flit[HDR_ECHO_ID_LSB +: HDR_ECHO_ID_WIDTH];
  assign rx_hdr_echo_valid = enq_flit[HDR_ECHO_VALID_BIT];
  assign rx_init_free = enq_flit[INIT_FREE_LSB +: 192];
  assign rx_credit_queue = enq_flit[HDR_CREDIT_QUEUE_LSB +: HDR_CREDIT_QUEUE_WIDTH];
  assign rx_credit_count = enq_flit[HDR_CREDIT_COUNT_LSB +: HDR_CREDIT_COUNT_WIDTH];

  // Track the expected sequence number and the NAK episode. The first bad flit or gap of
  // an episode sends the NAK, and only the expected flit ends the episode.
  always_ff @(posedge clk) begin
    if (!rst_n || seq_restart) begin
      expected_seq <= 10'd0;
      rx_ack_seq <= 10'(SEQUENCE_NONE);
      nak_active <= 1'b0;
    end else if (accept) begin
      expected_seq <= expected_seq + 1'b1;
      rx_ack_seq <= check_seq;
      nak_active <= 1'b0;
    end else if (link_run && (check_valid && !good || judged && gap)) begin
      nak_active <= 1'b1;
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

  // Check that the address check sees its inputs from exactly one cycle before
  address_timing_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && (rx_addr_drop || enq_valid) |-> $past(check_valid) && $past(flit_valid, 2));

  // Check that the queue write and the address drop never meet
  outcome_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> !(rx_addr_drop && enq_valid));

  // Check that only flits of the current epochs are accepted
  epoch_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && (rx_credit_valid || enq_valid || rx_addr_drop)
    |-> (rx_hdr_init_id == $past(partner_epoch)) && $past(partner_epoch_valid)
        && rx_hdr_echo_valid && (rx_hdr_echo_id == $past(own_epoch)));

  // Check that every queued flit was announced a cycle before
  hint_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && enq_valid |-> $past(enq_hint_valid) && ($past(enq_hint_queue) == enq_queue));

  // Check that one episode sends one NAK
  nak_once_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && rx_nak_request |-> !$past(nak_active));

endmodule
