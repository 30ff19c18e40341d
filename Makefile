SHELL := /bin/bash
export TMPDIR := /tmp

GROUP_CONTEXTS ?= 8
export GROUP_CONTEXTS
THREADS ?= 8
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CONFIG := signoff/tsi24.toml

.PHONY: all ci ci-flow check-lock check-bench check-early signoff check-version-ties check-version-ties-placed check-clock-headroom spare-report metal-trial netlist-diff picture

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
	$(MAKE) flow-ci check-early check-floorplan check-chains check-chains-bad-spare check-chains-spare-in-use check-version-ties-placed

# The whole level from a clean checkout: the layout, its sign-off with the strict antenna probe
# beside it, then the own scripts, the hand-off views and the metal-only trial. Each part runs
# even when one before it failed, and the target fails if any part did.
signoff:
	$(MAKE) gds
	@status=0; \
	$(MAKE) -k -j2 signoff-full antenna-probe || status=1; \
	$(MAKE) -k scan-sim xprop-sim check-chains check-floorplan check-layers check-clock-headroom check-version-ties gating-equiv spare-report || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) metal-trial || status=1; \
	exit $$status

# the IDCODE version bits on their own kept tie pairs (CHECK_ODB for another database)
check-version-ties: $(FINAL_ODB)
	openroad -no_init -no_splash -exit scripts/check_version_ties.tcl

check-version-ties-placed: $(PLACED_ODB)
	CHECK_ODB=$(PLACED_ODB) openroad -no_init -no_splash -exit scripts/check_version_ties.tcl

# a free load on every net above the clock tree's leaves (CHECK_ODB for another database)
check-clock-headroom: $(FINAL_ODB)
	openroad -no_init -no_splash -exit scripts/check_clock_headroom.tcl

# each register's distance to its nearest spare cluster, and the cost of a spare there against
# its slack at slow with sign-off's parasitics, by unit; the spares' share of cells, area and
# leakage
SPARE_SIGNOFF ?= build/signoff/full

spare-report: $(FINAL_ODB)
	@test -s $(SPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	  || { echo "spare-report: no slow parasitics in $(SPARE_SIGNOFF): run the sign-off first"; exit 1; }
	SPARE_SPEF=$(SPARE_SIGNOFF)/parasitics/slow_1p08V_125C.spef SPARE_REPORT=$(FLOW_BUILD)/finish/spares.rpt \
	  openroad -no_init -no_splash -exit -threads $(THREADS) scripts/spare_report.tcl > $(FLOW_BUILD)/finish/spare_report.log 2>&1 \
	  || { tail -20 $(FLOW_BUILD)/finish/spare_report.log; exit 1; }
	@cat $(FLOW_BUILD)/finish/spares.rpt

# Metal-only trial on the final database: IDCODE version bit TRIAL_BIT set by its pair's
# other tie, routed and streamed, then the sign-off command's frozen check against the final
# database with the base layers kept. It changes no file of the final layout.
TRIAL_BUILD := build/metal_trial
TRIAL_BIT ?= 28

metal-trial: $(FINAL_ODB)
	@rm -rf $(TRIAL_BUILD) && mkdir -p $(TRIAL_BUILD)/flow/finish
	TRIAL_START=$(FINAL_ODB) TRIAL_BIT=$(TRIAL_BIT) FLOW_BUILD=$(TRIAL_BUILD)/flow \
	  openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) flow/metal_trial.tcl > $(TRIAL_BUILD)/trial.log 2>&1 \
	  || { tail -20 $(TRIAL_BUILD)/trial.log; exit 1; }
	@cat $(TRIAL_BUILD)/flow/finish/trial.rpt
	$(MAKE) --no-print-directory FLOW_BUILD=$(TRIAL_BUILD)/flow -o $(TRIAL_BUILD)/flow/finish/tsi24.odb \
	  $(TRIAL_BUILD)/flow/finish/tsi24.gds
	python3 flow/trial_config.py $(SIGNOFF_CONFIG) $(TRIAL_BUILD) $(FINAL_ODB) > $(TRIAL_BUILD)/trial.toml
	signoff run $(TRIAL_BUILD)/trial.toml --only frozen --out build/signoff/metal_trial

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
