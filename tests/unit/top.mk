# Configuration unit test, top-level lint and top-level smoke test

ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
OUT ?= $(ROOT)/build/top
VERILATOR ?= verilator
JOBS ?= 4
PIN ?= taskset -c 0-$(shell echo $$(($(JOBS) - 1)))
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

SIM_FLAGS := --binary --timing -j $(JOBS) -Wno-fatal --timescale 1ns/1ps
RTL_LIST ?= rtl/files.f
RTL_LISTS := -f $(RTL_LIST) -f rtl/sim_models.f -y tests/unit/cells +libext+.sv

.PHONY: top-tests top-lint config-test top-smoke top-smoke3

top-tests: top-lint config-test top-smoke top-smoke3

# Lint at both sizes
top-lint:
	cd $(ROOT) && $(PIN) $(VERILATOR) --lint-only -Wall $(RTL_LISTS) --top-module fuling_frm
	cd $(ROOT) && $(PIN) $(VERILATOR) --lint-only -Wall $(RTL_LISTS) --top-module fuling_frm -GINSTANCES=3

# Configuration registers alone
config-test:
	mkdir -p $(OUT)/config
	cd $(ROOT) && $(PIN) $(VERILATOR) $(SIM_FLAGS) --top-module config_tb -Mdir $(OUT)/config/obj \
	  rtl/frm_config_counter.sv rtl/frm_config.sv tests/unit/config_tb.sv
	cd $(ROOT) && $(OUT)/config/obj/Vconfig_tb | tee $(OUT)/config/run.log
	! grep -q 'BENCH FAIL' $(OUT)/config/run.log
	grep -q '^BENCH PASS' $(OUT)/config/run.log

# Whole top, a few thousand cycles of traffic, at four and at three instances
top-smoke top-smoke3: top-smoke%:
	mkdir -p $(OUT)/smoke$*
	cd $(ROOT) && $(PIN) $(VERILATOR) $(SIM_FLAGS) --top-module top_smoke_tb -Mdir $(OUT)/smoke$*/obj \
	  $(if $*,-GINSTANCES=$*) $(RTL_LISTS) tests/unit/top_smoke_tb.sv
	cd $(ROOT) && $(OUT)/smoke$*/obj/Vtop_smoke_tb | tee $(OUT)/smoke$*/run.log
	! grep -q 'BENCH FAIL' $(OUT)/smoke$*/run.log
	grep -q '^BENCH PASS' $(OUT)/smoke$*/run.log
