# ----------------------------------------------------------------------
# model.mk
# Reference model checks and testbench case generation
# ----------------------------------------------------------------------

MODEL_PYTHON ?= python3
MODEL_BUILD  ?= $(or $(BUILD),build)/model
MODEL_ENV    := OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1

.PHONY: cases model-check

cases:
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --output tests/cases

model-check:
	mkdir -p $(MODEL_BUILD)
	$(MODEL_ENV) $(MODEL_PYTHON) model/tnr_model.py --self-check
	$(MODEL_ENV) $(MODEL_PYTHON) model/gen_cases.py --check --output tests/cases --scratch $(MODEL_BUILD)
