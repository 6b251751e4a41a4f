# checks of every landing: sources and benches, the flow at full size, early
# sign-off, the floorplan targets, layout and timing gates, equivalence

SIGNOFF ?= signoff
OPENROAD ?= openroad
CI_OUT := build/ci

# the top's last stage that the flow reaches, and the layout checks on each level
CI_TOP_STAGE ?= top-final
CI_LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack,constrained,sdc,exceptions
# the top's constraint audit (sdc, constrained, exceptions) walks some 18,000
# port constraints and ran over an hour in the whole sign-off run, so CI leaves
# it to that run
CI_TOP_LAYOUT_CHECKS ?= placement,macros,grid,routing,antenna,slack
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
CHECK_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

.PHONY: ci ci-function ci-bench ci-flow ci-early ci-floorplan ci-layout ci-equiv ci-scan

ci: ci-function ci-bench ci-flow ci-early ci-floorplan ci-layout ci-equiv ci-scan

# sources, benches, coverage (since the RTL freeze) and mutants at both levels,
# and the top bench from X in four states
ci-function:
	$(SIGNOFF) run signoff/d2d_slice.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/d2d_slice-function
	$(SIGNOFF) run signoff/hackberry_d2d.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/hackberry_d2d-function
	$(MAKE) bench-four-state

# every run of the top bench, the probe's runs included, which sign-off's bench
# check does not build
ci-bench:
	@mkdir -p $(BENCH_BUILD)
	@$(MAKE) --no-print-directory bench | tee $(BENCH_BUILD)/ci-bench.txt
	@test $$(grep -c 'BENCH PASS$$' $(BENCH_BUILD)/ci-bench.txt) = $(words $(BENCH_TESTS))

# both levels at full size: the slice to GDS and its views, the top as far as its flow goes
ci-flow:
	$(MAKE) final views
	$(MAKE) $(CI_TOP_STAGE)

# constraints and taps on the placed layouts
ci-early: ci-flow
	$(SIGNOFF) run signoff/d2d_slice.toml --early $(SLICE_PLACED)
	$(SIGNOFF) run signoff/hackberry_d2d.toml --early $(TOP_PLACED)

ci-floorplan: ci-flow
	LEVEL=d2d_slice DEF=$(SLICE_PLACED) CONFIG=flow/d2d_slice/config.mk LEFS="$(CHECK_LEFS)" \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CI_OUT)/floorplan-d2d_slice.log 2>&1 \
		|| { grep -E '^(FAIL|FLOOR)' $(CI_OUT)/floorplan-d2d_slice.log; exit 1; }
	LEVEL=hackberry_d2d DEF=$(TOP_PLACED) CONFIG=flow/hackberry_d2d/config.mk \
		LEFS="$(CHECK_LEFS) $(PLATFORM_LEF)/fakeram7_64x256.lef $(TOP_VIEWS)/d2d_slice.lef" \
		$(OPENROAD) -exit -no_init scripts/check_floorplan.tcl > $(CI_OUT)/floorplan-hackberry_d2d.log 2>&1 \
		|| { grep -E '^(FAIL|FLOOR)' $(CI_OUT)/floorplan-hackberry_d2d.log; exit 1; }

# unconstrained endpoints, unmatched constraints, illegal macros, unconnected supplies,
# unrouted nets, router violations and negative slack, each unless signoff/pending lists it
ci-layout: ci-flow
	$(SIGNOFF) run signoff/d2d_slice.toml --only $(CI_LAYOUT_CHECKS) --out $(CI_OUT)/d2d_slice-layout
	$(SIGNOFF) run signoff/hackberry_d2d.toml --only $(CI_TOP_LAYOUT_CHECKS) --out $(CI_OUT)/hackberry_d2d-layout

# the final netlists of both levels against the RTL, in functional mode
ci-equiv: ci-flow
	$(MAKE) equiv

# scan flush through every chain and the reset check of both final netlists
ci-scan: ci-flow
	$(MAKE) scan-sim

$(shell mkdir -p $(CI_OUT))
