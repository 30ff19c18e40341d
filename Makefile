SHELL := /bin/bash
export TMPDIR := /tmp

GROUP_CONTEXTS ?= 8
export GROUP_CONTEXTS
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/tsi24.toml

.PHONY: all ci ci-flow check-lock check-bench check-early signoff netlist-diff picture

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

check-lock:
	signoff lock

check-bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants,coverage --out build/signoff/bench

check-early: stitch
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $(STITCHED_ODB) --out build/signoff/early

# The bench and mutation runs go beside the flow, each with its own share of the cores.
ci: model
	$(MAKE) -j2 check-bench ci-flow

ci-flow:
	$(MAKE) flow-ci check-early check-floorplan check-chains

# The whole level from a clean checkout: the layout, its sign-off with the strict antenna probe
# beside it, then the own scripts and the hand-off views. Each part runs even when one before
# it failed, and the target fails if any part did.
signoff:
	$(MAKE) gds
	@status=0; \
	$(MAKE) -k -j2 signoff-full antenna-probe || status=1; \
	$(MAKE) -k scan-sim xprop-sim check-chains check-floorplan check-layers gating-equiv || status=1; \
	$(MAKE) handoff || status=1; \
	exit $$status

# Netlist difference by register name between two syntheses, the start of a functional ECO
DIFF_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

netlist-diff:
	@test -n "$(OLD_NETLIST)" -a -n "$(NEW_NETLIST)" || { echo "netlist-diff: set OLD_NETLIST and NEW_NETLIST"; exit 1; }
	@mkdir -p build/netlist_diff
	python3 flow/netlist_diff.py $(OLD_NETLIST) $(NEW_NETLIST) $(DIFF_LIBERTY) --out build/netlist_diff

# the README's picture, from the finished layout where there is one
LAYOUT_DEF = $(or $(wildcard $(FLOW_BUILD)/finish/tsi24.def),$(FLOW_BUILD)/place/tsi24.def)

picture:
	klayout -b -r flow/image.py -rd layout=$(LAYOUT_DEF) -rd image=doc/images/tsi24_layout.png -rd size=560
