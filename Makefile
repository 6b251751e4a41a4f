FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 8

SLICE := d2d_slice
SLICE_BUILD := build/$(SLICE)
SLICE_FLOW := flow/$(SLICE)
SLICE_FILELIST := rtl/slice.f
SLICE_SDC := constraints/$(SLICE).sdc
SLICE_NETLIST := $(SLICE_BUILD)/synth/$(SLICE).v
SLICE_RESULTS := $(SLICE_BUILD)/results/asap7/$(SLICE)/base
SLICE_PLACED := $(SLICE_BUILD)/$(SLICE)_placed.def
SLICE_FINAL_DEF := $(SLICE_BUILD)/$(SLICE).def
SLICE_GDS := $(SLICE_BUILD)/$(SLICE).gds
SLICE_LEF := $(SLICE_BUILD)/$(SLICE).lef
SLICE_LIBS := $(foreach corner,slow typical fast,$(SLICE_BUILD)/$(SLICE)_$(corner).lib)
SLICE_RTL = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' $(SLICE_FILELIST) 2>/dev/null)

include tools/flow.mk

.PHONY: synth floorplan place cts grt route eco final views clocks picture FORCE
synth: $(SLICE_NETLIST)
floorplan: $(SLICE_RESULTS)/2_floorplan.odb
place: $(SLICE_PLACED)
cts: $(SLICE_RESULTS)/4_cts.odb
grt: $(SLICE_RESULTS)/5_1_grt.odb
route: $(SLICE_RESULTS)/5_2_route.odb
eco: $(SLICE_RESULTS)/5_route.odb
final: $(SLICE_GDS)
views: $(SLICE_LEF)

# A stage runs again only when the content of its inputs changes: its input
# list is rewritten only then, whatever the files' times.
define input_list
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $(1))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(SLICE_BUILD)/inputs/synth: $(SLICE_FILELIST) $(SLICE_RTL) $(SLICE_SDC) tools/synth_slice.tcl FORCE
	$(call input_list,$(SLICE_SYNTH_SETTINGS))

$(SLICE_NETLIST): $(SLICE_BUILD)/inputs/synth
	$(slice_synth)

$(SLICE_BUILD)/inputs/floorplan: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOW)/config.mk \
		$(SLICE_FLOW)/floorplan_pre.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/grid_post.tcl \
		$(SLICE_FLOW)/floorplan_post.tcl flow/hackberry_d2d/outline.tcl FORCE
	$(call input_list,$(SLICE_ORFS))

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_BUILD)/inputs/floorplan
	$(slice_floorplan)

$(SLICE_BUILD)/inputs/place: $(SLICE_BUILD)/inputs/floorplan $(SLICE_FLOW)/global_place_post.tcl \
		$(SLICE_FLOW)/pin_buffers.tcl $(SLICE_FLOW)/scan_stitch.tcl \
		$(SLICE_FLOW)/parasitics.tcl $(SLICE_FLOW)/place_post.tcl FORCE
	$(call input_list)

$(SLICE_PLACED): $(SLICE_BUILD)/inputs/place | $(SLICE_RESULTS)/2_floorplan.odb
	$(slice_place)

$(SLICE_BUILD)/inputs/cts: $(SLICE_BUILD)/inputs/place $(SLICE_FLOW)/cts_post.tcl FORCE
	$(call input_list)

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_BUILD)/inputs/cts | $(SLICE_PLACED)
	$(slice_cts)

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb
	$(slice_grt)

$(SLICE_RESULTS)/5_2_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(slice_route)

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_2_route.odb $(SLICE_FLOW)/eco.tcl
	$(slice_eco)

$(SLICE_GDS): $(SLICE_RESULTS)/5_route.odb
	$(slice_final)

$(SLICE_FINAL_DEF) $(SLICE_RESULTS)/6_final.odb: $(SLICE_GDS) ;

$(SLICE_LEF): $(SLICE_RESULTS)/6_final.odb $(SLICE_SDC) $(SLICE_FLOW)/views.tcl
	$(slice_views)

$(SLICE_LIBS): $(SLICE_LEF) ;

# parasitics of each routed level for flat timing and the hand-off
# The router's own extraction left the top's core_clk setup at SS 5 ps short of
# sign-off's (runs/2026-12-26-handoff-1.2.rst), so these come from OpenROAD's extractor,
# on the final DEF with the kit's cut resistance, as sign-off extracts them.
EXTRACTOR ?= openroad
SLICE_SPEF := $(SLICE_BUILD)/$(SLICE).spef
EXTRACT_TECH_LEFS = $(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

define extract_parasitics
	EXTRACT_LEFS="$(1)" EXTRACT_DEF=$(2) EXTRACT_RC=$(ASAP7_PLATFORM)/setRC.tcl \
	EXTRACT_RULES=$(ASAP7_PLATFORM)/rcx_patterns.rules EXTRACT_SPEF=$@.new \
	$(EXTRACTOR) -exit -no_splash -threads $(THREADS) scripts/extract_parasitics.tcl > $(basename $@)_extract.log 2>&1 \
		|| { tail -20 $(basename $@)_extract.log; rm -f $@.new; exit 1; }
	mv $@.new $@
endef

$(SLICE_BUILD)/inputs/spef: $(SLICE_FINAL_DEF) scripts/extract_parasitics.tcl FORCE
	$(call input_list,$(EXTRACTOR) $(EXTRACT_TECH_LEFS))

$(SLICE_SPEF): $(SLICE_BUILD)/inputs/spef
	$(call extract_parasitics,$(EXTRACT_TECH_LEFS),$(SLICE_FINAL_DEF))

# clock trees of the routed slice at each corner, from the slice pins
CLOCK_MAX_SKEW_PS ?= 60
CLOCK_MAX_INSERTION_PS ?= 380
ASAP7_PLATFORM = $(FLOW_HOME)/platforms/asap7
asap7_corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_PLATFORM)/lib/NLDM/asap7sc7p5t_, \
	SEQ_$(vt)_$(1)_nldm_220123.lib INVBUF_$(vt)_$(1)_nldm_220122.lib.gz SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	AO_$(vt)_$(1)_nldm_211120.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz))

define clock_trees
	CLOCK_DEF=$(SLICE_FINAL_DEF) CLOCK_SDC=$(SLICE_SDC) CLOCK_CORNER=$(1) CLOCK_LIBS="$(call asap7_corner_libs,$(1))" \
	CLOCK_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	CLOCK_SPEF=$(SLICE_RESULTS)/6_final.spef CLOCK_REPORT=$(SLICE_BUILD)/clock_trees_$(1).rpt \
	CLOCK_MAX_SKEW_PS=$(CLOCK_MAX_SKEW_PS) CLOCK_MAX_INSERTION_PS=$(CLOCK_MAX_INSERTION_PS) \
	openroad -exit -no_splash -threads $(THREADS) scripts/clock_trees.tcl > $(SLICE_BUILD)/clock_trees_$(1).log 2>&1 \
		|| { tail -12 $(SLICE_BUILD)/clock_trees_$(1).log; exit 1; }
	tail -8 $(SLICE_BUILD)/clock_trees_$(1).log
endef

clocks: $(SLICE_FINAL_DEF) scripts/clock_trees.tcl
	$(call clock_trees,SS)
	$(call clock_trees,TT)
	$(call clock_trees,FF)

# picture of the routed slice
picture: $(SLICE_BUILD)/$(SLICE).png
$(SLICE_BUILD)/$(SLICE).png: $(SLICE_FINAL_DEF) $(SLICE_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(SLICE_FINAL_DEF) PICTURE_PNG=$(CURDIR)/$@ \
	PICTURE_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	openroad -exit -no_splash -threads 2 $(SLICE_FLOW)/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

# top level, hackberry_d2d, with the four hardened slices
include tools/top.mk

# picture of the routed top: wiring hidden, so that slices, SRAMs, the strip
# and the pin edges stand out
.PHONY: top-picture
top-picture: $(TOP_BUILD)/$(TOP).png
$(TOP_BUILD)/$(TOP).png: $(TOP_FINAL_DEF) $(TOP_FLOW)/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(TOP_FINAL_DEF) PICTURE_PNG=$(CURDIR)/$@ PICTURE_RESOLUTION=0.2 \
	PICTURE_HIDDEN="Nets/Signal Nets/Clock Nets/Power Nets/Ground" \
	PICTURE_LEFS="$(ASAP7_PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(ASAP7_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(TOP_VIEWS)/d2d_slice.lef $(ASAP7_PLATFORM)/lef/fakeram7_64x256.lef" \
	openroad -exit -no_splash -threads 2 $(TOP_FLOW)/picture.tcl > $(TOP_BUILD)/picture.log 2>&1

.PHONY: top-views top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-final
top-views: $(TOP_VIEWS)/d2d_slice.lef
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_PLACED)
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_2_route.odb
top-eco: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_GDS)

$(TOP_BUILD)/inputs/views: $(TOP_FLOW)/slice_views.tcl FORCE
	$(call input_list,$(TOP_VIEW_SETTINGS))

$(TOP_VIEWS)/d2d_slice.lef: $(TOP_BUILD)/inputs/views
	$(top_views)

$(TOP_VIEWS)/d2d_slice_slow.lib $(TOP_VIEWS)/d2d_slice_fast.lib: $(TOP_VIEWS)/d2d_slice.lef ;

$(TOP_BUILD)/inputs/synth: $(TOP_FILELIST) $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl \
		$(TOP_VIEWS)/d2d_slice_slow.lib FORCE
	$(call input_list,$(TOP_SYNTH_SETTINGS))

$(TOP_NETLIST): $(TOP_BUILD)/inputs/synth
	$(top_synth)

# The layout stages read the slice's LEF and both timing views (the clock
# tree balances against the insertion that they give), so these are hashed
# here even where the netlist comes out unchanged.
$(TOP_BUILD)/inputs/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/d2d_slice.lef \
		$(TOP_VIEWS)/d2d_slice_slow.lib $(TOP_VIEWS)/d2d_slice_fast.lib \
		$(addprefix $(TOP_FLOW)/,config.mk outline.tcl floorplan_pre.tcl pins.tcl floorplan_post.tcl \
		macros.tcl ports.tcl pdn.tcl grid_post.tcl) tools/top_hooks.tcl FORCE
	$(call input_list,$(TOP_ORFS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/inputs/floorplan
	$(top_floorplan)

$(TOP_BUILD)/inputs/place: $(TOP_BUILD)/inputs/floorplan $(addprefix $(TOP_FLOW)/,read_decision.tcl \
		scan_stitch.tcl place_post.tcl parasitics.tcl fastroute.tcl) FORCE
	$(call input_list)

$(TOP_PLACED): $(TOP_BUILD)/inputs/place | $(TOP_RESULTS)/2_floorplan.odb
	$(top_place)

$(TOP_BUILD)/inputs/cts: $(TOP_BUILD)/inputs/place $(TOP_FLOW)/cts_pre.tcl $(TOP_FLOW)/cts_post.tcl FORCE
	$(call input_list)

$(TOP_RESULTS)/4_cts.odb: $(TOP_BUILD)/inputs/cts | $(TOP_PLACED)
	$(top_cts)

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_FLOW)/grt_post.tcl
	$(top_grt)

$(TOP_RESULTS)/5_2_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(top_route)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_route.odb $(TOP_FLOW)/eco.tcl
	$(top_eco)

# the merge takes the slice's GDS, which the views rule copies only when the hand-off changes
$(TOP_GDS): $(TOP_RESULTS)/5_route.odb $(TOP_VIEWS)/d2d_slice.lef
	$(top_final)

$(TOP_FINAL_DEF) $(TOP_RESULTS)/6_final.odb: $(TOP_GDS) ;

TOP_SPEF := $(TOP_BUILD)/$(TOP).spef
TOP_EXTRACT_LEFS = $(EXTRACT_TECH_LEFS) $(ASAP7_PLATFORM)/lef/fakeram7_64x256.lef $(TOP_VIEWS)/d2d_slice.lef

$(TOP_BUILD)/inputs/spef: $(TOP_FINAL_DEF) $(TOP_VIEWS)/d2d_slice.lef scripts/extract_parasitics.tcl FORCE
	$(call input_list,$(EXTRACTOR) $(TOP_EXTRACT_LEFS))

$(TOP_SPEF): $(TOP_BUILD)/inputs/spef
	$(call extract_parasitics,$(TOP_EXTRACT_LEFS),$(TOP_FINAL_DEF))

.PHONY: spef
spef: $(SLICE_SPEF) $(TOP_SPEF)

# measure: flat timing, Gray buses and the targets that sign-off leaves out
include tools/measure.mk

MEASURE_BUILD := build/measure
MEASURE_CORNERS := slow:SS fast:FF
# shift mode is timed flat at every corner of the hand-off, against which handoff-check compares
FLAT_SHIFT_CORNERS := slow:SS typical:TT fast:FF
MEASURE_BENCH ?= build/tb_top
MEASURE_REPORTS ?= build/signoff

# each level's final netlist, SPEF and DEF, or its placed DEF with placement parasitics until it is routed
routed = $(and $(wildcard $(1)/6_final.v),$(wildcard $(1)/6_final.spef))
SLICE_MEASURE_DEF = $(firstword $(wildcard $(SLICE_FINAL_DEF) $(SLICE_RESULTS)/6_final.def) $(SLICE_PLACED))
TOP_MEASURE_DEF = $(firstword $(wildcard $(TOP_FINAL_DEF) $(TOP_RESULTS)/6_final.def) $(TOP_PLACED))
SLICE_MEASURE_NETLIST = $(if $(call routed,$(SLICE_RESULTS)),$(SLICE_RESULTS)/6_final.v,$(MEASURE_BUILD)/$(SLICE).v)
SLICE_MEASURE_SPEF = $(if $(call routed,$(SLICE_RESULTS)),$(SLICE_SPEF),$(MEASURE_BUILD)/$(SLICE).spef)
TOP_MEASURE_NETLIST = $(if $(call routed,$(TOP_RESULTS)),$(TOP_RESULTS)/6_final.v,$(MEASURE_BUILD)/$(TOP).v)
TOP_MEASURE_SPEF = $(if $(call routed,$(TOP_RESULTS)),$(TOP_SPEF),$(MEASURE_BUILD)/$(TOP).spef)
MEASURE_LAYOUTS = slice $(SLICE_MEASURE_SPEF)$(if $(call routed,$(SLICE_RESULTS)),, estimated from $(SLICE_MEASURE_DEF)), \
	top $(TOP_MEASURE_SPEF)$(if $(call routed,$(TOP_RESULTS)),, estimated from $(TOP_MEASURE_DEF))

MEASURE_TECH_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS)
MEASURE_MACRO_LEFS = $(TOP_VIEWS)/d2d_slice.lef $(ASAP7_DIR)/lef/fakeram7_64x256.lef
MEASURE_SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib

# redone whenever the DEF is newer than its estimate
define estimate_parasitics
	@mkdir -p $(MEASURE_BUILD)
	@if [ ! -s $(MEASURE_BUILD)/$(1).spef ] || [ $(2) -nt $(MEASURE_BUILD)/$(1).spef ]; then \
		echo "estimating the parasitics of $(1) from $(2)"; \
		LEVEL_LEFS="$(3)" LEVEL_LIBS="$(call asap7_libs,SS,RVT LVT SLVT) $(4)" LEVEL_DEF=$(2) LEVEL_SDC=$(5) \
		LEVEL_RC=$(ASAP7_DIR)/setRC.tcl LEVEL_VERILOG=$(MEASURE_BUILD)/$(1).v LEVEL_SPEF=$(MEASURE_BUILD)/$(1).spef \
		$(MEASURE_TIMER) scripts/estimate_parasitics.tcl > $(MEASURE_BUILD)/$(1)_estimate.log 2>&1 \
			|| { tail -20 $(MEASURE_BUILD)/$(1)_estimate.log; rm -f $(MEASURE_BUILD)/$(1).spef; exit 1; }; \
	fi
endef

.PHONY: measure measure-parasitics flat-timing gray-buses measurements
measure-parasitics: $(if $(call routed,$(SLICE_RESULTS)),$(SLICE_SPEF)) $(if $(call routed,$(TOP_RESULTS)),$(TOP_SPEF))
	$(if $(call routed,$(SLICE_RESULTS)),,$(call estimate_parasitics,$(SLICE),$(SLICE_MEASURE_DEF),$(MEASURE_TECH_LEFS),,$(SLICE_SDC)))
	$(if $(call routed,$(TOP_RESULTS)),,$(call estimate_parasitics,$(TOP),$(TOP_MEASURE_DEF),$(MEASURE_TECH_LEFS) \
		$(MEASURE_MACRO_LEFS),$(TOP_VIEWS)/d2d_slice_slow.lib $(MEASURE_SRAM_LIB),$(TOP_SDC)))

MEASURE_FLAT = FLAT_TOP_NETLIST=$(TOP_MEASURE_NETLIST) FLAT_TOP_SPEF=$(TOP_MEASURE_SPEF) FLAT_SDC=$(TOP_SDC) \
	FLAT_SLICE_NETLIST=$(SLICE_MEASURE_NETLIST) FLAT_SLICE_SPEF=$(SLICE_MEASURE_SPEF) FLAT_SLICE_SDC=$(SLICE_SDC)

# the top's own view (slices by their Liberty) first, then the flat port, at each corner,
# and the flat port in shift mode at every corner; the functional boundary table of both
# corners is gathered into boundary.tsv
flat-timing: measure-parasitics
	@mkdir -p $(MEASURE_BUILD); rm -f $(MEASURE_BUILD)/boundary*.tsv $(MEASURE_BUILD)/top_view_*.tsv; \
	status=0; for corner in $(MEASURE_CORNERS); do \
		name=$${corner%%:*}; libs="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(MEASURE_SRAM_LIB)"; \
		$(MEASURE_FLAT) FLAT_LIBS="$$libs" FLAT_CORNER=$$name FLAT_SLICE_LIB=$(TOP_VIEWS)/d2d_slice_$$name.lib \
			FLAT_REPORT=$(MEASURE_BUILD)/top_view_$$name.tsv FLAT_BOUNDARY=$(MEASURE_BUILD)/top_view_boundary_$$name.tsv \
			$(MEASURE_TIMER) scripts/flat_timing.tcl > $(MEASURE_BUILD)/top_view_$$name.log 2>&1 \
			|| { tail -5 $(MEASURE_BUILD)/top_view_$$name.log; status=1; }; \
		$(MEASURE_FLAT) FLAT_LIBS="$$libs" FLAT_CORNER=$$name FLAT_TOP_VIEW=$(MEASURE_BUILD)/top_view_$$name.tsv \
			FLAT_TOP_BOUNDARY=$(MEASURE_BUILD)/top_view_boundary_$$name.tsv FLAT_BOUNDARY=$(MEASURE_BUILD)/boundary_$$name.tsv \
			FLAT_REPORT=$(MEASURE_BUILD)/flat_timing_$$name.rpt BOUNDARY_LIMIT_PS=10 \
			CORE_MAX_SKEW_PS=120 CORE_MAX_INSERTION_PS=650 SLICE_MAX_SKEW_PS=60 SLICE_MAX_INSERTION_PS=380 \
			$(MEASURE_TIMER) scripts/flat_timing.tcl > $(MEASURE_BUILD)/flat_timing_$$name.log 2>&1 \
			|| { grep -q '^FLAT TIMING' $(MEASURE_BUILD)/flat_timing_$$name.log || tail -5 $(MEASURE_BUILD)/flat_timing_$$name.log; status=1; }; \
		sed -n '/^corner/,$$p' $(MEASURE_BUILD)/flat_timing_$$name.log | grep -v '^Current instance'; \
	done; \
	for corner in $(FLAT_SHIFT_CORNERS); do \
		name=$${corner%%:*}; libs="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(MEASURE_SRAM_LIB)"; \
		$(MEASURE_FLAT) FLAT_LIBS="$$libs" FLAT_CORNER=$$name FLAT_MODE=shift \
			FLAT_BOUNDARY=$(MEASURE_BUILD)/boundary_shift_$$name.tsv FLAT_REPORT=$(MEASURE_BUILD)/flat_timing_shift_$$name.rpt \
			BOUNDARY_LIMIT_PS=10 CORE_MAX_SKEW_PS=120 CORE_MAX_INSERTION_PS=650 SLICE_MAX_SKEW_PS=60 SLICE_MAX_INSERTION_PS=380 \
			$(MEASURE_TIMER) scripts/flat_timing.tcl > $(MEASURE_BUILD)/flat_timing_shift_$$name.log 2>&1 \
			|| { grep -q '^FLAT TIMING' $(MEASURE_BUILD)/flat_timing_shift_$$name.log || tail -5 $(MEASURE_BUILD)/flat_timing_shift_$$name.log; status=1; }; \
		sed -n '/^corner/,$$p' $(MEASURE_BUILD)/flat_timing_shift_$$name.log | grep -v '^Current instance'; \
	done; \
	awk 'FNR > 1 || NR == 1' $(foreach corner,$(MEASURE_CORNERS),$(MEASURE_BUILD)/boundary_$(firstword $(subst :, ,$(corner))).tsv) \
		> $(MEASURE_BUILD)/boundary.tsv || status=1; \
	exit $$status

gray-buses: measure-parasitics scripts/gray_table.py
	@status=0; for corner in $(MEASURE_CORNERS); do \
		name=$${corner%%:*}; \
		$(MEASURE_FLAT) FLAT_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(MEASURE_SRAM_LIB)" \
			FLAT_CORNER=$$name GRAY_TABLE=$(MEASURE_BUILD)/gray_buses_$$name.tsv \
			$(MEASURE_TIMER) scripts/gray_buses.tcl > $(MEASURE_BUILD)/gray_buses_$$name.log 2>&1 \
			|| { tail -3 $(MEASURE_BUILD)/gray_buses_$$name.log; status=1; }; \
	done; \
	python3 scripts/gray_table.py --slow $(MEASURE_BUILD)/gray_buses_slow.tsv --fast $(MEASURE_BUILD)/gray_buses_fast.tsv \
		--layouts "$(strip $(MEASURE_LAYOUTS))" --output $(MEASURE_BUILD)/gray_buses.rst || status=1; exit $$status

# the bench logs come from make -f tools/sim.mk bench, the reports from a whole sign-off run of each level
measurements: scripts/measurements.py
	python3 scripts/measurements.py --slice-def $(SLICE_MEASURE_DEF) --top-def $(TOP_MEASURE_DEF) \
		--lefs $(ASAP7_CELL_LEFS) $(MEASURE_MACRO_LEFS) \
		--slice-report $(MEASURE_REPORTS)/$(SLICE)/report.json --top-report $(MEASURE_REPORTS)/$(TOP)/report.json \
		--slice-limits signoff/$(SLICE).limits.toml --top-limits signoff/$(TOP).limits.toml \
		--workload-log $(MEASURE_BENCH)/verilator-workload.log --retrain-log $(MEASURE_BENCH)/verilator-retrain.log \
		--output $(MEASURE_BUILD)/measurements.rst

# The tables are written under build/, so that a run leaves the checkout as it was.
# record-tables copies them into runs/ with the name of the run that made them.
RECORDED_TABLES := gray_buses.rst measurements.rst
RECORD_RUN ?=
.PHONY: record-tables
record-tables:
	python3 scripts/record_tables.py --run "$(RECORD_RUN)" --into runs $(addprefix $(MEASURE_BUILD)/,$(RECORDED_TABLES))

measure:
	@status=0; for target in flat-timing gray-buses measurements; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# sign-off of both levels from RTL: both layouts to GDS, the sign-off command on
# each, and every check of the project's own; any failure fails the target, and
# a level counts only with the verdict SIGNOFF PASS (OPEN exits 0, yet signs nothing off).
# The top counts the slice's power and checks its level from the slice's run,
# and beside it found none, so the slice's run comes first. The top's run then goes on
# in the background while the project's checks run, and the measurements, which
# read both reports, come last.
SIGNOFF_RUN ?= signoff
SIGNOFF_ARGS ?= -j 4
.PHONY: signoff
signoff:
	$(MAKE) final views
	$(MAKE) top-final
	@status=0; mkdir -p $(MEASURE_REPORTS) $(BENCH_BUILD); \
	$(SIGNOFF_RUN) run signoff/$(SLICE).toml $(SIGNOFF_ARGS) --out $(MEASURE_REPORTS)/$(SLICE) \
		> $(MEASURE_REPORTS)/$(SLICE).log 2>&1; \
	$(SIGNOFF_RUN) run signoff/$(TOP).toml $(SIGNOFF_ARGS) --out $(MEASURE_REPORTS)/$(TOP) \
		> $(MEASURE_REPORTS)/$(TOP).log 2>&1 & \
	$(MAKE) --no-print-directory clocks || status=1; \
	$(MAKE) --no-print-directory bench | tee $(BENCH_BUILD)/bench.txt; \
	grep -E '^[a-z_]+: ' $(BENCH_BUILD)/bench.txt > $(BENCH_BUILD)/verdicts.txt; \
	[ $$(grep -c 'BENCH PASS$$' $(BENCH_BUILD)/verdicts.txt) = $(words $(BENCH_TESTS)) ] \
		&& ! grep -v 'BENCH PASS$$' $(BENCH_BUILD)/verdicts.txt || status=1; \
	for target in bench-far-reset flat-timing gray-buses scan-sim equiv; do \
		$(MAKE) --no-print-directory $$target || status=1; \
	done; \
	wait; \
	for level in $(SLICE) $(TOP); do \
		cat $(MEASURE_REPORTS)/$$level.log; \
		python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
			$(MEASURE_REPORTS)/$$level/report.json || { echo "$$level: not SIGNOFF PASS"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory measurements || status=1; \
	if [ $$status = 0 ]; then echo "make signoff: every check passed"; else echo "make signoff: FAILED"; fi; \
	exit $$status

# hand-off views of both levels and the PHY view, from the final databases
include tools/handoff.mk

# simulation, equivalence, protocol models and continuous integration
include tools/sim.mk
include tools/slice_sim.mk
include tools/equiv.mk
include tools/scan_sim.mk
include model/murphi/model.mk
include ci.mk
