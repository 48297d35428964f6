# ----------------------------------------------------------------------
# rc.mk
# RC table fitted to the routed block
# ----------------------------------------------------------------------

BUILD        ?= build
OPENROAD     ?= openroad
PNR_DIR      ?= $(BUILD)/pnr
PLATFORM_TCL ?= $(BUILD)/tech/platform.tcl
RC_FIT_DIR   ?= $(BUILD)/rcfit
RC_FIT_RUN   ?= r2
RC_THREADS   := 4
RC_PARALLEL  ?= 3

# The calibration times seven candidate tables with the own check's RC
# correlation, RC_PARALLEL sessions at a time with two threads and 2.6 GB
# each, in about ten minutes. RC_PARALLEL=1 keeps the fit under 4 GB.

RC_FIT = $(OPENROAD) -python -exit -no_init scripts/rc_fit.py --odb $(PNR_DIR)/final.odb \
         --spef $(PNR_DIR)/final.spef --platform $(PLATFORM_TCL) --sdc $(FUNC_SDC) --run $(RC_FIT_RUN) \
         --table $(RC_FIT_DIR)/rc_table.tcl --nets $(RC_FIT_DIR)/rc_fit_nets.tsv \
         --calibration $(RC_FIT_DIR)/calibration --threads $(RC_THREADS) --parallel $(RC_PARALLEL)

.PHONY: rc-fit rc-fit-check

# The fresh table stays in the build folder; it replaces flow/rc_table.tcl
# only by hand, because every stage after placement changes with it
rc-fit:
	@mkdir -p $(RC_FIT_DIR)
	@test -f $(PNR_DIR)/final.odb || { echo "rc-fit: no routed database $(PNR_DIR)/final.odb"; exit 1; }
	@test -f $(PNR_DIR)/final.spef || { echo "rc-fit: no extraction $(PNR_DIR)/final.spef"; exit 1; }
	$(RC_FIT) > $(RC_FIT_DIR)/rc_fit.log 2>&1 || { tail -20 $(RC_FIT_DIR)/rc_fit.log; exit 1; }
	@tail -1 $(RC_FIT_DIR)/rc_fit.log

rc-fit-check: rc-fit
	@diff flow/rc_table.tcl $(RC_FIT_DIR)/rc_table.tcl \
	    && echo "rc-fit-check: flow/rc_table.tcl matches a fresh fit" \
	    || { echo "rc-fit-check: flow/rc_table.tcl differs from a fresh fit of $(PNR_DIR)"; exit 1; }
