// Receive queue control and egress scheduler

module lnk_queue_ctrl
  import lnk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  link_up,
  input  logic                  enq_valid,
  input  logic [4:0]            enq_queue,
  input  logic                  enq_hint_valid,
  input  logic [4:0]            enq_hint_queue,
  input  logic                  rx_addr_drop,
  input  logic [4:0]            rx_addr_drop_queue,
  input  logic                  fab_tx_credit_valid,
  input  logic [4:0]            fab_tx_credit_queue,
  output logic                  fab_tx_valid,
  output logic [1:0]            free_valid,
  output logic [1:0][4:0]       free_queue,
  output logic [31:0][5:0]      queue_used,
  output logic [10:0]           queue_total,
  output queue_mem_ctrl_t       mem_ctrl
);

  localparam int CREDIT_MAX = (1 << FABRIC_CREDIT_WIDTH) - 1;
  localparam int LEVEL_WIDTH = $clog2(EGRESS_ENTRIES + 1);

  // Mark every bit above the lowest set bit
  function automatic logic [63:0] above_lowest(input logic [63:0] value);
    logic [63:0] above;
    above = value << 1;
    for (int step = 1; step < 64; step = step * 2) begin
      above = above | (above << step);
    end
    return above;
  endfunction

  // Return the index of a one-hot
  function automatic logic [4:0] one_hot_index(input logic [31:0] value);
    logic [4:0] index;
    index = 5'd0;
    for (int position = 0; position < 32; position++) begin
      if (value[position]) begin
        index = index | 5'(position);
      end
    end
    return index;
  endfunction

  // Step an egress entry index on by a count of entries, round the buffer
  function automatic logic [1:0] entry_after(input logic [1:0] entry, input logic [1:0] count);
    logic [2:0] sum;
    sum = 3'(entry) + 3'(count);
    return (sum >= 3'(EGRESS_ENTRIES)) ? 2'(sum - 3'(EGRESS_ENTRIES)) : 2'(sum);
  endfunction

  // Choose the first two open banks from the start bank on, as {second, first}
  function automatic logic [7:0] choose_banks(input logic [3:0] open, input logic [1:0] start);
    logic [3:0] first;
    logic [3:0] second;
    logic [1:0] ahead;
    for (int bank = 0; bank < 4; bank++) begin
      ahead = 2'd0;
      for (int other = 0; other < 4; other++) begin
        if (open[other] && (2'(other - 32'(start)) < 2'(bank - 32'(start)))) begin
          ahead = ahead + 1'b1;
        end
      end
      first[bank] = open[bank] && (ahead == 2'd0);
      second[bank] = open[bank] && (ahead == 2'd1);
    end
    return {second, first};
  endfunction

  // Per-queue state
  logic [31:0][5:0]                      write_pointer;
  logic [31:0][5:0]                      read_pointer;
  logic [31:0][5:0]                      sent_pointer;
  logic [31:0]                           queue_full;
  logic [31:0]                           queue_empty;
  logic [31:0][1:0]                      bank_offset;
  logic [31:0][1:0]                      tail_bank;
  logic [31:0][1:0]                      tail_next_bank;
  logic [31:0][FABRIC_CREDIT_WIDTH-1:0]  fabric_credit;
  logic [3:0][31:0]                      candidate;
  logic [31:0]                           enq_select;
  logic [31:0]                           allocated;
  logic [31:0]                           delivered;
  logic [31:0]                           credited;
  logic [31:0]                           picked;
  logic                                  allocated_any;
  logic [10:0]                           total_up;
  logic [10:0]                           total_down;
  logic                                  fabric_up;
  logic                                  flush;
  logic                                  credit_in_valid;
  logic [4:0]                            credit_in_queue;
  logic [31:0]                           credit_nonzero;

  // Read-ahead entries
  logic [1:0]                            ahead_valid;
  logic [1:0][4:0]                       ahead_queue;
  logic [1:0]                            ahead_behind;
  logic [1:0][31:0]                      ahead_match;
  logic [31:0]                           held;
  logic [31:0]                           held_behind;
  logic [31:0]                           held_head;
  logic [1:0]                            ahead_ready;
  logic                                  send_ready;
  logic                                  send_entry;
  logic                                  send_go;
  logic [31:0]                           sent_ahead;
  logic [31:0]                           ahead_offered;
  logic [31:0][1:0]                      ahead_bank;
  logic [31:0][2:0]                      ahead_slot_row;
  logic [3:0]                            open_normal;
  logic                                  port_b_free;
  logic [3:0]                            ahead_open;
  logic [3:0][31:0]                      ahead_candidate;
  logic [3:0][31:0]                      ahead_one_hot;
  logic [3:0]                            ahead_found;
  logic [3:0]                            ahead_first;
  logic [3:0]                            ahead_second;
  logic [3:0][4:0]                       ahead_index;
  logic [3:0][2:0]                       ahead_row;
  logic                                  ahead_go;
  logic [3:0]                            ahead_bank_enable;
  logic [31:0]                           ahead_pick;
  logic                                  fill_entry;
  logic                                  fill_behind;

  // Slot allocation (E4) and the bank of the next one
  logic                                  write_next_valid;
  logic [1:0]                            write_next_bank;
  logic [1:0]                            hint_bank;
  logic [1:0]                            hint_next_bank;
  logic                                  hint_start;
  logic [1:0]                            start_bank;
  logic                                  hint_bump;
  logic                                  enq_full;
  logic                                  hint_full;
  logic                                  hint_last;
  logic [31:0]                           queue_last;
  logic                                  hint_deliver;
  logic                                  stage4_valid;
  logic [1:0]                            stage4_bank;
  logic [7:0]                            stage4_row;
  logic [4:0]                            slot;

  // Scheduler
  logic [3:0][31:0]                      rotation_mask;
  logic [1:0]                            bank_start;
  logic [3:0]                            write_hit;
  logic [3:0][31:0]                      pick_one_hot;
  logic [3:0][31:0]                      mask_after;
  logic [3:0][4:0]                       pick_index;
  logic [3:0][2:0]                       pick_slot_row;
  logic [3:0]                            pick_found;
  logic                                  write_none;
  logic [4:0][3:0]                       case_select_a;
  logic [4:0][3:0]                       case_select_b;
  logic [3:0]                            select_a;
  logic [3:0]                            select_b;
  logic [3:0]                            read_enable;
  logic                                  first_go;
  logic                                  second_go;
  logic [3:0]                            port_a_banks;
  logic [1:0]                            port_a_entry;
  logic [3:0]                            port_b_banks;
  logic [LEVEL_WIDTH-1:0]                projected;
  logic [LEVEL_WIDTH-1:0]                projected_none;
  logic [LEVEL_WIDTH-1:0]                projected_one;
  logic [LEVEL_WIDTH-1:0]                projected_two;
  logic                                  draining;
  logic [LEVEL_WIDTH:0]                  room;
  logic                                  allow_one;
  logic                                  allow_two;
  logic                                  issue_a;
  logic                                  issue_b;
  logic [1:0]                            bank_a;
  logic [1:0]                            bank_b;

  // Read command and its way to the egress entries
  logic [3:0]                            command_enable;
  logic [3:0][7:0]                       command_row;
  logic [3:0]                            read1_select_a;
  logic [1:0]                            read1_ahead_a;
  logic [3:0]                            read1_select_b;
  logic                                  read1_egress_b;
  logic [1:0]                            read1_fill;
  logic [4:0]                            read1_queue_ahead;
  logic [1:0]                            read1_entry;
  logic                                  read2_valid_a;
  logic                                  read2_valid_b;
  logic [1:0]                            read2_bank_a;
  logic [1:0]                            read2_bank_b;
  logic [1:0]                            read2_entry;
  logic [1:0]                            read2_ahead_a;
  logic [1:0]                            read2_fill;
  logic [4:0]                            read2_queue_a;
  logic [4:0]                            read2_queue_b;
  logic [EGRESS_ENTRIES-1:0]             load;
  logic [EGRESS_ENTRIES-1:0]             load_from_b;
  logic [3:0][EGRESS_ENTRIES-1:0]        load_column_from_b;
  logic [3:0][3:0]                       load_column_bank_a;
  logic [3:0][3:0]                       load_column_bank_b;
  logic [3:0][1:0]                       load_column_ahead_a;
  logic [1:0]                            ahead_load;
  logic [4:0]                            load_queue_a;
  logic [4:0]                            load_queue_b;

  // Egress buffer
  logic [1:0]                            entry_write;
  logic [1:0]                            entry_read;
  logic [1:0]                            entry_read_next;
  logic [EGRESS_ENTRIES-1:0]             entry_present;
  logic [EGRESS_ENTRIES-1:0][4:0]        entry_queue;
  logic                                  head_moving;
  logic [4:0]                            out_queue;
  logic                                  delivered_valid;
  logic [4:0]                            delivered_queue;
  logic [4:0]                            head_queue;
  logic [3:0][EGRESS_ENTRIES-1:0]        out_column_entry;

  // Follow fab_link_up, so that fabric credits count only while the port shows the link up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fabric_up <= 1'b0;
    end else begin
      fabric_up <= link_up;
    end
  end

  assign flush = !link_up || !fabric_up;

  // Register the fabric's credit returns at the port, so that the 400 ps input budget
  // does not share a cycle with the credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in_valid <= 1'b0;
    end else begin
      credit_in_valid <= fab_tx_credit_valid && fabric_up;
    end
  end

  always_ff @(posedge clk) begin
    credit_in_queue <= fab_tx_credit_queue;
  end

  // Allocate the tail slot of the flit's queue
  assign slot = write_pointer[enq_queue][4:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= allocated_any;
    end
  end

  always_ff @(posedge clk) begin
    stage4_bank <= tail_bank[enq_queue];
    stage4_row <= {enq_queue, slot[4:2]};
  end

  // Register the bank that the flit announced by the receive check will write if it is
  // queued, and whether its queue will be full. Both follow from the queue's state and this
  // cycle's allocation and delivery, so the next allocation needs no lookup by enq_queue.
  assign hint_bank = tail_bank[enq_hint_queue];
  assign hint_next_bank = tail_next_bank[enq_hint_queue];
  assign hint_last = queue_last[enq_hint_queue];
  assign hint_full = queue_full[enq_hint_queue];
  assign hint_bump = allocated_any && (enq_queue == enq_hint_queue);
  assign hint_deliver = delivered_valid && (delivered_queue == enq_hint_queue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_next_valid <= 1'b0;
    end else begin
      write_next_valid <= enq_hint_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_start) begin
      write_next_bank <= start_bank;
    end else begin
      write_next_bank <= hint_bump ? hint_next_bank : hint_bank;
    end
  end

  // Give a queue that starts from empty its first slot in the bank after the one that the
  // last such queue got. Queues that fill together then keep their heads in different banks
  // while the fabric serves them in turn, so a queue left with a credit by a bank conflict is
  // read beside the next one. An empty queue holds no slot and has no read in flight, so its
  // bank offset can change.
  assign hint_start = enq_hint_valid && queue_empty[enq_hint_queue] && !hint_bump;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_bank <= 2'd0;
    end else if (hint_start) begin
      start_bank <= start_bank + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_bump && !hint_deliver) begin
      enq_full <= hint_last;
    end else if (!hint_bump && hint_deliver) begin
      enq_full <= 1'b0;
    end else begin
      enq_full <= hint_full;
    end
  end

  // Update the pointers, occupancy, fabric credits and read candidates of each queue. Both
  // outcomes of the pick are prepared, so the pick only selects between them. A slot
  // allocated at this edge may be read from the next cycle on, because its read reaches the
  // SRAM three edges later, one edge after the write.
  for (genvar queue = 0; queue < 32; queue++) begin : g_queue
    logic [5:0]                     sent_next;
    logic [5:0]                     read_step;
    logic                           data_kept;
    logic                           data_left;
    logic [FABRIC_CREDIT_WIDTH-1:0] credit_sum;
    logic                           credit_kept;
    logic                           credit_left;
    logic                           eligible_kept;
    logic                           eligible_left;
    logic [1:0]                     head_bank;
    logic [1:0]                     step_bank;
    logic                           step;
    logic                           data_one;
    logic                           data_two;
    logic                           held_kept;
    logic                           held_left;
    logic                           data_three;
    logic                           two_kept;
    logic                           two_left;
    logic                           held_next;
    logic                           offer_now;
    logic                           offer_kept;
    logic                           offer_left;
    logic [1:0]                     bank_now;
    logic [1:0]                     bank_kept;
    logic [1:0]                     bank_left;

    assign enq_select[queue] = enq_queue == 5'(queue);
    assign queue_empty[queue] = queue_used[queue] == 6'd0;
    assign tail_bank[queue] = write_pointer[queue][1:0] + bank_offset[queue];
    assign tail_next_bank[queue] = tail_bank[queue] + 1'b1;
    assign queue_last[queue] = queue_used[queue] == 6'(QUEUE_SLOTS - 1);
    assign allocated[queue] = enq_valid && enq_select[queue] && !queue_full[queue];

    assign credited[queue] = credit_in_valid && (credit_in_queue == 5'(queue));

    assign sent_next = sent_pointer[queue] + 6'(delivered[queue]);
    assign read_step = read_pointer[queue] + 1'b1;
    assign data_kept = allocated[queue] || (write_pointer[queue] != read_pointer[queue]);
    assign data_left = allocated[queue] || (write_pointer[queue] != read_step);
    assign credit_sum = fabric_credit[queue] + FABRIC_CREDIT_WIDTH'(credited[queue]);
    assign credit_kept = (fabric_credit[queue] != '0) || credited[queue];
    assign credit_left = (fabric_credit[queue] > FABRIC_CREDIT_WIDTH'(1))
                         || ((fabric_credit[queue] == FABRIC_CREDIT_WIDTH'(1)) && credited[queue]);
    assign eligible_kept = data_kept && credit_kept;
    assign eligible_left = data_left && credit_left;
    assign head_bank = read_pointer[queue][1:0] + bank_offset[queue];
    assign step_bank = head_bank + 1'b1;
    assign credit_nonzero[queue] = fabric_credit[queue] != '0;

    // Offer the queue's next flit for a read ahead of its credit. A queue without a credit
    // offers its head. A queue with one offers the flit behind its head, which its credit is
    // about to read, so that a queue served twice in a row leaves the bank of the others. The
    // offer and its bank are registered from both outcomes of the pick, as the candidates are.
    assign data_one = write_pointer[queue] != read_pointer[queue];
    assign data_two = data_one && (write_pointer[queue] != read_step);
    assign data_three = data_two && (write_pointer[queue] != (read_pointer[queue] + 6'd2));
    assign two_kept = data_two || (allocated[queue] && data_one);
    assign two_left = data_three || (allocated[queue] && data_two);
    assign held_next = (held[queue] && !sent_ahead[queue]) || ahead_pick[queue];
    assign offer_now = !held[queue] && (credit_nonzero[queue] ? data_two : data_one);
    assign offer_kept = !held_next && (credit_kept ? two_kept : data_kept);
    assign offer_left = !held_next && (credit_left ? two_left : data_left);
    assign bank_now = credit_nonzero[queue] ? step_bank : head_bank;
    assign bank_kept = credit_kept ? step_bank : head_bank;
    assign bank_left = credit_left ? step_bank + 1'b1 : step_bank;
    assign ahead_slot_row[queue] = credit_nonzero[queue] ? read_step[4:2] : read_pointer[queue][4:2];
    for (genvar bank = 0; bank < 4; bank++) begin : g_ahead_candidate
      assign ahead_candidate[bank][queue] = ahead_offered[queue] && (ahead_bank[queue] == 2'(bank));
    end

    // Keep a queue whose head waits in a read-ahead entry out of the read candidates, since
    // its next credit sends that entry. Both outcomes of the pick are prepared here as well.
    assign step = picked[queue] || sent_ahead[queue];
    assign held_kept = held_head[queue] || (ahead_pick[queue] && !credit_nonzero[queue]);
    assign held_left = held_behind[queue] || (ahead_pick[queue] && credit_nonzero[queue]);

    // Move the queue's slots to new banks as it starts from empty
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_offset[queue] <= 2'd0;
      end else if (hint_start && (enq_hint_queue == 5'(queue))) begin
        bank_offset[queue] <= start_bank - write_pointer[queue][1:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[queue] <= 6'd0;
        sent_pointer[queue] <= 6'd0;
        queue_used[queue] <= 6'd0;
        queue_full[queue] <= 1'b0;
      end else begin
        write_pointer[queue] <= write_pointer[queue] + 6'(allocated[queue]);
        sent_pointer[queue] <= sent_next;
        if (allocated[queue] && !delivered[queue]) begin
          queue_used[queue] <= queue_used[queue] + 1'b1;
          queue_full[queue] <= queue_used[queue] == 6'(QUEUE_SLOTS - 1);
        end else if (!allocated[queue] && delivered[queue]) begin
          queue_used[queue] <= queue_used[queue] - 1'b1;
          queue_full[queue] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_pointer[queue] <= 6'd0;
        fabric_credit[queue] <= '0;
        ahead_offered[queue] <= 1'b0;
        ahead_bank[queue] <= 2'd0;
        for (int bank = 0; bank < 4; bank++) begin
          candidate[bank][queue] <= 1'b0;
        end
      end else if (flush) begin
        read_pointer[queue] <= sent_next;
        fabric_credit[queue] <= '0;
        ahead_offered[queue] <= 1'b0;
        for (int bank = 0; bank < 4; bank++) begin
          candidate[bank][queue] <= 1'b0;
        end
      end else if (step) begin
        read_pointer[queue] <= read_step;
        fabric_credit[queue] <= credit_sum - 1'b1;
        ahead_offered[queue] <= offer_left;
        ahead_bank[queue] <= bank_left;
        for (int bank = 0; bank < 4; bank++) begin
          candidate[bank][queue] <= eligible_left && !held_left && (step_bank == 2'(bank));
        end
      end else begin
        fabric_credit[queue] <= credit_sum;
        ahead_offered[queue] <= offer_kept;
        ahead_bank[queue] <= bank_kept;
        for (int bank = 0; bank < 4; bank++) begin
          candidate[bank][queue] <= eligible_kept && !held_kept && (head_bank == 2'(bank));
        end
      end
    end
  end

  // Count the flits held in all queues. The count one up and one down are kept in registers,
  // so the late allocation and delivery only select.
  assign allocated_any = enq_valid && !enq_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_total <= 11'd0;
      total_up <= 11'd1;
      total_down <= '1;
    end else if (allocated_any && !delivered_valid) begin
      queue_total <= total_up;
      total_up <= total_up + 1'b1;
      total_down <= queue_total;
    end else if (!allocated_any && delivered_valid) begin
      queue_total <= total_down;
      total_up <= queue_total;
      total_down <= total_down - 1'b1;
    end
  end

  // Pick the first candidate of each bank in that bank's round-robin order. The candidates
  // after the bank's last read are placed ahead of all candidates, so the lowest set bit of
  // the doubled vector is the pick, and the bits above it give the next order.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [63:0] doubled;
    logic [63:0] later;
    logic [63:0] first;

    assign doubled = {candidate[bank], candidate[bank] & rotation_mask[bank]};
    assign later = above_lowest(doubled);
    assign first = doubled & ~later;
    assign pick_one_hot[bank] = first[63:32] | first[31:0];
    assign pick_found[bank] = |candidate[bank];
    assign mask_after[bank] = later[32] ? later[31:0] : later[63:32];
    assign pick_index[bank] = one_hot_index(pick_one_hot[bank]);

    always_comb begin
      pick_slot_row[bank] = 3'd0;
      for (int queue = 0; queue < 32; queue++) begin
        if (pick_one_hot[bank][queue]) begin
          pick_slot_row[bank] = pick_slot_row[bank] | read_pointer[queue][4:2];
        end
      end
    end

    // Keep the bank free for the flit allocated in this cycle, whose write takes the same
    // SRAM edge as a read picked now. The bank was registered from the announcement, so a
    // flit that is dropped, or meets a full queue, still holds it.
    assign write_hit[bank] = write_next_valid && (write_next_bank == 2'(bank));
  end

  // Serve the banks with a pick in turn from the one after the last bank read, two at most.
  // The choice is prepared for each bank that the write may take, because the write's bank
  // is known last.
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      {case_select_b[bank], case_select_a[bank]} = choose_banks(pick_found & ~(4'b0001 << bank), bank_start);
    end
    {case_select_b[4], case_select_a[4]} = choose_banks(pick_found, bank_start);
  end

  assign write_none = write_hit == 4'h0;

  always_comb begin
    select_a = {4{write_none}} & case_select_a[4];
    select_b = {4{write_none}} & case_select_b[4];
    for (int bank = 0; bank < 4; bank++) begin
      select_a = select_a | ({4{write_hit[bank]}} & case_select_a[bank]);
      select_b = select_b | ({4{write_hit[bank]}} & case_select_b[bank]);
    end
  end

  // Find the queues of the read-ahead entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_ahead_match
    assign ahead_match[entry] = ahead_valid[entry] ? (32'(1) << ahead_queue[entry]) : 32'h0;
    assign ahead_ready[entry] = ahead_valid[entry] && !ahead_behind[entry]
                                && |(ahead_match[entry] & credit_nonzero);
  end

  assign held = ahead_match[0] | ahead_match[1];
  assign held_behind = (ahead_match[0] & {32{ahead_behind[0]}}) | (ahead_match[1] & {32{ahead_behind[1]}});
  assign held_head = held & ~held_behind;

  // Send a read-ahead entry whose queue holds a credit. It takes port A and the first egress
  // entry of the cycle, and joins the egress entries at the edge at which a read started now
  // would. A credit that arrives in this cycle waits for the next, as it does for a read, so
  // that flits read ahead and flits read on credit keep one latency from the credit.
  assign send_ready = |ahead_ready;
  assign send_entry = !ahead_ready[0];
  assign send_go = send_ready && allow_one;
  assign sent_ahead = send_go ? ahead_match[send_entry] : 32'h0;

  // Pick the flit to read ahead in each bank, lowest queue first, from the registered offers
  for (genvar bank = 0; bank < 4; bank++) begin : g_ahead_pick
    logic [63:0] above;

    assign above = above_lowest({32'h0, ahead_candidate[bank]});
    assign ahead_one_hot[bank] = ahead_candidate[bank] & ~above[31:0];
    assign ahead_found[bank] = |ahead_candidate[bank];
    assign ahead_index[bank] = one_hot_index(ahead_one_hot[bank]);

    always_comb begin
      ahead_row[bank] = 3'd0;
      for (int queue = 0; queue < 32; queue++) begin
        if (ahead_one_hot[bank][queue]) begin
          ahead_row[bank] = ahead_row[bank] | ahead_slot_row[queue];
        end
      end
    end
  end

  // Read ahead on port B into a free entry, from the first bank after the last one read that
  // is neither written nor holds a queue with a credit. Port B is taken by a read on credit
  // only when two such banks are open, or one is open and an entry is sent, so the read-ahead
  // does not wait for the pick.
  assign open_normal = pick_found & ~write_hit;
  assign port_b_free = (open_normal == 4'h0) || (((open_normal & (open_normal - 1'b1)) == 4'h0) && !send_ready);
  assign ahead_open = ahead_found & ~write_hit & ~pick_found;
  assign {ahead_second, ahead_first} = choose_banks(ahead_open, bank_start);
  assign fill_entry = ahead_valid[0];
  assign ahead_go = port_b_free && (ahead_open != 4'h0) && !(&ahead_valid) && !flush;
  assign ahead_bank_enable = ahead_go ? ahead_first : 4'h0;

  always_comb begin
    ahead_pick = 32'h0;
    for (int bank = 0; bank < 4; bank++) begin
      ahead_pick = ahead_pick | ({32{ahead_bank_enable[bank]}} & ahead_one_hot[bank]);
    end
  end

  // Mark the entry as behind the queue's head when the head still waits for its read
  assign fill_behind = |(ahead_pick & credit_nonzero & ~picked);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      ahead_valid <= 2'b00;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (send_go && (send_entry == 1'(entry))) begin
          ahead_valid[entry] <= 1'b0;
        end else if (ahead_go && (fill_entry == 1'(entry))) begin
          ahead_valid[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (ahead_go && (fill_entry == 1'(entry))) begin
        ahead_queue[entry] <= one_hot_index(ahead_pick);
        ahead_behind[entry] <= fill_behind;
      end else if (|(ahead_match[entry] & picked)) begin
        ahead_behind[entry] <= 1'b0;
      end
    end
  end

  // Admit a read when an egress entry will be free as its data arrives. The buffer drains one
  // entry in every cycle in which it holds one, so its level three cycles ahead follows from
  // the reads already issued, and reads in flight need no entry of their own.
  assign draining = projected != '0;
  assign room = (LEVEL_WIDTH+1)'(EGRESS_ENTRIES) - (LEVEL_WIDTH+1)'(projected) + (LEVEL_WIDTH+1)'(draining);
  assign allow_one = room >= (LEVEL_WIDTH+1)'(1);
  assign allow_two = room >= (LEVEL_WIDTH+1)'(2);
  assign projected_none = projected - LEVEL_WIDTH'(draining);
  assign projected_one = projected_none + 1'b1;
  assign projected_two = projected_none + 2'd2;
  assign first_go = (|select_a) && (send_go ? allow_two : allow_one);
  assign second_go = (|select_b) && !send_go && allow_two;
  assign read_enable = (select_a & {4{first_go}}) | (select_b & {4{second_go}});
  assign issue_a = send_go || first_go;
  assign issue_b = send_go ? first_go : second_go;

  // Route the reads to the two ports. A sent entry takes port A and moves the first read to B.
  assign port_a_banks = send_go ? 4'h0 : (select_a & {4{first_go}});
  assign port_a_entry = send_go ? (2'b01 << send_entry) : 2'b00;
  assign port_b_banks = (send_go ? (select_a & {4{first_go}}) : (select_b & {4{second_go}})) | ahead_bank_enable;

  always_comb begin
    bank_a = 2'd0;
    bank_b = 2'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (select_a[bank]) begin
        bank_a = bank_a | 2'(bank);
      end
      if (select_b[bank]) begin
        bank_b = bank_b | 2'(bank);
      end
    end
  end

  always_comb begin
    for (int queue = 0; queue < 32; queue++) begin
      picked[queue] = 1'b0;
      for (int bank = 0; bank < 4; bank++) begin
        picked[queue] = picked[queue] | (pick_one_hot[bank][queue] && read_enable[bank]);
      end
    end
  end

  // Move each bank's order past its last read, and the bank order past the last bank read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotation_mask <= '1;
      bank_start <= 2'd0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (read_enable[bank]) begin
          rotation_mask[bank] <= mask_after[bank];
        end
      end
      if (second_go) begin
        bank_start <= bank_b + 1'b1;
      end else if (first_go) begin
        bank_start <= bank_a + 1'b1;
      end
    end
  end

  // Register the read command, which the SRAM input registers take at the next edge
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      command_enable <= 4'h0;
    end else begin
      command_enable <= read_enable | ahead_bank_enable;
    end
  end

  // Take the read-ahead row in a bank without a candidate. A read ahead goes only to such a
  // bank, so the early candidate flag selects the row and the late read-ahead choice does not.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (pick_found[bank]) begin
        command_row[bank] <= {pick_index[bank], pick_slot_row[bank]};
      end else begin
        command_row[bank] <= {ahead_index[bank], ahead_row[bank]};
      end
    end
  end

  // Follow each read through the SRAM to its egress entry. The banks of the two reads are
  // kept as selects, and their queues are taken from the read command one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      read1_select_a <= 4'h0;
      read1_ahead_a <= 2'b00;
      read1_select_b <= 4'h0;
      read1_egress_b <= 1'b0;
      read1_fill <= 2'b00;
      read2_valid_a <= 1'b0;
      read2_valid_b <= 1'b0;
      read2_ahead_a <= 2'b00;
      read2_fill <= 2'b00;
      load <= '0;
      ahead_load <= 2'b00;
      entry_write <= 2'd0;
    end else begin
      read1_select_a <= port_a_banks;
      read1_ahead_a <= port_a_entry;
      read1_select_b <= port_b_banks;
      read1_egress_b <= issue_b;
      read1_fill <= ahead_go ? (2'b01 << fill_entry) : 2'b00;
      read2_valid_a <= (|read1_select_a) || (|read1_ahead_a);
      read2_valid_b <= read1_egress_b;
      read2_ahead_a <= read1_ahead_a;
      read2_fill <= read1_fill;
      load <= (EGRESS_ENTRIES'(read2_valid_a) << read2_entry)
              | (EGRESS_ENTRIES'(read2_valid_b) << entry_after(read2_entry, 2'd1));
      ahead_load <= read2_fill;
      entry_write <= entry_after(entry_write, 2'(issue_a) + 2'(issue_b));
    end
  end

  always_ff @(posedge clk) begin
    read1_entry <= entry_write;
    read1_queue_ahead <= ahead_queue[send_entry];
    read2_entry <= read1_entry;
    read2_bank_a <= 2'd0;
    read2_bank_b <= 2'd0;
    read2_queue_a <= read1_queue_ahead;
    read2_queue_b <= 5'd0;
    for (int bank = 0; bank < 4; bank++) begin
      if (read1_select_a[bank]) begin
        read2_bank_a <= 2'(bank);
        read2_queue_a <= command_row[bank][7:3];
      end
      if (read1_select_b[bank]) begin
        read2_bank_b <= 2'(bank);
        read2_queue_b <= command_row[bank][7:3];
      end
    end
    load_from_b <= EGRESS_ENTRIES'(read2_valid_b) << entry_after(read2_entry, 2'd1);
    for (int column = 0; column < 4; column++) begin
      load_column_from_b[column] <= EGRESS_ENTRIES'(read2_valid_b) << entry_after(read2_entry, 2'd1);
      load_column_bank_a[column] <= (read2_ahead_a != 2'b00) ? 4'h0 : (4'b0001 << read2_bank_a);
      load_column_ahead_a[column] <= read2_ahead_a;
      load_column_bank_b[column] <= 4'b0001 << read2_bank_b;
    end
    load_queue_a <= read2_queue_a;
    load_queue_b <= read2_queue_b;
  end

  // Fill the egress entries and pass the oldest to the fabric output
  assign head_moving = entry_present[entry_read];

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      entry_present <= '0;
      entry_read <= 2'd0;
      projected <= '0;
      fab_tx_valid <= 1'b0;
      delivered_valid <= 1'b0;
    end else begin
      for (int entry = 0; entry < EGRESS_ENTRIES; entry++) begin
        if (load[entry]) begin
          entry_present[entry] <= 1'b1;
        end else if (head_moving && (entry_read == 2'(entry))) begin
          entry_present[entry] <= 1'b0;
        end
      end
      entry_read <= entry_read_next;
      projected <= issue_b ? projected_two : (issue_a ? projected_one : projected_none);
      fab_tx_valid <= head_moving;
      delivered_valid <= head_moving;
    end
  end

  // Keep copies of the output register for the counters: a queue number for the totals and
  // a one-hot for the queues, so that the port's flop does not drive every queue
  assign head_queue = entry_queue[entry_read];

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < EGRESS_ENTRIES; entry++) begin
      if (load[entry]) begin
        entry_queue[entry] <= load_from_b[entry] ? load_queue_b : load_queue_a;
      end
    end
    out_queue <= head_queue;
    delivered_queue <= head_queue;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      delivered <= 32'h0;
    end else begin
      delivered <= head_moving ? (32'(1) << head_queue) : 32'h0;
    end
  end

  // Select the next head for the output register of every column
  assign entry_read_next = (!rst_n || flush) ? 2'd0 : entry_after(entry_read, 2'(head_moving));

  always_ff @(posedge clk) begin
    for (int column = 0; column < 4; column++) begin
      out_column_entry[column] <= EGRESS_ENTRIES'(1) << entry_read_next;
    end
  end

  // Report the slots freed by the fabric output and by address drops
  assign free_valid = {rx_addr_drop, fab_tx_valid};
  assign free_queue = {rx_addr_drop_queue, out_queue};

  // Drive the queue memory
  always_comb begin
    mem_ctrl.write_valid = stage4_valid;
    mem_ctrl.write_bank = stage4_bank;
    mem_ctrl.write_row = stage4_row;
    mem_ctrl.read_enable = command_enable;
    mem_ctrl.read_row = command_row;
    mem_ctrl.port_a_bank = load_column_bank_a;
    mem_ctrl.port_a_ahead = load_column_ahead_a;
    mem_ctrl.port_b_bank = load_column_bank_b;
    mem_ctrl.ahead_load = ahead_load;
    mem_ctrl.entry_load = load;
    mem_ctrl.entry_from_b = load_column_from_b;
    mem_ctrl.out_entry = out_column_entry;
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

  // Check the occupancy, pointers and credits of every queue
  for (genvar queue = 0; queue < 32; queue++) begin : g_check
    occupancy_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on |-> queue_used[queue] <= 6'(QUEUE_SLOTS));

    full_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on |-> queue_full[queue] == (queue_used[queue] == 6'(QUEUE_SLOTS)));

    credit_overflow_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && credited[queue] && !picked[queue] |-> fabric_credit[queue] != FABRIC_CREDIT_WIDTH'(CREDIT_MAX));

    // Check that the slots between the delivered and the write pointer are the occupied ones
    pointer_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on |-> (6'(write_pointer[queue] - sent_pointer[queue]) == queue_used[queue])
      && (6'(read_pointer[queue] - sent_pointer[queue]) <= queue_used[queue]));

    // Check that a queue's slots move to other banks only while it holds none
    offset_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && $changed(bank_offset[queue]) |-> $past(queue_empty[queue]) && queue_empty[queue]);

    // Check that a read finds a written slot and takes a credit that the fabric granted
    read_data_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && picked[queue] |-> (write_pointer[queue] != read_pointer[queue])
                        && ((fabric_credit[queue] != '0) || credited[queue]));

    // Check that a read ahead finds a written slot, and that a queue whose head waits in a
    // read-ahead entry is never read on credit
    ahead_data_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && ahead_pick[queue] |-> (credit_nonzero[queue] ? g_queue[queue].data_two : g_queue[queue].data_one));

    // Check the registered offer against the queue's state, from the second cycle after a flush
    ahead_offer_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && !$past(flush) |-> (ahead_offered[queue] == g_queue[queue].offer_now)
                                     && (!ahead_offered[queue] || (ahead_bank[queue] == g_queue[queue].bank_now)));

    held_head_check: assert property (@(posedge clk) disable iff (!rst_n)
      checks_on && picked[queue] |-> !held_head[queue] && !sent_ahead[queue]);
  end

  // Check that a slot is only allocated while it is free. A flit for a full queue breaks the
  // partner's credit rule and is dropped, so it is not an error of this unit.
  slot_free_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && stage4_valid |-> $past(queue_used[enq_queue]) < 6'(QUEUE_SLOTS));

  total_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> (total_up == queue_total + 1'b1) && (total_down == queue_total - 1'b1));

  // Check the allocation known from the announcement against the queues' own
  allocation_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> allocated_any == |allocated);

  // Check the delivery copies against the port
  delivered_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> (delivered == (fab_tx_valid ? (32'(1) << out_queue) : 32'h0)) && (delivered_valid == fab_tx_valid)
    && (!fab_tx_valid || (delivered_queue == out_queue)));

  full_hint_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && enq_valid |-> enq_full == queue_full[enq_queue]);

  // Check that the bank held free is the one that the allocation takes
  write_bank_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && allocated_any |-> write_hit[tail_bank[enq_queue]]);

  // Check that no bank is read at the SRAM edge at which it is written
  bank_conflict_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && stage4_valid |-> !command_enable[stage4_bank]);

  // Check that the two reads use two banks and the buffer never overfills
  read_pair_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> (!issue_b || issue_a) && (!second_go || (first_go && (bank_a != bank_b))));

  // Check that port B carries one read at most, and a read ahead uses a bank of its own
  port_b_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && ahead_go |-> !issue_b && ((ahead_bank_enable & (read_enable | write_hit)) == 4'h0));

  // Check that the read-ahead entries hold at most one flit of a queue, and that an entry is
  // sent only while its flit heads the queue and a credit waits for it
  ahead_single_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> !(&ahead_valid && (ahead_queue[0] == ahead_queue[1])));

  ahead_send_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && send_go |-> ahead_valid[send_entry] && !ahead_behind[send_entry]
                             && |(ahead_match[send_entry] & credit_nonzero));

  ahead_fill_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on && ahead_go |-> !ahead_valid[fill_entry] && $onehot(ahead_pick) && ((ahead_pick & held) == 32'h0));

  projected_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> projected <= LEVEL_WIDTH'(EGRESS_ENTRIES));

  entry_free_check: assert property (@(posedge clk) disable iff (!rst_n)
    checks_on |-> (load & entry_present & ~(EGRESS_ENTRIES'(head_moving) << entry_read)) == '0);

endmodule
