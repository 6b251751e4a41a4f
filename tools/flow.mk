# synthesis: gatesyn; floorplan, placement and later stages: ORFS on laypnr

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# slow corner first; the first library sets the units
SLICE_SYNTH_LIBS = $(foreach vt,RVT LVT, \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
	$(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz)

# DFFHQx4 has no scan twin; SDF* come in only by the scan swap after the floorplan
SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF*
SLICE_SYNTH_SETTINGS = $(GATESYN) $(shell $(GATESYN) --version) $(SLICE_SYNTH_LIBS) $(SLICE_DONT_USE) $(THREADS)

define slice_synth
	rm -rf $(@D) && mkdir -p $(@D)
	SYNTH_TOP=$(SLICE) SYNTH_FILELIST=$(SLICE_FILELIST) SYNTH_SDC=$(SLICE_SDC) \
	SYNTH_LIBS="$(strip $(SLICE_SYNTH_LIBS))" SYNTH_DONT_USE="$(SLICE_DONT_USE)" SYNTH_THREADS=$(THREADS) \
	$(GATESYN) --run-record $(@D)/run.json tools/synth_slice.tcl $(@D) > $(@D)/synth.log 2>&1 \
		|| { tail -30 $(@D)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]|PROOF-001' $(@D)/synth.log || true
endef

# the stock flow, with the netlist of gatesyn in place of its own synthesis
SLICE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(SLICE_FLOW)/config.mk FLOW_HOME=$(FLOW_HOME) \
	WORK_HOME=$(CURDIR)/$(SLICE_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(CURDIR)/$(SLICE_NETLIST) DONT_USE_CELLS="$(filter-out SDF*,$(SLICE_DONT_USE))" \
	-o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.v -o $(CURDIR)/$(SLICE_RESULTS)/1_2_yosys.sdc

define slice_floorplan
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	cp $(SLICE_SDC) $(SLICE_RESULTS)/1_2_yosys.sdc
	$(SLICE_ORFS) do-1_synth do-floorplan
endef

define slice_place
	$(SLICE_ORFS) do-place
	ODB_FILE=$(SLICE_RESULTS)/3_place.odb DEF_FILE=$@ \
		$(LAYPNR) -threads $(THREADS) -exit $(FLOW_HOME)/scripts/write_def.tcl > $(SLICE_BUILD)/logs/write_def.log
endef

# clock tree, global route and detailed route: ORFS stages on laypnr
define slice_cts
	$(SLICE_ORFS) do-cts
endef

define slice_grt
	$(SLICE_ORFS) do-5_1_grt
endef

define slice_route
	$(SLICE_ORFS) do-5_2_route
endef

# the ECO script runs in the stage environment of ORFS, on laypnr
define slice_eco
	$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	grep -E 'FLW-094[0-3]' $(SLICE_BUILD)/logs/asap7/$(SLICE)/base/5_4_eco.log
endef

# final report on laypnr; the GDS is merged by KLayout
define slice_final
	$(SLICE_ORFS) do-finish do-gds
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL_DEF)
	cp $(SLICE_RESULTS)/6_final.gds $(SLICE_GDS)
endef

# hand-off views, one laypnr session a corner (name:ORFS corner)
SLICE_VIEW_CORNERS = slow:WC typical:TC fast:BC

define slice_views
	grep -v '^[[:space:]]*set_driving_cell' $(SLICE_SDC) > $(SLICE_BUILD)/views.sdc
	for corner in $(SLICE_VIEW_CORNERS); do \
		VIEW_NAME=$${corner%%:*} VIEW_SDC=$(CURDIR)/$(SLICE_BUILD)/views.sdc VIEW_DIR=$(CURDIR)/$(SLICE_BUILD) \
		$(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/$(SLICE_FLOW)/views.tcl RUN_LOG_NAME_STEM=7_views_$${corner%%:*} \
			CORNER=$${corner##*:} CORNERS= > /dev/null || exit 1; \
	done
endef
