DFT_THREADS := 4
DFT_BUILD := build/dft
STITCHED_ODB := $(FLOW_BUILD)/stitch/tsi24.odb

.PHONY: stitch check-chains scan-sim xprop-sim check-chains-bad-spare check-chains-spare-in-use

# scan chains
$(FLOW_BUILD)/stitch/inputs.sha: $(PLACED_ODB) FORCE
	$(call stamp,flow/stitch.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/place/inputs.sha)

$(STITCHED_ODB): $(FLOW_BUILD)/stitch/inputs.sha
	$(call run,stitch,FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) flow/stitch.tcl)

stitch: $(STITCHED_ODB)

check-chains: $(STITCHED_ODB)
	FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) scripts/check_chains.tcl

$(FLOW_BUILD)/stitch/tsi24.v $(FLOW_BUILD)/stitch/chains.txt: $(STITCHED_ODB) ;

# kit simulation models
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(KIT_VERILOG)/sg13g2_io/verilog/sg13g2_io.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Four-state simulation of the synthesized netlist. Icarus cannot elaborate the
# RTL, whose variable indices into multi-dimensional packed arrays it rejects.
XPROP_NETLIST ?= $(FLOW_BUILD)/synth/tsi24.v
XPROP_ARGS ?=

xprop-sim: $(XPROP_NETLIST) tests/xprop/xprop_tb.sv
	@mkdir -p $(DFT_BUILD)/xprop
	iverilog -g2012 -o $(DFT_BUILD)/xprop/xprop.vvp -s xprop_tb tests/xprop/xprop_tb.sv $(XPROP_NETLIST) $(KIT_MODELS) \
	  > $(DFT_BUILD)/xprop/compile.log 2>&1 || { grep -v "ifnone" $(DFT_BUILD)/xprop/compile.log | head -20; exit 1; }
	vvp -n $(DFT_BUILD)/xprop/xprop.vvp $(XPROP_ARGS) | tee $(DFT_BUILD)/xprop/xprop.log
	@grep -q "^xprop: pass" $(DFT_BUILD)/xprop/xprop.log

# Scan shift through every chain of the latest netlist, two-state in Verilator.
# Cells come from the kit's Liberty functions, macros are empty shells, and the
# pads and the clock gate have models of their own in the bench.
SCAN_NETLIST ?= $(or $(wildcard $(FLOW_BUILD)/finish/tsi24.v),$(FLOW_BUILD)/stitch/tsi24.v)
SCAN_CHAINS ?= $(FLOW_BUILD)/stitch/chains.txt
CELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
SCAN_BENCH := tests/scan_shift/scan_shift_tb.sv tests/scan_shift/kit_models.v

$(DFT_BUILD)/scan/cells.v:
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -ignore_miss_func $(CELL_LIBERTY); write_verilog -noattr $@"

$(DFT_BUILD)/scan/macros.v:
	@mkdir -p $(dir $@)
	yosys -q -p "read_liberty -lib $(SRAM_LIBERTY)/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
	  $(SRAM_LIBERTY)/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $@"

$(DFT_BUILD)/scan/lengths.hex: $(SCAN_CHAINS)
	@mkdir -p $(dir $@)
	awk '/^chain/ {printf "%x\n", $$4}' $< > $@

$(DFT_BUILD)/scan/inputs.sha: $(SCAN_NETLIST) FORCE
	$(call stamp,$(SCAN_BENCH) $(SCAN_NETLIST),$(SCAN_NETLIST))

$(DFT_BUILD)/scan/obj/scan_shift: $(DFT_BUILD)/scan/inputs.sha $(DFT_BUILD)/scan/cells.v $(DFT_BUILD)/scan/macros.v
	@echo "dft: verilating $(SCAN_NETLIST)"
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -j $(DFT_THREADS) \
	  --Mdir $(DFT_BUILD)/scan/obj -o scan_shift $(SCAN_BENCH) $(DFT_BUILD)/scan/cells.v $(DFT_BUILD)/scan/macros.v \
	  $(SCAN_NETLIST) > $(DFT_BUILD)/scan/build.log 2>&1 || { tail -20 $(DFT_BUILD)/scan/build.log; exit 1; }

scan-sim: $(DFT_BUILD)/scan/obj/scan_shift $(DFT_BUILD)/scan/lengths.hex
	$< +lengths=$(DFT_BUILD)/scan/lengths.hex | tee $(DFT_BUILD)/scan/scan.log
	@grep -q "^scan: pass" $(DFT_BUILD)/scan/scan.log

# The chain check must be seen to fail on a spare flop whose scan enable is not tied.
BAD_SPARE_ODB := $(FLOW_BUILD)/bad_spare/tsi24.odb

$(BAD_SPARE_ODB): $(STITCHED_ODB) tests/cases/spare_sce_on_scan_enable.tcl
	@mkdir -p $(dir $@)
	openroad -no_init -no_splash -exit tests/cases/spare_sce_on_scan_enable.tcl > $(dir $@)break.log 2>&1 \
	  || { tail -5 $(dir $@)break.log; exit 1; }

check-chains-bad-spare: $(BAD_SPARE_ODB)
	@CHECK_ODB=$(BAD_SPARE_ODB) FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) \
	  scripts/check_chains.tcl > $(FLOW_BUILD)/bad_spare/check_chains.log 2>&1; status=$$?; \
	  grep "spare flop" $(FLOW_BUILD)/bad_spare/check_chains.log; \
	  test $$status -ne 0 && grep -q "FAIL spare flop .* SCE is on net" $(FLOW_BUILD)/bad_spare/check_chains.log

# A spare flop put into use in metal, inserted into a chain, passes the chain check; one that is
# clocked but left off the chains fails it.
SPARE_IN_USE_ODB := $(FLOW_BUILD)/spare_in_use/tsi24.odb
SPARE_UNCHAINED_ODB := $(FLOW_BUILD)/spare_unchained/tsi24.odb

$(SPARE_IN_USE_ODB): $(STITCHED_ODB) tests/cases/spare_flop_in_use.tcl
	@mkdir -p $(dir $@)
	openroad -no_init -no_splash -exit tests/cases/spare_flop_in_use.tcl > $(dir $@)make.log 2>&1 \
	  || { tail -5 $(dir $@)make.log; exit 1; }

$(SPARE_UNCHAINED_ODB): $(STITCHED_ODB) tests/cases/spare_flop_in_use.tcl
	@mkdir -p $(dir $@)
	SPARE_CHAIN=0 openroad -no_init -no_splash -exit tests/cases/spare_flop_in_use.tcl > $(dir $@)make.log 2>&1 \
	  || { tail -5 $(dir $@)make.log; exit 1; }

check-chains-spare-in-use: $(SPARE_IN_USE_ODB) $(SPARE_UNCHAINED_ODB)
	@CHECK_ODB=$(SPARE_IN_USE_ODB) FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) \
	  scripts/check_chains.tcl > $(FLOW_BUILD)/spare_in_use/check_chains.log 2>&1 \
	  && grep "spare flop .* in use, .* on chain" $(FLOW_BUILD)/spare_in_use/check_chains.log
	@CHECK_ODB=$(SPARE_UNCHAINED_ODB) FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) \
	  scripts/check_chains.tcl > $(FLOW_BUILD)/spare_unchained/check_chains.log 2>&1; status=$$?; \
	  grep "FAIL spare flop" $(FLOW_BUILD)/spare_unchained/check_chains.log; \
	  test $$status -ne 0 && grep -q "FAIL spare flop .* but lies on no chain" $(FLOW_BUILD)/spare_unchained/check_chains.log
