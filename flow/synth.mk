# ----------------------------------------------------------------------
# synth.mk
# Technology set-up, cell list and synthesis rules
# ----------------------------------------------------------------------

PYTHON          ?= python3
PLATFORM_DIR    := $(FLOW_HOME)/platforms/asap7
TECH_DIR        := $(BUILD)/tech
SYNTH_DIR       ?= $(BUILD)/synth
SYNTH_THREADS   := 4
ABC_SCRIPT      ?= delay

YOSYS_VERSION   := $(shell yosys -V 2>/dev/null)
DESIGN_FIELDS   := $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); print(d["top"], *d["files"], *(d.get("inc") or []))' $(DESIGN_JSON) 2>/dev/null)
SYNTH_TOP       := $(firstword $(DESIGN_FIELDS))
SYNTH_SOURCES   := $(wordlist 2, $(words $(DESIGN_FIELDS)), $(DESIGN_FIELDS))
SYNTH_NETLIST   := $(SYNTH_DIR)/$(SYNTH_TOP).v

.PHONY: tech cells synth synth-count FORCE

FORCE:

# ----------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------

# Each stamp is rewritten only when the digest of its inputs changes, so a
# stage reruns on new content and never on dates alone.
$(TECH_DIR)/platform.stamp: FORCE
	@$(PYTHON) scripts/hashstamp.py $@ $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/lib $(PLATFORM_DIR)/lef \
	    =$(PLATFORM_DIR)

$(TECH_DIR)/cells.stamp: $(TECH_DIR)/platform.stamp FORCE
	@$(PYTHON) scripts/hashstamp.py $@ $< flow/cells.py flow/tech.py $(call settings_stamp,$(TECH_SETTINGS))

$(TECH_DIR)/tech.stamp: $(TECH_DIR)/platform.stamp $(TECH_DIR)/cells_report.txt FORCE
	@$(PYTHON) scripts/hashstamp.py $@ $< flow/tech.py $(TECH_DIR)/dont_use.txt $(TECH_DIR)/dont_use_synth.txt \
	    $(call settings_stamp,$(TECH_SETTINGS))

$(SYNTH_DIR)/synth.stamp: $(TECH_DIR)/platform.tcl FORCE
	@test -n "$(SYNTH_TOP)" || { echo "synth: $(DESIGN_JSON) names no top and files"; exit 1; }
	@$(PYTHON) scripts/hashstamp.py $@ flow/synth.tcl $(DESIGN_JSON) $(SYNTH_SOURCES) $< \
	    $(call settings_stamp,$(SYNTH_SETTINGS)) =ABC_SCRIPT=$(ABC_SCRIPT) \
	    "=$(YOSYS_VERSION)"

$(SYNTH_DIR)/stat.stamp: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) scripts/hashstamp.py $@ $< $(SYNTH_DIR)/seconds.txt scripts/cell_count.py $(TECH_DIR)/cell_kinds.txt

# ----------------------------------------------------------------------
# Cell list and technology set-up
# ----------------------------------------------------------------------

$(TECH_DIR)/cells_report.txt: $(TECH_DIR)/cells.stamp
	$(call settings_env,$(TECH_SETTINGS)) $(PYTHON) flow/cells.py $(TECH_DIR)

$(TECH_DIR)/platform.tcl: $(TECH_DIR)/tech.stamp
	$(call settings_env,$(TECH_SETTINGS)) $(PYTHON) flow/tech.py $(TECH_DIR)

cells: $(TECH_DIR)/cells_report.txt

tech: $(TECH_DIR)/platform.tcl

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

# ABC hangs on a long TMPDIR, so it gets /tmp.
$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.stamp
	@rm -f $@
	@echo "synth: $(SYNTH_TOP)$(if $(SYNTH_PARAMETERS), $(SYNTH_PARAMETERS)), log in $(SYNTH_DIR)/yosys.log"
	@start=$$(date +%s); \
	TMPDIR=/tmp TECH_DIR=$(TECH_DIR) SYNTH_DIR=$(SYNTH_DIR) DESIGN_JSON=$(DESIGN_JSON) \
	$(call settings_env,$(SYNTH_SETTINGS)) SYNTH_THREADS=$(SYNTH_THREADS) \
	ABC_SCRIPT=$(ABC_SCRIPT) yosys -c flow/synth.tcl > $(SYNTH_DIR)/yosys.log 2>&1 \
	    || { grep -m5 -B2 ERROR $(SYNTH_DIR)/yosys.log; rm -f $@; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(SYNTH_DIR)/seconds.txt

$(SYNTH_DIR)/stat.txt: $(SYNTH_DIR)/stat.stamp
	$(PYTHON) scripts/cell_count.py $(TECH_DIR)/cell_kinds.txt $(SYNTH_NETLIST) \
	    "synthesis of $(SYNTH_TOP) at SS, $(or $(SYNTH_PARAMETERS),no parameters), ABC script $(ABC_SCRIPT)" \
	    "yosys run time s          $$(cat $(SYNTH_DIR)/seconds.txt)" > $@

synth: $(SYNTH_DIR)/stat.txt

synth-count: $(SYNTH_DIR)/stat.txt
	@cat $<
