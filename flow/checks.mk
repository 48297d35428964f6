# ----------------------------------------------------------------------
# checks.mk
# Project checks of the routed block and their failure tests
# ----------------------------------------------------------------------

BUILD           ?= build
PYTHON          ?= python3
PNR_DIR         ?= $(BUILD)/pnr
PLATFORM_TCL    ?= $(BUILD)/tech/platform.tcl
CHECKS_DIR      ?= $(BUILD)/checks
CHECKS_ODB      ?= $(PNR_DIR)/final.odb
CHECKS_SPEF     ?= $(PNR_DIR)/final.spef
CHECKS_ROUTE    ?= $(PNR_DIR)/8_route
CHECKS_ESTIMATE ?= global_routing
CHECKS_THREADS  := 3
CHECKS_TEST     := $(CHECKS_DIR)/test
CHECKS_PENDING  ?= signoff/pending

# CHECKS_SPEF=placement times an unrouted database on the placement
# estimate instead. Such a run fails its parasitics lines, so it never
# stands in for the routed block.
OWN_CHECKS = $(PYTHON) scripts/own_checks.py --pnr $(PNR_DIR) --odb $(CHECKS_ODB) --spef $(CHECKS_SPEF) \
             --route-odb $(CHECKS_ROUTE).odb --route-spef $(CHECKS_ROUTE).spef \
             --estimate $(CHECKS_ESTIMATE) --platform $(PLATFORM_TCL) --sdc $(FUNC_SDC) \
             --kinds $(dir $(PLATFORM_TCL))cell_kinds.txt --threads $(CHECKS_THREADS) --pending $(CHECKS_PENDING)

.PHONY: own-checks own-checks-test own-checks-pending-test own-checks-margin-test

# The checks judge whatever the flow has written, so they build nothing,
# and a missing database or SPEF fails them. A figure that misses under an
# own row of the pending list is OPEN and does not fail the target.
own-checks:
	$(OWN_CHECKS) --out $(CHECKS_DIR)

# ----------------------------------------------------------------------
# Failure tests
# ----------------------------------------------------------------------

# Each case copies the reports of the last own-checks run, spoils one
# input and expects its figure to fail:
#   insertion    a macro clock pin 1 ps over the limit at ff
#   port_skew    a port register spread that is no number
#   utilization  2,000 um2 more cells at the start
#   margin       a post-CTS setup margin of -45 ps, so the stage is optimistic
#   route        the hold slacks before the ECO stage read from a report
#                timed on the final block's SPEF
#   stage        a post-CTS report line with no number
#   slvt         an SLVT share of 26%
#   missing      a routed database that does not exist
#   crash        an empty SDC, on which the clock report stops
#   rc           a SPEF with every resistance ten times larger, judged
#                with no pending row
#   pending      the last run's reports judged with the row of the RC
#                worst error taken out of the pending list
# Each case but pending is judged with an empty pending list, so that a
# row never hides the figure it spoils.
CHECK_CASES = insertion port_skew utilization margin route stage slvt missing crash rc pending
NO_PENDING  = $(CHECKS_TEST)/no_pending
RC_PREFIX   = rc_$(CHECKS_ESTIMATE)

own-checks-test:
	@test -f $(CHECKS_DIR)/own_checks.txt || { echo "own-checks-test: no reports in $(CHECKS_DIR), run own-checks first"; exit 1; }
	@test -f $(CHECKS_SPEF) || { echo "own-checks-test: no SPEF $(CHECKS_SPEF) to spoil"; exit 1; }
	@rm -rf $(CHECKS_TEST)
	@for case in $(CHECK_CASES); do mkdir -p $(CHECKS_TEST)/$$case; cp $(CHECKS_DIR)/*.rpt $(CHECKS_TEST)/$$case/; done
	@printf '# no rows\n' > $(NO_PENDING)

	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/insertion/clock_ff.rpt "insertion clk macro" 6 351.0
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/insertion > $(CHECKS_TEST)/insertion.log 2>&1
	@grep -q "^insertion_clk_ff_macro_max_ps 351.0 350 FAIL$$" $(CHECKS_TEST)/insertion/own_checks.txt

	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/port_skew/clock_ss.rpt "spread clk" 5 n/a
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/port_skew > $(CHECKS_TEST)/port_skew.log 2>&1
	@grep -q "^port_skew_clk_ss_ps - - FAIL$$" $(CHECKS_TEST)/port_skew/own_checks.txt

	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/utilization/utilization.rpt "area start" 4 +2000
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/utilization > $(CHECKS_TEST)/utilization.log 2>&1
	@grep -q "^utilization_start_pct [0-9.]* 52+-1 FAIL$$" $(CHECKS_TEST)/utilization/own_checks.txt

	@cp $(MARGINS) $(CHECKS_TEST)/margin/margins.tcl
	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/margin/margins.tcl "cts" 1 -45
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/margin --margins $(CHECKS_TEST)/margin/margins.tcl \
	    > $(CHECKS_TEST)/margin.log 2>&1
	@grep -q "^margin_setup_ps [-0-9.]* 0..30 FAIL$$" $(CHECKS_TEST)/margin/own_checks.txt

	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/route/route_ff.rpt "parasitics spef" 2 $(CHECKS_SPEF)
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/route > $(CHECKS_TEST)/route.log 2>&1
	@grep -q "^margin_hold_ps - 0..30 FAIL$$" $(CHECKS_TEST)/route/own_checks.txt

	@cp $(PNR_DIR)/reports/cts.rpt $(CHECKS_TEST)/stage/cts.rpt
	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/stage/cts.rpt "clk setup ss" 3 n/a
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/stage --cts-report $(CHECKS_TEST)/stage/cts.rpt \
	    > $(CHECKS_TEST)/stage.log 2>&1
	@grep -q "^margin_setup_ps - 0..30 FAIL$$" $(CHECKS_TEST)/stage/own_checks.txt
	@grep -q "^margin_hold_ps - 0..30 FAIL$$" $(CHECKS_TEST)/stage/own_checks.txt

	@$(PYTHON) tests/own_checks/doctor.py $(CHECKS_TEST)/slvt/vt_share.rpt "FIGURE slvt_share" 2 0.26
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --evaluate-only --out $(CHECKS_TEST)/slvt > $(CHECKS_TEST)/slvt.log 2>&1
	@grep -q "^slvt_share 0.2600 0.25 FAIL$$" $(CHECKS_TEST)/slvt/own_checks.txt

	@! $(OWN_CHECKS) --pending $(NO_PENDING) --out $(CHECKS_TEST)/missing --odb $(CHECKS_TEST)/missing/final.odb > $(CHECKS_TEST)/missing.log 2>&1
	@grep -q "^insertion_clk_ss_register_max_ps - 350 FAIL$$" $(CHECKS_TEST)/missing/own_checks.txt
	@grep -q "^$(RC_PREFIX)_worst_error_pct - 5 FAIL$$" $(CHECKS_TEST)/missing/own_checks.txt
	@grep -q "^slvt_share - 0.25 FAIL$$" $(CHECKS_TEST)/missing/own_checks.txt

	@: > $(CHECKS_TEST)/crash/empty.sdc
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --out $(CHECKS_TEST)/crash --steps clock_ss --sdc $(CHECKS_TEST)/crash/empty.sdc \
	    > $(CHECKS_TEST)/crash.log 2>&1
	@grep -q "^insertion_clk_ss_macro_max_ps - 350 FAIL$$" $(CHECKS_TEST)/crash/own_checks.txt
	@grep -q "^run_clock_ss - 0 FAIL$$" $(CHECKS_TEST)/crash/own_checks.txt

	@$(PYTHON) tests/own_checks/scale_spef.py $(CHECKS_SPEF) $(CHECKS_TEST)/rc/scaled.spef 10 > $(CHECKS_TEST)/rc.log
	@! $(OWN_CHECKS) --pending $(NO_PENDING) --out $(CHECKS_TEST)/rc --steps rc_correlation --spef $(CHECKS_TEST)/rc/scaled.spef \
	    >> $(CHECKS_TEST)/rc.log 2>&1
	@grep -q "^$(RC_PREFIX)_worst_error_pct -[0-9.]* 5 FAIL$$" $(CHECKS_TEST)/rc/own_checks.txt
	@rm -f $(CHECKS_TEST)/rc/scaled.spef

	@grep -q "^$(RC_PREFIX)_worst_error_pct .* OPEN$$" $(CHECKS_DIR)/own_checks.txt \
	    || { echo "own-checks-test: the last run has no OPEN RC worst error to take the row from"; exit 1; }
	@grep -v "^$(RC_PREFIX)_worst_error_pct " $(CHECKS_PENDING) > $(CHECKS_TEST)/pending/pending
	@! $(OWN_CHECKS) --pending $(CHECKS_TEST)/pending/pending --evaluate-only --out $(CHECKS_TEST)/pending \
	    > $(CHECKS_TEST)/pending.log 2>&1
	@grep -q "^$(RC_PREFIX)_worst_error_pct [-0-9.]* 5 FAIL$$" $(CHECKS_TEST)/pending/own_checks.txt
	@echo "own-checks-test: $(words $(CHECK_CASES)) cases fail as they must"

# The verdicts under the pending list on made-up figures, with one row
# taken out, a stale row, a row with no reason and no list (CI)
own-checks-pending-test:
	$(PYTHON) tests/own_checks/pending_test.py $(CHECKS_PENDING) $(CHECKS_TEST)/pending_unit

# The stage margin check on made-up reports of run r6's slacks, and on
# routed-block reports of the wrong SPEF or database or none (CI)
own-checks-margin-test:
	$(PYTHON) tests/own_checks/margin_test.py $(CHECKS_TEST)/margin_unit
