# Clock gate enable share of a build's synthesized netlist on the bench

ENABLE_SHARE_OUT = build/enable-share/$(BUILD)
ENABLE_SHARE_PYTHON ?= python3
ENABLE_SHARE_GENERATOR = signoff/report/enable_share.py
ENABLE_SHARE_NETLIST ?= $(or $(SYNTH_DIR),build/synth/instances-3)/fuling_frm.v
ENABLE_SHARE_RUNS ?= workload 200g 300g
ENABLE_SHARE_PERIOD_NS ?= 0.914
ENABLE_SHARE_CSV = runs/enable-share-$(BUILD).csv
ENABLE_SHARE_RST = runs/enable-share-$(BUILD).rst
# In words, for the report: the simulator of tools/sim.mk's simulate_netlist and how it runs
ENABLE_SHARE_SIMULATOR ?= tools/sim.mk's netlist simulator, in four states, without specify delays, seed 1
ENABLE_SHARE_MACROS ?= $(or $(MACRO_MODELS),rtl/macros/fakeregfile_64x64.sv rtl/macros/fakeram7_64x256.sv)

# The bench, its include folders and the build's defines, as the build's design description gives them
ENABLE_SHARE_DESIGN = $(if $(filter fuling_frm_400g,$(BUILD)),design_400g.json,design.json)
enable_share_design = $(shell $(ENABLE_SHARE_PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join($(1)))' $(ENABLE_SHARE_DESIGN))
ENABLE_SHARE_BENCH = $(call enable_share_design,d["bench"]["files"])
ENABLE_SHARE_INC = $(call enable_share_design,d["bench"]["inc"])
ENABLE_SHARE_TOP = $(call enable_share_design,[d["bench"]["top"]])
ENABLE_SHARE_PLUSARGS = $(call enable_share_design,d["bench"]["plusargs"])
ENABLE_SHARE_DEFINES = $(call enable_share_design,["+define+" + x for x in d.get("defines"$(comma) [])])
comma := ,
# Prerequisites are read with the makefile, so these name the locked bench's folders rather than ask
# the design description
ENABLE_SHARE_BENCH_DEPS = $(wildcard tb/*.sv tb/*.svh model/*.sv)

# The kit's cell models, RVT only, copied under the LVT and SLVT names as the own checks do
ENABLE_SHARE_PLATFORM ?= $(FLOW_HOME)/platforms/asap7
ENABLE_SHARE_CELLS = $(wildcard $(ENABLE_SHARE_PLATFORM)/verilog/stdcell/asap7sc7p5t_*.v) \
  $(ENABLE_SHARE_PLATFORM)/verilog/stdcell/empty.v

ifeq ($(origin simulate_netlist),undefined)
include tools/sim.mk
endif

.PHONY: enable-share enable-share-selftest FORCE

$(ENABLE_SHARE_OUT)/models/cells.v: $(ENABLE_SHARE_CELLS)
	@mkdir -p $(@D)
	@for flavor in R L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/g" $(ENABLE_SHARE_CELLS); done > $@

# The netlist is measured as it stands: a digest stamp stands for it, so that this target
# never starts a synthesis, and an absent netlist stops it.
$(ENABLE_SHARE_OUT)/netlist.sha: FORCE
	@mkdir -p $(@D)
	@[ -f $(ENABLE_SHARE_NETLIST) ] || { echo "enable-share: no netlist $(ENABLE_SHARE_NETLIST) (make synth BUILD=$(BUILD))"; exit 1; }
	@sha256sum $(ENABLE_SHARE_NETLIST) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ENABLE_SHARE_OUT)/monitor.sv $(ENABLE_SHARE_OUT)/map.tsv $(ENABLE_SHARE_OUT)/units.tsv &: $(ENABLE_SHARE_OUT)/netlist.sha \
    $(ENABLE_SHARE_GENERATOR)
	$(ENABLE_SHARE_PYTHON) $(ENABLE_SHARE_GENERATOR) monitor --netlist $(ENABLE_SHARE_NETLIST) \
	  --scope $(ENABLE_SHARE_TOP).dut --out $(ENABLE_SHARE_OUT)/monitor.sv --map $(ENABLE_SHARE_OUT)/map.tsv \
	  --units $(ENABLE_SHARE_OUT)/units.tsv

# One run: the models, the netlist, the bench and the monitor beside it, and the run's plusargs.
# The simulator's work folder (about 300 MB) goes once the run is over; a run builds in seconds.
$(ENABLE_SHARE_OUT)/%/counts.tsv: $(ENABLE_SHARE_OUT)/models/cells.v $(ENABLE_SHARE_OUT)/monitor.sv \
    $(ENABLE_SHARE_OUT)/netlist.sha $(ENABLE_SHARE_MACROS) $(ENABLE_SHARE_DESIGN) $(ENABLE_SHARE_BENCH_DEPS)
	@mkdir -p $(@D)
	@rm -f $@
	@case " $(ENABLE_SHARE_PLUSARGS) " in *" +test=$* "*) ;; \
	  *) echo "enable-share: $(ENABLE_SHARE_DESIGN) lists no bench run +test=$*"; exit 1 ;; esac
	@printf '%s\n' $(ENABLE_SHARE_DEFINES) $(addprefix +incdir+,$(ENABLE_SHARE_INC)) $(ENABLE_SHARE_OUT)/models/cells.v \
	  $(ENABLE_SHARE_MACROS) $(ENABLE_SHARE_NETLIST) $(ENABLE_SHARE_BENCH) $(ENABLE_SHARE_OUT)/monitor.sv \
	  +test=$* +period_ns=$(ENABLE_SHARE_PERIOD_NS) +enable_share_counts=$@ > $(@D)/files.f
	@echo "enable-share: run $* of $(ENABLE_SHARE_NETLIST)"
	@start=$$(date +%s); \
	$(call simulate_netlist,$(ENABLE_SHARE_TOP),$(@D)/files.f,$(firstword $(ENABLE_SHARE_INC)),$(@D)/simulation.log,$(@D)) \
	  || { grep -q -E '^BENCH (PASS|FAIL)' $(@D)/simulation.log && [ -s $@ ] \
	       || { tail -n 30 $(@D)/simulation.log; echo "enable-share: run $* failed, see $(@D)/simulation.log"; exit 1; }; \
	       echo "enable-share: run $*: the simulator exited with an error after the bench's verdict"; }; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(@D)/simulation.log | tail -1); \
	echo "enable-share: run $*: $${verdict:-no verdict}, $$(( $$(date +%s) - start )) s"
	@rm -rf $(@D)/cache
	@[ -s $@ ] || { tail -n 30 $(@D)/simulation.log; echo "enable-share: run $* wrote no counts"; exit 1; }

ENABLE_SHARE_COUNTS = $(foreach run,$(ENABLE_SHARE_RUNS),$(ENABLE_SHARE_OUT)/$(run)/counts.tsv)

enable-share: $(ENABLE_SHARE_COUNTS) $(ENABLE_SHARE_OUT)/map.tsv $(ENABLE_SHARE_OUT)/units.tsv
	$(ENABLE_SHARE_PYTHON) $(ENABLE_SHARE_GENERATOR) report --build $(BUILD) --map $(ENABLE_SHARE_OUT)/map.tsv \
	  --units $(ENABLE_SHARE_OUT)/units.tsv --bench $(lastword $(ENABLE_SHARE_BENCH)) --period $(ENABLE_SHARE_PERIOD_NS) \
	  --simulator "$(ENABLE_SHARE_SIMULATOR)" \
	  $(foreach run,$(ENABLE_SHARE_RUNS),--run $(run)=$(ENABLE_SHARE_OUT)/$(run)/counts.tsv,$(ENABLE_SHARE_OUT)/$(run)/simulation.log) \
	  --csv $(ENABLE_SHARE_CSV) --rst $(ENABLE_SHARE_RST)

# The generator on its bad inputs under tests/cases/enable_share must fail, and say why
ENABLE_SHARE_SELFTEST = build/enable-share/selftest
ENABLE_SHARE_CASES = tests/cases/enable_share
enable_share_case_report = $(ENABLE_SHARE_PYTHON) $(ENABLE_SHARE_GENERATOR) report --build self-test \
  --map $(ENABLE_SHARE_SELFTEST)/map.tsv --units $(ENABLE_SHARE_SELFTEST)/units.tsv \
  --run workload=$(ENABLE_SHARE_CASES)/counts_good.tsv,$(ENABLE_SHARE_CASES)/bench.log \
  --run $(1)=$(ENABLE_SHARE_CASES)/counts_$(1).tsv,$(ENABLE_SHARE_CASES)/bench.log \
  --csv $(ENABLE_SHARE_SELFTEST)/$(1).csv --rst $(ENABLE_SHARE_SELFTEST)/$(1).rst

# enable_share_expect_failure NAME,COMMAND,MESSAGE
define enable_share_expect_failure
	@if $(2) > $(ENABLE_SHARE_SELFTEST)/$(1).log 2>&1; then \
	  echo "selftest enable-share-$(1): the generator passed its bad input"; exit 1; fi
	@grep -q -E -- '$(3)' $(ENABLE_SHARE_SELFTEST)/$(1).log \
	  || { tail -n 20 $(ENABLE_SHARE_SELFTEST)/$(1).log; echo "selftest enable-share-$(1): failed, but not with '$(3)'"; exit 1; }
	@echo "selftest enable-share-$(1): fails as it should ($(3))"
endef

enable-share-selftest:
	@mkdir -p $(ENABLE_SHARE_SELFTEST)
	@$(ENABLE_SHARE_PYTHON) $(ENABLE_SHARE_GENERATOR) monitor --netlist $(ENABLE_SHARE_CASES)/netlist.v \
	  --out $(ENABLE_SHARE_SELFTEST)/monitor.sv --map $(ENABLE_SHARE_SELFTEST)/map.tsv \
	  --units $(ENABLE_SHARE_SELFTEST)/units.tsv > $(ENABLE_SHARE_SELFTEST)/monitor.log 2>&1 \
	  || { cat $(ENABLE_SHARE_SELFTEST)/monitor.log; echo "selftest enable-share: the case netlist gave no map"; exit 1; }
	@$(call enable_share_case_report,good) > $(ENABLE_SHARE_SELFTEST)/good.log 2>&1 \
	  || { cat $(ENABLE_SHARE_SELFTEST)/good.log; echo "selftest enable-share: the good counts failed"; exit 1; }
	$(call enable_share_expect_failure,missing-gate,$(call enable_share_case_report,missing_gate),counts_missing_gate.tsv has no counts for 1 gates: clockgate)
	$(call enable_share_expect_failure,no-clock-edges,$(call enable_share_case_report,no_clock_edges),counts_no_clock_edges.tsv: gate clockgate.*saw no CLK rise)
	$(call enable_share_expect_failure,open-gate,$(ENABLE_SHARE_PYTHON) $(ENABLE_SHARE_GENERATOR) monitor \
	  --netlist $(ENABLE_SHARE_CASES)/netlist_open_gate.v --out $(ENABLE_SHARE_SELFTEST)/open.sv \
	  --map $(ENABLE_SHARE_SELFTEST)/open.tsv --units $(ENABLE_SHARE_SELFTEST)/open_units.tsv,gate clockgate.*drives no clock pin)
