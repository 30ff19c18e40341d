EXTRA_BUILD := build/extra$(if $(filter-out 8,$(GROUP_CONTEXTS)),_$(GROUP_CONTEXTS))
EXTRA_SOURCES := tb/tsi24_tb_pkg.sv tb/fabric_source.sv tb/egress_monitor.sv tb/spi_master.sv \
                 tb/tap_driver.sv tests/extra/tsi24_extra_tb.sv
EXTRA_RUNS ?= justification waiting lop_exit skew_limit tap_powerup late_enable unprovision \
              stop_timing hidden_member hidden_single hidden_moves

.PHONY: sim-extra

$(EXTRA_BUILD)/obj/Vtsi24_extra_tb: $(EXTRA_SOURCES) $(TB_MODELS) $(TB_RTL) design.json tests/extra/extra.mk
	mkdir -p $(EXTRA_BUILD)
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --threads 1 -j $(TB_JOBS) --Mdir $(EXTRA_BUILD)/obj --top-module tsi24_extra_tb \
	  $(if $(filter-out 8,$(GROUP_CONTEXTS)),+define+EXTRA_GROUP_CONTEXTS=$(GROUP_CONTEXTS)) \
	  $(EXTRA_SOURCES) $(TB_MODELS) $(TB_RTL) $(TB_CELLS) > $(EXTRA_BUILD)/build.log 2>&1 \
	  || { tail -40 $(EXTRA_BUILD)/build.log; exit 1; }

sim-extra: $(EXTRA_BUILD)/obj/Vtsi24_extra_tb
	@mkdir -p $(EXTRA_BUILD)/logs
	@failed=0; \
	for run in $(EXTRA_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(EXTRA_BUILD)/obj/Vtsi24_extra_tb +test=$$run +period_ns=9.645 > $(EXTRA_BUILD)/logs/$$run.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(EXTRA_BUILD)/logs/$$run.log | tail -1); \
	  printf '%-14s %-11s %6.2f s\n' $$run "$${verdict:-BENCH CRASH}" $$(echo "$$end - $$start" | bc); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed
