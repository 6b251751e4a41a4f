# equivalence of a level's netlist to its RTL: gatesyn writes the reference,
# eqcheck proves the netlist against it with the synthesis stages as hints
# (make equiv-slice, make equiv-top; EQUIV_SLICE_NETLIST / EQUIV_TOP_NETLIST pick the netlist)

EQCHECK ?= eqcheck
EQUIV_BUDGET_S ?= 1200
EQUIV_SLICE_NETLIST ?= $(SLICE_NETLIST)
EQUIV_TOP_NETLIST ?= $(TOP_NETLIST)
EQUIV_LIBS = $(call asap7_libs,SS,RVT LVT)

# eqcheck refuses linked inputs and inputs in its own folder: real copies one folder below
# $(1) level, $(2) file lists, $(3) netlist, $(4) stages folder, $(5) clocks, $(6) black boxes,
# $(7) extra Liberty files, $(8) port stubs of the black boxes
define equiv_run
	test -f $(3) || { echo "no netlist $(3)"; exit 1; }
	rm -rf build/equiv/$(1) && mkdir -p build/equiv/$(1)/in
	$(GATESYN) ref --top $(1) --lib $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		$(foreach box,$(6),--blackbox $(box)) -o build/equiv/$(1)/in/ref.v \
		--findings build/equiv/$(1)/findings.txt \
		$$(sed -e 's|//.*||' -e '/^[[:space:]]*-f/d' -e '/^[[:space:]]*$$$$/d' $(2)) $(8) \
		> build/equiv/$(1)/ref.log 2>&1 || { tail -20 build/equiv/$(1)/ref.log; exit 1; }
	cp $(3) build/equiv/$(1)/in/net.v
	cp -r $(4) build/equiv/$(1)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS) $(7),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(5),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	} > build/equiv/$(1)/job.yaml
	cd build/equiv/$(1) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; \
		grep -i 'verdict' eqcheck.log; \
		if [ $$status -ne 0 ]; then echo "equivalence of $(1): exit $$status, not proved"; exit 1; fi
endef

space := $(subst ,, )
comma := ,

.PHONY: equiv equiv-slice equiv-top
equiv: equiv-slice equiv-top

# the netlists are the flow's outputs; these targets never rebuild them
equiv-slice:
	$(call equiv_run,d2d_slice,rtl/slice.f,$(EQUIV_SLICE_NETLIST),$(dir $(SLICE_NETLIST))stages,core_clk tx_clk rx_clk,,)

equiv-top:
	$(call equiv_run,hackberry_d2d,rtl/slice.f rtl/top.f,$(EQUIV_TOP_NETLIST),$(dir $(TOP_NETLIST))stages,core_clk,d2d_slice fakeram7_64x256,,$(ASAP7_DIR)/verilog/fakeram7_64x256.sv)
