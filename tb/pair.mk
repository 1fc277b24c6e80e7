# Two-unit testbench: build and runs

PAIR_BUILD ?= build/pair
PAIR_TOP := prx_pair_tb
PAIR_FILES := tb/prx_tb_pkg.sv tb/usb_partner.sv tb/ahb_master.sv tb/pair_tb.sv
PAIR_BINARY := $(PAIR_BUILD)/obj_dir/$(PAIR_TOP)
PAIR_OPT ?= -O1

# Each run goes once for every fiber length of its own, or of PAIR_FIBERS when that is set, one
# process each, at most PAIR_JOBS at once.
PAIR_RUNS ?= out_rate_pair in_rate_pair two_held_pair three_held_pair set_interface_pair interface_in_pair \
             interface_out_pair
PAIR_FIBERS ?=
PAIR_FIBERS_out_rate_pair := 8 500 1250 1750 1875 2000
PAIR_FIBERS_in_rate_pair := 8 500 1250 1750 1875 2000
PAIR_FIBERS_two_held_pair := 2000 2300 2600
PAIR_FIBERS_three_held_pair := 2000 2234
PAIR_FIBERS_set_interface_pair := 40 340
PAIR_FIBERS_interface_in_pair := 600 1263 1500
PAIR_FIBERS_interface_out_pair := 40 340
PAIR_JOBS ?= 4
PAIR_ARGS ?=
PAIR_JOBS_LIST = $(foreach run,$(PAIR_RUNS),$(foreach words,$(or $(PAIR_FIBERS),$(PAIR_FIBERS_$(run))),$(run):$(words)))

.PHONY: pair pair-build

pair-build: $(PAIR_BINARY)

$(PAIR_BINARY): $(PAIR_FILES) $(BENCH_RTL) $(BENCH_CELLS)
	@test -n "$(BENCH_CELLS)" || { echo "pair: no functional model of sg13g2_slgcp_1 (tb/models/sg13g2_slgcp_1.v)"; exit 1; }
	@mkdir -p $(PAIR_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	  --top-module $(PAIR_TOP) -j $(BENCH_THREADS) --Mdir $(PAIR_BUILD)/obj_dir -o $(PAIR_TOP) \
	  --output-split-cfuncs 1000 --output-groups $(BENCH_THREADS) -MAKEFLAGS "OPT_FAST=$(PAIR_OPT) OPT_GLOBAL=-O1" \
	  $(PAIR_FILES) $(BENCH_RTL) $(BENCH_CELLS) $(BENCH_SRAM) > $(PAIR_BUILD)/build.log 2>&1 \
	  || { tail -30 $(PAIR_BUILD)/build.log; exit 1; }

# A run passes as a bench run does: its last line is BENCH PASS and no line says BENCH FAIL.
pair: $(PAIR_BINARY)
	@for job in $(PAIR_JOBS_LIST); do echo $$job | tr ':' ' '; done | \
	  xargs -P $(PAIR_JOBS) -L 1 sh -c ' \
	    log=$(PAIR_BUILD)/$$0_$$1.log; \
	    $(PAIR_BINARY) +test=$$0 +fiber_words=$$1 +period_ns=$(BENCH_PERIOD_NS) $(PAIR_ARGS) > $$log 2>&1; \
	    figure=$$(grep "^FIGURE" $$log | tr "\n" " "); \
	    if [ "$$(grep -v "^- " $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	      printf "%-18s %5s pass %s\n" $$0 $$1 "$$figure"; \
	    else \
	      printf "%-18s %5s FAIL %s %s\n" $$0 $$1 "$$figure" "$$(grep -m1 "BENCH FAIL" $$log)"; \
	      exit 1; \
	    fi' > $(PAIR_BUILD)/summary; \
	status=$$?; \
	sort -k1,1 -k2,2n $(PAIR_BUILD)/summary; \
	test $$status -eq 0
