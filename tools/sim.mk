# The testbench in the simulator, run by run, as the bench target runs it in Verilator. The
# simulator's own lines, which begin with 'poppy: ' (a count of warnings like those it showed comes
# after the run), are left out of the test of the last line.

BENCH_SIM_BUILD ?= build/bench-sim
BENCH_SIM_SEED ?= 1

.PHONY: bench-sim

bench-sim: $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@test -n "$(BENCH_CELLS)" || { echo "bench-sim: no functional model of sg13g2_slgcp_1 (tb/models/sg13g2_slgcp_1.v)"; exit 1; }
	@mkdir -p $(BENCH_SIM_BUILD)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  start=$$(date +%s.%N); \
	  poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(BENCH_SIM_SEED) \
	    $(BENCH_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAM) +test=$$run +period_ns=$(BENCH_PERIOD_NS) \
	    > $(BENCH_SIM_BUILD)/$$run.log 2>&1; \
	  status=$$?; \
	  end=$$(date +%s.%N); \
	  seconds=$$(echo "$$end - $$start" | bc); \
	  figure=$$(grep '^FIGURE' $(BENCH_SIM_BUILD)/$$run.log | tr '\n' ' '); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v -e '^- ' -e '^poppy: ' $(BENCH_SIM_BUILD)/$$run.log | tail -n 1)" = "BENCH PASS" ] \
	     && ! grep -q 'BENCH FAIL' $(BENCH_SIM_BUILD)/$$run.log; then \
	    printf '%-14s pass %6.1f s %s\n' $$run $$seconds "$$figure"; \
	  else \
	    printf '%-14s FAIL %6.1f s %s\n' $$run $$seconds "$$(grep -m1 'BENCH FAIL' $(BENCH_SIM_BUILD)/$$run.log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

# The two-unit runs in the simulator, one process for each run and fiber length, as the pair
# target runs them in Verilator
PAIR_SIM_BUILD ?= build/pair-sim

.PHONY: pair-sim

pair-sim: $(PAIR_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@test -n "$(BENCH_CELLS)" || { echo "pair-sim: no functional model of sg13g2_slgcp_1 (tb/models/sg13g2_slgcp_1.v)"; exit 1; }
	@mkdir -p $(PAIR_SIM_BUILD)
	@for job in $(PAIR_JOBS_LIST); do echo $$job | tr ':' ' '; done | \
	  xargs -P $(PAIR_JOBS) -L 1 sh -c ' \
	    log=$(PAIR_SIM_BUILD)/$$0_$$1.log; \
	    poppy sim +define+FUNCTIONAL --timescale 1ns/1ps --top $(PAIR_TOP) --seed $(BENCH_SIM_SEED) \
	      $(PAIR_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAM) \
	      +test=$$0 +fiber_words=$$1 +period_ns=$(BENCH_PERIOD_NS) $(PAIR_ARGS) > $$log 2>&1; \
	    status=$$?; \
	    figure=$$(grep "^FIGURE" $$log | tr "\n" " "); \
	    if [ $$status -eq 0 ] && [ "$$(grep -v -e "^- " -e "^poppy: " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      printf "%-18s %5s pass %s\n" $$0 $$1 "$$figure"; \
	    else \
	      printf "%-18s %5s FAIL %s %s\n" $$0 $$1 "$$figure" "$$(grep -m1 "BENCH FAIL" $$log)"; \
	      exit 1; \
	    fi' > $(PAIR_SIM_BUILD)/summary; \
	status=$$?; \
	sort -k1,1 -k2,2n $(PAIR_SIM_BUILD)/summary; \
	test $$status -eq 0
