# Top bench on the patched sources of the functional ECO

ECO_BENCH_DIR = $(BUILD_DIR)/bench_top_eco
ECO_BENCH_BIN = $(ECO_BENCH_DIR)/obj_dir/lnk_top_tb
ECO_BENCH_RTL = $(ECO_SOURCES)/rtl/lnk_pkg.sv $(filter-out %/lnk_pkg.sv,$(ECO_RTL_FILES))
ECO_BENCH_SOURCES = $(addprefix $(ECO_SOURCES)/,$(TOP_BENCH_SOURCES))
ECO_RX_CYCLES_LIMIT := 6

.PHONY: eco-bench eco-bench-build

eco-bench-build: $(ECO_BENCH_BIN)

# The patched copy is made anew whenever a patch or a source changes, and the bench with it
$(ECO_BENCH_BIN): $(ECO_SOURCES)/patched tb/bench.mk tb/eco_bench.mk
	@mkdir -p $(ECO_BENCH_DIR)
	$(VERILATOR) $(BENCH_VERILATOR_FLAGS) +define+LNK_RX_LATENCY_MONITOR --top-module lnk_top_tb \
	  -Mdir $(ECO_BENCH_DIR)/obj_dir -o lnk_top_tb \
	  $(ECO_BENCH_RTL) $(ASAP7_CELL_MODELS) $(ECO_BENCH_SOURCES) > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -40 $(ECO_BENCH_DIR)/build.log; exit 1; }

# Runs pass as those of bench-top do. A run also fails when a scenario reports no receive
# latency or one above the limit, so that a bench built without its monitors cannot pass.
eco-bench: $(ECO_BENCH_BIN)
	@echo "eco bench: patched RTL and bench in $(ECO_SOURCES), logs in $(ECO_BENCH_DIR)"
	@failed=0; \
	for run in $(TOP_BENCH_RUNS); do \
	  log=$(ECO_BENCH_DIR)/$$run.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_BENCH_BIN) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  scenarios=$$(grep -cE '^bench: scenario [a-z_]+ (PASS|FAIL)' $$log); \
	  latencies=$$(grep -E '^bench: scenario [a-z_]+: [0-9]+ flits timed' $$log | sed -E 's/.*at most ([0-9]+) cycles.*/\1/'); \
	  timed=$$(echo "$$latencies" | grep -c '[0-9]'); \
	  slow=$$(echo "$$latencies" | awk '$$1 > $(ECO_RX_CYCLES_LIMIT)' | wc -l); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log \
	     && [ $$scenarios -gt 0 ] && [ $$timed -eq $$scenarios ] && [ $$slow -eq 0 ]; then \
	    printf '%-28s PASS  %5.1f s\n' "$$run" $$seconds; \
	  else \
	    printf '%-28s FAIL  %5.1f s  (%s)\n' "$$run" $$seconds $$log; \
	    grep -m 5 -e ERROR -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' $$log | sed 's/^/    /'; \
	    if [ $$timed -ne $$scenarios ]; then \
	      echo "    $$timed of $$scenarios scenarios report their receive latency"; \
	    fi; \
	    if [ $$slow -ne 0 ]; then \
	      echo "    $$slow of $$scenarios scenarios above $(ECO_RX_CYCLES_LIMIT) cycles of receive latency"; \
	    fi; \
	    failed=1; \
	  fi; \
	  grep -E '^bench: scenario [a-z_]+ (PASS|FAIL)' $$log | sed 's/^bench: scenario /    /'; \
	  grep -E '^bench: scenario [a-z_]+: [0-9]+ flits timed' $$log | \
	    sed -E 's/^bench: scenario ([a-z_]+): ([0-9]+) flits timed.*at most ([0-9]+) cycles/    \1 receive latency at most \3 cycles over \2 flits/'; \
	  grep '^FIGURE' $$log | sed 's/^/    /'; \
	done; \
	exit $$failed
