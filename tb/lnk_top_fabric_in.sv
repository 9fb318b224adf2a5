// Fabric model on the port's ingress side

`timescale 1ns/1ps

module lnk_top_fabric_in
  import lnk_top_bench_pkg::*;
(
  input  logic         clk,
  input  logic         link_up,
  output logic         fab_rx_valid,
  output logic [511:0] fab_rx_flit,
  input  logic         fab_rx_credit,
  input  logic         fab_rx_qcredit_valid,
  input  logic [4:0]   fab_rx_qcredit_queue,
  input  logic [2:0]   fab_rx_qcredit_count
);

  int staging;
  int queue_credits [QUEUES];
  int pointer;
  int unsigned tag_count [QUEUES];

  // Staging credits on their way through the fabric, each with the edge after which it can pay
  // for a flit
  longint credit_ready [$];
  longint edge_count;

  initial begin
    fab_rx_valid = 1'b0;
    fab_rx_flit = '0;
    staging = 0;
    pointer = 0;
    edge_count = 0;
    for (int q = 0; q < queue_count; q++) begin
      queue_credits[q] = 0;
      tag_count[q] = 0;
    end
  end

  // Build a request or response for queue q and expect it at the partner
  function automatic logic [511:0] new_flit(input int queue);
    logic [511:0] flit;
    for (int i = 0; i < 16; i++) begin
      flit[32 * i +: 32] = $urandom();
    end
    flit[2:0] = queue % 2 == 0 ? TYPE_REQUEST : TYPE_RESPONSE;
    flit[5:3] = 3'(queue / 4);
    flit[7:6] = 2'(queue % 4);
    flit[46:8] = '0;
    flit[511:480] = '0;
    tag_count[queue]++;
    flit[159:128] = {1'b1, 5'(queue), 26'(tag_count[queue])};
    expect_flit(1'b1, queue, flit);
    return flit;
  endfunction

  function automatic int pick_queue();
    int queue;
    for (int i = 1; i <= queue_count; i++) begin
      queue = (pointer + i) % QUEUES;
      if (ingress_queues[queue] && queue_credits[queue] > 0) begin
        pointer = queue;
        return queue;
      end
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    bit send;
    int queue;
    logic [511:0] flit;

    // Take credits; all are dropped while the link is down. A pulse seen at this edge was in
    // the cycle before, so with a delay of L it pays for a flit driven L - 1 edges from now.
    edge_count++;
    if (!link_up || !checks_armed) begin
      staging = 0;
      credit_ready.delete();
      for (int q = 0; q < queue_count; q++) begin
        queue_credits[q] = 0;
      end
    end else begin
      if (fab_rx_credit) begin
        credit_ready.push_back(edge_count + longint'(fabric_credit_delay) - 1);
        if (staging + credit_ready.size() > STAGING_CREDITS) begin
          fail($sformatf("fabric ingress: %0d staging credits", staging + credit_ready.size()));
        end
      end
      while (credit_ready.size() > 0 && credit_ready[0] <= edge_count) begin
        void'(credit_ready.pop_front());
        staging++;
      end
      if (fab_rx_qcredit_valid) begin
        queue_credits[fab_rx_qcredit_queue] += int'(fab_rx_qcredit_count);
        if (queue_credits[fab_rx_qcredit_queue] > QUEUE_SLOTS) begin
          fail($sformatf("fabric ingress: %0d credits for partner queue %0d",
                         queue_credits[fab_rx_qcredit_queue], fab_rx_qcredit_queue));
        end
      end
    end

    // Send with a staging credit and a queue credit
    send = 1'b0;
    flit = fab_rx_flit;
    if (link_up && ingress_enable && staging > 0) begin
      queue = pick_queue();
      if (queue >= 0) begin
        staging--;
        queue_credits[queue]--;
        flit = new_flit(queue);
        send = 1'b1;
        fabric_in_flits++;
      end
    end

    // Offer a flit without credits; it must never reach the partner
    if (ingress_offer_without_credit) begin
      ingress_offer_without_credit = 1'b0;
      flit = '0;
      flit[2:0] = TYPE_REQUEST;
      flit[159:128] = 32'hFFFF_FFFF;
      send = 1'b1;
      $display("fabric ingress: flit offered without credit, cycle %0d", core_cycle);
    end

    // Drive 400 ps after the edge
    #0.4;
    fab_rx_valid = send;
    fab_rx_flit = flit;
  end

  // Credits the fabric holds, for the end-of-run check
  always @(posedge clk) begin
    fabric_staging_credits = staging + credit_ready.size();
    for (int q = 0; q < queue_count; q++) begin
      fabric_queue_credits[q] = queue_credits[q];
    end
  end

endmodule
