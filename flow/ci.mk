# ----------------------------------------------------------------------
# ci.mk
# Continuous integration target of Frevo-TNR
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/frevo_tnr.toml
CI_PLACED      := $(BUILD)/pnr/4_1_place_global.odb

# Any failing step stops the target, and so fails CI
.PHONY: ci
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci
	$(MAKE) place_global
	signoff run $(SIGNOFF_CONFIG) --early $(CI_PLACED) -j $(THREADS) --out $(BUILD)/signoff/ci.early
	$(MAKE) place-check
