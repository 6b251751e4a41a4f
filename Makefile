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
SLICE_RTL = $(shell sed -e 's|//.*||' -e '/^[[:space:]]*[-+]/d' $(SLICE_FILELIST) 2>/dev/null)

include tools/flow.mk

.PHONY: synth floorplan place FORCE
synth: $(SLICE_NETLIST)
floorplan: $(SLICE_RESULTS)/2_floorplan.odb
place: $(SLICE_PLACED)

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

$(SLICE_BUILD)/inputs/place: $(SLICE_BUILD)/inputs/floorplan $(SLICE_FLOW)/place_post.tcl FORCE
	$(call input_list)

$(SLICE_PLACED): $(SLICE_BUILD)/inputs/place | $(SLICE_RESULTS)/2_floorplan.odb
	$(slice_place)

# top level, hackberry_d2d, with the four hardened slices
include tools/top.mk

.PHONY: top-views top-synth top-floorplan top-place
top-views: $(TOP_VIEWS)/d2d_slice.lef
top-synth: $(TOP_NETLIST)
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_PLACED)

$(TOP_BUILD)/inputs/views: $(SLICE_VIEW_SOURCE) $(SLICE_SDC) $(TOP_FLOW)/slice_views.tcl FORCE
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
		$(TOP_VIEWS)/d2d_slice_fast.lib $(wildcard $(TOP_FLOW)/*.mk $(TOP_FLOW)/*.tcl) FORCE
	$(call input_list,$(TOP_ORFS))

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BUILD)/inputs/floorplan
	$(top_floorplan)

$(TOP_BUILD)/inputs/place: $(TOP_BUILD)/inputs/floorplan FORCE
	$(call input_list)

$(TOP_PLACED): $(TOP_BUILD)/inputs/place | $(TOP_RESULTS)/2_floorplan.odb
	$(top_place)
