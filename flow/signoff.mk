# ----------------------------------------------------------------------
# signoff.mk
# Sign-off run and own checks of the final views
# ----------------------------------------------------------------------

BUILD            ?= build
OPENROAD         ?= openroad
PNR_DIR          ?= $(BUILD)/pnr
SIGNOFF_THREADS  := 8
SIGNOFF_ARGS     ?=
SIGNOFF_WORK     ?= $(BUILD)/signoff_checks
SIGNOFF_NETLIST  ?= $(PNR_DIR)/final.v
SIGNOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))

SIGNOFF_MAKE = $(MAKE) --no-print-directory -f $(SIGNOFF_MAKEFILE)
SIGNOFF_SCAN = SCAN_SIM_NETLIST=$(SIGNOFF_NETLIST) SCAN_SIM_DIR=$(SIGNOFF_WORK)/scan_sim

.PHONY: signoff

# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv.
# Every step runs whatever the verdict before it. The target fails with
# the exit code of the sign-off command, or with 1 when only an own
# check failed. An own figure that misses under its row of the pending
# list is OPEN, as the sign-off command reports its own rows, and does not
# fail the target.
signoff: $(PNR_DIR)/final.gds views-build
	@mkdir -p $(SIGNOFF_WORK)
	@signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(BUILD)/signoff/$(TOP) -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS); \
	verdict=$$?; \
	\
	own=PASS; \
	$(SIGNOFF_MAKE) own-checks || own=FAIL; \
	if [ $$own = PASS ] && grep -q " OPEN$$" $(CHECKS_DIR)/own_checks.txt; then own=OPEN; fi; \
	\
	scan=PASS; \
	$(SIGNOFF_MAKE) scan-sim $(SIGNOFF_SCAN) || scan=FAIL; \
	\
	reset=PASS; \
	$(SIGNOFF_MAKE) reset-x RESET_X_NETLIST=$(SIGNOFF_NETLIST) RESET_X_BUILD=$(SIGNOFF_WORK)/reset_x || reset=FAIL; \
	\
	power=PASS; \
	fresh=$$(mktemp $(SIGNOFF_WORK)/power_sources.XXXXXX); \
	$(OPENROAD) -python -exit -no_init scripts/power_sources.py $(PNR_DIR)/2_pdn.odb $$fresh \
	    > $(SIGNOFF_WORK)/power_sources.log 2>&1 || power=FAIL; \
	if [ -s $$fresh ] && cmp -s $$fresh $(POWER_TOML); then :; else \
	    echo "signoff: $(POWER_TOML) differs from the sources of $(PNR_DIR)/2_pdn.odb"; \
	    diff $(POWER_TOML) $$fresh | head -10; \
	    power=FAIL; \
	fi; \
	rm -f $$fresh; \
	\
	echo "signoff:  command exit $$verdict  own-checks $$own  scan-sim $$scan  reset-x $$reset  power sources $$power"; \
	if [ $$verdict -ne 0 ]; then exit $$verdict; fi; \
	case "$$own $$scan $$reset $$power" in *FAIL*) exit 1;; esac
