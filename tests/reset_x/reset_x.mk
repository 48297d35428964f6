# ----------------------------------------------------------------------
# reset_x.mk
# Four-state reset simulation under Icarus
# ----------------------------------------------------------------------

BUILD           ?= build
PYTHON          ?= python3
NUM_PRED        ?= 3
RESET_X_BUILD   ?= $(BUILD)/reset_x
RESET_X_NETLIST ?= $(BUILD)/synth/frevo_tnr.v

RESET_X = $(PYTHON) scripts/reset_x.py --work $(RESET_X_BUILD) --num-pred $(NUM_PRED)

.PHONY: reset-x reset-x-test

# A missing netlist is built first. An existing one is taken as it is, to
# avoid a synthesis run whenever a stamp of the flow has moved.
reset-x: $(if $(wildcard $(RESET_X_NETLIST)),,$(RESET_X_NETLIST))
	$(RESET_X) --rtl --netlist $(RESET_X_NETLIST)

# An RTL copy without the out_valid reset must fail on out_valid alone
reset-x-test:
	@mkdir -p $(RESET_X_BUILD)
	@! $(RESET_X) --break-reset > $(RESET_X_BUILD)/broken.log 2>&1 \
	    || { cat $(RESET_X_BUILD)/broken.log; echo "reset-x-test: the broken RTL passed"; exit 1; }
	@grep -q "^broken: RESET-X FAIL: unknown after [0-9.]* ns: out_valid$$" $(RESET_X_BUILD)/broken.log \
	    || { cat $(RESET_X_BUILD)/broken.log; echo "reset-x-test: the run did not name out_valid alone"; exit 1; }
	@echo "reset-x-test: an RTL copy without the out_valid reset fails on out_valid"
