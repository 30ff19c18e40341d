# The strict antenna probe (make antenna-probe): not one of the kit's rules and not part of
# the sign-off command's verdict. The kit's KLayout antenna deck credits a net with a
# protection diode once every layer is joined, so it passes a gate whose net reaches a
# diffusion only through a higher metal. The variant below, made at run time from the kit's
# deck by the sed edit that the sign-off command's notes on closing give, credits a diode on
# a layer only if the layers up to that one already join it. The probe runs it on the
# streamed layout before fill (fill and seal ring join no net), matches each gate it reports
# to its instance and pin (scripts/antenna_gates.py), and fails if a gate's cumulative ratio
# exceeds ANTENNA_LIMIT, the ratio that those notes allow to stand against the rule's 200.
# The deck opens a relative report path from the GDS's folder, so both paths go in absolute.
ANTENNA_DIR ?= build/antenna
ANTENNA_THREADS ?= 4
ANTENNA_LIMIT ?= 220
ANTENNA_GDS ?= $(FLOW_BUILD)/finish/merged.gds
ANTENNA_DEF ?= $(FLOW_BUILD)/finish/tsi24.def
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ANTENNA_CELLS := $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_2P_1024x32_c2_bm_bist.gds \
                 $(KIT_LIBS)/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds \
                 $(KIT_LIBS)/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: antenna-probe

$(ANTENNA_DIR)/strict.drc: $(KIT_DECKS)/antenna.drc scripts/antenna_probe.mk
	@mkdir -p $(@D)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	    -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $< > $@
	@grep -q '"d" => diode' $@ || { echo "antenna-probe: the sed edit did not apply to the kit's deck"; exit 1; }

$(ANTENNA_DIR)/strict.lyrdb: $(ANTENNA_GDS) $(ANTENNA_DIR)/strict.drc
	@echo "antenna-probe: strict deck on $(ANTENNA_GDS), $(ANTENNA_THREADS) threads"
	@start=$$(date +%s); \
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=tsi24 \
	  -rd report=$(abspath $@).part -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/strict.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/strict.log; exit 1; }; \
	echo "strict deck $$(( $$(date +%s) - start )) s" > $(ANTENNA_DIR)/runtime.txt
	@mv $@.part $@

$(ANTENNA_DIR)/gates.txt: $(ANTENNA_DIR)/strict.lyrdb scripts/antenna_gates.py
	$(PYTHON_EXE) scripts/antenna_gates.py $< $(ANTENNA_DEF) \
	  $(KIT_LIBS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef $@.part $(ANTENNA_CELLS)
	@mv $@.part $@

antenna-probe: $(ANTENNA_DIR)/gates.txt
	@awk -v limit=$(ANTENNA_LIMIT) '!/^#/ { n++; if ($$1 > limit) { over++; print "over " limit ": " $$0 } } \
	  END { printf "antenna-probe: %d gates over 200, %d over %d\n", n, over, limit; exit (over > 0 ? 1 : 0) }' $<
