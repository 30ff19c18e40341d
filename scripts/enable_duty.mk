DUTY_BUILD := build/enable_duty

.PHONY: enable-duty

$(DUTY_BUILD)/registers.json: scripts/enable_duty.tcl scripts/split_bwmux.v flow/settings.tcl $(TB_RTL)
	mkdir -p $(DUTY_BUILD)
	DUTY_BUILD=$(DUTY_BUILD) RTL_FILES="$(TB_RTL)" yosys -q -l $(DUTY_BUILD)/yosys.log -c scripts/enable_duty.tcl

$(DUTY_BUILD)/tsi24_duty.v: $(DUTY_BUILD)/registers.json scripts/enable_duty.py
	python3 scripts/enable_duty.py instrument --json $< --instrumented $(DUTY_BUILD)/instrumented.json \
	  --banks $(DUTY_BUILD)/banks.json
	yosys -q -p "read_json $(DUTY_BUILD)/instrumented.json; write_verilog -noattr $@"
	# the pad ring from the RTL still sets the parameter that the netlist core has lost
	sed -i '/^module tsi24_core(/,/);$$/ s/);$$/);\n  parameter GROUP_CONTEXTS = 8;/' $@

$(DUTY_BUILD)/obj/Vtsi24_tb: $(DUTY_BUILD)/tsi24_duty.v rtl/tsi24.sv scripts/duty_counter.sv $(TB_SOURCES) $(TB_MODELS)
	verilator --binary --timing -O3 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	  --threads 1 -j 4 --Mdir $(DUTY_BUILD)/obj --top-module tsi24_tb \
	  $(TB_SOURCES) $(TB_MODELS) scripts/duty_counter.sv $(DUTY_BUILD)/tsi24_duty.v rtl/tsi24.sv $(TB_CELLS) \
	  > $(DUTY_BUILD)/build.log 2>&1 || { tail -40 $(DUTY_BUILD)/build.log; exit 1; }

# The window is known only at the end of a run, so the first run finds it and the second counts in it.
enable-duty: $(DUTY_BUILD)/obj/Vtsi24_tb
	$< +test=virus +period_ns=9.645 > $(DUTY_BUILD)/window.log 2>&1
	grep -q '^BENCH PASS' $(DUTY_BUILD)/window.log
	from=$$(awk '/^FIGURE virus_start_ns/ {print $$3}' $(DUTY_BUILD)/window.log); \
	to=$$(awk '/^FIGURE virus_end_ns/ {print $$3}' $(DUTY_BUILD)/window.log); \
	$< +test=virus +period_ns=9.645 +duty_from_ns=$$from +duty_to_ns=$$to > $(DUTY_BUILD)/virus.log 2>&1
	grep -q '^BENCH PASS' $(DUTY_BUILD)/virus.log
	python3 scripts/enable_duty.py report --banks $(DUTY_BUILD)/banks.json --log $(DUTY_BUILD)/virus.log \
	  --csv $(DUTY_BUILD)/enable_duty.csv --summary $(DUTY_BUILD)/summary.txt
