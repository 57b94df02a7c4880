# Front-end unit test, run from the repository root: make -f tests/unit/frontend.mk

FRONTEND_BUILD ?= build/frontend/unit
FRONTEND_JOBS  ?= 4
VERILATOR      ?= verilator
PIN            ?= taskset -c 0-$(shell echo $$(($(FRONTEND_JOBS) - 1)))

FRONTEND_RTL := rtl/frm_deskew.sv \
                rtl/frm_reorder.sv \
                rtl/frm_slot_remover.sv \
                rtl/frm_slot_walker.sv \
                rtl/frm_distributor.sv

FRONTEND_MODELS := rtl/frm_lane_buffer.sv \
                   rtl/frm_sync.sv \
                   rtl/frm_gray_sync.sv \
                   rtl/frm_event_sync.sv \
                   rtl/macros/fakeregfile_64x64.sv

FRONTEND_SOURCES := $(FRONTEND_RTL) $(FRONTEND_MODELS) tests/unit/frontend_tb.sv

# Builds: instances and payload queue depth
BUILDS := 4-12 3-12 4-14 4-16 3-16

RUNS_4-12 := basic phases skew map200 marker hold lane_reset bad_first first_next omfi_range false_fas stray_fill
RUNS_3-12 := basic phases map200
RUNS_4-14 := line_rate pauses
RUNS_4-16 := basic line_rate
RUNS_3-16 := basic map200

LOGS := $(foreach b,$(BUILDS),$(foreach r,$(RUNS_$(b)),$(FRONTEND_BUILD)/$(b)-$(r).log))

# The line rate with 12-unit queues stalls and slips: this run must fail.
QUEUE_CHECK := $(FRONTEND_BUILD)/4-12-line_rate.log

.PHONY: frontend-unit frontend-lint

frontend-unit: frontend-lint $(LOGS) $(QUEUE_CHECK)
	@for log in $(LOGS); do \
	  if grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS$$'; then echo "pass  $$log"; \
	  else echo "FAIL  $$log"; failed=1; fi; \
	done; \
	if grep '^BENCH' $(QUEUE_CHECK) | tail -n 1 | grep -q '^BENCH FAIL'; then echo "fails as it must  $(QUEUE_CHECK)"; \
	else echo "FAIL  $(QUEUE_CHECK) passed"; failed=1; fi; \
	test -z "$$failed"

frontend-lint:
	$(PIN) $(VERILATOR) --lint-only -Wall --top-module frm_deskew $(FRONTEND_RTL)
	$(PIN) $(VERILATOR) --lint-only -Wall --top-module frm_reorder $(FRONTEND_RTL)
	$(PIN) $(VERILATOR) --lint-only -Wall --top-module frm_slot_remover $(FRONTEND_RTL)
	$(PIN) $(VERILATOR) --lint-only -Wall -GINSTANCES=4 --top-module frm_distributor $(FRONTEND_RTL)
	$(PIN) $(VERILATOR) --lint-only -Wall -GINSTANCES=3 --top-module frm_distributor $(FRONTEND_RTL)

$(FRONTEND_BUILD)/%/Vfrontend_tb: $(FRONTEND_SOURCES)
	mkdir -p $(FRONTEND_BUILD)
	$(PIN) $(VERILATOR) --binary --timing --assert -Wno-fatal --timescale 1ps/1ps --build-jobs $(FRONTEND_JOBS) \
	  -GINSTANCES=$(word 1,$(subst -, ,$*)) -GQUEUE_UNITS=$(word 2,$(subst -, ,$*)) \
	  --top-module frontend_tb --Mdir $(FRONTEND_BUILD)/$* -o Vfrontend_tb \
	  $(FRONTEND_SOURCES) > $(FRONTEND_BUILD)/build-$*.log 2>&1

define RUN_RULES
$(FRONTEND_BUILD)/$(1)-%.log: $(FRONTEND_BUILD)/$(1)/Vfrontend_tb
	$$< +test=$$* > $$@ 2>&1 || true
endef
$(foreach b,$(BUILDS),$(eval $(call RUN_RULES,$(b))))
