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
