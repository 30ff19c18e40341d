BACKEND_SETTINGS := $(FLOW_SETTINGS) flow/backend.tcl
CORNERS := slow fast
FINAL_ODB := $(FLOW_BUILD)/finish/tsi24.odb
FINAL_GDS := $(FLOW_BUILD)/finish/tsi24.gds

# The tree starts from the stitched scan netlist once the stitching stage exists.
CTS_SOURCE := $(if $(wildcard flow/stitch.tcl),stitch,place)

.PHONY: cts clock-report route route-global eco gds signoff-full check-layers handoff pad-table

# stage_timing STAGE: every mode at both corners, one mode at a time
define stage_timing
	@echo "flow: timing $(1)"
	@for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    FLOW_STAGE=$(1) FLOW_MODE=$$mode FLOW_CORNER=$$corner \
	      openroad -no_init -no_splash -exit -threads 2 flow/stage_timing.tcl \
	      > $(FLOW_BUILD)/$(1)/timing_$${mode}_$$corner.log 2>&1 & \
	  done; \
	  wait; \
	done
	@grep -h "^stage\|^worst slack\|^tns" $(FLOW_BUILD)/$(1)/timing_*_*.rpt > $(FLOW_BUILD)/$(1)/timing.rpt
endef

# clock trees and repair
$(FLOW_BUILD)/cts/inputs.sha: $(FLOW_BUILD)/$(CTS_SOURCE)/tsi24.odb FORCE
	$(call stamp,flow/cts.tcl flow/clock_tree.tcl flow/shift_hold.tcl flow/egress_hold.tcl $(BACKEND_SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/$(CTS_SOURCE)/inputs.sha,$(CTS_SOURCE))

$(FLOW_BUILD)/cts/tsi24.odb: $(FLOW_BUILD)/cts/inputs.sha
	$(call run,cts,sh -c 'FLOW_CTS_SOURCE=$(CTS_SOURCE) $(OPENROAD) flow/cts.tcl && $(OPENROAD) flow/shift_hold.tcl && $(OPENROAD) flow/egress_hold.tcl')

$(FLOW_BUILD)/cts/timing.rpt: $(FLOW_BUILD)/cts/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,cts)

cts: $(FLOW_BUILD)/cts/tsi24.odb $(FLOW_BUILD)/cts/timing.rpt

# clock figures of the tree stage at each corner, beside the database: buffers by
# size, levels, register arrivals and slew, skew and power (CLOCK_ODB names another)
CLOCK_ODB ?= $(FLOW_BUILD)/cts/tsi24.odb

clock-report: $(CLOCK_ODB)
	@for corner in typ slow fast; do \
	  CLOCK_ODB=$(CLOCK_ODB) CLOCK_CORNER=$$corner openroad -no_init -no_splash -exit -threads $(FLOW_THREADS) \
	    scripts/clock_report.tcl > $(basename $(CLOCK_ODB))_clock_$$corner.log 2>&1 \
	    || { tail -25 $(basename $(CLOCK_ODB))_clock_$$corner.log; exit 1; }; \
	done

# global routing with antenna repair
$(FLOW_BUILD)/route_global/inputs.sha: $(FLOW_BUILD)/cts/tsi24.odb FORCE
	$(call stamp,flow/route_global.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/cts/inputs.sha)

$(FLOW_BUILD)/route_global/tsi24.odb: $(FLOW_BUILD)/route_global/inputs.sha
	$(call run,route_global,$(OPENROAD) flow/route_global.tcl)

$(FLOW_BUILD)/route_global/timing.rpt: $(FLOW_BUILD)/route_global/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,route_global)

route-global: $(FLOW_BUILD)/route_global/tsi24.odb $(FLOW_BUILD)/route_global/timing.rpt

# detailed routing
$(FLOW_BUILD)/route_detail/inputs.sha: $(FLOW_BUILD)/route_global/tsi24.odb FORCE
	$(call stamp,flow/route_detail.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/route_global/inputs.sha)

$(FLOW_BUILD)/route_detail/tsi24.odb: $(FLOW_BUILD)/route_detail/inputs.sha
	$(call run,route_detail,$(OPENROAD) flow/route_detail.tcl)

$(FLOW_BUILD)/route_detail/timing.rpt: $(FLOW_BUILD)/route_detail/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,route_detail)

route: $(FLOW_BUILD)/route_detail/tsi24.odb $(FLOW_BUILD)/route_detail/timing.rpt

# post-route ECO on the extracted database: egress delay cells counted at the
# fast corner, then drivers, setup, hold and shift hold, and an incremental route,
# then the nets left in a violation
$(FLOW_BUILD)/eco/inputs.sha: $(FLOW_BUILD)/route_detail/tsi24.odb FORCE
	$(call stamp,flow/eco_egress.tcl flow/eco.tcl flow/eco_fix.tcl $(BACKEND_SETTINGS) $(SDC_FILES) $(FLOW_BUILD)/route_detail/inputs.sha)

$(FLOW_BUILD)/eco/tsi24.odb: $(FLOW_BUILD)/eco/inputs.sha
	$(call run,eco,sh -c '$(OPENROAD) flow/eco_egress.tcl && $(OPENROAD) flow/eco.tcl && $(OPENROAD) flow/eco_fix.tcl')

# second ECO round on the extracted loads: drivers of the nets over the slew or
# capacitance limit sized up or buffered, setup by sizing alone
$(FLOW_BUILD)/eco_size/inputs.sha: $(FLOW_BUILD)/eco/tsi24.odb FORCE
	$(call stamp,flow/eco_size.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/eco/inputs.sha)

$(FLOW_BUILD)/eco_size/tsi24.odb: $(FLOW_BUILD)/eco_size/inputs.sha
	$(call run,eco_size,$(OPENROAD) flow/eco_size.tcl)

# nets still over the slew or capacitance limit, then shift-mode hold: a delay
# cell in front of each register data or scan input under the margin
$(FLOW_BUILD)/eco_shift/inputs.sha: $(FLOW_BUILD)/eco_size/tsi24.odb FORCE
	$(call stamp,flow/eco_shift.tcl flow/eco_drivers.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/scan_shift.sdc $(FLOW_BUILD)/eco_size/inputs.sha)

$(FLOW_BUILD)/eco_shift/tsi24.odb: $(FLOW_BUILD)/eco_shift/inputs.sha
	$(call run,eco_shift,$(OPENROAD) flow/eco_shift.tcl)

$(FLOW_BUILD)/eco_shift/timing.rpt: $(FLOW_BUILD)/eco_shift/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,eco_shift)

# setup margin on the extracted loads: slow drivers on the near-critical paths
# sized up or buffered, with hold kept
$(FLOW_BUILD)/eco_setup/inputs.sha: $(FLOW_BUILD)/eco_shift/tsi24.odb FORCE
	$(call stamp,flow/eco_setup.tcl flow/eco_drivers.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/eco_shift/inputs.sha)

$(FLOW_BUILD)/eco_setup/tsi24.odb: $(FLOW_BUILD)/eco_setup/inputs.sha
	$(call run,eco_setup,$(OPENROAD) flow/eco_setup.tcl)

$(FLOW_BUILD)/eco_setup/timing.rpt: $(FLOW_BUILD)/eco_setup/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,eco_setup)

# the same again on the first pass's own wires and extraction, which time what
# its buffers gained (flow/eco_setup.tcl)
$(FLOW_BUILD)/eco_setup_2/inputs.sha: $(FLOW_BUILD)/eco_setup/tsi24.odb FORCE
	$(call stamp,flow/eco_setup.tcl flow/eco_drivers.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_BUILD)/eco_setup/inputs.sha)

$(FLOW_BUILD)/eco_setup_2/tsi24.odb: $(FLOW_BUILD)/eco_setup_2/inputs.sha
	$(call run,eco_setup_2,env ECO_SETUP_PASS=2 $(OPENROAD) flow/eco_setup.tcl)

$(FLOW_BUILD)/eco_setup_2/timing.rpt: $(FLOW_BUILD)/eco_setup_2/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,eco_setup_2)

# scan inputs from the ingress pins over the functional crossing bound: their
# shift-hold delay chains shortened with shift hold kept, and the nets left over
# sign-off's slew or capacitance limits repaired
$(FLOW_BUILD)/eco_scan_in/inputs.sha: $(FLOW_BUILD)/eco_setup_2/tsi24.odb FORCE
	$(call stamp,flow/eco_scan_in_list.tcl flow/eco_scan_in.tcl flow/eco_drivers.tcl $(BACKEND_SETTINGS) $(FLOW_SDC_DIR)/func.sdc $(FLOW_SDC_DIR)/scan_shift.sdc $(FLOW_BUILD)/eco_setup_2/inputs.sha)

$(FLOW_BUILD)/eco_scan_in/tsi24.odb: $(FLOW_BUILD)/eco_scan_in/inputs.sha
	$(call run,eco_scan_in,sh -c '$(OPENROAD) flow/eco_scan_in_list.tcl && $(OPENROAD) flow/eco_scan_in.tcl')

$(FLOW_BUILD)/eco_scan_in/timing.rpt: $(FLOW_BUILD)/eco_scan_in/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,eco_scan_in)

# strict antenna probe on this build's own routing, streamed before fill
$(FLOW_BUILD)/antenna_probe/inputs.sha: $(FLOW_BUILD)/eco_scan_in/tsi24.odb FORCE
	$(call stamp,flow/stream.py scripts/antenna_probe.mk scripts/antenna_gates.py $(FLOW_BUILD)/eco_scan_in/inputs.sha)

# The deck's rules run in a second make, which make -n runs too, so it has a line of its own
# and takes the GDS as old (-o); the strict folder is emptied first so that the deck runs.
# An empty list is a result, but a list without its closing counts is not.
$(FLOW_BUILD)/antenna_probe/gates.txt: $(FLOW_BUILD)/antenna_probe/inputs.sha
	@rm -rf $@ $(@D)/strict $(@D)/tsi24.def $(@D)/tsi24.gds
	$(call run,antenna_probe,sh -c 'echo "read_db $(FLOW_BUILD)/eco_scan_in/tsi24.odb; write_def $(@D)/tsi24.def" \
	  | $(OPENROAD) /dev/stdin && klayout -b -r flow/stream.py -rd def_file=$(@D)/tsi24.def -rd gds_file=$(@D)/tsi24.gds')
	@$(MAKE) --no-print-directory ANTENNA_DIR=$(@D)/strict ANTENNA_GDS=$(@D)/tsi24.gds ANTENNA_DEF=$(@D)/tsi24.def \
	  ANTENNA_THREADS=$(FLOW_THREADS) -o $(@D)/tsi24.gds $(@D)/strict/gates.txt
	@grep -q '^# gate shapes [0-9]*, gates [0-9]*, unmatched 0$$' $(@D)/strict/gates.txt \
	  || { echo "antenna_probe: $(@D)/strict/gates.txt has no closing counts"; exit 1; }
	@cat $(@D)/strict/runtime.txt >> $(@D)/runtime.txt
	@cp $(@D)/strict/gates.txt $@

# protection diodes beside the gates that the probe listed
$(FLOW_BUILD)/eco_antenna/inputs.sha: $(FLOW_BUILD)/antenna_probe/gates.txt FORCE
	$(call stamp,flow/eco_antenna.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/antenna_probe/gates.txt $(FLOW_BUILD)/antenna_probe/inputs.sha)

$(FLOW_BUILD)/eco_antenna/tsi24.odb: $(FLOW_BUILD)/eco_antenna/inputs.sha
	$(call run,eco_antenna,$(OPENROAD) flow/eco_antenna.tcl)

$(FLOW_BUILD)/eco_antenna/timing.rpt: $(FLOW_BUILD)/eco_antenna/tsi24.odb flow/stage_timing.tcl $(SDC_FILES)
	$(call stage_timing,eco_antenna)

eco: $(FLOW_BUILD)/eco_antenna/tsi24.odb $(FLOW_BUILD)/eco_setup/timing.rpt $(FLOW_BUILD)/eco_setup_2/timing.rpt $(FLOW_BUILD)/eco_scan_in/timing.rpt \
     $(FLOW_BUILD)/eco_antenna/timing.rpt

# fill cells, final views, GDS with seal ring and metal fill
$(FLOW_BUILD)/finish/inputs.sha: $(FLOW_BUILD)/eco_antenna/tsi24.odb FORCE
	$(call stamp,flow/finish.tcl flow/wire_junctions.tcl $(BACKEND_SETTINGS) $(FLOW_BUILD)/eco_antenna/inputs.sha)

$(FINAL_ODB): $(FLOW_BUILD)/finish/inputs.sha
	$(call run,finish,$(OPENROAD) flow/finish.tcl)

# The kit's seal ring and metal fill run in its own KLayout setup. Metal fill
# only, since its Activ and poly fill takes over half an hour on this die.
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
PYTHON_EXE ?= python3

$(FLOW_BUILD)/finish/merged.gds: $(FINAL_ODB) flow/stream.py
	@echo "flow: stream"
	@klayout -b -r flow/stream.py -rd def_file=$(FLOW_BUILD)/finish/tsi24.def -rd gds_file=$@ \
	  > $(FLOW_BUILD)/finish/stream.log 2>&1 || { tail -25 $(FLOW_BUILD)/finish/stream.log; rm -f $@; exit 1; }

# The kit's sealring.py hands its width to the seal ring cell's parameter 'w', which that cell
# draws along Y, and its height to 'l', drawn along X; so the die's height goes in as width.
# The sealed layout must span the die exactly.
$(FLOW_BUILD)/finish/sealed.gds: $(FLOW_BUILD)/finish/merged.gds flow/die_box_check.py
	@echo "flow: seal ring"
	@die=$$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000; exit}' $(FLOW_BUILD)/finish/tsi24.def); \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$${die#* } -rd height=$${die% *} \
	  -rd input=$< -rd output=$@ > $(FLOW_BUILD)/finish/sealring.log 2>&1 \
	  || { tail -25 $(FLOW_BUILD)/finish/sealring.log; rm -f $@; exit 1; }
	@$(PYTHON_EXE) flow/die_box_check.py $@ $(FLOW_BUILD)/finish/tsi24.def | tee -a $(FLOW_BUILD)/finish/sealring.log; \
	  test $${PIPESTATUS[0]} -eq 0 || { rm -f $@; exit 1; }

# Activ and GatPoly fill outside the cells
$(FLOW_BUILD)/finish/own_fill.gds: $(FLOW_BUILD)/finish/sealed.gds flow/fill.py
	@echo "flow: fill"
	@klayout -b -r flow/fill.py -rd input_file=$< -rd output_file=$@ \
	  > $(FLOW_BUILD)/finish/fill.log 2>&1 || { tail -25 $(FLOW_BUILD)/finish/fill.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/finish/kit_fill.gds: $(FLOW_BUILD)/finish/own_fill.gds
	@echo "flow: kit metal fill"
	@$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ $< \
	  > $(FLOW_BUILD)/finish/kit_fill.log 2>&1 || { tail -25 $(FLOW_BUILD)/finish/kit_fill.log; rm -f $@; exit 1; }

# Metal2 and Metal5 fill redrawn at the filler rules' spacing
$(FINAL_GDS): $(FLOW_BUILD)/finish/kit_fill.gds flow/metal_fill.py
	@echo "flow: Metal2 and Metal5 fill"
	@$(PYTHON_EXE) flow/metal_fill.py $< $@ $(THREADS) \
	  > $(FLOW_BUILD)/finish/metal_fill.log 2>&1 || { tail -25 $(FLOW_BUILD)/finish/metal_fill.log; rm -f $@; exit 1; }

$(FLOW_BUILD)/finish/layout.png: $(FINAL_ODB) flow/image.py
	@echo "flow: image"
	@klayout -b -r flow/image.py -rd layout=$(FLOW_BUILD)/finish/tsi24.def -rd image=$@ \
	  > $(FLOW_BUILD)/finish/image.log 2>&1 || { tail -25 $(FLOW_BUILD)/finish/image.log; rm -f $@; exit 1; }

gds: $(FINAL_GDS) $(FLOW_BUILD)/finish/layout.png $(FLOW_BUILD)/eco_setup/timing.rpt $(FLOW_BUILD)/eco_setup_2/timing.rpt $(FLOW_BUILD)/eco_scan_in/timing.rpt \
     $(FLOW_BUILD)/eco_antenna/timing.rpt

# SIGNOFF_FLAGS=--release applies the release bars
signoff-full: gds
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/full

# signal and clock wiring on Metal1 to Metal5 only, in the final database or CHECK_ODB
check-layers: $(FINAL_ODB)
	openroad -no_init -no_splash -exit scripts/check_layers.tcl

# hand-off views: GDS, abstract LEF, timing models and SPEF by corner, netlists, SDC by mode
# and the pad order, with the virus activity and IR map of the sign-off run
HANDOFF_DIR := build/handoff
HANDOFF_SIGNOFF ?= build/signoff/full

$(HANDOFF_DIR)/tsi24.lef: $(FINAL_ODB) $(FINAL_GDS) flow/handoff.tcl flow/handoff_sdc.tcl flow/ir_map.py $(SDC_FILES)
	@echo "flow: handoff"
	@test -s $(HANDOFF_SIGNOFF)/activity/activity.tcl -a -s $(HANDOFF_SIGNOFF)/ir/VSS.voltage.csv \
	  || { echo "no virus activity or IR in $(HANDOFF_SIGNOFF): run the sign-off first"; exit 1; }
	@rm -rf $(HANDOFF_DIR); mkdir -p $(HANDOFF_DIR)
	@for corner in $(CORNERS); do \
	  HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    openroad -no_init -no_splash -exit -threads 4 flow/handoff.tcl \
	    > $(HANDOFF_DIR)/handoff_$$corner.log 2>&1 & \
	done; \
	wait; \
	for corner in $(CORNERS); do \
	  test -s $(HANDOFF_DIR)/tsi24_$$corner.lib || { tail -25 $(HANDOFF_DIR)/handoff_$$corner.log; exit 1; }; \
	done; \
	test -s $(HANDOFF_DIR)/pad_order.csv || { tail -25 $(HANDOFF_DIR)/handoff_slow.log; exit 1; }
	@for mode in $(MODES); do \
	  HANDOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) FLOW_THREADS=1 \
	    openroad -no_init -no_splash -exit -threads 1 flow/handoff_sdc.tcl \
	    > $(HANDOFF_DIR)/handoff_$$mode.log 2>&1 & \
	done; \
	wait; \
	for mode in $(MODES); do \
	  test -s $(HANDOFF_DIR)/tsi24_$$mode.sdc || { tail -25 $(HANDOFF_DIR)/handoff_$$mode.log; exit 1; }; \
	done
	@cp $(FINAL_GDS) $(HANDOFF_DIR)/tsi24.gds
	@cp $(HANDOFF_SIGNOFF)/activity/activity.tcl $(HANDOFF_DIR)/tsi24_virus_activity.tcl
	@python3 flow/ir_map.py $(HANDOFF_SIGNOFF)/ir 1.2 $(HANDOFF_DIR)/tsi24_ir.png > $(HANDOFF_DIR)/ir_map.log

# Every view is read back by the tool that uses it, one mode and corner per
# OpenROAD session, and the GDS by KLayout. Any view that cannot be read stops
# the target.
$(HANDOFF_DIR)/readback.rpt: $(HANDOFF_DIR)/tsi24.lef flow/handoff_check.tcl flow/handoff_check.py
	@echo "flow: handoff read-back"
	@rm -f $@ $(HANDOFF_DIR)/readback_*
	@failed=0; \
	for mode in $(MODES); do \
	  jobs=""; \
	  for corner in $(CORNERS); do \
	    HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner FLOW_THREADS=2 \
	      openroad -no_init -no_splash -exit -threads 2 flow/handoff_check.tcl \
	      > $(HANDOFF_DIR)/readback_$${mode}_$$corner.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || failed=1; done; \
	done; \
	klayout -b -r flow/handoff_check.py -rd gds=$(HANDOFF_DIR)/tsi24.gds -rd def_view=$(HANDOFF_DIR)/tsi24.def \
	  -rd design=tsi24 -rd report=$(HANDOFF_DIR)/readback_gds.rpt > $(HANDOFF_DIR)/readback_gds.log 2>&1 || failed=1; \
	if [ $$failed = 1 ]; then grep -h "^FAIL\|ERROR\|^Error" $(HANDOFF_DIR)/readback_*.log; exit 1; fi
	@for mode in $(MODES); do \
	  for corner in $(CORNERS); do \
	    cat $(HANDOFF_DIR)/readback_$${mode}_$$corner.rpt; \
	  done; \
	done > $@.new
	@cat $(HANDOFF_DIR)/readback_gds.rpt >> $@.new
	@rm -f $(HANDOFF_DIR)/readback_*.rpt; mv $@.new $@; cat $@

handoff: $(HANDOFF_DIR)/readback.rpt

# the pad table of the integration notes, from the hand-off pad order of the run
# named by RUN (make pad-table RUN=signoff-4)
pad-table:
	@test -n "$(RUN)" || { echo "pad-table: name the run of the hand-off views with RUN="; exit 1; }
	@test -s $(HANDOFF_DIR)/pad_order.csv || { echo "pad-table: no $(HANDOFF_DIR)/pad_order.csv, run make handoff"; exit 1; }
	python3 scripts/pad_table.py $(HANDOFF_DIR)/pad_order.csv "$(RUN)" doc/pad_order.inc
