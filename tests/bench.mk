# Top-level testbench in Verilator, run from the project root
#   make bench bench3   every run on the default build (three instances)
#   make bench4         every run on the four-instance build, with the defines of design_400g.json

BENCH_DIR ?= build/bench
BENCH_CPUS ?= 0-3
BENCH_PERIOD_NS ?= 0.914
# The last six also run as later phases of floor, 300g, lane_reset and marker_loss, which
# sign-off runs; on their own they are quicker to repeat
BENCH_TESTS ?= workload line_rate floor 200g 300g core_reset lane_reset changes config marker_loss slip meeting byte_order omfi_slots hunt_hold first_mfas bursts omfi_follow
BENCH_RTL ?= -f rtl/sim_models.f -f rtl/files.f
BENCH_CELL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
BENCH_CELLS = $(addprefix -v $(BENCH_CELL_DIR)/,asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v)
BENCH_FILES = model/frm_model.sv tb/frm_lane_source.sv tb/frm_cfg_master.sv tb/frm_fec_checker.sv tb/fuling_frm_tb.sv
BENCH_DEPS = $(BENCH_FILES) tb/frm_bench_runs.svh $(wildcard rtl/*.sv rtl/*/*.sv rtl/*.f)

BENCH_VERILATOR = taskset -c $(BENCH_CPUS) verilator --binary --timing -j 4 \
	--timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
	-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -Itb --top-module fuling_frm_tb $(BENCH_CELLS)

# Every run prints its verdict last; the summary gives each run's verdict and processor time
define bench_runs
	@mkdir -p $(BENCH_DIR)/$(1); \
	failed=0; \
	for test in $(BENCH_TESTS); do \
	  log=$(BENCH_DIR)/$(1)/run.$$test.log; \
	  taskset -c $(firstword $(subst -, ,$(BENCH_CPUS))) $(2) +test=$$test +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  [ -n "$$verdict" ] || verdict="no verdict"; \
	  case "$$verdict" in "BENCH PASS") ;; *) failed=1 ;; esac; \
	  seconds=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  printf '%-12s %6s s  %s\n' $$test "$${seconds:-?}" "$$verdict"; \
	done; \
	exit $$failed
endef

$(BENCH_DIR)/default/obj/Vfuling_frm_tb: $(BENCH_DEPS)
	@mkdir -p $(BENCH_DIR)/default
	$(BENCH_VERILATOR) --Mdir $(BENCH_DIR)/default/obj $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/default/build.log 2>&1 \
	  || (tail -20 $(BENCH_DIR)/default/build.log; exit 1)

# The four-instance build: the same sources with the defines that its design description gives
BENCH_DEFINES_400G = $(shell python3 -c 'import json; print(" ".join("+define+" + d for d in json.load(open("design_400g.json"))["defines"]))')

$(BENCH_DIR)/instances4/obj/Vfuling_frm_tb: $(BENCH_DEPS) design_400g.json
	@mkdir -p $(BENCH_DIR)/instances4
	@[ -n "$(BENCH_DEFINES_400G)" ] || { echo "bench4: no defines read from design_400g.json"; exit 1; }
	$(BENCH_VERILATOR) $(BENCH_DEFINES_400G) --Mdir $(BENCH_DIR)/instances4/obj $(BENCH_RTL) \
	  $(BENCH_FILES) > $(BENCH_DIR)/instances4/build.log 2>&1 || (tail -20 $(BENCH_DIR)/instances4/build.log; exit 1)

.PHONY: bench bench3 bench4
bench bench3: $(BENCH_DIR)/default/obj/Vfuling_frm_tb
	$(call bench_runs,default,$<)

bench4: $(BENCH_DIR)/instances4/obj/Vfuling_frm_tb
	$(call bench_runs,instances4,$<)
