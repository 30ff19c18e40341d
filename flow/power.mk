POWER_BUILD := build/power
STAGE ?= cts
STAGE_ODB ?= $(FLOW_BUILD)/$(STAGE)/tsi24.odb
POWER_DIR ?= $(POWER_BUILD)/$(STAGE)
POWER_THREADS := 4

.PHONY: stage-power

# The virus window is fixed by the bench, so it is taken once from the RTL.
$(POWER_BUILD)/virus_window.txt: $(TB_BUILD)/obj/Vtsi24_tb
	@mkdir -p $(dir $@)
	$< +test=virus +period_ns=9.645 > $(POWER_BUILD)/virus_rtl.log 2>&1
	@grep -q "^BENCH PASS" $(POWER_BUILD)/virus_rtl.log || { tail -20 $(POWER_BUILD)/virus_rtl.log; exit 1; }
	grep "^FIGURE virus_" $(POWER_BUILD)/virus_rtl.log > $@

# gate-level simulation of the stage netlist, with the bench and its SRAM models
$(POWER_DIR)/tsi24.v: $(STAGE_ODB) flow/stage_netlist.tcl
	@mkdir -p $(dir $@)
	STAGE_ODB=$< POWER_DIR=$(POWER_DIR) openroad -no_init -no_splash -exit flow/stage_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -20 $(POWER_DIR)/netlist.log; exit 1; }

# Verilator drives the delayed pins of the kit's $setuphold checks but leaves those
# of $recrem undriven, which holds every register with a reset in reset, so a copy
# of the cell models takes $setuphold for $recrem. The netlist also ties its input
# ports straight to the pads' inout pins, which Verilator takes for an assignment to
# an input (ASSIGNIN) although the pad model only reads them.
# Synthesis names most cells and nets with a leading underscore (_091244_), which
# Verilator leaves out of the trace without --trace-underscore.
$(POWER_BUILD)/sg13g2_stdcell.v: $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
	@mkdir -p $(dir $@)
	sed 's/\$$recrem *(/$$setuphold (/' $< > $@

POWER_CELLS := $(POWER_BUILD)/sg13g2_stdcell.v $(TB_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(TB_KIT)/sg13g2_io/verilog/sg13g2_io.v flow/bondpad.v

$(POWER_DIR)/obj/stage_activity: $(POWER_DIR)/tsi24.v flow/stage_activity.cpp $(POWER_CELLS) $(TB_SOURCES) $(TB_MODELS)
	@echo "power: verilating $(POWER_DIR)/tsi24.v"
	@start=$$(date +%s); \
	verilator --cc --exe --build --timing -O3 --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	  -Wno-SPECIFYIGN -Wno-ASSIGNIN --threads 1 -j $(POWER_THREADS) --top-module tsi24_tb \
	  --Mdir $(POWER_DIR)/obj -o stage_activity $(TB_SOURCES) $(TB_MODELS) $(POWER_DIR)/tsi24.v \
	  $(POWER_CELLS) $(CURDIR)/flow/stage_activity.cpp > $(POWER_DIR)/build.log 2>&1 \
	  || { grep -m 20 "%Error" $(POWER_DIR)/build.log; exit 1; }; \
	echo "verilate $$(( $$(date +%s) - start )) s" > $(POWER_DIR)/build_time.txt

# Activity inside the virus window only, from a run that must pass the bench.
# The netlist's own window opens a few core cycles away from the RTL's (20 ns
# earlier on release 1.0), so the check allows 100 ns.
$(POWER_DIR)/virus.saif: $(POWER_DIR)/obj/stage_activity $(POWER_BUILD)/virus_window.txt flow/saif_scopes.awk
	@echo "power: virus run on $(POWER_DIR)/tsi24.v"
	@start=$$(date +%s); \
	$< +test=virus +period_ns=9.645 +saif=$@.raw \
	  +window_start_ns=$$(awk '/virus_start_ns/ {print $$3}' $(POWER_BUILD)/virus_window.txt) \
	  +window_end_ns=$$(awk '/virus_end_ns/ {print $$3}' $(POWER_BUILD)/virus_window.txt) \
	  > $(POWER_DIR)/virus.log 2>&1; \
	echo "simulation $$(( $$(date +%s) - start )) s" > $(POWER_DIR)/virus_time.txt
	@grep -q "^BENCH PASS" $(POWER_DIR)/virus.log || { tail -20 $(POWER_DIR)/virus.log; exit 1; }
	@grep "^FIGURE virus_" $(POWER_DIR)/virus.log | tee $(POWER_DIR)/virus_window.txt
	@awk 'NR == FNR {rtl[$$2] = $$3; next} /^FIGURE virus_/ {d = $$3 - rtl[$$2]; if (d > 100 || d < -100) bad = 1} \
	  END {exit bad}' $(POWER_BUILD)/virus_window.txt $(POWER_DIR)/virus.log \
	  || { echo "power: the virus window is over 100 ns from the RTL run's"; exit 1; }
	@awk -f flow/saif_scopes.awk $@.raw > $@ && rm $@.raw

# Fewer than 95% of the pins annotated from the simulation fails the report.
$(POWER_DIR)/power.rpt: $(POWER_DIR)/virus.saif flow/stage_power.tcl $(FLOW_SETTINGS) flow/backend.tcl $(FLOW_SDC_DIR)/func.sdc
	@echo "power: report on $(STAGE_ODB)"
	@start=$$(date +%s); \
	STAGE_ODB=$(STAGE_ODB) POWER_DIR=$(POWER_DIR) FLOW_THREADS=$(POWER_THREADS) \
	  openroad -no_init -no_splash -exit -threads $(POWER_THREADS) flow/stage_power.tcl \
	  > $(POWER_DIR)/power.log 2>&1 || { tail -20 $(POWER_DIR)/power.log; rm -f $@; exit 1; }; \
	echo "report $$(( $$(date +%s) - start )) s" > $(POWER_DIR)/power_time.txt
	@sed -n '1,/^flip-flops on/p' $@
	@awk '/^annotated from simulation/ {share = $$4 / $$6} END {exit !(share > 0.95)}' $@ \
	  || { echo "power: 95% of the pins or fewer annotated"; rm -f $@; exit 1; }
	@cat $(POWER_DIR)/*_time.txt

stage-power: $(POWER_DIR)/power.rpt
