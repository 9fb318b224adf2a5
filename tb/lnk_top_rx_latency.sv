// Receive latency monitors

`timescale 1ns/1ps

package lnk_top_rx_latency_pkg;

  import lnk_top_bench_pkg::*;

  localparam int CYCLES_LIMIT = 6;
  localparam int HISTORY_DEPTH = 64;

  typedef struct {
    longint       cycle;
    logic [511:0] flit;
  } take_t;

  // Flit in the top's input registers, as the takes leave it
  logic [7:0][63:0] taken_word;
  longint           taken_cycle [8] = '{default: 0};
  bit               taken = 1'b0;
  take_t            history [$];

  // Return the digit that follows key in path, or -1
  function automatic int index_after(input string path, input string key);
    byte digit;
    for (int i = 0; i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        digit = path[i + key.len()];
        if (digit >= "0" && digit <= "9") begin
          return int'(digit - "0");
        end
      end
    end
    return -1;
  endfunction

  function automatic bit contains(input string path, input string key);
    for (int i = 0; i + key.len() <= path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage

// Lane side: the word that each take removes from the lane's core-side port
module lnk_top_rx_take_monitor (
  input logic        core_clk,
  input logic        rx_take,
  input logic [63:0] rx_word
);

  import lnk_top_bench_pkg::*;
  import lnk_top_rx_latency_pkg::*;

  int lane;

  // Tell the lane from the instance name, which the netlists keep
  initial begin
    lane = index_after($sformatf("%m"), "u_lane");
    if (lane < 0) begin
      $error("rx latency: no lane number in %m");
    end
  end

  // Sample the take and its word at the falling edge, where the bench's cycle count is stable
  always @(negedge core_clk) begin
    if (checks_armed && rx_take && lane >= 0) begin
      taken_word[lane] = rx_word;
      taken_cycle[lane] = core_cycle;
      taken = 1'b1;
    end
  end

  // Record the flit after every edge that took a word; the first lane to see the edge does it.
  // A flit completed from a deskew hold is timed from the take of its last word.
  always @(posedge core_clk) begin
    take_t entry;
    if (taken) begin
      taken = 1'b0;
      entry.flit = taken_word;
      entry.cycle = taken_cycle[0];
      for (int index = 1; index < 8; index++) begin
        if (taken_cycle[index] > entry.cycle) begin
          entry.cycle = taken_cycle[index];
        end
      end
      history.push_front(entry);
      if (history.size() > HISTORY_DEPTH) begin
        void'(history.pop_back());
      end
    end
  end

endmodule

// SRAM side: every write of a queue SRAM, matched to the newest taken flit with the same slice
module lnk_top_rx_write_monitor (
  input logic         clk,
  input logic         ce_in,
  input logic         we_in,
  input logic [127:0] wd_in
);

  import lnk_top_bench_pkg::*;
  import lnk_top_rx_latency_pkg::*;

  bit queue_ram;
  int slice;

  // Leave the replay SRAMs out; a queue SRAM's slice gives the lanes that it holds
  initial begin
    queue_ram = contains($sformatf("%m"), "queue_mem");
    slice = index_after($sformatf("%m"), "_slice");
    if (queue_ram && (slice < 0 || slice > 3)) begin
      $error("rx latency: no slice number in %m");
    end
  end

  always @(negedge clk) begin
    int cycles;
    int found;
    if (queue_ram && checks_armed && ce_in && we_in && slice >= 0) begin
      found = -1;
      for (int index = 0; index < history.size(); index++) begin
        if (history[index].flit[128*slice +: 128] == wd_in) begin
          found = index;
          break;
        end
      end
      if (found < 0) begin
        fail($sformatf("rx latency: queue slice %0d writes a word at cycle %0d that no recent take carried",
                       slice, core_cycle + 1));
      end else begin
        cycles = int'(core_cycle - history[found].cycle) + 1;
        if (slice == 0) begin
          rx_sram_flits++;
        end
        if (cycles > rx_sram_cycles_max) begin
          rx_sram_cycles_max = cycles;
        end
        rx_sram_cycles_check: assert (cycles <= CYCLES_LIMIT)
        else $error("rx latency: queue slice %0d written at cycle %0d, %0d cycles from the take at cycle %0d, limit %0d",
                    slice, core_cycle + 1, cycles, history[found].cycle + 1, CYCLES_LIMIT);
      end
    end
  end

endmodule

bind lnk_lane lnk_top_rx_take_monitor u_rx_take_monitor (
  .core_clk (core_clk),
  .rx_take  (rx_take),
  .rx_word  (rx_word)
);

bind fakeram_256x128 lnk_top_rx_write_monitor u_rx_write_monitor (
  .clk   (clk),
  .ce_in (ce_in),
  .we_in (we_in),
  .wd_in (wd_in)
);
