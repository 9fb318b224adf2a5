# Testbench builds and runs in Verilator
#
# Include from the top Makefile. Every run prints its result and the target
# fails when any run fails.

VERILATOR ?= verilator
BENCH_JOBS ?= 2
BENCH_PERIOD_NS ?= 0.8888
ASAP7_CELL_MODELS ?= $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
BENCH_VERILATOR_FLAGS = --binary --timing --assert --build-jobs $(BENCH_JOBS) -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps

# ---------------------------------------------------------------------------
# Lane partition bench

LANE_BENCH_DIR = build/bench_lane
LANE_BENCH_BIN = $(LANE_BENCH_DIR)/obj_dir/lnk_lane_tb

LANE_RTL = rtl/lnk_pkg.sv \
  rtl/lnk_sync.sv \
  rtl/lnk_reset_sync.sv \
  rtl/lnk_clock_gate.sv \
  rtl/lnk_clock_mux.sv \
  rtl/lnk_fclk_gen.sv \
  rtl/lnk_ring_node.sv \
  rtl/lnk_scrambler.sv \
  rtl/lnk_crc_slice.sv \
  rtl/lnk_async_fifo.sv \
  $(filter-out rtl/lnk_lane.sv,$(wildcard rtl/lnk_lane_*.sv)) \
  rtl/lnk_lane.sv

LANE_BENCH_SOURCES = tb/lnk_lane_tb_pkg.sv \
  tb/lnk_lane_clock.sv \
  tb/lnk_lane_partner.sv \
  tb/lnk_lane_rx_reader.sv \
  tb/lnk_lane_tx_source.sv \
  tb/lnk_lane_tx_monitor.sv \
  tb/lnk_lane_ring_master.sv \
  tb/lnk_lane_tb.sv

# lane_late_rx_clock starts every flop at a random two-state value, as silicon may. Seed 55
# leaves the receive reset synchronizer reading released before its domain was ever reset.
LANE_BENCH_RUNS = \
  +test=lane_basic+seed=1 \
  +test=lane_crc_lane+seed=2 \
  +test=lane_ppm_plus+seed=3 \
  +test=lane_ppm_minus+seed=4 \
  +test=lane_reset+seed=5 \
  +test=lane_ring+seed=6 \
  +test=lane_enable+seed=7 \
  +test=lane_marker_errors+seed=8 \
  +test=lane_lock_loss+seed=9 \
  +test=lane_skew+seed=10 \
  +test=lane_scan+seed=11 \
  +test=lane_late_rx_clock+seed=12+verilator+rand+reset+2+verilator+seed+55

.PHONY: bench-lane bench-lane-build

bench-lane-build: $(LANE_BENCH_BIN)

$(LANE_BENCH_BIN): $(LANE_RTL) $(LANE_BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(LANE_BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) --top-module lnk_lane_tb \
	  -Mdir $(LANE_BENCH_DIR)/obj_dir -o lnk_lane_tb \
	  $(LANE_RTL) $(ASAP7_CELL_MODELS) $(LANE_BENCH_SOURCES) > $(LANE_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(LANE_BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line, the simulator's own report aside, is BENCH PASS and
# nothing failed on the way. A run's simulator options (+verilator+...) stay whole, and
# its name and log carry the test and seed alone.
bench-lane: $(LANE_BENCH_BIN)
	@failed=0; \
	for run in $(LANE_BENCH_RUNS); do \
	  args=$$(echo $$run | sed -E 's/\+(test=|seed=|verilator\+)/ +\1/g'); \
	  name=$$(echo $$run | sed -E 's/^\+test=([a-z_]+)\+seed=([0-9]+).*/\1 seed \2/'); \
	  log=$(LANE_BENCH_DIR)/$$(echo $$run | sed -E 's/^\+test=([a-z_]+)\+seed=([0-9]+).*/\1_seed\2/').log; \
	  start=$$(date +%s.%N); \
	  ./$(LANE_BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-28s PASS  %5.1f s\n' "$$name" $$seconds; \
	  else \
	    printf '%-28s FAIL  %5.1f s  (%s)\n' "$$name" $$seconds $$log; \
	    grep -m 5 -e ERROR -e 'BENCH FAIL' -e '%Error' $$log | sed 's/^/    /'; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# ---------------------------------------------------------------------------
# Top-level bench

TOP_BENCH_DIR = build/bench_top
TOP_BENCH_BIN = $(TOP_BENCH_DIR)/obj_dir/lnk_top_tb

TOP_RTL = rtl/lnk_pkg.sv $(filter-out rtl/lnk_pkg.sv,$(wildcard rtl/*.sv))

# The receive latency monitors are bound into the lanes and SRAMs, which the sign-off command's
# bench may not reach, so only this bench builds them in; the RTL's own assertion stands in there.
TOP_BENCH_SOURCES = tb/lnk_top_bench_pkg.sv \
  tb/fakeram_256x128.sv \
  tb/lnk_top_partner.sv \
  tb/lnk_top_fabric_in.sv \
  tb/lnk_top_fabric_out.sv \
  tb/lnk_top_ring_master.sv \
  tb/lnk_top_rx_latency.sv \
  tb/lnk_top_tb.sv

TOP_BENCH_RUNS = workload ppm_plus ppm_minus resets recovery window_edges instances bank_meet

.PHONY: bench-top bench-top-build

bench-top-build: $(TOP_BENCH_BIN)

$(TOP_BENCH_BIN): $(TOP_RTL) $(TOP_BENCH_SOURCES) tb/bench.mk
	@mkdir -p $(TOP_BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) +define+LNK_RX_LATENCY_MONITOR --top-module lnk_top_tb \
	  -Mdir $(TOP_BENCH_DIR)/obj_dir -o lnk_top_tb \
	  $(TOP_RTL) $(ASAP7_CELL_MODELS) $(TOP_BENCH_SOURCES) > $(TOP_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(TOP_BENCH_DIR)/build.log; exit 1; }

# A run that fails counts as open, not as a failure of the target, only while the sign-off
# command's pending list holds it (key lnk_top:bench:run/test=RUN), as that command counts it.
BENCH_PENDING ?= signoff/pending

# Runs pass as the lane bench's do. Under each run come its scenarios' results, their receive
# latency and the run's figures.
bench-top: $(TOP_BENCH_BIN)
	@failed=0; \
	for run in $(TOP_BENCH_RUNS); do \
	  log=$(TOP_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  ./$(TOP_BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log; then \
	    printf '%-28s PASS  %5.1f s\n' "$$run" $$seconds; \
	  else \
	    if grep -q "^lnk_top:bench:run/test=$$run " $(BENCH_PENDING); then \
	      printf '%-28s FAIL  %5.1f s  (%s), open in %s\n' "$$run" $$seconds $$log $(BENCH_PENDING); \
	    else \
	      printf '%-28s FAIL  %5.1f s  (%s)\n' "$$run" $$seconds $$log; \
	      failed=1; \
	    fi; \
	    grep -m 5 -e ERROR -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log | sed 's/^/    /'; \
	  fi; \
	  grep -E '^bench: scenario [a-z_]+ (PASS|FAIL)' $$log | sed 's/^bench: scenario /    /'; \
	  grep -E '^bench: scenario [a-z_]+: [0-9]+ flits timed' $$log | \
	    sed -E 's/^bench: scenario ([a-z_]+): ([0-9]+) flits timed.*at most ([0-9]+) cycles/    \1 receive latency at most \3 cycles over \2 flits/'; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed
