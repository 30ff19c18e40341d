# ECO 1 (release 1.2) on release 1.1's final database. The patches in eco/ are applied to a
# copy of the sources, the patched RTL is synthesised by release 1.1's script, and the stages
# below edit, repair and route the start database, then make the GDS by release 1.1's recipes.
ECO_BUILD := build/eco1
ECO_SRC := $(ECO_BUILD)/src
ECO_FLOW := $(ECO_BUILD)/flow
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_CONFIG := signoff/tsi24_eco1.toml
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))')
ECO_ODB := $(ECO_FLOW)/finish/tsi24.odb
ECO_GDS := $(ECO_FLOW)/finish/tsi24.gds
ECO_OPENROAD := ECO_BUILD=$(ECO_FLOW) openroad -no_init -no_splash -exit -threads $(FLOW_THREADS)
ECO_SIGNOFF := build/signoff/eco1
ECO_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib

.PHONY: eco1-src eco1-synth eco1-model eco1 eco1-gds eco1-signoff eco1-bench eco1-locked-bench eco1-xprop \
  eco1-scan-sim eco1-check-chains eco1-check-layers eco1-antenna-probe eco1-handoff

# patched sources
$(ECO_SRC)/inputs.sha: FORCE
	$(call stamp,$(ECO_PATCHES) design.json $(RTL_FILES) $(wildcard tb/*.sv tb/models/*.sv tests/*/*.sv model/*.py))

$(ECO_SRC)/design.json: $(ECO_SRC)/inputs.sha
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model tests design.json $(ECO_SRC).new/
	@for file in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SRC).new < $$file || { echo "eco: $$file does not apply"; exit 1; }; \
	done
	@mv $(ECO_SRC)/inputs.sha $(ECO_SRC).new/ && rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC)
	@echo "eco: $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

eco1-src: $(ECO_SRC)/design.json

# patched RTL through release 1.1's synthesis script
$(ECO_FLOW)/synth/inputs.sha: $(ECO_SRC)/design.json FORCE
	$(call stamp,flow/synth.tcl flow/abc.script flow/settings.tcl $(ECO_RTL),GROUP_CONTEXTS=$(GROUP_CONTEXTS))

$(ECO_FLOW)/synth/tsi24.v: $(ECO_FLOW)/synth/inputs.sha
	@echo "eco: synthesis of the patched RTL"
	@mkdir -p $(@D)
	@FLOW_BUILD=$(ECO_FLOW) RTL_FILES="$(ECO_RTL)" yosys -c flow/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -25 $(@D)/synth.log; rm -f $@; exit 1; }

eco1-synth: $(ECO_FLOW)/synth/tsi24.v

# registers matched by name, changed cones and new flops
$(ECO_FLOW)/diff/patch.json: $(ECO_FLOW)/synth/tsi24.v $(FLOW_BUILD)/synth/tsi24.v eco/netlist_diff.py
	@echo "eco: netlist difference"
	@mkdir -p $(@D)
	@python3 eco/netlist_diff.py $(FLOW_BUILD)/synth/tsi24.v $< $(ECO_LIBERTY) --out $(@D) > $(@D)/diff.log 2>&1 \
	  || { tail -25 $(@D)/diff.log; rm -f $@; exit 1; }
	@grep -v "^  " $(@D)/diff.rpt

# edit, place, electrical repair and route on the start database
$(ECO_FLOW)/eco1/inputs.sha: $(ECO_FLOW)/diff/patch.json $(FINAL_ODB) FORCE
	$(call stamp,eco/eco1.tcl $(BACKEND_SETTINGS) $(ECO_FLOW)/diff/patch.json $(FLOW_BUILD)/finish/inputs.sha $(FLOW_BUILD)/stitch/chains.txt)

$(ECO_FLOW)/eco1/tsi24.odb: $(ECO_FLOW)/eco1/inputs.sha
	@echo "eco: eco1"
	@start=$$(date +%s); \
	ECO_START=$(FINAL_ODB) ECO_CHAINS=$(FLOW_BUILD)/stitch/chains.txt $(ECO_OPENROAD) eco/eco1.tcl \
	  > $(@D)/eco1.log 2>&1 || { tail -25 $(@D)/eco1.log; rm -f $@; exit 1; }; \
	echo "eco1 $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# setup and hold on the extracted ECO database
$(ECO_FLOW)/eco1_fix/inputs.sha: $(ECO_FLOW)/eco1/tsi24.odb FORCE
	$(call stamp,eco/eco1_fix.tcl $(BACKEND_SETTINGS) $(ECO_FLOW)/eco1/inputs.sha)

$(ECO_FLOW)/eco1_fix/tsi24.odb: $(ECO_FLOW)/eco1_fix/inputs.sha
	@echo "eco: eco1_fix"
	@mkdir -p $(@D); start=$$(date +%s); \
	$(ECO_OPENROAD) eco/eco1_fix.tcl > $(@D)/eco1_fix.log 2>&1 || { tail -25 $(@D)/eco1_fix.log; rm -f $@; exit 1; }; \
	echo "eco1_fix $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# the strict antenna probe on the ECO's own layout, streamed before fill, then a diode at each
# gate that it lists
ECO_PROBE := $(ECO_BUILD)/antenna_before

$(ECO_BUILD)/antenna_before.done: $(ECO_FLOW)/eco1_fix/tsi24.odb
	@rm -rf $(ECO_BUILD)/before $(ECO_PROBE) && mkdir -p $(ECO_BUILD)/before/finish
	@cp $(ECO_FLOW)/eco1_fix/tsi24.odb $(ECO_FLOW)/eco1_fix/tsi24.def $(ECO_BUILD)/before/finish/
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_BUILD)/before -o $(ECO_BUILD)/before/finish/tsi24.odb \
	  $(ECO_BUILD)/before/finish/patched.gds
	@$(MAKE) --no-print-directory ANTENNA_DIR=$(ECO_PROBE) ANTENNA_GDS=$(ECO_BUILD)/before/finish/patched.gds \
	  ANTENNA_DEF=$(ECO_BUILD)/before/finish/tsi24.def $(ECO_PROBE)/gates.txt
	@touch $@

$(ECO_FLOW)/eco1_antenna/tsi24.odb: $(ECO_BUILD)/antenna_before.done eco/eco1_antenna.tcl
	@echo "eco: eco1_antenna"
	@mkdir -p $(@D); start=$$(date +%s); \
	ECO_GATES=$(ECO_PROBE)/gates.txt $(ECO_OPENROAD) eco/eco1_antenna.tcl > $(@D)/eco1_antenna.log 2>&1 \
	  || { tail -25 $(@D)/eco1_antenna.log; rm -f $@; exit 1; }; \
	echo "eco1_antenna $$(( $$(date +%s) - start )) s" > $(@D)/runtime.txt

# fill cells and views, then the GDS by release 1.1's recipes in the ECO's folder
$(ECO_ODB): $(ECO_FLOW)/eco1_antenna/tsi24.odb eco/eco1_finish.tcl
	@echo "eco: finish"
	@mkdir -p $(@D)
	@$(ECO_OPENROAD) eco/eco1_finish.tcl > $(@D)/finish.log 2>&1 || { tail -25 $(@D)/finish.log; rm -f $@; exit 1; }
	@rm -f $(@D)/merged.gds $(@D)/patched.gds $(@D)/sealed.gds $(@D)/own_fill.gds $(@D)/kit_fill.gds $(ECO_GDS) \
	  $(@D)/layout.png

$(ECO_BUILD)/gds.done: $(ECO_ODB)
	@$(MAKE) --no-print-directory FLOW_BUILD=$(ECO_FLOW) -o $(ECO_ODB) $(ECO_GDS) $(ECO_FLOW)/finish/layout.png
	@touch $@

eco1: $(ECO_ODB)

eco1-gds: $(ECO_BUILD)/gds.done

# sign-off of the ECO's database with its own configuration
eco1-signoff: $(ECO_BUILD)/gds.done
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF)

# the project's own scripts on the ECO's database: its chains, its patched four-state check
eco1-scan-sim: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory scan-sim DFT_BUILD=$(ECO_BUILD)/dft SCAN_NETLIST=$(ECO_FLOW)/finish/tsi24.v \
	  SCAN_CHAINS=$(ECO_FLOW)/eco1/chains.txt

eco1-check-chains: $(ECO_BUILD)/gds.done
	CHECK_ODB=$(ECO_ODB) FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) \
	  scripts/check_chains.tcl

eco1-check-layers: $(ECO_BUILD)/gds.done
	CHECK_ODB=$(ECO_ODB) openroad -no_init -no_splash -exit scripts/check_layers.tcl

eco1-antenna-probe: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory antenna-probe ANTENNA_DIR=$(ECO_BUILD)/antenna \
	  ANTENNA_GDS=$(ECO_FLOW)/finish/patched.gds ANTENNA_DEF=$(ECO_FLOW)/finish/tsi24.def

eco1-xprop: $(ECO_FLOW)/synth/tsi24.v
	@mkdir -p $(ECO_BUILD)/xprop
	iverilog -g2012 -o $(ECO_BUILD)/xprop/xprop.vvp -s xprop_tb $(ECO_SRC)/tests/xprop/xprop_tb.sv $< $(KIT_MODELS) \
	  > $(ECO_BUILD)/xprop/compile.log 2>&1 || { grep -v "ifnone" $(ECO_BUILD)/xprop/compile.log | head -20; exit 1; }
	vvp -n $(ECO_BUILD)/xprop/xprop.vvp | tee $(ECO_BUILD)/xprop/xprop.log
	@grep -q "^xprop: pass" $(ECO_BUILD)/xprop/xprop.log

# hand-off views of the ECO's database, with the virus activity and drop of its sign-off run
eco1-handoff: $(ECO_BUILD)/gds.done
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ECO_FLOW) HANDOFF_SIGNOFF=$(ECO_SIGNOFF) \
	  -o $(ECO_ODB) -o $(ECO_GDS)

# Release 1.1's locked testbench on the patched RTL. The runs that it fails are listed with
# their reasons in eco/locked_bench.txt, and the target fails if the verdicts differ from it.
ECO_TB_BUILD := $(ECO_BUILD)/locked_bench

eco1-locked-bench: $(ECO_SRC)/design.json
	@mkdir -p $(ECO_TB_BUILD)
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --threads 1 -j $(TB_JOBS) --Mdir $(ECO_TB_BUILD)/obj --top-module tsi24_tb \
	  $(TB_SOURCES) $(TB_MODELS) $(ECO_RTL) $(TB_CELLS) > $(ECO_TB_BUILD)/build.log 2>&1 \
	  || { tail -40 $(ECO_TB_BUILD)/build.log; exit 1; }
	@for run in $(TB_RUNS); do \
	  $(ECO_TB_BUILD)/obj/Vtsi24_tb +test=$$run +period_ns=9.645 > $(ECO_TB_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_TB_BUILD)/$$run.log | tail -1); \
	  echo "$$run $${verdict:-BENCH CRASH}" | sed 's/BENCH //'; \
	done > $(ECO_TB_BUILD)/verdicts.txt
	@cat $(ECO_TB_BUILD)/verdicts.txt
	@awk '!/^#/ && NF {print $$1, $$2}' eco/locked_bench.txt | diff - $(ECO_TB_BUILD)/verdicts.txt \
	  || { echo "eco1-locked-bench: verdicts differ from eco/locked_bench.txt"; exit 1; }

# the reference model with the patched interpreter
eco1-model: $(ECO_SRC)/design.json
	python3 -B $(ECO_SRC)/model/test_model.py
