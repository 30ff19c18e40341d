DFT_THREADS := 4
DFT_BUILD := build/dft
STITCHED_ODB := $(FLOW_BUILD)/stitch/tsi24.odb

.PHONY: stitch check-chains scan-sim xprop-sim

# scan chains
$(FLOW_BUILD)/stitch/inputs.sha: $(PLACED_ODB) FORCE
	$(call stamp,flow/stitch.tcl $(FLOW_SETTINGS) $(FLOW_BUILD)/place/inputs.sha)

$(STITCHED_ODB): $(FLOW_BUILD)/stitch/inputs.sha
	$(call run,stitch,FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) flow/stitch.tcl)

stitch: $(STITCHED_ODB)

check-chains: $(STITCHED_ODB)
	FLOW_THREADS=$(DFT_THREADS) openroad -no_init -no_splash -exit -threads $(DFT_THREADS) scripts/check_chains.tcl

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
