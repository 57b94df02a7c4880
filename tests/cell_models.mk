# Cell model case, run from the project root:
#   make -f tests/cell_models.mk cell-model-case           the case in Verilator, with the netlist simulator as control
#   make -f tests/cell_models.mk cell-model-case-selftest  the case must fail on its bad inputs
#
# The netlist of tests/cases/cell_models is the core reset synchronizer of the routed netlist:
# two DFFHQNx1 on one clock, the second fed from the first's QN. Verilator runs it with the
# kit's own Verilog models and the bench's options; the netlist simulator runs the same files. Each must
# print what it saw, and the target fails unless Verilator shows the early step and the netlist simulator
# the two edges that the Liberty function gives.

CELL_CASE_DIR = tests/cases/cell_models
CELL_CASE_OUT ?= build/verilator-trace/cell-model-case
CELL_CASE_CPUS ?= 0-3
CELL_CASE_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_CASE_MODELS ?= $(CELL_CASE_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  $(CELL_CASE_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
CELL_CASE_FILES = $(CELL_CASE_DIR)/reset_sync.v $(CELL_CASE_DIR)/cell_case_tb.sv

include tools/sim.mk

# The options of the bench in tests/bench.mk
CELL_CASE_VERILATOR = taskset -c $(CELL_CASE_CPUS) verilator --binary --timing -j 4 \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module cell_case_tb

.PHONY: cell-model-case cell-model-case-selftest

cell-model-case:
	@[ -n "$(FLOW_HOME)" ] || { echo "cell-model-case: FLOW_HOME is not set, so the kit's cell models cannot be read"; exit 1; }
	@for model in $(CELL_CASE_MODELS); do \
	  [ -r $$model ] || { echo "cell-model-case: cannot read the cell models $$model"; exit 1; }; done
	@rm -rf $(CELL_CASE_OUT) && mkdir -p $(CELL_CASE_OUT)
	@$(CELL_CASE_VERILATOR) $(addprefix -v ,$(CELL_CASE_MODELS)) $(CELL_CASE_FILES) --Mdir $(CELL_CASE_OUT)/verilator \
	  > $(CELL_CASE_OUT)/verilator-build.log 2>&1 \
	  || { tail -n 20 $(CELL_CASE_OUT)/verilator-build.log; echo "cell-model-case: the Verilator build failed"; exit 1; }
	@taskset -c $(firstword $(subst -, ,$(CELL_CASE_CPUS))) $(CELL_CASE_OUT)/verilator/Vcell_case_tb \
	  > $(CELL_CASE_OUT)/verilator.log 2>&1 \
	  || { tail -n 20 $(CELL_CASE_OUT)/verilator.log; echo "cell-model-case: the Verilator run failed"; exit 1; }
	@printf '%s\n' $(addprefix -v ,$(abspath $(CELL_CASE_MODELS))) $(abspath $(CELL_CASE_FILES)) > $(CELL_CASE_OUT)/simulator.f
	@$(call simulate_netlist,cell_case_tb,$(CELL_CASE_OUT)/simulator.f,$(CELL_CASE_DIR),$(CELL_CASE_OUT)/simulator.log,$(CELL_CASE_OUT)) \
	  || { tail -n 20 $(CELL_CASE_OUT)/simulator.log; echo "cell-model-case: the netlist simulator run failed"; exit 1; }
	@python3 $(CELL_CASE_DIR)/judge.py $(CELL_CASE_OUT)/verilator.log $(CELL_CASE_OUT)/simulator.log

# Bad inputs: ORFS's own DFFHQNx1 model (dff.v, a flop written with a non-blocking update), with
# which Verilator follows the Liberty function and the case must say so and fail; and a model
# folder that does not exist, which must stop the case before it runs.
CELL_CASE_SELFTEST = $(CELL_CASE_OUT)-selftest

# cell_case_expect_failure NAME,SETTINGS,MESSAGE
define cell_case_expect_failure
	@mkdir -p $(CELL_CASE_SELFTEST)
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) cell-model-case CELL_CASE_OUT=$(CELL_CASE_SELFTEST)/$(1) $(2) \
	  > $(CELL_CASE_SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): the case passed its bad input"; exit 1; fi
	@grep -q -E -- '$(3)' $(CELL_CASE_SELFTEST)/$(1).log \
	  || { tail -n 20 $(CELL_CASE_SELFTEST)/$(1).log; echo "selftest $(1): failed, but not with '$(3)'"; exit 1; }
	@echo "selftest $(1): fails as it should"; grep -E -- '$(3)' $(CELL_CASE_SELFTEST)/$(1).log | sed 's/^/  /'
endef

cell-model-case-selftest:
	$(call cell_case_expect_failure,nba-flop-model,CELL_CASE_MODELS="$(CELL_CASE_MODEL_DIR)/dff.v \
	  $(CELL_CASE_MODEL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v",^Verilator: .* matches the Liberty function)
	$(call cell_case_expect_failure,no-models,CELL_CASE_MODEL_DIR=$(CELL_CASE_DIR)/no-such-folder,cannot read the cell models)
