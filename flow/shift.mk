# ----------------------------------------------------------------------
# shift.mk
# Proof of the shift-mode exceptions and its failure test
# ----------------------------------------------------------------------

BUILD         ?= build
PYTHON        ?= python3
PNR_DIR       ?= $(BUILD)/pnr
PLATFORM_TCL  ?= $(BUILD)/tech/platform.tcl
SHIFT_DIR     ?= $(BUILD)/shift
SHIFT_NETLIST ?= $(PNR_DIR)/final.v

SHIFT_PROOF = $(PYTHON) scripts/shift_proof.py --platform $(PLATFORM_TCL)

.PHONY: shift-proof shift-proof-test

# The proof judges whatever netlist the flow has written, so it builds
# nothing, and a missing netlist fails it
shift-proof:
	$(SHIFT_PROOF) --netlist $(SHIFT_NETLIST) --sdc $(SHIFT_SDC) --work $(SHIFT_DIR)/proof

# ----------------------------------------------------------------------
# Failure test
# ----------------------------------------------------------------------

# Each case spoils a copy of the netlist or the SDC, and the proof must then
# fail on the pin that the case names:
#   inverted    an inverter between scan_en and the SE pin of one flop
#   functional  the SE pin of one flop on its own D net
#   scan_input  the SI pin of that flop excepted
#   lockup      the D pin of the lockup latch excepted
#   macro       the write enable of a vector SRAM excepted
SHIFT_CASES = inverted functional scan_input lockup macro

shift-proof-test: shift-proof
	@for case in $(SHIFT_CASES); do \
	    pin=$$($(PYTHON) tests/shift_proof/spoil.py --case $$case --netlist $(SHIFT_NETLIST) --sdc $(SHIFT_SDC) \
	        --report $(SHIFT_DIR)/proof/shift_proof.txt --out $(SHIFT_DIR)/test/$$case) || exit 1; \
	    if $(SHIFT_PROOF) --netlist $(SHIFT_DIR)/test/$$case/netlist.v --sdc $(SHIFT_DIR)/test/$$case/shift.sdc \
	        --work $(SHIFT_DIR)/test/$$case > $(SHIFT_DIR)/test/$$case.log 2>&1; then \
	        echo "shift-proof-test: the $$case copy passed the proof"; exit 1; \
	    fi; \
	    grep -F "shift_proof: FAULT $$pin" $(SHIFT_DIR)/test/$$case.log \
	        || { tail -5 $(SHIFT_DIR)/test/$$case.log; echo "shift-proof-test: $$case did not fail on $$pin"; exit 1; }; \
	done
	@echo "shift-proof-test: every spoiled copy fails on its pin"
