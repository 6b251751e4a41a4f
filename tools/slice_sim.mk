# slice testbench: poppy for four-state runs, Verilator as sign-off builds it
# (make -f tools/slice_sim.mk slice-bench, or include it)

POPPY ?= poppy
VERILATOR ?= verilator

SLICE_BENCH_TOP := d2d_slice_tb
SLICE_BENCH_BUILD := build/tb_slice
SLICE_BENCH_TESTS := tx_vectors rx_vectors loopback drift loa elastic txfifo ctlsts \
	reset_core reset_tx reset_rx reset_sweep
SLICE_BENCH_FILES = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*$$/d' tb/slice/slice_tb.f)
SLICE_BENCH_RTL = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*-f/d' -e '/^[[:space:]]*$$/d' rtl/slice.f)
SLICE_BENCH_DATA := tests/cases/slice_tx_vectors.hex tests/cases/slice_rx_line.hex tests/cases/slice_rx_expect.hex
SLICE_BENCH_SEED ?= 1
SLICE_BENCH_PERIOD ?= 0.709

.PHONY: slice-bench slice-bench-poppy

$(SLICE_BENCH_BUILD)/verilator/tb: $(SLICE_BENCH_RTL) $(SLICE_BENCH_FILES) tb/slice/slice_tb.f
	rm -rf $(@D) && mkdir -p $(@D)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top $(SLICE_BENCH_TOP) \
		-f rtl/slice.f -f tb/slice/slice_tb.f -Mdir $(@D) -o tb > $(@D)/build.log 2>&1 \
		|| { tail -30 $(@D)/build.log; exit 1; }

# the closing line counts the runs whose last bench line is BENCH PASS
slice-bench: $(SLICE_BENCH_BUILD)/verilator/tb $(SLICE_BENCH_DATA)
	@passed=0; failed=0; for test in $(SLICE_BENCH_TESTS); do \
		$(SLICE_BENCH_BUILD)/verilator/tb +test=$$test +seed=$(SLICE_BENCH_SEED) +period_ns=$(SLICE_BENCH_PERIOD) \
			> $(SLICE_BENCH_BUILD)/verilator-$$test.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SLICE_BENCH_BUILD)/verilator-$$test.log | tail -1); \
		echo "$$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") passed=$$((passed+1));; *) failed=$$((failed+1));; esac; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

slice-bench-poppy: $(SLICE_BENCH_DATA)
	@mkdir -p $(SLICE_BENCH_BUILD)
	@passed=0; failed=0; for test in $(SLICE_BENCH_TESTS); do \
		$(POPPY) sim -f rtl/slice.f -f tb/slice/slice_tb.f --top $(SLICE_BENCH_TOP) --timescale 1ns/1ps \
			--seed $(SLICE_BENCH_SEED) +test=$$test +seed=$(SLICE_BENCH_SEED) +period_ns=$(SLICE_BENCH_PERIOD) \
			> $(SLICE_BENCH_BUILD)/poppy-$$test.log 2>&1; \
		verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SLICE_BENCH_BUILD)/poppy-$$test.log | tail -1); \
		echo "$$test: $${verdict:-no verdict}"; \
		case "$$verdict" in "BENCH PASS") passed=$$((passed+1));; *) failed=$$((failed+1));; esac; \
	done; echo "$$passed passed, $$failed failed"; test $$failed -eq 0

