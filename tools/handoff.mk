# hand-off views and PHY view of both levels from their final databases, on laypnr;
# KLayout reads the GDS back

HANDOFF := build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TIMER = $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_CORNERS := slow:SS typical:TT fast:FF
HANDOFF_MODES := func shift
HANDOFF_SRAM_LEF = $(ASAP7_DIR)/lef/fakeram7_64x256.lef
HANDOFF_SRAM_LIB = $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
HANDOFF_CELL_LEFS = $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef $(ASAP7_CELL_LEFS)

# what each level's hand-off is made from; the layout files are hashed, never prerequisites,
# so that no hand-off target starts a layout stage
HANDOFF_SLICE_SOURCES = $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/6_final.v $(SLICE_SPEF) \
	$(SLICE_GDS) $(SLICE_LEF) $(SLICE_LIBS)
HANDOFF_TOP_SOURCES = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v $(TOP_SPEF) \
	$(TOP_GDS) $(TOP_VIEWS)/d2d_slice.lef $(foreach corner,slow typical fast,$(TOP_VIEWS)/d2d_slice_$(corner).lib) \
	$(SLICE_RESULTS)/6_final.v
HANDOFF_SETTINGS = $(LAYPNR) $(shell $(LAYPNR) -version 2>/dev/null | head -1) $(HANDOFF_CORNERS) $(HANDOFF_MODES)

define handoff_need
	@for file in $(1); do [ -s $$file ] || { echo "hand-off: $$file is missing or empty"; exit 1; }; done
endef

$(HANDOFF)/inputs/$(SLICE): $(SLICE_SDC) scripts/handoff_load.tcl scripts/handoff_sdc.tcl tb/scan/scan_chains.py \
		tools/handoff.mk FORCE
	$(call input_list,$(HANDOFF_SETTINGS) $(shell sha256sum $(HANDOFF_SLICE_SOURCES) 2>&1))

$(HANDOFF)/inputs/$(TOP): $(TOP_SDC) scripts/handoff_load.tcl scripts/handoff_sdc.tcl $(TOP_FLOW)/views.tcl \
		tb/scan/scan_chains.py tools/handoff.mk FORCE
	$(call input_list,$(HANDOFF_SETTINGS) $(shell sha256sum $(HANDOFF_TOP_SOURCES) 2>&1))

$(HANDOFF)/inputs/phy: $(HANDOFF)/inputs/$(SLICE) $(HANDOFF)/inputs/$(TOP) scripts/phy_slice.tcl scripts/phy_top.tcl \
		scripts/phy_view.py FORCE
	$(call input_list)

# stand-alone constraints of every mode and corner: level, results folder, constraints,
# macro LEFs, macro libraries (with $$name for the corner's name), parasitics
define handoff_sdc
	@for corner in $(HANDOFF_CORNERS); do name=$${corner%%:*}; for mode in $(HANDOFF_MODES); do \
		HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(4)" HANDOFF_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(5)" \
		HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(6) HANDOFF_SDC=$(3) \
		HANDOFF_MODE=$$mode HANDOFF_CORNER=$$name HANDOFF_OUT=$(@D)/$(1)_$${mode}_$$name.sdc \
		$(HANDOFF_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF)/logs/$(1)/sdc_$${mode}_$$name.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/$(1)/sdc_$${mode}_$$name.log; exit 1; }; \
		grep -E '^(kept|reference) ' $(HANDOFF)/logs/$(1)/sdc_$${mode}_$$name.log | sed "s/^/$(1) $$mode $$name: /"; \
	done; done
endef

# GDS and netlist as the layout wrote them, and the SPEF as sign-off extracts it; one SPEF,
# because the kit has one extraction corner, and every Liberty corner is timed with it
define handoff_copies
	cp $(2) $(@D)/$(1).gds
	cp $(3)/6_final.v $(@D)/$(1).v
	cp $(4) $(@D)/$(1).spef
endef

# scan chains traced through the netlist, with their lengths and inversions
define handoff_chains
	python3 tb/scan/scan_chains.py --netlist $(@D)/$(1).v --top $(1) $(2) \
		--include $(HANDOFF)/logs/$(1)/chains.svh --table $(@D)/$(1)_scan_chains.tsv
endef

define handoff_sums
	cd $(@D) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

.PHONY: handoff handoff-check
handoff: $(HANDOFF)/$(SLICE)/SHA256SUMS $(HANDOFF)/$(TOP)/SHA256SUMS $(HANDOFF)/phy/SHA256SUMS

# the slice's LEF and Liberty views are those that its views step wrote from the final layout
$(HANDOFF)/$(SLICE)/SHA256SUMS: $(HANDOFF)/inputs/$(SLICE)
	$(call handoff_need,$(HANDOFF_SLICE_SOURCES) $(SLICE_SDC))
	rm -rf $(@D) $(HANDOFF)/logs/$(SLICE) && mkdir -p $(@D) $(HANDOFF)/logs/$(SLICE)
	$(call handoff_copies,$(SLICE),$(SLICE_GDS),$(SLICE_RESULTS),$(SLICE_SPEF))
	cp $(SLICE_LEF) $(SLICE_LIBS) $(@D)/
	$(call handoff_chains,$(SLICE),)
	$(call handoff_sdc,$(SLICE),$(SLICE_RESULTS),$(SLICE_SDC),,,$(SLICE_SPEF))
	$(handoff_sums)

# the top's LEF and Liberty come from its final layout here, one laypnr session a corner
$(HANDOFF)/$(TOP)/SHA256SUMS: $(HANDOFF)/inputs/$(TOP)
	$(call handoff_need,$(HANDOFF_TOP_SOURCES) $(TOP_SDC))
	rm -rf $(@D) $(HANDOFF)/logs/$(TOP) && mkdir -p $(@D) $(HANDOFF)/logs/$(TOP)
	$(call handoff_copies,$(TOP),$(TOP_GDS),$(TOP_RESULTS),$(TOP_SPEF))
	$(call handoff_chains,$(TOP),--block $(SLICE)=$(SLICE_RESULTS)/6_final.v)
	grep -v '^[[:space:]]*set_driving_cell' $(TOP_SDC) > $(HANDOFF)/logs/$(TOP)/views.sdc
	@for corner in $(HANDOFF_CORNERS); do name=$${corner%%:*}; \
		VIEW_LEFS="$(HANDOFF_CELL_LEFS) $(TOP_VIEWS)/d2d_slice.lef $(HANDOFF_SRAM_LEF)" \
		VIEW_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(TOP_VIEWS)/d2d_slice_$$name.lib $(HANDOFF_SRAM_LIB)" \
		VIEW_ODB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_SPEF) \
		VIEW_SDC=$(HANDOFF)/logs/$(TOP)/views.sdc VIEW_NAME=$$name VIEW_DIR=$(@D) \
		$(HANDOFF_TIMER) $(TOP_FLOW)/views.tcl > $(HANDOFF)/logs/$(TOP)/views_$$name.log 2>&1 \
			|| { tail -20 $(HANDOFF)/logs/$(TOP)/views_$$name.log; exit 1; }; \
		echo "$(TOP) views: $$name"; \
	done
	$(call handoff_sdc,$(TOP),$(TOP_RESULTS),$(TOP_SDC),$(TOP_VIEWS)/d2d_slice.lef $(HANDOFF_SRAM_LEF), \
		$(TOP_VIEWS)/d2d_slice_$$name.lib $(HANDOFF_SRAM_LIB),$(TOP_SPEF))
	$(handoff_sums)

# PHY view: pins and lane timing of the top, with the clock arrival at the slice's lane
# registers behind its clock pins, at every corner
define phy_session
	HANDOFF_LEFS="$(HANDOFF_CELL_LEFS) $(4)" HANDOFF_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(5)" \
	HANDOFF_ODB=$(2)/6_final.odb HANDOFF_SPEF=$(6) HANDOFF_SDC=$(3) HANDOFF_MODE=func \
	PHY_CORNER=$$name PHY_TABLE=$(HANDOFF)/logs/phy/$(1)_$$name.tsv PHY_PINS=$(HANDOFF)/logs/phy/pins.tsv \
	$(HANDOFF_TIMER) scripts/phy_$(1).tcl > $(HANDOFF)/logs/phy/$(1)_$$name.log 2>&1 \
		|| { tail -20 $(HANDOFF)/logs/phy/$(1)_$$name.log; exit 1; }
endef

HANDOFF_CORNER_NAMES = $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(corner))))

$(HANDOFF)/phy/SHA256SUMS: $(HANDOFF)/inputs/phy $(HANDOFF)/$(TOP)/SHA256SUMS
	rm -rf $(@D) $(HANDOFF)/logs/phy && mkdir -p $(@D) $(HANDOFF)/logs/phy
	@for corner in $(HANDOFF_CORNERS); do name=$${corner%%:*}; \
		$(call phy_session,slice,$(SLICE_RESULTS),$(SLICE_SDC),,,$(SLICE_SPEF)) && \
		$(call phy_session,top,$(TOP_RESULTS),$(TOP_SDC),$(TOP_VIEWS)/d2d_slice.lef $(HANDOFF_SRAM_LEF), \
			$(TOP_VIEWS)/d2d_slice_$$name.lib $(HANDOFF_SRAM_LIB),$(TOP_SPEF)) || exit 1; \
		echo "phy timing: $$name"; \
	done
	python3 scripts/phy_view.py --pins $(HANDOFF)/logs/phy/pins.tsv --corners $(HANDOFF_CORNER_NAMES) \
		--top $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF)/logs/phy/top_$(name).tsv) \
		--slice $(foreach name,$(HANDOFF_CORNER_NAMES),$(HANDOFF)/logs/phy/slice_$(name).tsv) \
		--sdc $(HANDOFF)/$(TOP)/$(TOP)_func_slow.sdc --origin $(HANDOFF)/$(TOP)/$(TOP)_func_slow.sdc --output $(@D)
	$(handoff_sums)

# Every view is read back: the file sums, the GDS in KLayout, LEF against each Liberty
# view, and at each corner and mode the netlist linked with the Liberty views, its SPEF
# and its constraints, with report_checks. The top links with the slice's hand-off.
# A session that stops, or warns while it reads the timing views, fails the check.
# Each constraint file must give every path group the slack of the sign-off run of its
# layout, mode and corner within HANDOFF_TOLERANCE_PS, and shift mode across the slice's
# edge, timed flat from the hand-off, the slack of the flat run.
HANDOFF_CHECK_LOGS := $(HANDOFF)/logs/check
HANDOFF_CHECK = $(HANDOFF_TIMER) scripts/handoff_check.tcl
# The constraint files are timed in OpenSTA, as sign-off times them. laypnr's timer read the
# slice's stand-alone functional constraints at 13.6 ps of core_clk setup at SS, where sign-off
# and OpenSTA read 37.3 ps (runs/2026-12-26-handoff-1.2.rst).
HANDOFF_STA ?= sta
HANDOFF_TIMING_CHECK = $(HANDOFF_STA) -no_splash -exit -threads $(HANDOFF_THREADS) scripts/handoff_check.tcl
HANDOFF_TOLERANCE_PS ?= 2

# The kit's ICG cells give their clock arc the condition (ENA) + (!ENA * SE), under
# which OpenSTA passes no rising edge once SE is held at 1, so that in shift mode every
# gated register would lose its clock. The timing sessions read run-time copies of the
# sequential Liberty files without that condition.
HANDOFF_CHECK_LIBERTY = $(HANDOFF_CHECK_LOGS)/liberty
HANDOFF_ICG_CONDITION = when : "(ENA) + (!ENA \* SE)";
handoff_check_libs = $(foreach lib,$(call asap7_libs,$(1),RVT LVT SLVT),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_CHECK_LIBERTY)/$(notdir $(lib)),$(lib)))
HANDOFF_SIGNOFF ?= $(MEASURE_REPORTS)
HANDOFF_FLAT ?= $(MEASURE_BUILD)

define handoff_check_level
	check sums_$(1) sh -c "cd $(HANDOFF)/$(1) && sha256sum --check --quiet SHA256SUMS"; \
	check gds_$(1) python3 scripts/handoff_gds.py --gds $(HANDOFF)/$(1)/$(1).gds --cell $(1) $(4); \
	check abstract_$(1) env CHECK_KIND=abstract CHECK_LEVEL=$(1) CHECK_LEFS="$(HANDOFF_CELL_LEFS) $(2)" CHECK_LIBS= \
		CHECK_LEF=$(HANDOFF)/$(1)/$(1).lef CHECK_VIEWS="$(foreach view,slow typical fast,$(HANDOFF)/$(1)/$(1)_$(view).lib)" \
		$(HANDOFF_CHECK); \
	for corner in $(HANDOFF_CORNERS); do name=$${corner%%:*}; for mode in $(HANDOFF_MODES); do \
		check $(1)_$${mode}_$$name env CHECK_KIND=timing CHECK_LEVEL=$(1) \
			CHECK_LIBS="$(call handoff_check_libs,$${corner##*:}) $(3)" CHECK_NETLIST=$(HANDOFF)/$(1)/$(1).v \
			CHECK_SPEF=$(HANDOFF)/$(1)/$(1).spef CHECK_SDC=$(HANDOFF)/$(1)/$(1)_$${mode}_$$name.sdc \
			CHECK_SETUP_REPORT=$(HANDOFF_SIGNOFF)/$(1)/timing/$$mode/$${corner##*:}/setup.rpt \
			CHECK_HOLD_REPORT=$(HANDOFF_SIGNOFF)/$(1)/timing/$$mode/$${corner##*:}/hold.rpt \
			CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(HANDOFF_TIMING_CHECK); \
	done; done
endef

# shift mode across the slice's edge: both levels flat, at each corner, in the timer of the
# flat run that it is compared with
define handoff_check_flat
	for corner in $(HANDOFF_CORNERS); do name=$${corner%%:*}; \
		check flat_$$name env CHECK_KIND=flat CHECK_LEVEL=$(TOP) CHECK_SLICE=$(SLICE) \
			CHECK_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT) $(HANDOFF_SRAM_LIB)" \
			CHECK_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v CHECK_SPEF=$(HANDOFF)/$(TOP)/$(TOP).spef \
			CHECK_SDC=$(HANDOFF)/$(TOP)/$(TOP)_shift_$$name.sdc \
			CHECK_SLICE_NETLIST=$(HANDOFF)/$(SLICE)/$(SLICE).v CHECK_SLICE_SPEF=$(HANDOFF)/$(SLICE)/$(SLICE).spef \
			CHECK_SLICE_SDC=$(HANDOFF)/$(SLICE)/$(SLICE)_shift_$$name.sdc \
			CHECK_FLAT_REPORT=$(HANDOFF_FLAT)/flat_timing_shift_$$name.rpt \
			CHECK_TOLERANCE_PS=$(HANDOFF_TOLERANCE_PS) $(MEASURE_TIMER) scripts/handoff_check.tcl; \
	done
endef

HANDOFF_TOP_MACRO_LEFS = $(HANDOFF)/$(SLICE)/$(SLICE).lef $(HANDOFF_SRAM_LEF)
HANDOFF_PHY_PIN_NAMES = ^ *PIN \(tx_lane_\|rx_lane_\|tx_clk[0-3]$$\|rx_clk[0-3]$$\)

handoff-check:
	@rm -rf $(HANDOFF_CHECK_LOGS) && mkdir -p $(HANDOFF_CHECK_LIBERTY)
	@for lib in $(filter %.lib,$(foreach corner,SS TT FF,$(call asap7_libs,$(corner),RVT LVT SLVT))); do \
		case $$lib in *_SEQ_*) ;; *) continue;; esac; \
		copy=$(HANDOFF_CHECK_LIBERTY)/$$(basename $$lib); grep -v '$(HANDOFF_ICG_CONDITION)' $$lib > $$copy; \
		dropped=$$(( $$(wc -l < $$lib) - $$(wc -l < $$copy) )); \
		[ $$dropped -gt 0 ] || { echo "handoff-check: no ICG clock condition in $$lib"; exit 1; }; \
	done
	@passed=0; failed=""; \
	check() { \
		item=$$1; shift; log=$(HANDOFF_CHECK_LOGS)/$$item.log; \
		if "$$@" > $$log 2>&1 && { case $$item in *_func_*|*_shift_*|phy_sdc) ! grep -qi warning $$log;; esac; }; then \
			passed=$$((passed + 1)); grep -E '^[a-z0-9_]+: ' $$log | grep -v '^read ' || true; \
		else \
			failed="$$failed $$item"; echo "FAIL $$item:"; grep -E 'WARNING|ERROR|Error|missing|FAIL|not ' $$log | tail -4; \
		fi; \
	}; \
	$(call handoff_check_level,$(SLICE),,,); \
	$(call handoff_check_level,$(TOP),$(HANDOFF_TOP_MACRO_LEFS),$(HANDOFF)/$(SLICE)/$(SLICE)_$$name.lib $(HANDOFF_SRAM_LIB), \
		--inside $(SLICE) --stubs fakeram7_64x256); \
	$(handoff_check_flat); \
	check sums_phy sh -c "cd $(HANDOFF)/phy && sha256sum --check --quiet SHA256SUMS"; \
	check phy_pins sh -c "lanes=\$$(grep -c '$(HANDOFF_PHY_PIN_NAMES)' $(HANDOFF)/$(TOP)/$(TOP).lef); \
		rows=\$$(tail -n +2 $(HANDOFF)/phy/phy_pins.csv | wc -l); echo \"phy_pins: \$$rows rows for \$$lanes PHY pins of the LEF\"; \
		[ \$$lanes -gt 0 ] && [ \$$rows -eq \$$lanes ]"; \
	corner=$(firstword $(HANDOFF_CORNERS)); name=$${corner%%:*}; \
	check phy_sdc env CHECK_KIND=timing CHECK_LEVEL=$(TOP) \
		CHECK_LIBS="$(call handoff_check_libs,$${corner##*:}) $(HANDOFF)/$(SLICE)/$(SLICE)_$$name.lib $(HANDOFF_SRAM_LIB)" \
		CHECK_NETLIST=$(HANDOFF)/$(TOP)/$(TOP).v CHECK_SPEF=$(HANDOFF)/$(TOP)/$(TOP).spef \
		CHECK_SDC=$(HANDOFF)/phy/phy_interface.sdc $(HANDOFF_TIMING_CHECK); \
	grep -h ' ps, reference ' $(HANDOFF_CHECK_LOGS)/*.log > $(HANDOFF_CHECK_LOGS)/slack_table.txt || true; \
	if [ -n "$$failed" ]; then echo "handoff-check: $$passed passed, failed:$$failed"; exit 1; fi; \
	echo "handoff-check: all $$passed passed"
