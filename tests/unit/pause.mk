# Request pauses at the whole top, run from the repository root: make -f tests/unit/pause.mk pause-unit

PAUSE_BUILD ?= build/pause
PAUSE_JOBS  ?= 4
VERILATOR   ?= verilator
PIN         ?= taskset -c 0-$(shell echo $$(($(PAUSE_JOBS) - 1)))

PAUSE_SOURCES := $(shell cat rtl/files.f rtl/sim_models.f) model/frm_model.sv tests/unit/pause_tb.sv

# Legal maps that bunch their slots: slots 0 to 14 of every lane at 300G, 0 to 9 at 200G
MAP300 := +map0=fff07fff +map1=f07fff07 +map2=7ff
MAP200 := +map0=3ff003ff +map1=f003ff00 +map2=3f

# Runs, named INSTANCES-name. The floor patterns give the longest pause of the contract
# (170 cycles at 400G, 174 at 300G, 161 at 200G), and the margin runs add 4 cycles to it.
RUNS_3 := floor300 floor300_skew47 floor300_one_early bunched300 floor200 bunched200 burst624 \
          margin300 margin200
RUNS_4 := floor400 floor400_one_early burst831 bunched300 bunched200 margin400

ARGS_floor400           := +mode=400 +skew=48
ARGS_floor400_one_early := +mode=400 +skew=48 +early=1
ARGS_burst831           := +mode=400 +skew=47 +burst=831
ARGS_margin400          := +mode=400 +skew=48 +period=1004 +floor=826
ARGS_floor300           := +mode=300 +skew=48
ARGS_floor300_skew47    := +mode=300 +skew=47
ARGS_floor300_one_early := +mode=300 +skew=48 +early=1
ARGS_bunched300         := +mode=300 +skew=48 $(MAP300)
ARGS_burst624           := +mode=300 +skew=47 +burst=624
ARGS_margin300          := +mode=300 +skew=48 +period=1004 +floor=617 $(MAP300)
ARGS_floor200           := +mode=200 +skew=48
ARGS_bunched200         := +mode=200 +skew=48 $(MAP200)
ARGS_margin200          := +mode=200 +skew=48 +period=1004 +floor=418 $(MAP200)

# A pause far beyond the contract must slip, and the bench must see it
ARGS_overlong300 := +mode=300 +skew=48 +period=1060 +floor=570

LOGS := $(foreach r,$(RUNS_4),$(PAUSE_BUILD)/4-$(r).log) \
        $(foreach r,$(RUNS_3),$(PAUSE_BUILD)/3-$(r).log)

.PHONY: pause-unit pause-fail-check

pause-unit: $(LOGS) pause-fail-check
	@for log in $(LOGS); do \
	  if grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS$$'; then echo "pass  $$log"; \
	  else echo "FAIL  $$log"; failed=1; fi; \
	done; test -z "$$failed"

$(PAUSE_BUILD)/%/Vpause_tb: $(PAUSE_SOURCES)
	mkdir -p $(PAUSE_BUILD)
	$(PIN) $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(PAUSE_JOBS) \
	  -GINSTANCES=$* --top-module pause_tb --Mdir $(PAUSE_BUILD)/$* -o Vpause_tb \
	  -f rtl/files.f -f rtl/sim_models.f -y tests/unit/cells +libext+.sv model/frm_model.sv tests/unit/pause_tb.sv \
	  > $(PAUSE_BUILD)/build-$*.log 2>&1 || (tail -20 $(PAUSE_BUILD)/build-$*.log; exit 1)

$(PAUSE_BUILD)/4-%.log: $(PAUSE_BUILD)/4/Vpause_tb
	$(PIN) $< $(ARGS_$*) > $@ 2>&1 || true

$(PAUSE_BUILD)/3-%.log: $(PAUSE_BUILD)/3/Vpause_tb
	$(PIN) $< $(ARGS_$*) > $@ 2>&1 || true

pause-fail-check: $(PAUSE_BUILD)/3/Vpause_tb
	$(PIN) $< $(ARGS_overlong300) > $(PAUSE_BUILD)/3-overlong300.log 2>&1 || true
	grep -q 'ERROR.*lane [0-9] slipped' $(PAUSE_BUILD)/3-overlong300.log
	grep '^BENCH' $(PAUSE_BUILD)/3-overlong300.log | tail -n 1 | grep -q '^BENCH FAIL'
	@echo "overlong pause slipped as it must"
