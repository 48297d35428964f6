# ----------------------------------------------------------------------
# Makefile
# Build, test and flow targets of Frevo-TNR
# ----------------------------------------------------------------------

SHELL     := /bin/bash
NUM_PRED  ?= 3
THREADS   ?= 8

# The block's own settings: design, floorplan, grid, test ports,
# constraints and sign-off. Another block gives its file as BLOCK.
BLOCK     ?= blocks/frevo_tnr.mk
include $(BLOCK)

BUILD     ?= build

.PHONY: all
all: place

include flow/settings.mk
include flow/synth.mk
include flow/pnr.mk
include flow/route.mk
include tb/bench.mk
include model/model.mk
include flow/ci.mk
include tests/reset_x/reset_x.mk
include flow/checks.mk
include flow/rc.mk
include flow/shift.mk
include flow/records.mk
include flow/views.mk
include flow/signoff.mk
