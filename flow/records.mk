# ----------------------------------------------------------------------
# records.mk
# Pictures and report excerpts for a run record
# ----------------------------------------------------------------------

BUILD           ?= build
OPENROAD        ?= openroad
PNR_DIR         ?= $(BUILD)/pnr
PLATFORM_TCL    ?= $(BUILD)/tech/platform.tcl
RUNS_DIR        ?= runs
RECORDS_THREADS := 2

# The router writes the report of iteration N as route_drc.rpt-N.rpt, from
# N = 1 with -drc_report_iter_step. The 0th iteration is written only under
# set_debug_level DRT report 1, and is taken when present.
RECORDS_PLACED  ?= $(PNR_DIR)/4_place.odb
RECORDS_GRT     ?= $(PNR_DIR)/7_grt.odb
RECORDS_ODB     ?= $(PNR_DIR)/final.odb
RECORDS_SPEF    ?= $(PNR_DIR)/final.spef
RECORDS_DRC     ?= $(firstword $(wildcard $(PNR_DIR)/reports/route_drc.rpt-0.rpt) \
                               $(PNR_DIR)/reports/route_drc.rpt-1.rpt)

RECORDS_PYTHON = QT_QPA_PLATFORM=offscreen $(OPENROAD) -python -exit -no_init -threads $(RECORDS_THREADS)

.PHONY: records records-placement records-congestion records-drc records-paths records-run

# The records read whatever the flow has written, so they build nothing,
# and a missing database or report fails them
records: records-placement records-congestion records-drc records-paths

records-run:
	@test -n "$(RUN)" || { echo "records: give the run name, for example make records RUN=r3"; exit 1; }
	@mkdir -p $(RUNS_DIR)

records-placement: records-run
	$(RECORDS_PYTHON) scripts/placement_png.py $(RECORDS_PLACED) $(RUNS_DIR)/$(RUN)_placement.png

records-congestion: records-run
	$(RECORDS_PYTHON) scripts/congestion_png.py $(RECORDS_GRT) $(RUNS_DIR)/$(RUN)_congestion.png M2 M3

records-drc: records-run
	$(RECORDS_PYTHON) scripts/drc_png.py $(RECORDS_DRC) $(RECORDS_PLACED) $(RUNS_DIR)/$(RUN)_drc_first.png

records-paths: records-run
	PLATFORM_TCL=$(PLATFORM_TCL) FUNC_SDC=$(FUNC_SDC) PATHS_ODB=$(RECORDS_ODB) PATHS_SPEF=$(RECORDS_SPEF) \
	PATHS_OUT=$(RUNS_DIR)/$(RUN)_paths.txt THREADS=$(RECORDS_THREADS) \
	    $(OPENROAD) -exit -no_init scripts/paths_report.tcl > $(BUILD)/records_paths.log 2>&1 \
	    || { tail -5 $(BUILD)/records_paths.log; rm -f $(RUNS_DIR)/$(RUN)_paths.txt; exit 1; }
	@echo "records: $(RUNS_DIR)/$(RUN)_paths.txt, log in $(BUILD)/records_paths.log"
