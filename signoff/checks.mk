# Own checks: what the sign-off command does not measure

CHECKS_OUT ?= $(if $(filter fuling_frm_400g,$(BUILD)),build/checks-400g,build/checks)
CHECKS_TOP ?= fuling_frm
CHECK_PLATFORM ?= $(FLOW_HOME)/platforms/asap7

# Netlists and layouts from synthesis and the flow
CHECK_RESULTS ?= $(or $(RESULTS),build/flow/results/asap7/fuling_frm/base)
SYNTH_NETLIST ?= $(or $(SYNTH_DIR),build/synth/instances-3)/fuling_frm.v
PLACED_DEF ?= $(CHECK_RESULTS)/3_3_place_gp.def
FINAL_NETLIST ?= $(CHECK_RESULTS)/6_final.v
FINAL_DEF ?= $(CHECK_RESULTS)/6_final.def
FINAL_SPEF ?= $(CHECK_RESULTS)/6_final.spef
SCAN_LISTING ?= $(CHECK_RESULTS)/scan_chains.txt
FUNC_SDC ?= constraints/fuling_frm_func.sdc
CHECK_FLOW_CONFIG ?= flow/config.mk

# Die outline of each build (width and height in um), from the netlist of release 1.1
FROZEN_OUTLINE ?= $(if $(filter 4,$(INSTANCES)),286.74 143.37,260.28 130.14)
MACRO_MODELS ?= rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x256.sv

# Kit views at the slow corner
CHECK_LEF = $(CHECK_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(CHECK_PLATFORM)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(CHECK_PLATFORM)/lef/fakeregfile_64x64.lef $(CHECK_PLATFORM)/lef/fakeram7_64x256.lef
CHECK_LIBERTY = $(foreach vt,RVT LVT SLVT, \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

CHECK_OPENROAD = openroad -threads 4 -no_init -exit
CHECK_STA = sta -threads 4 -no_init -exit

include tools/sim.mk

# run_check NAME,COMMAND: shows the report, or the log's end where none was written
define run_check
	@mkdir -p $(CHECKS_OUT)
	@rm -f $(CHECKS_OUT)/$(1).rpt
	@if $(2) > $(CHECKS_OUT)/$(1).log 2>&1; then cat $(CHECKS_OUT)/$(1).rpt; \
	elif [ -f $(CHECKS_OUT)/$(1).rpt ]; then cat $(CHECKS_OUT)/$(1).rpt; echo "$(1): failed"; exit 1; \
	else tail -n 20 $(CHECKS_OUT)/$(1).log; echo "$(1): failed, see $(CHECKS_OUT)/$(1).log"; exit 1; fi
endef

# Environment of each script
trees_inputs = LIBERTY="$(CHECK_LIBERTY)" NETLIST=$(1) SPEF=$(2) SDC="$(3)" TOP=$(CHECKS_TOP) REPORT=$(4)
slvt_inputs = LEF="$(CHECK_LEF)" DEF=$(1) REPORT=$(2)
utilization_inputs = LEF="$(CHECK_LEF)" NETLIST=$(1) TOP=$(CHECKS_TOP) DEF=$(2) REPORT=$(3)
floorplan_inputs = LEF="$(CHECK_LEF)" DEF=$(1) FLOW_CONFIG="$(2)" FROZEN_OUTLINE="$(FROZEN_OUTLINE)" REPORT=$(3)
chains_inputs = LEF="$(CHECK_LEF)" LIBERTY="$(CHECK_LIBERTY)" DEF=$(1) SDC="$(2)" REPORT=$(3)

.PHONY: check-trees check-gray check-slvt check-util check-floorplan check-scan-sim check-reset-x check-selftest

check-trees:
	$(call run_check,trees,$(call trees_inputs,$(FINAL_NETLIST),$(FINAL_SPEF),$(FUNC_SDC),$(CHECKS_OUT)/trees.rpt) \
	  $(CHECK_STA) signoff/checks/trees.tcl)

check-gray:
	$(call run_check,gray,$(call trees_inputs,$(FINAL_NETLIST),$(FINAL_SPEF),$(FUNC_SDC),$(CHECKS_OUT)/gray.rpt) \
	  $(CHECK_STA) signoff/checks/gray.tcl)

check-slvt:
	$(call run_check,slvt,$(call slvt_inputs,$(FINAL_DEF),$(CHECKS_OUT)/slvt.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/slvt.tcl)

check-util:
	$(call run_check,utilization,$(call utilization_inputs,$(SYNTH_NETLIST),$(PLACED_DEF),$(CHECKS_OUT)/utilization.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/utilization.tcl)

check-floorplan: check-util
	$(call run_check,floorplan,$(call floorplan_inputs,$(PLACED_DEF),$(CHECK_FLOW_CONFIG),$(CHECKS_OUT)/floorplan.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/floorplan.tcl)
	$(call run_check,chains,$(call chains_inputs,$(PLACED_DEF),$(FUNC_SDC),$(CHECKS_OUT)/chains.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/chains.tcl)

# Cell models for the simulator: the kit ships RVT only, so the LVT and SLVT
# names are copies of the same behaviour.
CELL_MODEL_SOURCES = $(wildcard $(CHECK_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) $(CHECK_PLATFORM)/verilog/stdcell/empty.v

$(CHECKS_OUT)/models/cells.v: $(CELL_MODEL_SOURCES)
	@mkdir -p $(@D)
	@for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(CELL_MODEL_SOURCES); done > $@

# scan_shift DIR,NETLIST,LISTING[,PLUSARGS]: shift through every listed chain
define scan_shift
	@mkdir -p $(1)
	tclsh signoff/checks/scan_chains.tcl $(3) $(1)/chains.svh
	printf '%s\n' $(CHECKS_OUT)/models/cells.v $(MACRO_MODELS) $(2) signoff/checks/scan_shift_tb.sv > $(1)/files.f
	$(call simulate_netlist,scan_shift_tb,$(1)/files.f,$(1),$(1)/simulation.log,$(1),$(4))
endef

# reset_x DIR,NETLIST: control outputs known from reset on, with as many scan
# chains as the netlist has
define reset_x
	@mkdir -p $(1)
	sed -n 's/^ *input \[\([0-9]*\):0\] scan_in;.*/`define RESET_X_SCAN_CHAINS (\1 + 1)/p' $(2) > $(1)/chains.svh
	@grep -q RESET_X_SCAN_CHAINS $(1)/chains.svh || { echo "reset X: no scan_in port in $(2)"; exit 1; }
	printf '%s\n' $(CHECKS_OUT)/models/cells.v $(MACRO_MODELS) $(2) signoff/checks/reset_x_tb.sv > $(1)/files.f
	$(call simulate_netlist,reset_x_tb,$(1)/files.f,$(1),$(1)/simulation.log,$(1))
endef

# With SHIFT_ACTIVITY set, the check also dumps the netlist's switching in
# its last 256 shifts, after every chain is loaded, to that file (gzipped VCD),
# and notes the digest of the netlist it ran.
SHIFT_ACTIVITY ?=
SHIFT_ACTIVITY_NETLIST = $(CHECKS_OUT)/scan_shift/netlist.sha256

check-scan-sim: $(CHECKS_OUT)/models/cells.v
	@rm -f $(CHECKS_OUT)/scan_shift/simulation.log $(if $(SHIFT_ACTIVITY),$(SHIFT_ACTIVITY) $(SHIFT_ACTIVITY).gz $(SHIFT_ACTIVITY_NETLIST))
	$(call scan_shift,$(CHECKS_OUT)/scan_shift,$(FINAL_NETLIST),$(SCAN_LISTING),$(if $(SHIFT_ACTIVITY),shift_activity=$(SHIFT_ACTIVITY))) \
	  || { tail -n 30 $(CHECKS_OUT)/scan_shift/simulation.log; exit 1; }
	grep -h "^chain\|^scan shift" $(CHECKS_OUT)/scan_shift/simulation.log
	@grep -q "^scan shift: all .* chains shift correctly" $(CHECKS_OUT)/scan_shift/simulation.log
	@$(if $(SHIFT_ACTIVITY),[ -s $(SHIFT_ACTIVITY) ] || { echo "scan shift: no activity in $(SHIFT_ACTIVITY)"; exit 1; })
	$(if $(SHIFT_ACTIVITY),gzip -f $(SHIFT_ACTIVITY) && sha256sum $(FINAL_NETLIST) > $(SHIFT_ACTIVITY_NETLIST))

.PHONY: shift-activity
shift-activity: SHIFT_ACTIVITY = $(CHECKS_OUT)/scan_shift/shift.vcd
shift-activity: check-scan-sim

check-reset-x: $(CHECKS_OUT)/models/cells.v
	@rm -f $(CHECKS_OUT)/reset_x/simulation.log
	$(call reset_x,$(CHECKS_OUT)/reset_x,$(FINAL_NETLIST)) \
	  || { tail -n 30 $(CHECKS_OUT)/reset_x/simulation.log; exit 1; }
	@grep "^reset X: control outputs known" $(CHECKS_OUT)/reset_x/simulation.log

# Each check on its bad input under tests/cases must fail, and say why
SELFTEST_OUT = $(CHECKS_OUT)/selftest

# expect_failure NAME,COMMAND,LOG,MESSAGE
define expect_failure
	@mkdir -p $(SELFTEST_OUT)
	@if $(2) > $(3) 2>&1; then echo "selftest $(1): the check passed its bad input"; exit 1; fi
	@grep -q -E -- '$(4)' $(3) || { tail -n 20 $(3); echo "selftest $(1): failed, but not with '$(4)'"; exit 1; }
	@echo "selftest $(1): fails as it should ($(4))"
endef

check-selftest: $(CHECKS_OUT)/models/cells.v
	$(call expect_failure,trees,$(call trees_inputs,tests/cases/trees_gray/netlist.v,tests/cases/trees_gray/parasitics.spef,tests/cases/trees_gray/constraints.sdc,$(SELFTEST_OUT)/trees.rpt) \
	  $(CHECK_STA) signoff/checks/trees.tcl,$(SELFTEST_OUT)/trees.log,^core_clk .* FAIL$$)
	$(call expect_failure,trees-input,$(call trees_inputs,tests/cases/trees_gray/netlist.v,tests/cases/trees_gray/missing.spef,tests/cases/trees_gray/constraints.sdc,$(SELFTEST_OUT)/trees-input.rpt) \
	  $(CHECK_STA) signoff/checks/trees.tcl,$(SELFTEST_OUT)/trees-input.log,trees: cannot read tests/cases/trees_gray/missing.spef)
	$(call expect_failure,gray,$(call trees_inputs,tests/cases/trees_gray/netlist.v,tests/cases/trees_gray/parasitics.spef,tests/cases/trees_gray/constraints.sdc,$(SELFTEST_OUT)/gray.rpt) \
	  $(CHECK_STA) signoff/checks/gray.tcl,$(SELFTEST_OUT)/gray.log,gray: 1 failed)
	$(call expect_failure,slvt,$(call slvt_inputs,tests/cases/slvt/cells.def,$(SELFTEST_OUT)/slvt.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/slvt.tcl,$(SELFTEST_OUT)/slvt.log,SLVT share 75.0%.*FAIL)
	$(call expect_failure,utilization,$(call utilization_inputs,tests/cases/floorplan/netlist.v,tests/cases/floorplan/placed.def,$(SELFTEST_OUT)/utilization.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/utilization.tcl,$(SELFTEST_OUT)/utilization.log,utilization .*19.6%.*FAIL)
	$(call expect_failure,spares,$(call utilization_inputs,tests/cases/floorplan/netlist.v,tests/cases/floorplan/spares.def,$(SELFTEST_OUT)/spares.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/utilization.tcl,$(SELFTEST_OUT)/spares.log,spares .* of the cells, at most 1%: FAIL)
	$(call expect_failure,floorplan,$(call floorplan_inputs,tests/cases/floorplan/placed.def,tests/cases/floorplan/settings.mk,$(SELFTEST_OUT)/floorplan.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/floorplan.tcl,$(SELFTEST_OUT)/floorplan.log,floorplan: 7 failed)
	$(call expect_failure,chains,$(call chains_inputs,tests/cases/chains/placed.def,tests/cases/chains/constraints.sdc,$(SELFTEST_OUT)/chains.rpt) \
	  $(CHECK_OPENROAD) signoff/checks/chains.tcl,$(SELFTEST_OUT)/chains.log,chains: 4 failed)
	$(call expect_failure,scan-listing,tclsh signoff/checks/scan_chains.tcl tests/cases/scan_listing/scan_chains.txt $(SELFTEST_OUT)/listing.svh,$(SELFTEST_OUT)/scan-listing.log,cannot read)
	$(call expect_failure,scan-sim,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-scan-sim CHECKS_OUT=$(SELFTEST_OUT) MACRO_MODELS= \
	  FINAL_NETLIST=tests/cases/scan_shift/netlist.v SCAN_LISTING=tests/cases/scan_shift/scan_chains.txt,$(SELFTEST_OUT)/scan-sim.log,scan shift: 1 of 16 chains failed)
	$(call expect_failure,reset-x,$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) check-reset-x CHECKS_OUT=$(SELFTEST_OUT) MACRO_MODELS= \
	  FINAL_NETLIST=tests/cases/reset_x/netlist.v,$(SELFTEST_OUT)/reset-x.log,reset X: control outputs unknown)
