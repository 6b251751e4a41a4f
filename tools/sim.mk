# top-level testbench: poppy for four-state runs, Verilator as sign-off builds it

POPPY ?= poppy
VERILATOR ?= verilator

BENCH_TOP := hackberry_d2d_tb
BENCH_BUILD := build/tb_top
BENCH_TESTS := workload retrain errors drift resets reset_sweep registers stall far_restart protocol lanes \
	offsets offsets_wrap far_reset_late directed init_after_exchange exchange_far_retrain tx_reset_race
BENCH_FILES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' tb/top_tb.f)
BENCH_RTL = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*-f/d' -e '/^[[:space:]]*$$/d' rtl/slice.f rtl/top.f)
BENCH_SEED ?= 1
BENCH_PERIOD ?= 0.709

# four-state from X by default; BENCH_POPPY_START='--two-state=random:7 --two-state-module hackberry_d2d'
# starts the design from random values instead
BENCH_POPPY_START ?=

.PHONY: bench bench-poppy bench-four-state

$(BENCH_BUILD)/verilator/tb: $(BENCH_RTL) $(BENCH_FILES) $(wildcard tb/*.svh) tb/top_tb.f
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 3 --top $(BENCH_TOP) \
		-f rtl/top.f -f tb/top_tb.f -Mdir $(@D) -o tb > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

# each run ends with BENCH PASS or BENCH FAIL on its last bench line
bench: $(BENCH_BUILD)/verilator/tb
	@for test in $(BENCH_TESTS); do \
		$(BENCH_BUILD)/verilator/tb +test=$$test +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) \
			> $(BENCH_BUILD)/verilator-$$test.log 2>&1; \
		echo "$$test: $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/verilator-$$test.log || echo 'no verdict')"; \
	done

bench-poppy:
	@mkdir -p $(BENCH_BUILD)
	@for test in $(BENCH_TESTS); do \
		$(POPPY) sim -f rtl/top.f -f tb/top_tb.f --top $(BENCH_TOP) --timescale 1ns/1ps \
			--seed $(BENCH_SEED) $(BENCH_POPPY_START) \
			+test=$$test +seed=$(BENCH_SEED) > $(BENCH_BUILD)/poppy-$$test.log 2>&1; \
		echo "$$test: $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_BUILD)/poppy-$$test.log || echo 'no verdict')"; \
	done

# one short run from X in four states; the verdict is the bench's own last
# line, and a run that ends without one, times out or exits non-zero fails
BENCH_FOUR_STATE_TEST ?= workload
BENCH_FOUR_STATE_LIMIT ?= 600

bench-four-state:
	@mkdir -p $(BENCH_BUILD)
	@log=$(BENCH_BUILD)/four-state-$(BENCH_FOUR_STATE_TEST).log; \
	timeout $(BENCH_FOUR_STATE_LIMIT) $(POPPY) sim -f rtl/top.f -f tb/top_tb.f --top $(BENCH_TOP) \
		--timescale 1ns/1ps --seed $(BENCH_SEED) --threads 2 \
		+test=$(BENCH_FOUR_STATE_TEST) +seed=$(BENCH_SEED) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	echo "$(BENCH_FOUR_STATE_TEST) from X: $${verdict:-no verdict} (exit $$status, $$log)"; \
	test "$$status" = 0 && test "$$verdict" = "BENCH PASS"

# far resets inside the measuring windows of a late slice, seeds 1 to 8, four at a time; a seed
# passes only with BENCH PASS as its verdict and exit 0 within the time limit
FAR_RESET_SEEDS ?= 1 2 3 4 5 6 7 8
FAR_RESET_JOBS ?= 4
FAR_RESET_LIMIT ?= 300
FAR_RESET_BUILD := $(BENCH_BUILD)/far_reset

.PHONY: bench-far-reset

bench-far-reset: $(BENCH_BUILD)/verilator/tb
	@mkdir -p $(FAR_RESET_BUILD) && rm -f $(FAR_RESET_BUILD)/*.log $(FAR_RESET_BUILD)/verdicts.txt
	@echo $(FAR_RESET_SEEDS) | tr ' ' '\n' | xargs -P $(FAR_RESET_JOBS) -I SEED sh -c \
		'log=$(FAR_RESET_BUILD)/seedSEED.log; \
		timeout $(FAR_RESET_LIMIT) $(BENCH_BUILD)/verilator/tb +test=far_reset_late +seed=SEED \
			+period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		status=$$?; \
		verdict=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
		ended=$$(grep -oE "^far reset late: [0-9]+ ns" $$log | cut -d" " -f4); \
		echo "seed SEED: $${verdict:-no verdict} (exit $$status, $${ended:-?} ns simulated)" >> $(FAR_RESET_BUILD)/verdicts.txt' \
		|| true
	@sort -t' ' -k2n $(FAR_RESET_BUILD)/verdicts.txt
	@test $$(grep -c ': BENCH PASS (exit 0,' $(FAR_RESET_BUILD)/verdicts.txt) = $(words $(FAR_RESET_SEEDS))

# receive latency after each of the 20 retrainings, seeds 1 to 8, written up in runs/
RETRAIN_SEEDS ?= 1 2 3 4 5 6 7 8
RETRAIN_BUILD := $(BENCH_BUILD)/retrain
RETRAIN_RECORD ?= runs/retrain_latency.rst
retrain_commit = $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD -- rtl tb || echo ' with local changes in rtl/ or tb/')

.PHONY: retrain-latency

retrain-latency: $(BENCH_BUILD)/verilator/tb scripts/retrain_latency.py
	@mkdir -p $(RETRAIN_BUILD)
	@for seed in $(RETRAIN_SEEDS); do \
		$(BENCH_BUILD)/verilator/tb +test=retrain +seed=$$seed +period_ns=$(BENCH_PERIOD) \
			> $(RETRAIN_BUILD)/rtl-seed$$seed.log 2>&1; \
		echo "seed $$seed: $$(grep -E '^BENCH (PASS|FAIL)' $(RETRAIN_BUILD)/rtl-seed$$seed.log || echo 'no verdict')"; \
	done
	python3 scripts/retrain_latency.py --output $(RETRAIN_RECORD) --commit "$(retrain_commit)" \
		--design "The RTL of rtl/top.f was simulated, as last changed at commit $$(git log -1 --format=%h -- rtl)." \
		--simulator "$$($(VERILATOR) --version)" --command "make retrain-latency" \
		$(foreach seed,$(RETRAIN_SEEDS),$(RETRAIN_BUILD)/rtl-seed$(seed).log)

# the same record from the final netlists, the top's with the slice's in its four instances, cells
# from the kit's Liberty and no delays. RETRAIN_TOP_NETLIST and RETRAIN_SLICE_NETLIST name others.
RETRAIN_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
RETRAIN_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
RETRAIN_GATES_BUILD ?= build/retrain_gates
RETRAIN_GATES_RECORD ?= runs/retrain_latency_netlist.rst
RETRAIN_GATES_TITLE ?= Receive latency over 20 retrainings, final netlists
RETRAIN_GATES_JOBS ?= 3
# the probe reaches inside the RTL, so the netlist bench goes without it
RETRAIN_GATES_FILES = $(RETRAIN_GATES_BUILD)/cells.v \
	$(filter-out tb/models/AO22x1_ASAP7_75t_R.sv tb/hackberry_d2d_probe.sv,$(BENCH_FILES))
netlist_stamp = $(2) (sha256 $$(sha256sum $(1) | cut -c1-12), written $$(date -r $(1) '+%Y-%m-%d %H:%M'))
RETRAIN_GATES_DESIGN ?= The netlists were the top's $(call netlist_stamp,$(RETRAIN_TOP_NETLIST),$(RETRAIN_TOP_NETLIST)) \
	and the slice's $(call netlist_stamp,$(RETRAIN_SLICE_NETLIST),$(RETRAIN_SLICE_NETLIST)) in its four instances

.PHONY: retrain-latency-gates

$(RETRAIN_GATES_BUILD)/cells.v: tb/scan/cell_models.py $(RETRAIN_TOP_NETLIST) $(RETRAIN_SLICE_NETLIST)
	@mkdir -p $(@D)
	python3 tb/scan/cell_models.py --output $@ --netlist $(RETRAIN_TOP_NETLIST) --netlist $(RETRAIN_SLICE_NETLIST) \
		$(call asap7_corner_libs,TT)

# about 37 minutes and 5.3 GB for the 370,000 cells, half of it verilation on one thread
$(RETRAIN_GATES_BUILD)/verilator/tb: $(RETRAIN_GATES_FILES) $(RETRAIN_TOP_NETLIST) $(RETRAIN_SLICE_NETLIST)
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 3 --top $(BENCH_TOP) \
		$(RETRAIN_GATES_FILES) $(RETRAIN_SLICE_NETLIST) $(RETRAIN_TOP_NETLIST) -Mdir $(@D) -o tb \
		> $(@D)/build.log 2>&1 || { tail -30 $(@D)/build.log; exit 1; }

retrain-latency-gates: $(RETRAIN_GATES_BUILD)/verilator/tb scripts/retrain_latency.py
	@echo $(RETRAIN_SEEDS) | tr ' ' '\n' | xargs -P $(RETRAIN_GATES_JOBS) -I SEED sh -c \
		'$(RETRAIN_GATES_BUILD)/verilator/tb +test=retrain +seed=SEED +period_ns=$(BENCH_PERIOD) \
			> $(RETRAIN_GATES_BUILD)/netlist-seedSEED.log 2>&1; \
		echo "seed SEED: $$(grep -E "^BENCH (PASS|FAIL)" $(RETRAIN_GATES_BUILD)/netlist-seedSEED.log || echo "no verdict")"'
	python3 scripts/retrain_latency.py --output $(RETRAIN_GATES_RECORD) --commit "$(retrain_commit)" \
		--title "$(RETRAIN_GATES_TITLE)" \
		--design "$(RETRAIN_GATES_DESIGN), with the cells modelled from the TT Liberty and the SRAM and clock gate \
models of tb/models." \
		--simulator "$$($(VERILATOR) --version)" --command "make retrain-latency-gates" \
		$(foreach seed,$(RETRAIN_SEEDS),$(RETRAIN_GATES_BUILD)/netlist-seed$(seed).log)
