# Retimed configuration stream, lane buffer read side and credit check, from the repository root:
#   make -f tests/unit/retime.mk retime-unit

RETIME_BUILD ?= build/retime
RETIME_RTL   ?= rtl
RETIME_JOBS  ?= 4
RETIME_SEEDS ?= 1 2 3
VERILATOR    ?= verilator
PIN          ?= taskset -c 0-$(shell echo $$(($(RETIME_JOBS) - 1)))

RETIME_FLAGS := --binary --timing --assert -Wno-fatal --timescale 1ns/1ps -j $(RETIME_JOBS)

# Bench name and its sources
RETIME_BENCHES := config_retime_tb lane_buffer_retime_tb credit_retime_tb

SOURCES_config_retime_tb := \
	rtl/frm_config_counter.sv \
	$(RETIME_RTL)/frm_config.sv

SOURCES_lane_buffer_retime_tb := \
	rtl/frm_sync.sv \
	rtl/frm_gray_sync.sv \
	rtl/frm_event_sync.sv \
	$(RETIME_RTL)/frm_lane_buffer.sv \
	rtl/macros/fakeregfile_64x64.sv

SOURCES_credit_retime_tb := \
	rtl/frm_slot_walker.sv \
	$(RETIME_RTL)/frm_distributor.sv

RETIME_LOGS := $(foreach b,$(RETIME_BENCHES),$(foreach s,$(RETIME_SEEDS),$(RETIME_BUILD)/$(b)-$(s).log))

.PHONY: retime-unit

retime-unit: $(RETIME_LOGS)
	@for log in $(RETIME_LOGS); do \
	  if grep '^BENCH' $$log | tail -n 1 | grep -q '^BENCH PASS'; then echo "pass  $$log"; \
	  else echo "FAIL  $$log"; failed=1; fi; \
	done; test -z "$$failed"

define RETIME_RULES
$(RETIME_BUILD)/$(1)/V$(1): $$(SOURCES_$(1)) tests/unit/$(1).sv
	mkdir -p $(RETIME_BUILD)
	$(PIN) $(VERILATOR) $(RETIME_FLAGS) --top-module $(1) --Mdir $(RETIME_BUILD)/$(1) -o V$(1) \
	  $$(SOURCES_$(1)) tests/unit/$(1).sv > $(RETIME_BUILD)/build-$(1).log 2>&1

$(RETIME_BUILD)/$(1)-%.log: $(RETIME_BUILD)/$(1)/V$(1)
	$$< +seed=$$* > $$@ 2>&1 || true
endef

$(foreach b,$(RETIME_BENCHES),$(eval $(call RETIME_RULES,$(b))))
