EQUIV_BUILD := build/gating_equiv
EQUIV_GOLD := 7e87d8c
EQUIV_GOLD_PATCH := scripts/gating_equiv_ref.patch
EQUIV_PATCH ?=
EQUIV_TIMEOUT ?= 3600

.PHONY: gating-equiv

# equiv_step NAME COMMAND: times a step into runtime.txt, stops on its failure or time-out
define equiv_step
	@echo "gating-equiv: $(1)"
	@start=$$(date +%s); \
	timeout $(EQUIV_TIMEOUT) $(2) > $(EQUIV_BUILD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ]; then \
	  tail -25 $(EQUIV_BUILD)/$(1).log | grep -v "^ERROR"; grep -m 3 "^ERROR" $(EQUIV_BUILD)/$(1).log; \
	  if [ $$status -eq 124 ]; then echo "gating-equiv: $(1) stopped after $(EQUIV_TIMEOUT) s"; fi; \
	  echo "gating-equiv: FAIL in $(1)"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(EQUIV_BUILD)/runtime.txt
endef

# Gold is the RTL of release 1.0 from git with release 2.0's function applied from
# EQUIV_GOLD_PATCH. That is ECO 1 (the NDF count ring, the LOP rule and IDCODE
# version 2) and the seven mends after it (the LOP entry count, the skew limit and J1
# expiry of grp_align, the table pass restarted by a flip, the pointer capture in
# source order, running looked up at the last stage, the TAP controls cleared by
# rst_n, and the J1 check of every member in source order). Gate is the working tree's RTL. Release 1.0 has no clock gates, so the patch
# writes a gate's enable as a load condition wherever a change reaches one. The NDF
# ring loads on the interpreter's turn, and a flip loads only table_index of the
# slot map's table registers.
# Each file of EQUIV_PATCH is applied in turn to the copy of the gate, with
# patch -p1 from the repository's top (paths as a/rtl/NAME.sv and b/rtl/NAME.sv).
gating-equiv:
	@rm -rf $(EQUIV_BUILD)
	@mkdir -p $(EQUIV_BUILD)/gold $(EQUIV_BUILD)/gate
	git archive $(EQUIV_GOLD) rtl design.json | tar -x -C $(EQUIV_BUILD)/gold
	patch -p1 --batch --no-backup-if-mismatch -d $(EQUIV_BUILD)/gold < $(EQUIV_GOLD_PATCH)
	cp -r rtl design.json $(EQUIV_BUILD)/gate/
	@for file in $(abspath $(EQUIV_PATCH)); do \
	  echo "gating-equiv: patch $$file"; \
	  patch -p1 --batch --no-backup-if-mismatch -d $(EQUIV_BUILD)/gate < $$file || exit 1; \
	done
	$(call equiv_step,read_gold,env EQUIV_SIDE=$(EQUIV_BUILD)/gold yosys -c scripts/gating_equiv_read.tcl)
	$(call equiv_step,read_gate,env EQUIV_SIDE=$(EQUIV_BUILD)/gate yosys -c scripts/gating_equiv_read.tcl)
	$(call equiv_step,model,python3 -B scripts/clock_gate_model.py $(EQUIV_BUILD)/gold/flat.json $(EQUIV_BUILD)/gate/flat.json $(EQUIV_BUILD))
	@cat $(EQUIV_BUILD)/model.log
	$(call equiv_step,proof,env EQUIV_BUILD=$(EQUIV_BUILD) yosys -c scripts/gating_equiv.tcl)
	@sed -n '/Of those cells/p' $(EQUIV_BUILD)/status.rpt
	@awk '{ total += $$2 } END { print "gating-equiv: pass in " total " s" }' $(EQUIV_BUILD)/runtime.txt
