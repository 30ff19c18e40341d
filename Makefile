SHELL := /bin/bash
export TMPDIR := /tmp

GROUP_CONTEXTS ?= 8
export GROUP_CONTEXTS
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/tsi24.toml

.PHONY: all ci ci-flow check-lock check-bench check-early signoff picture

all: gds

include model/model.mk
include tb/tb.mk
include tests/extra/extra.mk
include scripts/enable_duty.mk
include flow/flow.mk
include flow/dft.mk
include flow/backend.mk
include scripts/antenna_probe.mk
include scripts/gating_equiv.mk
include flow/power.mk
include eco/eco1.mk

check-lock:
	signoff lock

# The bench, mutants and coverage run on release 1.2's patched sources (ECO 1), whose RTL and
# bench differ from the frozen release 1.1 copies in rtl/ and tb/.
check-bench: eco1-src
	signoff run $(ECO_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

check-early: stitch
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(STITCHED_ODB) --out build/signoff/early

# The bench and mutation runs go beside the flow, each with its own share of the cores.
ci: model eco1-model
	$(MAKE) -j2 check-bench ci-flow

ci-flow:
	$(MAKE) flow-ci check-early check-floorplan check-chains

# The whole level from a clean checkout: release 1.1's layout, signed off with the strict
# antenna probe beside it while ECO 1 makes release 1.2's layout from it, then the own scripts
# on release 1.1, the sign-off of the ECO's layout, the own scripts on it and the hand-off views
# of both. Each part runs even when one before it failed, and the target fails if any part did.
signoff:
	$(MAKE) gds
	@status=0; \
	$(MAKE) -k -j3 signoff-full antenna-probe eco1-gds || status=1; \
	$(MAKE) -k scan-sim xprop-sim check-layers gating-equiv || status=1; \
	$(MAKE) -k -j2 eco1-signoff eco1-antenna-probe || status=1; \
	$(MAKE) -k eco1-scan-sim eco1-xprop eco1-check-chains eco1-check-layers eco1-locked-bench || status=1; \
	$(MAKE) handoff HANDOFF_DIR=build/handoff_1.1 || status=1; \
	$(MAKE) eco1-handoff || status=1; \
	exit $$status

# the README's picture, from the finished layout where there is one
LAYOUT_DEF = $(or $(wildcard $(FLOW_BUILD)/finish/tsi24.def),$(FLOW_BUILD)/place/tsi24.def)

picture:
	klayout -b -r flow/image.py -rd layout=$(LAYOUT_DEF) -rd image=doc/images/tsi24_layout.png -rd size=560
