FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 6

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

.PHONY: synth floorplan place cts grt route eco final views FORCE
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
		$(SLICE_FLOW)/floorplan_pre.tcl $(SLICE_FLOW)/pins.tcl $(SLICE_FLOW)/pdn.tcl \
		$(SLICE_FLOW)/floorplan_post.tcl FORCE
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

# top level, hackberry_d2d, with the four hardened slices
include tools/top.mk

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

$(TOP_BUILD)/inputs/views: $(TOP_VIEW_INPUTS) FORCE
	$(call input_list,$(TOP_VIEW_SETTINGS))

$(TOP_VIEWS)/d2d_slice.lef: $(TOP_BUILD)/inputs/views
	$(top_views)

$(TOP_VIEWS)/d2d_slice_slow.lib $(TOP_VIEWS)/d2d_slice_fast.lib: $(TOP_VIEWS)/d2d_slice.lef ;

$(TOP_BUILD)/inputs/synth: $(TOP_FILELIST) $(TOP_RTL) $(TOP_SDC) tools/synth_top.tcl \
		$(TOP_VIEWS)/d2d_slice_slow.lib FORCE
	$(call input_list,$(TOP_SYNTH_SETTINGS))

$(TOP_NETLIST): $(TOP_BUILD)/inputs/synth
	$(top_synth)

$(TOP_BUILD)/inputs/floorplan: $(TOP_NETLIST) $(TOP_SDC) $(TOP_VIEWS)/d2d_slice.lef \
		$(TOP_VIEWS)/d2d_slice_fast.lib $(addprefix $(TOP_FLOW)/,config.mk outline.tcl floorplan_pre.tcl \
		pins.tcl floorplan_post.tcl macros.tcl ports.tcl pdn.tcl strip_supply.tcl) FORCE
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

$(TOP_GDS): $(TOP_RESULTS)/5_route.odb
	$(top_final)

$(TOP_FINAL_DEF) $(TOP_RESULTS)/6_final.odb: $(TOP_GDS) ;
