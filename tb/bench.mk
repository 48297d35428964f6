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

BENCH_VERILATOR := verilator --binary --timing --assert -j $(BENCH_THREADS) --threads $(BENCH_THREADS) \
                   -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY --timescale 1ns/1ps \
                   --top-module tb_frevo_tnr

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

# A run passes when its last line from the testbench is BENCH PASS
define bench_loop
failed=0; \
rm -f $(1)/summary.txt; \
for run in $(2); do \
    args=$$(echo "$$run" | tr ',' ' '); \
    name=$$(echo "$$run" | sed 's/^+test=\([^,]*\).*/\1/'); \
    start=$$(date +%s.%N); \
    $(1)/tb $$args +period_ns=1 > $(1)/$$name.log 2>&1; \
    seconds=$$(awk -v s=$$start -v f=$$(date +%s.%N) 'BEGIN { printf "%.1f", f - s }'); \
    last=$$(grep -v '^- ' $(1)/$$name.log | tail -n 1); \
    figure=$$(grep '^FIGURE cycles_per_block' $(1)/$$name.log | cut -d ' ' -f 3); \
    if [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=1; fi; \
    printf '%-8s %-14s %-5s %6s s  %s\n' "$(notdir $(1))" "$$name" "$$verdict" "$$seconds" "$$figure" | tee -a $(1)/summary.txt; \
done; \
test $$failed = 0
endef

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

.PHONY: bench bench-build bench-np

bench-build: $(BENCH_BUILD)/default/tb

$(BENCH_BUILD)/default/tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)/default
	$(BENCH_VERILATOR) -Mdir $(BENCH_BUILD)/default -o tb $(BENCH_RTL) $(BENCH_TB) \
	    > $(BENCH_BUILD)/default/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/default/build.log; exit 1)

bench: $(BENCH_BUILD)/default/tb
	@$(call bench_loop,$(BENCH_BUILD)/default,$(BENCH_RUNS))

# The design takes NUM_PRED from the define, and the testbench reads it too
$(BENCH_BUILD)/np%/tb: $(BENCH_RTL) $(BENCH_TB)
	mkdir -p $(BENCH_BUILD)/np$*
	$(BENCH_VERILATOR) +define+TNR_NUM_PRED=$* -Mdir $(BENCH_BUILD)/np$* -o tb $(BENCH_RTL) $(BENCH_TB) \
	    > $(BENCH_BUILD)/np$*/build.log 2>&1 || (tail -n 40 $(BENCH_BUILD)/np$*/build.log; exit 1)

bench-np: $(BENCH_BUILD)/np2/tb $(BENCH_BUILD)/np4/tb
	@result=0; \
	( $(call bench_loop,$(BENCH_BUILD)/np2,$(BENCH_LEFT)) ) || result=1; \
	( $(call bench_loop,$(BENCH_BUILD)/np4,$(BENCH_LEFT)) ) || result=1; \
	exit $$result
