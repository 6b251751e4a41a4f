# top level: gatesyn for synthesis; laypnr for the stand-in slice views and,
# as the OpenROAD engine of ORFS, for every layout stage

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
ASAP7_DIR = $(FLOW_HOME)/platforms/asap7

TOP := hackberry_d2d
TOP_BUILD := build/$(TOP)
TOP_FLOW := flow/$(TOP)
TOP_FILELIST ?= rtl/top.f
TOP_SDC := constraints/$(TOP).sdc
TOP_NETLIST := $(TOP_BUILD)/synth/$(TOP).v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/$(TOP)/base
TOP_PLACED := $(TOP_BUILD)/$(TOP)_placed.def
TOP_FINAL_DEF := $(TOP_BUILD)/$(TOP).def
TOP_GDS := $(TOP_BUILD)/$(TOP).gds
TOP_VIEWS := $(TOP_BUILD)/slice_views
TOP_RTL = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*-f/d' -e '/^[[:space:]]*$$/d' $(TOP_FILELIST) rtl/slice.f 2>/dev/null)

# The slice's own hand-off (LEF, a Liberty view a corner and GDS) is taken as
# it stands once it exists. Until then, or with TOP_SLICE_VIEWS=placeholder,
# laypnr writes stand-in views from the slice's latest database: routed, then
# placed, then floorplan.
TOP_SLICE_HANDOFF = $(SLICE_BUILD)/$(SLICE).lef $(foreach corner,slow typical fast,$(SLICE_BUILD)/$(SLICE)_$(corner).lib) \
	$(SLICE_BUILD)/$(SLICE).gds
TOP_SLICE_VIEWS ?= $(if $(strip $(foreach file,$(TOP_SLICE_HANDOFF),$(if $(wildcard $(file)),,missing))),placeholder,handoff)
SLICE_VIEW_SOURCE ?= $(firstword $(wildcard $(SLICE_RESULTS)/6_final.odb $(SLICE_RESULTS)/3_place.odb \
	$(SLICE_RESULTS)/2_floorplan.odb))
# The slice's files are hashed into the view settings rather than named as
# prerequisites, so that no top target ever rebuilds the slice.
TOP_VIEW_INPUTS = $(if $(filter handoff,$(TOP_SLICE_VIEWS)),$(TOP_SLICE_HANDOFF),$(SLICE_VIEW_SOURCE) $(SLICE_SDC))

# cells of one corner in every threshold voltage
asap7_libs = $(foreach vt,$(2), \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz)
ASAP7_CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# views of the slice, one laypnr session a corner, as name:Liberty corner
TOP_VIEW_CORNERS = slow:SS typical:TT fast:FF
TOP_VIEW_SETTINGS = $(TOP_SLICE_VIEWS) $(shell sha256sum $(TOP_VIEW_INPUTS)) \
	$(LAYPNR) $(shell $(LAYPNR) -version 2>/dev/null | head -1) $(TOP_VIEW_CORNERS)

ifeq ($(TOP_SLICE_VIEWS),handoff)
define top_views
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	cp $(TOP_SLICE_HANDOFF) $(TOP_VIEWS)/
endef
else
define top_views
	rm -rf $(TOP_VIEWS) && mkdir -p $(TOP_VIEWS)
	grep -v '^[[:space:]]*set_driving_cell' $(SLICE_SDC) > $(TOP_VIEWS)/d2d_slice.sdc
	for corner in $(TOP_VIEW_CORNERS); do \
		PLATFORM_DIR=$(ASAP7_DIR) VIEW_TECH_LEF=$(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
		VIEW_CELL_LEFS="$(ASAP7_CELL_LEFS)" VIEW_CORNER=$${corner%%:*} \
		VIEW_LIBS="$(call asap7_libs,$${corner##*:},RVT LVT SLVT)" \
		VIEW_ODB=$(SLICE_VIEW_SOURCE) VIEW_SDC=$(TOP_VIEWS)/d2d_slice.sdc VIEW_DIR=$(TOP_VIEWS) \
		$(LAYPNR) -threads $(THREADS) -exit $(TOP_FLOW)/slice_views.tcl > $(TOP_VIEWS)/$${corner%%:*}.log 2>&1 \
			|| { tail -20 $(TOP_VIEWS)/$${corner%%:*}.log; exit 1; }; \
	done
endef
endif

# synthesis against the slow corner, slices and SRAMs as macros
TOP_SYNTH_LIBS = $(call asap7_libs,SS,RVT LVT)
TOP_MACRO_LIBS = $(TOP_VIEWS)/d2d_slice_slow.lib $(ASAP7_DIR)/lib/NLDM/fakeram7_64x256.lib
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
TOP_SYNTH_SETTINGS = $(GATESYN) $(shell $(GATESYN) --version) $(TOP_SYNTH_LIBS) $(TOP_DONT_USE) $(THREADS)

define top_synth
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$(TOP) SYNTH_FILELIST=$(TOP_FILELIST) SYNTH_SDC=$(TOP_SDC) \
	SYNTH_LIBS="$(strip $(TOP_SYNTH_LIBS))" SYNTH_MACRO_LIBS="$(TOP_MACRO_LIBS)" SYNTH_BLOCKS=d2d_slice \
	SYNTH_DONT_USE="$(TOP_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) --run-record $(@D)/run.json tools/synth_top.tcl $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true
endef

# the stock flow, with the netlist of gatesyn in place of its own synthesis
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(TOP_FLOW)/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(TOP_NETLIST) DONT_USE_CELLS="$(filter-out SDF*,$(TOP_DONT_USE))" \
	TOOL_HOOK_TCL=$(CURDIR)/tools/top_hooks.tcl \
	-o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(TOP_RESULTS)/1_2_yosys.sdc

define top_floorplan
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
endef

define top_place
	$(TOP_ORFS) do-place
	ODB_FILE=$(TOP_RESULTS)/3_place.odb DEF_FILE=$@ \
		$(LAYPNR) -threads $(THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(TOP_BUILD)/logs/write_def.log
endef

# clock tree, global and detailed route: ORFS stages on laypnr
define top_cts
	$(TOP_ORFS) do-cts
endef

define top_grt
	$(TOP_ORFS) do-5_1_grt
endef

define top_route
	$(TOP_ORFS) do-5_2_route
endef

# the ECO script runs in the stage environment of ORFS, on laypnr
define top_eco
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	grep -E 'FLW-099[0-3]' $(TOP_BUILD)/logs/asap7/$(TOP)/base/5_4_eco.log
endef

# fill and final report on laypnr; KLayout merges the GDS with the slices' and streams the DEF
define top_final
	$(TOP_ORFS) do-finish do-gds
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL_DEF)
	cp $(TOP_RESULTS)/6_final.gds $(TOP_GDS)
endef
