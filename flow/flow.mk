FLOW_BUILD ?= build/flow
FLOW_THREADS ?= $(or $(THREADS),8)
FLOW_SDC_DIR ?= constraints
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := func scan_shift mbist
PLACED_ODB := $(FLOW_BUILD)/place/tsi24.odb

export FLOW_BUILD FLOW_THREADS FLOW_SDC_DIR RTL_FILES GROUP_CONTEXTS

OPENROAD := openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
FLOW_SETTINGS := flow/settings.tcl flow/common.tcl
SDC_FILES = $(foreach mode,$(MODES),$(FLOW_SDC_DIR)/$(mode).sdc)

.PHONY: synth size-table floorplan pdn scan gpl place congestion flow-ci check-floorplan flow-clean
.PHONY: FORCE
FORCE:

# Each stage keeps a checksum of its inputs, rewritten only when it changes, so a stage
# runs again only when a script, a setting or the stage before it changed in content.
define stamp
	@mkdir -p $(dir $@)
	@{ sha1sum $(1); echo '$(2)'; } | sha1sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# run STAGE TOOL: times the stage and keeps its whole output
define run
	@echo "flow: $(1)"
	@mkdir -p $(FLOW_BUILD)/$(1); start=$$(date +%s); \
	if $(2) > $(FLOW_BUILD)/$(1)/$(1).log 2>&1; then \
	  echo "$(1) $$(( $$(date +%s) - start )) s" > $(FLOW_BUILD)/$(1)/runtime.txt; \
	else \
	  tail -25 $(FLOW_BUILD)/$(1)/$(1).log; rm -f $@; exit 1; \
	fi
endef

# synthesis
$(FLOW_BUILD)/synth/inputs.sha: FORCE
	$(call stamp,flow/synth.tcl flow/abc.script flow/settings.tcl $(RTL_FILES),GROUP_CONTEXTS=$(GROUP_CONTEXTS))

$(FLOW_BUILD)/synth/tsi24.v: $(FLOW_BUILD)/synth/inputs.sha
	$(call run,synth,yosys -c flow/synth.tcl)

synth: $(FLOW_BUILD)/synth/tsi24.v

# size of each unit for the specification, from a synthesis that keeps the
# hierarchy, at the built GROUP_CONTEXTS and at 4, the fewest accepted
$(FLOW_BUILD)/synth_units_%/stat.json: flow/synth_units.tcl flow/abc.script flow/settings.tcl $(RTL_FILES)
	@echo "flow: synthesis by unit, GROUP_CONTEXTS=$*"
	@mkdir -p $(dir $@)
	@GROUP_CONTEXTS=$* yosys -c flow/synth_units.tcl > $(dir $@)synth_units.log 2>&1 \
	  || { tail -25 $(dir $@)synth_units.log; exit 1; }

$(FLOW_BUILD)/place/spares.txt: $(PLACED_ODB) scripts/spare_table.tcl
	$(OPENROAD) scripts/spare_table.tcl > $@.tmp && mv $@.tmp $@

size-table: $(FLOW_BUILD)/synth_units_$(GROUP_CONTEXTS)/stat.json $(FLOW_BUILD)/synth_units_4/stat.json synth \
  $(FLOW_BUILD)/place/spares.txt
	python3 scripts/size_table.py $(FLOW_BUILD)/synth_units_$(GROUP_CONTEXTS)/stat.json \
	  $(FLOW_BUILD)/synth_units_4/stat.json $(FLOW_BUILD)/synth/stat.json $(FLOW_BUILD)/synth/cells.rpt \
	  $(FLOW_BUILD)/place/spares.txt doc/size_table.inc

# floorplan, grid and scan
$(FLOW_BUILD)/floorplan/inputs.sha: $(FLOW_BUILD)/synth/tsi24.v FORCE
	$(call stamp,flow/floorplan.tcl flow/version_ties.tcl flow/pad_order.tcl $(FLOW_SETTINGS) $<)

$(FLOW_BUILD)/floorplan/tsi24.odb: $(FLOW_BUILD)/floorplan/inputs.sha
	$(call run,floorplan,$(OPENROAD) flow/floorplan.tcl)

$(FLOW_BUILD)/pdn/inputs.sha: $(FLOW_BUILD)/floorplan/tsi24.odb FORCE
	$(call stamp,flow/pdn.tcl flow/grid_check.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/floorplan/inputs.sha)

$(FLOW_BUILD)/pdn/tsi24.odb: $(FLOW_BUILD)/pdn/inputs.sha
	$(call run,pdn,$(OPENROAD) flow/pdn.tcl)

$(FLOW_BUILD)/scan/inputs.sha: $(FLOW_BUILD)/pdn/tsi24.odb FORCE
	$(call stamp,flow/scan.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/pdn/inputs.sha)

$(FLOW_BUILD)/scan/tsi24.odb: $(FLOW_BUILD)/scan/inputs.sha
	$(call run,scan,$(OPENROAD) flow/scan.tcl)

floorplan: $(FLOW_BUILD)/floorplan/tsi24.odb
pdn: $(FLOW_BUILD)/pdn/tsi24.odb
scan: $(FLOW_BUILD)/scan/tsi24.odb
gpl: $(FLOW_BUILD)/gpl/tsi24.odb

# placement
$(FLOW_BUILD)/gpl/inputs.sha: $(FLOW_BUILD)/scan/tsi24.odb FORCE
	$(call stamp,flow/global_place.tcl $(FLOW_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/scan/inputs.sha)

$(FLOW_BUILD)/gpl/tsi24.odb: $(FLOW_BUILD)/gpl/inputs.sha
	$(call run,gpl,$(OPENROAD) flow/global_place.tcl)

$(FLOW_BUILD)/place/inputs.sha: $(FLOW_BUILD)/gpl/tsi24.odb FORCE
	$(call stamp,flow/place.tcl flow/spares.tcl flow/version_ties.tcl $(FLOW_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/gpl/inputs.sha)

$(PLACED_ODB): $(FLOW_BUILD)/place/inputs.sha
	$(call run,place,$(OPENROAD) flow/place.tcl)

$(FLOW_BUILD)/place/timing.sha: $(PLACED_ODB) FORCE
	$(call stamp,flow/timing.tcl $(FLOW_SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/place/inputs.sha)

$(FLOW_BUILD)/place/timing_%.rpt: $(FLOW_BUILD)/place/timing.sha
	@echo "flow: timing $*"
	@FLOW_MODE=$* FLOW_STAGE=place $(OPENROAD) flow/timing.tcl > $(FLOW_BUILD)/place/timing_$*.log 2>&1 \
	  || { tail -25 $(FLOW_BUILD)/place/timing_$*.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/place/floorplan.png: $(PLACED_ODB) flow/image.py
	@echo "flow: image"
	@klayout -b -r flow/image.py -rd layout=$(FLOW_BUILD)/place/tsi24.def -rd image=$@ \
	  > $(FLOW_BUILD)/place/image.log 2>&1 || { tail -25 $(FLOW_BUILD)/place/image.log; rm -f $@; exit 1; }

place: $(PLACED_ODB) $(foreach mode,$(MODES),$(FLOW_BUILD)/place/timing_$(mode).rpt) $(FLOW_BUILD)/place/floorplan.png

# Global routing of the placed design, for its congestion; outside CI for its run time
$(FLOW_BUILD)/place/congestion.log: $(PLACED_ODB) flow/congestion.tcl
	@echo "flow: congestion"
	@$(OPENROAD) flow/congestion.tcl > $@.tmp 2>&1 && mv $@.tmp $@ || { tail -25 $@.tmp; exit 1; }
	@sed -n '/Final congestion report/,/Total wirelength/p' $@

congestion: $(FLOW_BUILD)/place/congestion.log

# Through global placement only, failing on an unconstrained endpoint, a constraint
# that matches nothing, an illegal macro or an unconnected supply in any mode.
$(FLOW_BUILD)/gpl/checks_%.rpt: $(FLOW_BUILD)/gpl/tsi24.odb $(FLOW_SDC_DIR)/%.sdc flow/ci_checks.tcl
	@echo "flow: checks $*"
	@FLOW_MODE=$* FLOW_STAGE=gpl $(OPENROAD) flow/ci_checks.tcl > $(FLOW_BUILD)/gpl/checks_$*.log 2>&1 \
	  || { grep "FAIL\|ERROR\|Error" $(FLOW_BUILD)/gpl/checks_$*.log | head -25; rm -f $@; exit 1; }

flow-ci: $(foreach mode,$(MODES),$(FLOW_BUILD)/gpl/checks_$(mode).rpt)

check-floorplan: $(PLACED_ODB)
	$(OPENROAD) scripts/check_floorplan.tcl

flow-clean:
	rm -rf $(FLOW_BUILD)/synth $(FLOW_BUILD)/floorplan $(FLOW_BUILD)/pdn $(FLOW_BUILD)/scan \
	  $(FLOW_BUILD)/gpl $(FLOW_BUILD)/place
