# ----------------------------------------------------------------------
# pnr.mk
# Floorplan, power grid, scan swap and placement stages
# ----------------------------------------------------------------------

BUILD               ?= build
PYTHON              ?= python3
OPENROAD            ?= openroad
PNR_DIR             ?= $(BUILD)/pnr
PNR_THREADS         := 4
PLATFORM_TCL        ?= $(BUILD)/tech/platform.tcl
PNR_NETLIST         ?= $(SYNTH_NETLIST)
PLACE_TIMING_DRIVEN ?= 1
PLACE_CHECK         ?= $(PNR_DIR)/4_1_place_global.odb
RUNS_DIR            ?= runs

PNR_ENV = PNR_DIR=$(PNR_DIR) THREADS=$(PNR_THREADS) PLATFORM_TCL=$(PLATFORM_TCL) \
          NETLIST=$(PNR_NETLIST) FUNC_SDC=$(FUNC_SDC) PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
          $(call settings_env,$(sort $(FLOORPLAN_SETTINGS) $(GRID_SETTINGS) $(PLACE_SETTINGS) $(TEST_SETTINGS))) \
          QT_QPA_PLATFORM=offscreen

# Runs one stage with its log and run time; a failed stage leaves no database
define pnr_stage
	@mkdir -p $(PNR_DIR)/logs $(PNR_DIR)/reports
	@rm -f $@
	@echo "pnr: $(1), log in $(PNR_DIR)/logs/$(1).log"
	@start=$$(date +%s); \
	$(PNR_ENV) $(2) > $(PNR_DIR)/logs/$(1).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/logs/$(1).log; rm -f $@; exit 1; }; \
	test -f $@ || { echo "pnr: $(1) wrote no $@"; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee $(PNR_DIR)/reports/$(1).seconds
endef

.PHONY: floorplan pdn scan_swap place_global place place-check layout-png FORCE

FORCE:

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# Each stamp changes only with the content of its stage's inputs, and each
# stage restarts from the database of the stage before.
$(PNR_DIR)/1_floorplan.stamp: $(PNR_NETLIST) $(PLATFORM_TCL) FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/floorplan.py $(FLOORPLAN_HOOK) $(PNR_NETLIST) $(PLATFORM_TCL) \
	    $(call settings_stamp,$(FLOORPLAN_SETTINGS))

$(PNR_DIR)/2_pdn.stamp: FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/pdn.tcl $(call settings_stamp,$(GRID_SETTINGS))

$(PNR_DIR)/3_scan_swap.stamp: $(PLATFORM_TCL) FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/scan_swap.py $(PLATFORM_TCL) $(call settings_stamp,$(TEST_SETTINGS))

$(PNR_DIR)/4_place.stamp: $(PLATFORM_TCL) $(FUNC_SDC) FORCE
	@mkdir -p $(PNR_DIR)
	@$(PYTHON) scripts/hashstamp.py $@ flow/place.tcl flow/rc.tcl flow/rc_table.tcl $(MARGINS) $(PLATFORM_TCL) \
	    $(FUNC_SDC) /opt/signoff/sdc.tcl =PLACE_TIMING_DRIVEN=$(PLACE_TIMING_DRIVEN) \
	    $(call settings_stamp,$(PLACE_SETTINGS) $(TEST_SETTINGS))

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/1_floorplan.stamp
	$(call pnr_stage,1_floorplan,$(OPENROAD) -python -exit -no_init flow/floorplan.py)

$(PNR_DIR)/2_pdn.odb: $(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/2_pdn.stamp
	$(call pnr_stage,2_pdn,$(OPENROAD) -exit -no_init flow/pdn.tcl)

$(PNR_DIR)/3_scan_swap.odb: $(PNR_DIR)/2_pdn.odb $(PNR_DIR)/3_scan_swap.stamp
	$(call pnr_stage,3_scan_swap,$(OPENROAD) -python -exit -no_init flow/scan_swap.py)

$(PNR_DIR)/4_1_place_global.odb: $(PNR_DIR)/3_scan_swap.odb $(PNR_DIR)/4_place.stamp
	$(call pnr_stage,4_1_place_global,PLACE_STEP=global $(OPENROAD) -exit -no_init flow/place.tcl)

$(PNR_DIR)/4_place.odb: $(PNR_DIR)/4_1_place_global.odb $(PNR_DIR)/4_place.stamp
	$(call pnr_stage,4_place,PLACE_STEP=detail $(OPENROAD) -exit -no_init flow/place.tcl)

floorplan:    $(PNR_DIR)/1_floorplan.odb
pdn:          $(PNR_DIR)/2_pdn.odb
scan_swap:    $(PNR_DIR)/3_scan_swap.odb
place_global: $(PNR_DIR)/4_1_place_global.odb
place:        $(PNR_DIR)/4_place.odb

# ----------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------

# The floorplan check reads the start database for utilization and the
# placed one (global by default, as CI places no further) for the rest
place-check: $(PNR_DIR)/3_scan_swap.odb $(PLACE_CHECK)
	$(PNR_ENV) $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py \
	    --start $(PNR_DIR)/3_scan_swap.odb --placed $(PLACE_CHECK) --platform $(PLATFORM_TCL) \
	    --settings flow/place.tcl --settings flow/pdn.tcl

layout-png: $(PNR_DIR)/4_place.odb
	@mkdir -p $(RUNS_DIR)
	$(PNR_ENV) $(OPENROAD) -python -exit -no_init scripts/layout_png.py $< $(RUNS_DIR)/layout.png

# The check must fail on a pin moved to the wrong edge, on signals allowed
# onto the grid layers and on a missing database
CHECK_TEST_DIR := $(PNR_DIR)/check_test
CHECK_FLOORPLAN = $(PNR_ENV) $(OPENROAD) -python -exit -no_init scripts/check_floorplan.py \
                  --start $(PNR_DIR)/3_scan_swap.odb --platform $(PLATFORM_TCL)

.PHONY: place-check-test
place-check-test: $(PNR_DIR)/3_scan_swap.odb
	@mkdir -p $(CHECK_TEST_DIR)
	$(PNR_ENV) $(OPENROAD) -python -exit -no_init tests/check_floorplan/move_pin.py $< $(CHECK_TEST_DIR)/pin_moved.odb \
	    > $(CHECK_TEST_DIR)/move_pin.log 2>&1
	@! $(CHECK_FLOORPLAN) --placed $(CHECK_TEST_DIR)/pin_moved.odb --settings flow/place.tcl \
	    > $(CHECK_TEST_DIR)/pin_moved.log 2>&1
	@grep -q "^FAIL  pin_sides .*blk_data\[0\] on east" $(CHECK_TEST_DIR)/pin_moved.log
	@! $(CHECK_FLOORPLAN) --placed $< --settings tests/check_floorplan/bad_layers.tcl \
	    > $(CHECK_TEST_DIR)/bad_layers.log 2>&1
	@grep -q "^FAIL  flow_routing_layers .*signal up to M9" $(CHECK_TEST_DIR)/bad_layers.log
	@! $(CHECK_FLOORPLAN) --placed $(CHECK_TEST_DIR)/missing.odb --settings flow/place.tcl \
	    > $(CHECK_TEST_DIR)/missing.log 2>&1
	@grep -q "^FAIL  input missing.odb" $(CHECK_TEST_DIR)/missing.log
	@echo "place-check-test: 3 passed, 0 failed"
