# ----------------------------------------------------------------------
# ci.mk
# Continuous integration target of Frevo-TNR
# ----------------------------------------------------------------------

CI_PLACED      := $(BUILD)/pnr/4_1_place_global.odb

# The function checks and the flow share no file, so they run side by side.
# Any failing step stops its branch, and make then fails CI. Global placement
# runs without its timing-driven mode, which takes most of that step: the
# checks made here (constraints, taps, the floorplan) do not depend on it.
.PHONY: ci ci-function ci-layout
ci:
	$(MAKE) -j2 ci-function ci-layout

# make bench adds the left-loop gap check, which the sign-off bench cannot hold
ci-function:
	$(MAKE) bench
	$(MAKE) own-checks-pending-test
	$(MAKE) own-checks-margin-test
	$(MAKE) views-sdc-test
	$(MAKE) views-conditions-test
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/ci

ci-layout:
	$(MAKE) place_global PLACE_TIMING_DRIVEN=0
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(CI_PLACED) -j 4 --out $(BUILD)/signoff/ci.early
	$(MAKE) place-check place-check-test PLACE_TIMING_DRIVEN=0
	$(MAKE) reset-x reset-x-test
