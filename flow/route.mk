# ----------------------------------------------------------------------
# route.mk
# Scan, clock tree, routing and final views
# ----------------------------------------------------------------------

BUILD          ?= build
PYTHON         ?= python3
OPENROAD       ?= openroad
PYTHON_EXE     ?= python3
PNR_DIR        ?= $(BUILD)/pnr
PLATFORM_TCL   ?= $(BUILD)/tech/platform.tcl
ROUTE_THREADS  := 8
DRT_THREADS    := 12
ECO_THREADS    := 8
# Repairs of the ECO stage that need an incremental route: slew and
# capacitance repair (ECO_ELECTRICAL), setup and hold buffers
# (ECO_BUFFERS) and clock leaves later than the insertion target
# (ECO_CLOCK), with the untouched nets held as special nets (flow
# document, section 4.8). Threshold-voltage swaps run either way.
ECO_ELECTRICAL ?= 1
ECO_BUFFERS    ?= 1
ECO_CLOCK      ?= 1
# Passes of the ECO stage at most, each with its own extraction and route.
# Run r8 needed four to repair and left three near pairs after the fourth.
ECO_PASSES     ?= 6
SCAN_SIM_DIR   ?= $(PNR_DIR)/scan_sim
SCAN_SIM_NETLIST ?= $(PNR_DIR)/5_scan.v

ROUTE_ENV = PNR_DIR=$(PNR_DIR) THREADS=$(ROUTE_THREADS) PLATFORM_TCL=$(PLATFORM_TCL) \
            FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) PYTHON_EXE=$(PYTHON_EXE) \
            $(call settings_env,$(TEST_SETTINGS)) QT_QPA_PLATFORM=offscreen

# Runs one stage with its log and run time; a failed stage leaves no database
define route_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@rm -f $@
	@echo "pnr: $(1), log in $(PNR_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(ROUTE_ENV) $(2) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(1).log; rm -f $@; exit 1; }; \
	test -f $@ || { echo "pnr: $(1) wrote no $@"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/reports/$(1).seconds
endef

.PHONY: scan cts_tree cts grt route eco finish signoff-flow scan-sim scan-sim-test FORCE

FORCE:

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# Each stamp changes only with the content of its stage's inputs
ROUTE_COMMON = $(PLATFORM_TCL) $(FUNC_SDC) flow/rc.tcl flow/rc_table.tcl $(MARGINS) /opt/signoff/sdc.tcl \
               $(call settings_stamp,$(TEST_SETTINGS))

$(PNR_DIR)/5_scan.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/scan_stitch.py $(ROUTE_COMMON)

$(PNR_DIR)/6_1_cts_tree.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/cts.tcl flow/cts_setup.tcl $(ROUTE_COMMON)

$(PNR_DIR)/6_cts.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/cts_repair.tcl flow/cts_setup.tcl $(ROUTE_COMMON)

$(PNR_DIR)/7_grt.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/grt.tcl $(ROUTE_COMMON)

$(PNR_DIR)/8_route.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/route.tcl $(ROUTE_COMMON) =DRT_THREADS=$(DRT_THREADS)

$(PNR_DIR)/9_eco.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/eco.tcl flow/vt_swap.tcl flow/eco_clear.py flow/eco_route.py flow/extract.tcl \
	    $(ROUTE_COMMON) \
	    =ECO_THREADS=$(ECO_THREADS) =DRT_THREADS=$(DRT_THREADS) =ECO_BUFFERS=$(ECO_BUFFERS) \
	    =ECO_ELECTRICAL=$(ECO_ELECTRICAL) =ECO_CLOCK=$(ECO_CLOCK) =ECO_PASSES=$(ECO_PASSES)

$(PNR_DIR)/final.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/finish.tcl $(ROUTE_COMMON)

$(PNR_DIR)/final_gds.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/stream_gds.py $(PLATFORM_TCL)

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(PNR_DIR)/5_scan.odb: $(PNR_DIR)/4_place.odb $(PNR_DIR)/5_scan.stamp
	$(call route_stage,5_scan,$(OPENROAD) -python -exit -no_init flow/scan_stitch.py)

$(PNR_DIR)/6_1_cts_tree.odb: $(PNR_DIR)/5_scan.odb $(PNR_DIR)/6_1_cts_tree.stamp
	$(call route_stage,6_1_cts_tree,$(OPENROAD) -exit -no_init flow/cts.tcl)

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/6_1_cts_tree.odb $(PNR_DIR)/6_cts.stamp
	$(call route_stage,6_cts,$(OPENROAD) -exit -no_init flow/cts_repair.tcl)

$(PNR_DIR)/7_grt.odb: $(PNR_DIR)/6_cts.odb $(PNR_DIR)/7_grt.stamp
	$(call route_stage,7_grt,$(OPENROAD) -exit -no_init flow/grt.tcl)

# The detailed router runs alone and takes most of the machine. Its result
# depends on the thread count, which is therefore part of its stamp. A
# route that was stopped resumes from its last snapshot (route.tcl), and
# the log of the stopped part is kept.
$(PNR_DIR)/8_route.odb: $(PNR_DIR)/7_grt.odb $(PNR_DIR)/8_route.stamp
	@if [ -d $(PNR_DIR)/route_snapshots ] && [ -f $(PNR_DIR)/logs/8_route.log ]; then \
	    mv $(PNR_DIR)/logs/8_route.log $(PNR_DIR)/logs/8_route_stopped_$$(date -u +%Y%m%dT%H%M).log; \
	fi
	$(call route_stage,8_route,THREADS=$(DRT_THREADS) $(OPENROAD) -exit -no_init flow/route.tcl)

# Repair on extracted parasitics, with an incremental route
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/8_route.odb $(PNR_DIR)/9_eco.stamp
	$(call route_stage,9_eco,THREADS=$(ECO_THREADS) ECO_ROUTE_THREADS=$(DRT_THREADS) ECO_BUFFERS=$(ECO_BUFFERS) ECO_ELECTRICAL=$(ECO_ELECTRICAL) ECO_CLOCK=$(ECO_CLOCK) ECO_PASSES=$(ECO_PASSES) $(OPENROAD) -exit -no_init flow/eco.tcl)

$(PNR_DIR)/final.odb: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/final.stamp
	$(call route_stage,final,$(OPENROAD) -exit -no_init flow/finish.tcl)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb $(PNR_DIR)/final_gds.stamp
	$(call route_stage,final_gds,$(PYTHON_EXE) flow/stream_gds.py $(PLATFORM_TCL) $(PNR_DIR)/final.def $(TOP) $@)

scan:     $(PNR_DIR)/5_scan.odb
cts_tree: $(PNR_DIR)/6_1_cts_tree.odb
cts:      $(PNR_DIR)/6_cts.odb
grt:      $(PNR_DIR)/7_grt.odb
route:    $(PNR_DIR)/8_route.odb
eco:      $(PNR_DIR)/9_eco.odb
finish:   $(PNR_DIR)/final.gds

signoff-flow: finish

# ----------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------

SCAN_SIM = $(PYTHON) scripts/scan_chains.py --chains $(PNR_DIR)/scan_chains.txt \
           --platform $(PLATFORM_TCL) --threads $(ROUTE_THREADS)

scan-sim: $(PNR_DIR)/5_scan.odb
	$(SCAN_SIM) --netlist $(SCAN_SIM_NETLIST) --work $(SCAN_SIM_DIR)/good

# A chain cut in the middle must fail, and fail alone. The routed netlist is
# spoiled first, then the stitched one, whose chains are the same flops
# without the hold buffers of the later stages.
SCAN_SIM_TEST_NETLISTS ?= $(PNR_DIR)/final.v $(PNR_DIR)/5_scan.v

scan-sim-test: $(PNR_DIR)/final.odb
	@mkdir -p $(SCAN_SIM_DIR)
	@for netlist in $(SCAN_SIM_TEST_NETLISTS); do \
	    name=$$(basename $$netlist .v); \
	    log=$(SCAN_SIM_DIR)/broken_$$name.log; \
	    if $(SCAN_SIM) --netlist $$netlist --work $(SCAN_SIM_DIR)/broken_$$name --break-chain 5 > $$log 2>&1; then \
	        echo "scan-sim-test: $$netlist passed with chain 5 broken"; exit 1; \
	    fi; \
	    grep -q "^SCAN FAIL: 1 chains" $$log \
	        || { tail -n 5 $$log; echo "scan-sim-test: $$netlist did not fail on one chain"; exit 1; }; \
	    grep -q "^chain 5: length .* bits checked, [1-9][0-9]* errors" $$log \
	        || { tail -n 5 $$log; echo "scan-sim-test: $$netlist did not fail on chain 5"; exit 1; }; \
	    echo "scan-sim-test: a broken chain 5 fails the run on $$netlist"; \
	done
