# scan shift and reset checks on each level's final netlist, in poppy from X

POPPY ?= poppy
SCAN_SIM_BUILD ?= build/scan_sim
SCAN_SIM_THREADS ?= 2
SCAN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
SCAN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
SCAN_SIM_TESTS := shift reset
SCAN_SIM_SOURCES := tb/scan/scan_checks.svh tb/scan/scan_chains.py tb/models/ICGx1_ASAP7_75t_R.sv

.PHONY: scan-sim scan-sim-slice scan-sim-top

$(SCAN_SIM_BUILD)/cells.v: tb/scan/cell_models.py $(wildcard $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))
	@mkdir -p $(@D)
	@python3 tb/scan/cell_models.py --output $@ $(addprefix --netlist ,$(wildcard $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))) \
		$(call asap7_corner_libs,TT)

# level, testbench, netlist tracer arguments, simulation sources; every test runs even after a failure
define scan_sim_level
	@mkdir -p $(SCAN_SIM_BUILD)/$(1)
	@status=0; \
	python3 tb/scan/scan_chains.py $(3) --include $(SCAN_SIM_BUILD)/$(1)/chains.svh \
		--table $(SCAN_SIM_BUILD)/$(1)/chains.tsv || status=1; \
	for test in $(SCAN_SIM_TESTS); do \
		start=$$(date +%s); \
		$(POPPY) sim $(SCAN_SIM_BUILD)/cells.v tb/models/ICGx1_ASAP7_75t_R.sv $(4) tb/scan/$(2).sv \
			+incdir+tb/scan +incdir+$(SCAN_SIM_BUILD)/$(1) --top $(2) --timescale 1ns/1ps -nospecify \
			--threads $(SCAN_SIM_THREADS) --build-threads $(SCAN_SIM_THREADS) +test=$$test \
			> $(SCAN_SIM_BUILD)/$(1)/$$test.log 2>&1; \
		code=$$?; \
		verdict=$$(grep -E '^(SCAN|RESET) (PASS|FAIL)' $(SCAN_SIM_BUILD)/$(1)/$$test.log | tail -1); \
		echo "$(1) $$test: $${verdict:-no verdict} (exit $$code, $$(( $$(date +%s) - start )) s)"; \
		grep -E '^chain [0-9]+ fails|: unknown after reset|: [1-9][0-9]* of [0-9]+ bits unknown' \
			$(SCAN_SIM_BUILD)/$(1)/$$test.log | head -20; \
		case "$$code:$$verdict" in 0:*" PASS"*) ;; *) status=1;; esac; \
	done; exit $$status
endef

scan-sim-slice: $(SCAN_SIM_BUILD)/cells.v $(SCAN_SIM_SOURCES) tb/scan/slice_scan_tb.sv
	$(call scan_sim_level,slice,slice_scan_tb,--netlist $(SCAN_SLICE_NETLIST) --top $(SLICE),$(SCAN_SLICE_NETLIST))

scan-sim-top: $(SCAN_SIM_BUILD)/cells.v $(SCAN_SIM_SOURCES) tb/scan/top_scan_tb.sv tb/models/fakeram7_64x256.sv
	$(call scan_sim_level,top,top_scan_tb,--netlist $(SCAN_TOP_NETLIST) --top $(TOP) \
		--block $(SLICE)=$(SCAN_SLICE_NETLIST),tb/models/fakeram7_64x256.sv $(SCAN_SLICE_NETLIST) $(SCAN_TOP_NETLIST))

scan-sim:
	@status=0; for target in scan-sim-slice scan-sim-top; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status
