# ----------------------------------------------------------------------
# Makefile
# Build, test and flow targets of Frevo-TNR
# ----------------------------------------------------------------------

SHELL     := /bin/bash
BUILD     ?= build
NUM_PRED  ?= 3
THREADS   ?= 8

.PHONY: all
all: place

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
