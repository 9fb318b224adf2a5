// Fabric model on the port's egress side

`timescale 1ns/1ps

module lnk_top_fabric_out
  import lnk_top_bench_pkg::*;
(
  input  logic         clk,
  input  logic         link_up,
  input  logic         fab_tx_valid,
  input  logic [511:0] fab_tx_flit,
  output logic         fab_tx_credit_valid,
  output logic [4:0]   fab_tx_credit_queue
);

  // Buffer per queue in the fabric; its credits are granted as pulses
  localparam int DEPTH = 8;

  int held [QUEUES];
  int buffered [QUEUES];
  int owed [QUEUES];
  int pointer;
  bit link_was_up;

  initial begin
    fab_tx_credit_valid = 1'b0;
    fab_tx_credit_queue = '0;
    pointer = 0;
    link_was_up = 1'b0;
    for (int q = 0; q < queue_count; q++) begin
      held[q] = 0;
      buffered[q] = 0;
      owed[q] = 0;
    end
  end

  // Pick the queue of the next grant: the next of the ordered grants, else queues with flits on
  // the way first, or the next of the turn queues that has room
  function automatic int pick_grant();
    int queue;
    if (egress_grant_order.size() > 0) begin
      queue = egress_grant_order[0];
      if (owed[queue] == 0) begin
        return -1;
      end
      void'(egress_grant_order.pop_front());
      pointer = egress_grant_order.size() > 0 ? queue : QUEUES - 1;
      return queue;
    end
    if (egress_turn_queues != '0) begin
      for (int i = 1; i <= queue_count; i++) begin
        queue = (pointer + i) % QUEUES;
        if (egress_turn_queues[queue] && owed[queue] > 0) begin
          pointer = queue;
          return queue;
        end
      end
      return -1;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int i = 1; i <= queue_count; i++) begin
        queue = (pointer + i) % QUEUES;
        if (owed[queue] > 0 && (pass == 1 || to_fabric[queue].size() > held[queue])) begin
          pointer = queue;
          return queue;
        end
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int queue;
    bit grant;
    bit up;
    logic [4:0] grant_queue;

    // Judge nothing before the resets have acted
    up = link_up && checks_armed;

    // Credits start afresh at every rise of the link; the port holds none while it is down
    if (up && !link_was_up) begin
      for (int q = 0; q < queue_count; q++) begin
        held[q] = 0;
        owed[q] = DEPTH - buffered[q];
      end
    end
    if (!up) begin
      for (int q = 0; q < queue_count; q++) begin
        held[q] = 0;
        owed[q] = 0;
      end
    end
    link_was_up = up;

    // Take a flit and check it against what the partner sent
    if (fab_tx_valid && checks_armed) begin
      queue = int'(flit_queue(fab_tx_flit));
      if (!link_up) begin
        fail("fabric egress: flit while fab_link_up is low");
      end
      if (held[queue] == 0) begin
        fail($sformatf("fabric egress: flit for queue %0d without a fabric credit", queue));
      end else begin
        held[queue]--;
      end
      if (!crc_good(fab_tx_flit)) begin
        fail($sformatf("fabric egress: flit for queue %0d with a bad CRC", queue));
      end
      match_delivery(1'b0, queue, fab_tx_flit);
      buffered[queue]++;
      fabric_out_flits++;
      fabric_out_by_queue[queue]++;
      fabric_out_run_by_queue[queue]++;
    end

    // Drain the buffers that are not stalled
    for (int q = 0; q < queue_count; q++) begin
      if (!egress_stall[q] && buffered[q] > 0) begin
        buffered[q]--;
        if (up) begin
          owed[q]++;
        end
      end
    end

    // Grant one credit per cycle
    grant = 1'b0;
    grant_queue = '0;
    if (up && !egress_hold_grants) begin
      queue = pick_grant();
      if (queue >= 0) begin
        owed[queue]--;
        held[queue]++;
        grant = 1'b1;
        grant_queue = 5'(queue);
      end
    end

    // A credit pulse while the port is in reset must be ignored
    if (egress_credit_in_reset >= 0) begin
      grant = 1'b1;
      grant_queue = 5'(egress_credit_in_reset);
      egress_credit_in_reset = -1;
      $display("fabric egress: credit pulse in reset, cycle %0d", core_cycle);
    end

    // Credits that the port holds
    for (int q = 0; q < queue_count; q++) begin
      fabric_egress_held[q] = held[q];
    end

    // Drive 400 ps after the edge
    #0.4;
    fab_tx_credit_valid = grant;
    fab_tx_credit_queue = grant_queue;
  end

endmodule
