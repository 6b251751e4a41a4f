# equivalence to the RTL: gatesyn writes the reference, eqcheck proves the netlist

EQCHECK ?= eqcheck
EQUIV_BUDGET_S ?= 1200
EQUIV_THREADS ?= $(THREADS)

# routed, scan-stitched netlists unless another is named
EQUIV_SLICE_NETLIST ?= $(SLICE_RESULTS)/6_final.v
EQUIV_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
EQUIV_LIBS = $(call asap7_libs,SS,RVT LVT SLVT)

# functional mode: scan and test mode held off, the chains' outputs left out of both sides
EQUIV_CONSTANTS = scan_en test_mode
EQUIV_REMOVED_PORTS = scan_out
EQUIV_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*

EQUIV_SLICE_CLOCKS = core_clk tx_clk rx_clk
EQUIV_TOP_CLOCKS = core_clk $(foreach lane,0 1 2 3,tx_clk$(lane) rx_clk$(lane))

# eqcheck refuses linked inputs and inputs in its own folder: real copies one folder below.
# The stages of a level with black boxes name them without defining them, so
# each stage gets the boxes' port stubs, or eqcheck leaves the whole ladder out.
# $(1) folder, $(2) level, $(3) file lists, $(4) netlist, $(5) stages folder,
# $(6) clocks, $(7) black boxes, $(8) sources of the black boxes
define equiv_run
	test -f $(4) || { echo "no netlist $(4)"; exit 1; }
	rm -rf build/equiv/$(1) && mkdir -p build/equiv/$(1)/in
	$(GATESYN) ref --top $(2) --lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		--lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
		$(foreach box,$(7),--blackbox $(box)) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
		-o build/equiv/$(1)/in/ref.v --findings build/equiv/$(1)/findings.txt \
		$$(sed -e 's|//.*||' -e '/^[[:space:]]*-f/d' -e '/^[[:space:]]*$$/d' $(3)) $(8) \
		> build/equiv/$(1)/ref.log 2>&1 || { tail -20 build/equiv/$(1)/ref.log; exit 1; }
	python3 scripts/strip_netlist.py --top $(2) $(foreach port,$(EQUIV_REMOVED_PORTS),--remove-port $(port)) \
		$(foreach cell,$(EQUIV_PHYSICAL_CELLS),--remove-cells '$(cell)') $(4) build/equiv/$(1)/in/net.v
	cp -r $(5) build/equiv/$(1)/in/stages
	$(if $(7),for stage in build/equiv/$(1)/in/stages/*.v; do cat build/equiv/$(1)/in/ref.v.boxes >> $$stage; done)
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(2)'"; \
	  echo "verilog_design2_top: '$(2)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(6),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(subst :0,: 0,$(subst $(space),$(comma) ,$(EQUIV_CONSTANTS:=:0)))}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(EQUIV_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	} > build/equiv/$(1)/job.yaml
	cd build/equiv/$(1) && start=$$(date +%s); \
		$(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		echo "$(4): exit $$status after $$(( $$(date +%s) - start )) s" > result.txt; \
		grep -i 'verdict' eqcheck.log; cat result.txt; \
		if [ $$status -ne 0 ]; then echo "equivalence of $(2): not proved"; exit 1; fi
endef

space := $(subst ,, )
comma := ,

.PHONY: equiv equiv-slice equiv-top equiv-synth equiv-slice-synth equiv-top-synth
equiv: equiv-slice equiv-top
equiv-synth: equiv-slice-synth equiv-top-synth

# the netlists are the flow's outputs; these targets never rebuild them
equiv-slice:
	$(call equiv_run,$(SLICE),$(SLICE),rtl/slice.f,$(EQUIV_SLICE_NETLIST),$(dir $(SLICE_NETLIST))stages,$(EQUIV_SLICE_CLOCKS),,)

equiv-top:
	$(call equiv_run,$(TOP),$(TOP),rtl/slice.f rtl/top.f,$(EQUIV_TOP_NETLIST),$(dir $(TOP_NETLIST))stages,$(EQUIV_TOP_CLOCKS),$(SLICE) fakeram7_64x256,$(ASAP7_DIR)/verilog/fakeram7_64x256.sv)

equiv-slice-synth:
	$(call equiv_run,$(SLICE)-synth,$(SLICE),rtl/slice.f,$(SLICE_NETLIST),$(dir $(SLICE_NETLIST))stages,$(EQUIV_SLICE_CLOCKS),,)

equiv-top-synth:
	$(call equiv_run,$(TOP)-synth,$(TOP),rtl/slice.f rtl/top.f,$(TOP_NETLIST),$(dir $(TOP_NETLIST))stages,$(EQUIV_TOP_CLOCKS),$(SLICE) fakeram7_64x256,$(ASAP7_DIR)/verilog/fakeram7_64x256.sv)
