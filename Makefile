SHELL := /bin/bash
export TMPDIR := /tmp

GROUP_CONTEXTS ?= 8
export GROUP_CONTEXTS
THREADS ?= 8
SIGNOFF_CONFIG := signoff/tsi24.toml

.PHONY: all ci check-lock check-bench check-early signoff

all: gds

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include flow/dft.mk
include flow/backend.mk

check-lock:
	signoff lock

check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only lock,design,bench --out build/signoff/bench

check-early: place
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(PLACED_ODB) --out build/signoff/early

ci: model check-bench flow-ci check-early check-floorplan

# the whole level from a clean checkout: layout, the sign-off command and the own scripts
signoff: signoff-full scan-sim xprop-sim
