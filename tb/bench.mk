# ----------------------------------------------------------------------
# bench.mk
# Testbench build and runs under Verilator
# ----------------------------------------------------------------------

BENCH_BUILD   ?= $(BUILD)/bench
BENCH_THREADS := 2

# Design sources, package first
BENCH_RTL := rtl/tnr_pkg.sv $(filter-out rtl/tnr_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Models of the kit cells and macros, then the testbench
BENCH_TB := tb/models/icg_model.sv \
            tb/models/fakeram_256x128.sv \
            tb/models/fakeram7_256x32.sv \
            tb/tb_case_pkg.sv \
            tb/tb_ahb_master.sv \
            tb/tb_decoder.sv \
            tb/tb_fetcher.sv \
            tb/tb_sink.sv \
            tb/tb_frevo_tnr.sv

# Checks bound into the design, outside the sign-off bench, which must not
# reach inside the design
BENCH_BOUND := tb/tb_left_loop_check.sv

BENCH_OPTIONS   := --binary --timing --assert -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
                   --timescale 1ns/1ps --top-module tb_frevo_tnr
BENCH_VERILATOR := verilator $(BENCH_OPTIONS) --threads $(BENCH_THREADS)

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# One run a word, its plusargs joined by commas; +period_ns=1 is added last
BENCH_RUNS := +test=workload,+fetch_latency=2 \
              +test=static,+gaps=10,+seed=2 \
              +test=pan,+seed=3 \
              +test=left,+steady_period=16 \
              +test=limits,+fetch_latency=0,+gaps=5,+hold_far=300,+seed=4 \
              +test=edges,+seed=5 \
              +test=wide,+fetch_latency=2 \
              +test=backpressure,+seed=6 \
              +test=starvation,+seed=7 \
              +test=switch,+gaps=10,+seed=8 \
              +test=core_reset,+fetch_release=10,+seed=9 \
              +test=fabric_reset,+gaps=5,+seed=10

BENCH_LEFT := +test=left,+steady_period=16

# Runs beyond the twelve of the sign-off bench. In the bounded starvation run
# the fetcher pauses only within the two cycles that the fetch interface
# allows, so the block period must hold. The counter run replays one 64x16
# frame until FRAME_COUNT has passed bit 14, which takes about two minutes, so
# make bench leaves it out.
BENCH_EXTRA   := +test=starvation,+bounded_pauses,+steady_period=16,+seed=11
BENCH_COUNTER := +test=counter,+laps=16400

# A run passes when its last line from the testbench is BENCH PASS. The
# logs go beside the executable, or into the folder given third.
define bench_loop
failed=0; \
logs=$(or $(3),$(1)); \
mkdir -p $$logs; \
rm -f $$logs/summary.txt; \
for run in $(2); do \
    args=$$(echo "$$run" | tr ',' ' '); \
    name=$$(echo "$$run" | sed 's/^+test=\([^,]*\).*/\1/'); \
    start=$$(date +%s.%N); \
    $(1)/tb $$args +period_ns=1 > $$logs/$$name.log 2>&1; \
    seconds=$$(awk -v s=$$start -v f=$$(date +%s.%N) 'BEGIN { printf "%.1f", f - s }'); \
    last=$$(grep -v '^- ' $$logs/$$name.log | tail -n 1); \
    figure=$$(grep '^FIGURE cycles_per_block' $$logs/$$name.log | cut -d ' ' -f 3); \
    if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
    printf '%-8s %-14s %-5s %6s s  %s\n' "$$(basename $$logs)" "$$name" "$$verdict" "$$seconds" "$$figure" | tee -a $$logs/summary.txt; \
done; \
test $$failed = 0
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: bench bench-build bench-np bench-counter

bench-build: $(BENCH_BUILD)/default/tb

$(BENCH_BUILD)/default/tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND)
	mkdir -p $(BENCH_BUILD)/default
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/default -o tb $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND) \
	    > $(BENCH_BUILD)/default/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/default/build.log; exit 1)

bench: $(BENCH_BUILD)/default/tb
	@result=0; \
	( $(call bench_loop,$(BENCH_BUILD)/default,$(BENCH_RUNS)) ) || result=1; \
	( $(call bench_loop,$(BENCH_BUILD)/default,$(BENCH_EXTRA),$(BENCH_BUILD)/default/extra) ) || result=1; \
	exit $$result

# The long counter run is faster on one thread than on two
$(BENCH_BUILD)/counter/tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND)
	mkdir -p $(BENCH_BUILD)/counter
	verilator $(BENCH_OPTIONS) -Mdir $(BENCH_BUILD)/counter -o tb $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND) \
	    > $(BENCH_BUILD)/counter/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/counter/build.log; exit 1)

bench-counter: $(BENCH_BUILD)/counter/tb
	@$(call bench_loop,$(BENCH_BUILD)/counter,$(BENCH_COUNTER))

# The design takes NUM_PRED from the define, and the testbench reads it too
$(BENCH_BUILD)/np%/tb: $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND)
	mkdir -p $(BENCH_BUILD)/np$*
	$(BENCH_VERILATOR) +define+TNR_NUM_PRED=$* -Mdir $(BENCH_BUILD)/np$* -o tb $(BENCH_RTL) $(BENCH_TB) $(BENCH_BOUND) \
	    > $(BENCH_BUILD)/np$*/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/np$*/build.log; exit 1)

bench-np: $(BENCH_BUILD)/np2/tb $(BENCH_BUILD)/np4/tb
	@result=0; \
	( $(call bench_loop,$(BENCH_BUILD)/np2,$(BENCH_LEFT)) ) || result=1; \
	( $(call bench_loop,$(BENCH_BUILD)/np4,$(BENCH_LEFT)) ) || result=1; \
	exit $$result
