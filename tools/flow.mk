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
