// Register ring master

`timescale 1ns/1ps

module lnk_lane_ring_master (
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  import lnk_lane_tb_pkg::*;

  localparam int TIMEOUT_CYCLES = 128;
  localparam int NODE_LATENCY = 5;
  localparam int RETRIES = 20;

  // Frame handed over by the test, with what its reply must show
  logic [1:0]  step_op;
  logic [3:0]  step_hop;
  logic [9:0]  step_address;
  logic [31:0] step_data;
  logic [1:0]  step_status_in;
  bit          step_retry;
  bit          step_check_status;
  logic [1:0]  step_status_expected;
  bit          step_check_data;
  logic [31:0] step_expected;
  string       step_name;
  int          posted = 0;
  int          completed = 0;

  // Result of the last step
  bit          reply_ok;
  logic [15:0] reply[4];
  logic [1:0]  reply_status;
  logic [31:0] reply_data;
  int          reply_latency;

  // Time of the ring edge at which the node takes the last word of the frame
  real         last_word_ns = -1.0;

  // Words leaving the ring, with their cycle
  bit          listening = 1'b0;
  logic [15:0] received[$];
  longint      arrival[$];
  longint      cycle = 0;
  longint      first_sent = 0;
  longint      frames = 0;
  logic [63:0] random_state = 64'h5EED_0F00_0000_0001;
  logic [15:0] frame_words[4];
  bit          served;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  always @(posedge ring_clk) begin
    cycle++;
    if (listening && ring_out_valid === 1'b1) begin
      received.push_back(ring_out_data);
      arrival.push_back(cycle);
    end
  end

  initial begin
    forever begin
      wait (completed != posted);
      served = 1'b0;
      for (int attempt = 0; attempt <= RETRIES && !served; attempt++) begin
        frame_words[0] = {step_op, step_hop, step_address};
        frame_words[1] = step_data[15:0];
        frame_words[2] = step_data[31:16];
        frame_words[3] = {14'h0, step_status_in};
        received.delete();
        arrival.delete();
        listening = 1'b1;

        // Send four words, with noise on the data lines after them
        for (int i = 0; i < 4; i++) begin
          @(posedge ring_clk);
          #1.0;
          if (i == 0) begin
            first_sent = cycle + 1;
          end
          ring_in_valid = 1'b1;
          ring_in_data = frame_words[i];
        end
        @(posedge ring_clk);
        last_word_ns = $realtime;
        #1.0;
        ring_in_valid = 1'b0;
        ring_in_data = 16'(random_next(random_state));

        // Wait for the four consecutive words of the reply, or time out
        for (int waited = 0; received.size() < 4 && waited < TIMEOUT_CYCLES; waited++) begin
          @(posedge ring_clk);
        end
        #0.001;
        reply_ok = (received.size() >= 4);
        reply_latency = reply_ok ? int'(arrival[0] - first_sent) : -1;
        if (reply_ok && arrival[3] != arrival[0] + 3) begin
          fail($sformatf("ring: reply words not consecutive (cycles %0d to %0d)", arrival[0], arrival[3]));
        end
        for (int i = 0; i < 4; i++) begin
          reply[i] = reply_ok ? received[i] : 16'h0;
        end
        reply_status = reply[3][1:0];
        reply_data = {reply[2], reply[1]};
        frames++;
        served = !(step_retry && reply_ok && reply_status == STATUS_REFUSED);
      end

      // A frame that the node does not serve leaves it after the fixed latency
      if (reply_ok && (step_hop != 4'd0 || step_status_in != STATUS_PENDING) && reply_latency != NODE_LATENCY) begin
        fail($sformatf("ring: passed frame took %0d cycles, expected %0d", reply_latency, NODE_LATENCY));
      end

      // A served or refused frame keeps its header, and a write its data
      if (step_hop == 4'd0 && step_status_in == STATUS_PENDING && step_check_status) begin
        if (!reply_ok) begin
          fail($sformatf("ring: no reply to op %0d at %h", step_op, step_address));
        end else begin
          if (reply[0] != frame_words[0]) begin
            fail($sformatf("ring: reply header %h, sent %h", reply[0], frame_words[0]));
          end
          if (reply[3][15:2] != 14'h0 || reply_status != step_status_expected) begin
            fail($sformatf("ring: op %0d at %h returned status word %h, expected status %0d",
                           step_op, step_address, reply[3], step_status_expected));
          end
          if (step_op == OP_WRITE && reply_data != step_data) begin
            fail($sformatf("ring: write of %h at %h came back with %h", step_data, step_address, reply_data));
          end
        end
      end

      // Compare read data
      if (step_check_data && reply_data !== step_expected) begin
        fail($sformatf("reg: %s reads %h, expected %h", step_name, reply_data, step_expected));
      end
      completed++;
    end
  end

endmodule
