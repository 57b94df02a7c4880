# Worst-path excerpts and the clock table of a whole sign-off run

REPORT_OUT = build/report/$(LEVEL)
REPORT_THREADS := 2
REPORT_OPENROAD = openroad -threads $(REPORT_THREADS) -no_init -no_splash -exit
REPORT_STA = sta -threads $(REPORT_THREADS) -no_init -exit
REPORT_PYTHON ?= python3
REPORT_NETLIST = $(RESULTS)/6_final.v
REPORT_RECORD = $(SIGNOFF_OUT)/report.json


# The layout each build's sign-off run was made on, as the documents name it.
# A build without an entry here takes REPORT_RUN from the command line.
REPORT_RUN ?= $(REPORT_RUN_$(LEVEL))

# Kit views at a corner (SS, TT or FF), the ones sign-off reads. The SEQ views
# of RVT and LVT come from the sign-off run's own copies, whose clock gate arcs
# carry no condition. The kit's leave the gated registers unclocked in shift mode.
report_seq = $(if $(filter SLVT,$(1)),,$(SIGNOFF_OUT)/liberty)$(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib
report_liberty = $(foreach vt,RVT LVT SLVT, \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
    $(call report_seq,$(vt),$(1)) \
    $(CHECK_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz) \
  $(CHECK_PLATFORM)/lib/NLDM/fakeregfile_64x64.lib $(CHECK_PLATFORM)/lib/NLDM/fakeram7_64x256.lib

.PHONY: paths paths-skeleton clock-table report-selftest

# Timing sessions, one a mode, corner and side: func-SS-max and the like
REPORT_SESSIONS = func-SS-max func-FF-min shift-SS-max shift-FF-min
session_word = $(word $(1),$(subst -, ,$(2)))

# The fast grade's functional constraints stand in their own file
report_sdc_mode = $(if $(and $(filter func,$(1)),$(filter fuling_frm_400g_fast,$(LEVEL))),fast_func,$(1))

# paths_session NAME,OUT
paths_session = LEF="$(CHECK_LEF)" LIBERTY="$(call report_liberty,$(call session_word,2,$(1)))" \
  NETLIST=$(REPORT_NETLIST) SPEF=$(SIGNOFF_OUT)/parasitics/$(call session_word,2,$(1)).spef \
  SDC=constraints/fuling_frm_$(call report_sdc_mode,$(call session_word,1,$(1))).sdc TOP=$(CHECKS_TOP) \
  MODE=$(call session_word,1,$(1)) SIDE=$(call session_word,3,$(1)) OUT=$(2) \
  $(REPORT_OPENROAD) signoff/report/paths.tcl

$(REPORT_OUT)/sessions/%/paths.tsv: signoff/report/paths.tcl $(REPORT_RECORD) $(REPORT_NETLIST) $(SDC_FILES)
	@mkdir -p $(@D)
	@rm -f $@
	@echo "paths: timing session $*"
	@$(call paths_session,$*,$(@D)) > $(@D)/session.log 2>&1 \
	  || { tail -n 20 $(@D)/session.log; echo "paths: session $* failed, see $(@D)/session.log"; exit 1; }

# Excerpts, with the commentary in signoff/report/paths-LEVEL.toml
PATHS_RST = runs/paths-$(LEVEL).rst
PATHS_COMMENTS = signoff/report/paths-$(LEVEL).toml
paths_generator = $(REPORT_PYTHON) signoff/report/paths.py --build $(LEVEL) --run "$(REPORT_RUN)" \
  --signoff $(SIGNOFF_OUT) --results $(RESULTS) --sessions $(REPORT_OUT)/sessions --comments $(PATHS_COMMENTS) --out $(PATHS_RST)

paths: $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/sessions/$(session)/paths.tsv)
	$(paths_generator)

# A commentary file to fill in, for a build that has none yet
paths-skeleton: $(foreach session,$(REPORT_SESSIONS),$(REPORT_OUT)/sessions/$(session)/paths.tsv)
	$(paths_generator) --skeleton

# Clock trees and Gray buses at SS, by the own checks' method on the
# sign-off run's parasitics. A check that finds a miss still writes its table.
CLOCK_TABLE = handoff/$(BUILD)/clock_table
REPORT_SIGNOFF_SPEF = $(SIGNOFF_OUT)/parasitics/SS.spef

$(REPORT_OUT)/trees.tsv $(REPORT_OUT)/gray.tsv: $(REPORT_OUT)/%.tsv: signoff/checks/%.tcl $(REPORT_RECORD) $(REPORT_NETLIST) $(FUNC_SDC)
	@mkdir -p $(@D)
	@rm -f $@
	@$(call trees_inputs,$(REPORT_NETLIST),$(REPORT_SIGNOFF_SPEF),$(FUNC_SDC),$(@D)/$*.rpt) TABLE=$@ \
	  $(REPORT_STA) signoff/checks/$*.tcl > $(@D)/$*.log 2>&1 || [ -s $@ ] \
	  || { tail -n 20 $(@D)/$*.log; echo "clock-table: $* failed, see $(@D)/$*.log"; exit 1; }

clock-table: $(REPORT_OUT)/trees.tsv $(REPORT_OUT)/gray.tsv
	$(REPORT_PYTHON) signoff/report/clock_table.py --run "$(REPORT_RUN)" --signoff $(SIGNOFF_OUT) --results $(RESULTS) \
	  --trees $(REPORT_OUT)/trees.tsv --gray $(REPORT_OUT)/gray.tsv --csv $(CLOCK_TABLE).csv --rst $(CLOCK_TABLE).rst

# Each generator on its bad input under tests/cases/report must fail, and say why
REPORT_SELFTEST = build/report/selftest

# report_expect_failure NAME,COMMAND,MESSAGE
define report_expect_failure
	@mkdir -p $(REPORT_SELFTEST)
	@if $(2) > $(REPORT_SELFTEST)/$(1).log 2>&1; then echo "selftest $(1): the generator passed its bad input"; exit 1; fi
	@grep -q -E -- '$(3)' $(REPORT_SELFTEST)/$(1).log \
	  || { tail -n 20 $(REPORT_SELFTEST)/$(1).log; echo "selftest $(1): failed, but not with '$(3)'"; exit 1; }
	@echo "selftest $(1): fails as it should ($(3))"
endef

# power_split_case NAME: the generator on tests/cases/power_split/NAME.tsv
power_split_case = $(REPORT_PYTHON) signoff/report/power_split.py --build fuling_frm --run "self-test" \
  --signoff tests/cases/power_split/signoff --split tests/cases/power_split/$(1).tsv --limits signoff/fuling_frm.limits.toml \
  --csv $(REPORT_SELFTEST)/power-$(1).csv --rst $(REPORT_SELFTEST)/power-$(1).rst

report-selftest:
	$(call report_expect_failure,paths-session,LEF="$(CHECK_LEF)" LIBERTY="$(CHECK_LIBERTY)" \
	  NETLIST=tests/cases/trees_gray/netlist.v SPEF=tests/cases/report/missing.spef SDC=$(FUNC_SDC) TOP=$(CHECKS_TOP) \
	  MODE=func SIDE=max OUT=$(REPORT_SELFTEST)/session $(REPORT_OPENROAD) signoff/report/paths.tcl,paths: cannot read tests/cases/report/missing.spef)
	$(call report_expect_failure,paths,$(REPORT_PYTHON) signoff/report/paths.py --build $(BUILD) --run "self-test" \
	  --signoff tests/cases/report/signoff --results $(RESULTS) --sessions tests/cases/report/sessions \
	  --comments $(PATHS_COMMENTS) --out $(REPORT_SELFTEST)/paths.rst,cannot parse tests/cases/report/signoff/timing/func/SS/setup.rpt: path 2)
	$(call report_expect_failure,clock-table,$(REPORT_PYTHON) signoff/report/clock_table.py --run "self-test" \
	  --signoff $(SIGNOFF_OUT) --results $(RESULTS) --trees tests/cases/report/trees.tsv --gray tests/cases/report/gray.tsv \
	  --csv $(REPORT_SELFTEST)/clock_table.csv --rst $(REPORT_SELFTEST)/clock_table.rst,cannot parse tests/cases/report/trees.tsv: line 3)
	$(call report_expect_failure,power-split-session,SIGNOFF_OUT=tests/cases/power_split/signoff OUT=$(REPORT_SELFTEST)/split.tsv \
	  openroad -threads 1 -no_init -no_splash -exit signoff/report/power_split.tcl,power-split: cannot read .*/power/power.tcl)
	$(call report_expect_failure,power-split-truncated,$(call power_split_case,truncated),cannot parse tests/cases/power_split/truncated.tsv: no END line)
	$(call report_expect_failure,power-split-sum,$(call power_split_case,unbalanced),the split does not add up)
	@$(call power_split_case,good) > $(REPORT_SELFTEST)/power-split-good.log 2>&1 \
	  || { tail -n 20 $(REPORT_SELFTEST)/power-split-good.log; echo "selftest power-split-good: the generator failed its good input"; exit 1; }
	@echo "selftest power-split-good: passes its good input"

# Power at TT of a whole sign-off run by top-level unit and kind, outside the
# SRAM macros, with the macros as their views state. Each table is named by the
# release it stands for, so that the tables of later releases stand beside it:
#   make power-split BUILD=fuling_frm SIGNOFF_OUT=DIR POWER_RELEASE=1.0 POWER_RUN='release 1.0, run 8'
POWER_RELEASE ?=
POWER_RUN ?=
POWER_OUT = build/report/power/$(LEVEL)-$(POWER_RELEASE)
POWER_TABLE = runs/power-$(LEVEL)-$(POWER_RELEASE)
POWER_THREADS := 4

.PHONY: power-split
power-split:
	@[ -n "$(POWER_RELEASE)" ] || { echo "power-split: give POWER_RELEASE, as 1.0, which names the table"; exit 1; }
	@[ -n "$(POWER_RUN)" ] || { echo "power-split: give POWER_RUN, as 'release 1.0, run 8'"; exit 1; }
	@mkdir -p $(POWER_OUT)
	@rm -f $(POWER_OUT)/split.tsv
	@echo "power-split: session on $(SIGNOFF_OUT), see $(POWER_OUT)/session.log"
	@SIGNOFF_OUT=$(SIGNOFF_OUT) OUT=$(POWER_OUT)/split.tsv \
	  openroad -threads $(POWER_THREADS) -no_init -no_splash -exit signoff/report/power_split.tcl > $(POWER_OUT)/session.log 2>&1 \
	  || { grep -v STA-1212 $(POWER_OUT)/session.log | tail -n 20; echo "power-split: session failed, see $(POWER_OUT)/session.log"; exit 1; }
	$(REPORT_PYTHON) signoff/report/power_split.py --build $(LEVEL) --run "$(POWER_RUN)" --signoff $(SIGNOFF_OUT) \
	  --split $(POWER_OUT)/split.tsv --limits signoff/$(LEVEL).limits.toml --csv $(POWER_TABLE).csv --rst $(POWER_TABLE).rst

# Each inferred clock gate's distance from the middle of the flops that it
# clocks, on the final database
GATE_PLACEMENT_OUT = build/report/$(BUILD)/gate_placement.tsv
.PHONY: gate-placement gate-placement-selftest
gate-placement:
	@mkdir -p $(dir $(GATE_PLACEMENT_OUT))
	@ODB=$(RESULTS)/6_final.odb OUT=$(GATE_PLACEMENT_OUT) $(LAYOUT_EXE) -threads 2 -exit signoff/report/gate_placement.tcl \
	  > $(GATE_PLACEMENT_OUT).log 2>&1 || { tail -n 5 $(GATE_PLACEMENT_OUT).log; exit 1; }
	@grep '^gate placement:' $(GATE_PLACEMENT_OUT).log

gate-placement-selftest:
	$(call report_expect_failure,gate-placement,ODB=tests/cases/report/absent.odb OUT=$(REPORT_SELFTEST)/gates.tsv \
	  $(LAYOUT_EXE) -threads 1 -exit signoff/report/gate_placement.tcl,gate placement: cannot read tests/cases/report/absent.odb)

# The newer generators' self-tests run with the others
report-selftest: gate-placement-selftest enable-share-selftest

# Shift-mode power at TT of a build's final netlist, from the switching of the
# scan shift check's last 256 shifts (make shift-activity first), on the flow's
# parasitics and the shift constraints. The RVT and LVT SEQ views come from a
# sign-off run's copies, as in the timing sessions, so SIGNOFF_OUT must name a
# run that has them. The two builds' figures go into one table:
#   make shift-power BUILD=fuling_frm SIGNOFF_OUT=build/signoff-fuling_frm
#   make shift-power BUILD=fuling_frm_400g SIGNOFF_OUT=build/signoff-fuling_frm_400g
#   make shift-power-table SHIFT_POWER_RELEASE=2.2
SHIFT_POWER_OUT = build/report/shift-power
SHIFT_POWER_ACTIVITY ?= $(CHECKS_OUT)/scan_shift/shift.vcd.gz
SHIFT_POWER_RELEASE ?=
SHIFT_POWER_TABLE = runs/power-shift-$(SHIFT_POWER_RELEASE).rst
SHIFT_SDC = constraints/fuling_frm_shift.sdc
# Every net of the netlist is a wire in the dump, so nearly all must match.
SHIFT_POWER_FLOOR = 98

# shift_power_inputs LIBERTY,NETLIST,SPEF,SDC,ACTIVITY,OUT
shift_power_inputs = LIBERTY="$(1)" NETLIST=$(2) SPEF=$(3) SDC="$(4)" TOP=$(CHECKS_TOP) \
  ACTIVITY=$(5) SCOPE=scan_shift_tb/dut FLOOR=$(SHIFT_POWER_FLOOR) OUT=$(6)

.PHONY: shift-power shift-power-table shift-power-selftest
shift-power:
	@mkdir -p $(SHIFT_POWER_OUT)/$(BUILD)
	@rm -f $(SHIFT_POWER_OUT)/$(BUILD)/power.tsv
	@sha256sum --quiet -c $(dir $(SHIFT_POWER_ACTIVITY))netlist.sha256 \
	  || { echo "shift-power: $(SHIFT_POWER_ACTIVITY) was not dumped from $(FINAL_NETLIST), make shift-activity again"; exit 1; }
	@sha256sum $(FINAL_NETLIST) $(FINAL_SPEF) > $(SHIFT_POWER_OUT)/$(BUILD)/inputs.sha256
	@echo "shift-power: session on $(FINAL_NETLIST), see $(SHIFT_POWER_OUT)/$(BUILD)/session.log"
	@$(call shift_power_inputs,$(call report_liberty,TT),$(FINAL_NETLIST),$(FINAL_SPEF),$(SHIFT_SDC),$(SHIFT_POWER_ACTIVITY),$(SHIFT_POWER_OUT)/$(BUILD)/power.tsv) \
	  sta -threads $(POWER_THREADS) -no_init -exit signoff/report/shift_power.tcl > $(SHIFT_POWER_OUT)/$(BUILD)/session.log 2>&1 \
	  || { tail -n 20 $(SHIFT_POWER_OUT)/$(BUILD)/session.log; echo "shift-power: session failed, see $(SHIFT_POWER_OUT)/$(BUILD)/session.log"; exit 1; }
	@grep "^shift-power:" $(SHIFT_POWER_OUT)/$(BUILD)/session.log
	@sha256sum --quiet -c $(SHIFT_POWER_OUT)/$(BUILD)/inputs.sha256 \
	  || { echo "shift-power: $(FINAL_NETLIST) or its parasitics changed during the session"; rm $(SHIFT_POWER_OUT)/$(BUILD)/power.tsv; exit 1; }
	@{ echo "netlist	$(FINAL_NETLIST)"; echo "spef	$(FINAL_SPEF)"; echo "activity	$(SHIFT_POWER_ACTIVITY)"; \
	   echo "liberty_run	$(SIGNOFF_OUT)"; awk '{ print "sha256\t" $$2 "\t" $$1 }' $(SHIFT_POWER_OUT)/$(BUILD)/inputs.sha256; } \
	  >> $(SHIFT_POWER_OUT)/$(BUILD)/power.tsv

shift-power-table:
	@[ -n "$(SHIFT_POWER_RELEASE)" ] || { echo "shift-power-table: give SHIFT_POWER_RELEASE, as 2.2, which names the table"; exit 1; }
	$(REPORT_PYTHON) signoff/report/shift_power.py --layouts "$(SHIFT_POWER_RELEASE) layouts" \
	  $(foreach build,fuling_frm fuling_frm_400g,--figures $(build)=$(SHIFT_POWER_OUT)/$(build)/power.tsv) --rst $(SHIFT_POWER_TABLE)

# The power session on its bad inputs under tests/cases/shift_power: a missing
# dump, and one of the top ports alone
shift_power_case = $(call shift_power_inputs,$(CHECK_LIBERTY),tests/cases/shift_power/netlist.v,tests/cases/shift_power/parasitics.spef, \
  tests/cases/shift_power/constraints.sdc,$(1),$(REPORT_SELFTEST)/shift-power.tsv) sta -threads 1 -no_init -exit signoff/report/shift_power.tcl

shift-power-selftest:
	$(call report_expect_failure,shift-power-input,$(call shift_power_case,tests/cases/shift_power/missing.vcd),shift-power: cannot read tests/cases/shift_power/missing.vcd)
	$(call report_expect_failure,shift-power-share,$(call shift_power_case,tests/cases/shift_power/ports.vcd),shift-power: annotated share 62.50% under the floor)

report-selftest: shift-power-selftest
