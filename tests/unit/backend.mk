# Back-end unit testbench, run from the repository root: make -f tests/unit/backend.mk

BACKEND_BUILD ?= build/backend/unit
BACKEND_JOBS  ?= 4
VERILATOR     ?= verilator
PIN           ?= taskset -c 0-$(shell echo $$(($(BACKEND_JOBS) - 1)))

BACKEND_RTL := rtl/frm_interleaver.sv \
               rtl/frm_assembler.sv \
               rtl/frm_payload_queue.sv \
               rtl/frm_frame_buffer.sv \
               rtl/frm_gearbox.sv

BACKEND_MODELS := rtl/frm_clock_gate.sv \
                  rtl/macros/fakeram7_64x256.sv

# Kit cells behind the wrappers come from the bench's own cell models
BACKEND_CELLS := -y tests/unit/cells +libext+.sv

BACKEND_SOURCES := $(BACKEND_RTL) $(BACKEND_MODELS) tests/unit/backend_tb.sv

# Runs, named INSTANCES-name, with their plusargs
RUNS_4 := ceiling400 ceiling300 ceiling200 padonly400 random400 down300 up200 corereset400
RUNS_3 := ceiling300 ceiling200 down300

ARGS_ceiling400   := +mode=400 +load=random
ARGS_ceiling300   := +mode=300 +load=random +seed=2
ARGS_ceiling200   := +mode=200 +load=full
ARGS_padonly400   := +mode=400 +load=none
ARGS_random400    := +mode=400 +pattern=random +load=sparse +seed=3
ARGS_down300      := +mode=300 +next_mode=200 +restart_edge=1500 +seed=4
ARGS_up200        := +mode=200 +next_mode=400 +restart_edge=1500 +seed=5
ARGS_corereset400 := +mode=400 +core_reset_edge=1500 +seed=6

# Requests above the 200G ceiling: the bench must report the underrun and fail
ARGS_overdrive200 := +mode=200 +overdrive_edge=2000 +seed=7

LOGS := $(foreach r,$(RUNS_4),$(BACKEND_BUILD)/4-$(r).log) \
        $(foreach r,$(RUNS_3),$(BACKEND_BUILD)/3-$(r).log)

.PHONY: backend-unit backend-lint backend-fail-check

backend-unit: backend-lint $(LOGS)
	@for log in $(LOGS); do \
	  if grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS$$'; then echo "pass  $$log"; \
	  else echo "FAIL  $$log"; failed=1; fi; \
	done; test -z "$$failed"

backend-lint:
	$(PIN) $(VERILATOR) --lint-only -Wall -GINSTANCES=4 --top-module frm_interleaver $(BACKEND_RTL) $(BACKEND_MODELS) $(BACKEND_CELLS)
	$(PIN) $(VERILATOR) --lint-only -Wall -GINSTANCES=3 --top-module frm_interleaver $(BACKEND_RTL) $(BACKEND_MODELS) $(BACKEND_CELLS)

$(BACKEND_BUILD)/%/Vbackend_tb: $(BACKEND_SOURCES)
	mkdir -p $(BACKEND_BUILD)
	$(PIN) $(VERILATOR) --binary --timing --timescale 1ps/1ps --assert -Wno-fatal --build-jobs $(BACKEND_JOBS) \
	  -GINSTANCES=$* --top-module backend_tb --Mdir $(BACKEND_BUILD)/$* -o Vbackend_tb \
	  $(BACKEND_SOURCES) $(BACKEND_CELLS) > $(BACKEND_BUILD)/build-$*.log 2>&1

$(BACKEND_BUILD)/4-%.log: $(BACKEND_BUILD)/4/Vbackend_tb
	$< $(ARGS_$*) > $@ 2>&1 || true

$(BACKEND_BUILD)/3-%.log: $(BACKEND_BUILD)/3/Vbackend_tb
	$< $(ARGS_$*) > $@ 2>&1 || true

backend-fail-check: $(BACKEND_BUILD)/4/Vbackend_tb
	$< $(ARGS_overdrive200) > $(BACKEND_BUILD)/4-overdrive200.log 2>&1 || true
	grep -q 'BENCH ERROR.*underrun' $(BACKEND_BUILD)/4-overdrive200.log
	grep '^BENCH' $(BACKEND_BUILD)/4-overdrive200.log | tail -n 1 | grep -q '^BENCH FAIL'
	@echo "overdrive run failed as it must"
