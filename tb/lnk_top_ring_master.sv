// Register ring master for the top bench

`timescale 1ns/1ps

module lnk_top_ring_master
  import lnk_top_bench_pkg::*;
(
  input  logic        ring_clk,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  localparam int TIMEOUT = 128;
  localparam int ATTEMPTS = 8;

  logic [15:0] received [$];
  bit busy;
  bit trace;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    busy = 1'b0;
    trace = $test$plusargs("ring_trace");
  end

  // Collect every word that leaves the ring
  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      received.push_back(ring_out_data);
      if (trace) begin
        $display("ring: out %04h", ring_out_data);
      end
      if (!busy && checks_armed) begin
        fail($sformatf("ring: word %04h returned with no frame outstanding", ring_out_data));
      end
    end
  end

  // Send one frame, starting just after a ring_clk edge, wait for it to return and check what
  // came back
  task automatic send_frame(input ring_request_t request, output logic [31:0] read_data, output int status);
    logic [15:0] frame [4];
    bit write;
    bit filled;
    int waited;
    write = request.kind == RING_WRITE;
    filled = request.kind == RING_CHECK_FILLED;
    frame[0] = {1'b0, write, 4'(request.hop), request.address};
    frame[1] = write ? request.data[15:0] : filled ? 16'hFFFF : 16'h0;
    frame[2] = write ? request.data[31:16] : filled ? 16'hFFFF : 16'h0;
    frame[3] = '0;
    received.delete();
    busy = 1'b1;
    if (trace) begin
      $display("ring: frame %04h %04h %04h, cycle %0d", frame[0], frame[1], frame[2], core_cycle);
    end

    // Send the four words 1 ns after the edges, the first after the edge that started the
    // frame, then leave an idle cycle
    for (int i = 0; i < 4; i++) begin
      if (i > 0) begin
        @(posedge ring_clk);
      end
      #1.0;
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // Wait for the frame to return
    waited = 0;
    while (received.size() < 4 && waited < TIMEOUT) begin
      @(posedge ring_clk);
      waited++;
    end
    read_data = '0;
    if (received.size() < 4) begin
      status = RING_TIMEOUT;
      repeat (TIMEOUT) @(posedge ring_clk);
      received.delete();
      busy = 1'b0;
      return;
    end
    status = int'(received[3][1:0]);
    read_data = {received[2], received[1]};
    if (received[0][15:14] != frame[0][15:14] || received[0][9:0] != frame[0][9:0]) begin
      fail($sformatf("ring: frame %04h returned as %04h", frame[0], received[0]));
    end
    if (status != RING_PENDING && received[0][13:10] != 4'd0) begin
      fail($sformatf("ring: served frame %04h returned with hop %0d", frame[0], received[0][13:10]));
    end
    if (status == RING_PENDING && request.hop <= 8) begin
      fail($sformatf("ring: frame %04h to hop %0d returned unserved", frame[0], request.hop));
    end
    if (write && status == RING_DONE && read_data != request.data) begin
      fail($sformatf("ring: write frame %04h returned data %08h for %08h", frame[0], read_data, request.data));
    end
    if (received[3][15:2] != '0 || status == RING_NO_TARGET) begin
      fail($sformatf("ring: frame %04h returned status word %04h", frame[0], received[3]));
    end
    if (received.size() > 4) begin
      fail($sformatf("ring: %0d words returned for one frame", received.size()));
    end
    @(posedge ring_clk);
    busy = 1'b0;
  endtask

  // Serve the bench's requests in order; reads, writes and checks retry while refused
  initial begin
    ring_request_t request;
    logic [31:0] read_data;
    int status;
    forever begin
      while (ring_requests.size() == 0) begin
        @(posedge ring_clk);
      end
      request = ring_requests[0];
      for (int attempt = 0; attempt < ATTEMPTS; attempt++) begin
        send_frame(request, read_data, status);
        if (status == RING_DONE || request.single) begin
          break;
        end
      end
      if (status != RING_DONE && !request.single) begin
        fail($sformatf("ring: %s of hop %0d register %03h not served (status %0d)",
                       request.kind == RING_WRITE ? "write" : "read", request.hop, request.address, status));
      end
      if (request.kind == RING_NONZERO && status == RING_DONE) begin
        if ((read_data & request.mask) == 0) begin
          fail($sformatf("%s: hop %0d register %03h reads 0", request.name, request.hop, request.address));
        end else begin
          $display("bench: %s: %0d", request.name, read_data & request.mask);
        end
      end
      if ((request.kind == RING_CHECK || request.kind == RING_CHECK_FILLED) && status == RING_DONE) begin
        if ((read_data & request.mask) !== request.data) begin
          fail($sformatf("%s: hop %0d register %03h reads %08h, expected %08h", request.name, request.hop,
                         request.address, read_data & request.mask, request.data));
        end else begin
          $display("bench: %s: %0d", request.name, read_data & request.mask);
        end
      end
      ring_last_data = read_data;
      ring_last_status = status;
      void'(ring_requests.pop_front());
      ring_done_id = request.id;
    end
  end

endmodule
