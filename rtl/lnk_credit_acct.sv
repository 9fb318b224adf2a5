// Queue credit accounting

module lnk_credit_acct
  import lnk_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             link_run,
  input  logic             link_up,
  input  logic             epoch_restart,
  input  logic             partner_load,
  input  logic [191:0]     partner_free,
  input  logic             rx_credit_valid,
  input  logic [4:0]       rx_credit_queue,
  input  logic [2:0]       rx_credit_count,
  input  logic             arrival_valid,
  input  logic [4:0]       arrival_queue,
  input  logic             sent_valid,
  input  logic [4:0]       sent_queue,
  output logic             relay_valid,
  output logic [4:0]       relay_queue,
  output logic [2:0]       relay_count,
  input  logic [1:0]       free_valid,
  input  logic [1:0][4:0]  free_queue,
  input  logic [31:0][5:0] queue_used,
  output logic [191:0]     own_free,
  output logic             return_valid,
  output logic [4:0]       return_queue,
  output logic [2:0]       return_count,
  input  logic             return_taken
);

  // Per partner queue: flits staged, and credits granted by the partner but not
  // yet relayed. At an init flit the balance restarts from the partner's free
  // slots less the flits staged. Credits that the fabric still holds then are
  // dropped with fab_link_up, so a flit that it sends on one before it sees the
  // link down is taken from the balance, and a flit that left staging in the
  // last RUN cycle is given back, as it goes with the discarded window. A
  // negative balance withholds later returns until the fabric holds no more
  // than the partner can take.
  logic [31:0][3:0] staged;
  logic [31:0][6:0] balance;

  // Per own queue: slots freed but not yet returned
  logic [31:0][5:0] pending;

  logic [31:0] arrival_seen;
  logic [31:0] sent_seen;
  logic [31:0] relay_ready;
  logic relay_issue;
  logic [4:0] relay_pick;
  logic [2:0] relay_amount;
  logic [4:0] relay_pointer;
  logic [31:0] return_ready;
  logic taken_seen;
  logic [4:0] taken_seen_queue;
  logic [2:0] taken_seen_count;
  logic return_found;
  logic [4:0] return_pick;
  logic [4:0] return_pointer;

  // Find the first set bit after the pointer, wrapping round
  function automatic logic [5:0] round_robin(input logic [31:0] request, input logic [4:0] pointer);
    logic [31:0] above;
    logic [5:0] low_pick;
    logic [5:0] high_pick;
    above = request & ~((32'd2 << pointer) - 32'd1);
    low_pick = 6'd0;
    high_pick = 6'd0;
    for (int q = 31; q >= 0; q--) begin
      if (request[q]) begin
        low_pick = {1'b1, 5'(q)};
      end
      if (above[q]) begin
        high_pick = {1'b1, 5'(q)};
      end
    end
    return high_pick[5] ? high_pick : low_pick;
  endfunction

  // Count staged flits one cycle after they arrive or leave, decoded by queue.
  // The staging FIFO shows a flit no earlier than that, so it never leaves
  // before it is counted.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_seen <= '0;
      sent_seen <= '0;
    end else begin
      arrival_seen <= 32'(arrival_valid) << arrival_queue;
      sent_seen <= 32'(sent_valid) << sent_queue;
    end
  end

  // Pick a queue to relay. A relay decided now reaches the fabric in the next
  // cycle, when fab_link_up equals link_up now, and is taken off the balance in
  // that cycle, so the queue on the port now is left out of the next pick.
  for (genvar q = 0; q < 32; q++) begin : g_ready
    assign relay_ready[q] = !balance[q][6] && (balance[q] != 7'd0) && !(relay_valid && (relay_queue == 5'(q)));
  end

  assign {relay_issue, relay_pick} = round_robin(relay_ready, relay_pointer) & {link_up && !partner_load, 5'h1f};
  assign relay_amount = (balance[relay_pick] > 7'(CREDIT_COUNT_MAX)) ? 3'(CREDIT_COUNT_MAX) : balance[relay_pick][2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      relay_valid <= 1'b0;
      relay_queue <= 5'd0;
      relay_count <= 3'd0;
      relay_pointer <= 5'd31;
    end else begin
      relay_valid <= relay_issue;
      relay_queue <= relay_pick;
      relay_count <= relay_issue ? relay_amount : 3'd0;
      if (relay_issue) begin
        relay_pointer <= relay_pick;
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

  // Update each partner queue
  for (genvar q = 0; q < 32; q++) begin : g_partner
    logic arrival;
    logic sent;
    logic relayed;
    logic returned;
    logic [3:0] staged_next;
    logic [6:0] change;

    assign arrival = arrival_seen[q];
    assign sent = sent_seen[q];
    assign relayed = relay_valid && (relay_queue == 5'(q));
    assign returned = rx_credit_valid && (rx_credit_queue == 5'(q));
    assign staged_next = staged[q] + 4'(arrival) - 4'(sent);
    assign change = (returned ? 7'(rx_credit_count) : 7'd0)
                    - (relayed ? 7'(relay_count) : 7'd0)
                    - 7'(arrival && !link_run)
                    + 7'(sent && !link_run);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        staged[q] <= 4'd0;
        balance[q] <= 7'd0;
      end else begin
        staged[q] <= staged_next;
        if (partner_load) begin
          balance[q] <= 7'(partner_free[INIT_FREE_WIDTH*q +: INIT_FREE_WIDTH]) - 7'(staged_next);
        end else begin
          balance[q] <= balance[q] + change;
        end
      end
    end

    // Keep the staged flits and the credits still to relay within the partner's queue
    assert property (@(posedge clk) disable iff (!rst_n)
                     checks_on |-> int'($signed(balance[q])) + int'(staged[q]) <= QUEUE_SLOTS)
      else $error("queue %0d: credits relayed exceed the partner's free slots", q);
    assert property (@(posedge clk) disable iff (!rst_n) checks_on && sent |-> (staged[q] != 4'd0))
      else $error("queue %0d: sent flit was not staged", q);
  end

  // Never relay more than the partner granted
  assert property (@(posedge clk) disable iff (!rst_n)
                   checks_on && relay_issue |-> !balance[relay_pick][6] && (7'(relay_amount) <= balance[relay_pick]) && (relay_amount != 3'd0))
    else $error("relay exceeds the partner's credits");

  // Collect own freed slots. At the start of an epoch the free slots are counted
  // into the init flits, so the returns pending then are dropped; slots freed later
  // are returned as usual. A return to INIT within one epoch keeps them, because
  // the partner may already hold the epoch's count.
  for (genvar q = 0; q < 32; q++) begin : g_own
    logic taken;
    logic [1:0] freed;

    assign taken = taken_seen && (taken_seen_queue == 5'(q));
    assign freed = 2'(free_valid[0] && (free_queue[0] == 5'(q))) + 2'(free_valid[1] && (free_queue[1] == 5'(q)));
    assign return_ready[q] = (pending[q] != 6'd0) && !(return_valid && (return_queue == 5'(q))) && !taken;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[q] <= 6'd0;
      end else begin
        if (epoch_restart) begin
          pending[q] <= 6'(freed);
        end else begin
          pending[q] <= pending[q] + 6'(freed) - (taken ? 6'(taken_seen_count) : 6'd0);
        end
      end
    end

    // Report the slots that are free and not owed in a return, which stays the
    // same for the whole epoch
    assign own_free[INIT_FREE_WIDTH*q +: INIT_FREE_WIDTH] = 6'(QUEUE_SLOTS) - queue_used[q] - pending[q];

    assert property (@(posedge clk) disable iff (!rst_n) checks_on |-> (7'(queue_used[q]) + 7'(pending[q])) <= 7'(QUEUE_SLOTS))
      else $error("queue %0d: occupancy and pending returns exceed the slots", q);
  end

  // Offer one return for the next sequenced header. A return is taken off its
  // queue one cycle after the header takes it, so the queue on offer now and the
  // queue being reduced are left out of the next offer.
  assign {return_found, return_pick} = round_robin(return_ready, return_pointer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_valid <= 1'b0;
      return_queue <= 5'd0;
      return_count <= 3'd0;
      return_pointer <= 5'd31;
      taken_seen <= 1'b0;
      taken_seen_queue <= 5'd0;
      taken_seen_count <= 3'd0;
    end else begin
      taken_seen <= return_taken;
      taken_seen_queue <= return_queue;
      taken_seen_count <= return_count;
      return_valid <= return_found;
      return_queue <= return_pick;
      return_count <= (pending[return_pick] > 6'(CREDIT_COUNT_MAX)) ? 3'(CREDIT_COUNT_MAX) : pending[return_pick][2:0];
      if (return_taken) begin
        return_pointer <= return_queue;
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) checks_on && return_taken |-> return_valid && (6'(return_count) <= pending[return_queue]))
    else $error("return taken beyond the pending count");

endmodule
