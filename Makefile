# Fuling-FRM build

# Builds: the default has three instances (300G), fuling_frm_400g four (400G).
# Each has its own sign-off configuration, synthesis and flow folders.
BUILD ?= fuling_frm
VARIANT ?=
FLOW_SETTINGS ?=
THREADS := 8

ifeq ($(BUILD),fuling_frm)
INSTANCES := 3
FLOW_SDC := constraints/fuling_frm_func.sdc
RTL_DEFINES :=
SYNTH_DIR := build/synth/instances-3
FLOW_BASE := build/flow
# The outline of release 1.1 and 1.2, 260.28 x 130.14 um, which the
# specification's die goal holds. With the default window floor of 335 ps the
# 2.0 tree took a third window buffer (mean 349.5 ps in the estimate) and
# reached 358.4 ps at its latest sink on the flow's parasitics, over the cap.
BUILD_SETTINGS := CORE_ROWS=474 CONFIG_HOLD_MARGIN=5 CORE_WINDOW_LOW=325
else ifeq ($(BUILD),fuling_frm_400g)
INSTANCES := 4
# The layout is closed at the 1.25 GHz grade, which covers 914 ps too.
FLOW_SDC := constraints/fuling_frm_fast_func.sdc
RTL_DEFINES := FRM_INSTANCES=4 FRM_SCAN_CHAINS=18
SYNTH_DIR := build/synth/fuling_frm_400g
FLOW_BASE := build/flow-400g
# Leaf clusters of 64 sinks within 90 um. With 40 sinks the core tree of the
# 1.2 base came out one level deeper than in 1.1, at 326.7 to 358.2 ps in
# sign-off's parasitics, 8 ps over the cap, and with 48 still at 310.9 to
# 351.1 ps. With 64 the tree builder's own tree of the 2.1 netlist lands at a
# mean of 328.8 ps in the estimate and at 298.1 to 330.2 ps on the flow's
# parasitics, under the own check's 300 ps. The default floor of 335 ps puts
# one window buffer behind the core clock mux, in SLVT, whose shorter delay
# keeps the latest sink under 350 ps in sign-off's extraction: 308.5 to
# 338.5 ps on the flow's parasitics and 313.7 to 348.4 ps on sign-off's. The
# LVT BUFx12f read 313.5 to 345.5 ps on the flow's, which would leave the
# latest sink about 357 ps in sign-off's.
# The repairs fix slew to 80% of the limit: on that layout a hold buffer
# (HB1xp67) driving the write data pins of both lane 0 macros read 0.407 ns at
# SS in sign-off's extraction, where the estimate after global routing had
# seen it within 0.32 ns.
# The outline stays the one of release 1.1 and 1.2, 286.74 x 143.37 um. The
# 2.0 netlist would give 287.28 x 143.64 um at 48%, over the die goal.
BUILD_SETTINGS := CTS_CLUSTER_SINKS=64 CTS_CLUSTER_SPAN=90 CORE_WINDOW_BUFFER=BUFx6f_ASAP7_75t_SL SLEW_MARGIN=20 CORE_ROWS=523 CONFIG_HOLD_MARGIN=0
else
$(error BUILD is fuling_frm or fuling_frm_400g, not $(BUILD))
endif
FLOW_DIR := $(FLOW_BASE)$(if $(VARIANT),-$(VARIANT))
# Sign-off level: the build's own, or fuling_frm_400g_fast on the four-instance layout
LEVEL ?= $(BUILD)
SIGNOFF_OUT ?= build/signoff-$(LEVEL)
RESULTS := $(FLOW_DIR)/results/asap7/fuling_frm/base
REPORTS := $(FLOW_DIR)/reports/asap7/fuling_frm/base
LOGS := $(FLOW_DIR)/logs/asap7/fuling_frm/base
STAMPS := $(FLOW_DIR)/stamps

include tools/tools.mk
include tools/equiv.mk

.PHONY: all synth floorplan place cts route final gds views ci-flow eco clean-flow equiv ci ci-function ci-function-400g ci-function-fast ci-layout signoff FORCE
all: gds views

# Content stamps
# A stamp holds the digest of a stage's inputs and settings, and its date moves
# only when that digest changes. Stages depend on stamps, not on the dates of
# their inputs.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

RTL_SOURCES = rtl/files.f $(shell sed -e 's:#.*::' -e 's://.*::' rtl/files.f 2>/dev/null)
SDC_FILES := $(wildcard constraints/*.sdc)
FLOORPLAN_SCRIPTS = flow/config.mk $(addprefix flow/,outline.tcl floorplan.tcl macros.tcl tapcell.tcl pdn.tcl layers.tcl parasitics.tcl) \
	$(wildcard flow/scan_swap.tcl)
PLACE_SCRIPTS = flow/config.mk $(addprefix flow/,pins.tcl placed.tcl spares.tcl scan_enable_tree.tcl place_report.tcl) $(wildcard flow/scan_stitch.tcl)
CTS_SCRIPTS = flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl
ROUTE_SCRIPTS = flow/config.mk flow/route_pre.tcl
SETTINGS = $(BUILD_SETTINGS) $(FLOW_SETTINGS) THREADS=$(THREADS) FLOW_SDC=$(FLOW_SDC)

# Synthesis
synth: $(SYNTH_DIR)/fuling_frm.v

$(SYNTH_DIR)/inputs.sha: FORCE
	$(call content_stamp,$(RTL_SOURCES) tools/synth.tcl $(SDC_FILES),$(or $(RTL_DEFINES),no defines) $(FLOW_SDC) $(shell $(TOOL_VERSIONS)))

$(SYNTH_DIR)/fuling_frm.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTHESIZE)

# Layout
# The flow reads the synthesized netlist as it stands and never synthesizes.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(FLOW_DIR) \
	NUM_CORES=$(THREADS) OPENROAD_EXE=$(LAYOUT_EXE) FLOW_SDC_FILE=$(CURDIR)/constraints/fuling_frm_layout.sdc \
	LAYOUT_FUNC_SDC=$(notdir $(FLOW_SDC)) $(BUILD_SETTINGS) $(FLOW_SETTINGS) \
	-o $(CURDIR)/$(RESULTS)/1_2_yosys.v -o $(CURDIR)/$(RESULTS)/1_2_yosys.sdc

floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sha: $(SYNTH_DIR)/fuling_frm.v FORCE
	$(call content_stamp,$< $(SDC_FILES) $(FLOORPLAN_SCRIPTS),$(SETTINGS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/fuling_frm.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/fuling_frm_layout.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call check_constraints,$(LOGS)/1_synth.log)
	$(ORFS) do-floorplan

place: $(RESULTS)/3_place.odb

$(STAMPS)/place.sha: $(RESULTS)/2_floorplan.odb FORCE
	$(call content_stamp,$< $(RESULTS)/2_floorplan.sdc $(PLACE_SCRIPTS),$(SETTINGS))

$(RESULTS)/3_place.odb: $(STAMPS)/place.sha
	$(ORFS) do-place

cts: $(RESULTS)/4_cts.odb

$(STAMPS)/cts.sha: $(RESULTS)/3_place.odb FORCE
	$(call content_stamp,$< $(RESULTS)/3_place.sdc $(SDC_FILES) $(CTS_SCRIPTS),$(SETTINGS))

$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha
	$(ORFS) do-cts

route: $(RESULTS)/5_route.odb

$(STAMPS)/route.sha: $(RESULTS)/4_cts.odb FORCE
	$(call content_stamp,$< $(RESULTS)/4_cts.sdc $(ROUTE_SCRIPTS),$(SETTINGS))

$(RESULTS)/5_route.odb: $(STAMPS)/route.sha
	$(ORFS) do-route

final: $(RESULTS)/6_final.def

$(STAMPS)/final.sha: $(RESULTS)/5_route.odb FORCE
	$(call content_stamp,$< $(RESULTS)/5_route.sdc flow/config.mk flow/closure.tcl,$(SETTINGS))

$(RESULTS)/6_final.def: $(STAMPS)/final.sha
	$(ORFS) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(ORFS) do-gds

# Timing views, one session a corner, since a session with several corners
# mixes their clock-to-output times
views: $(RESULTS)/fuling_frm.lef

$(STAMPS)/views.sha: $(RESULTS)/6_final.def FORCE
	$(call content_stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef flow/config.mk flow/views.tcl,$(SETTINGS))

$(RESULTS)/fuling_frm.lef: $(STAMPS)/views.sha
	for corner in slow typical fast; do \
		$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner || exit 1; \
	done

# Short flow for continuous integration, through global placement
ci-flow: $(SYNTH_DIR)/fuling_frm.v
	mkdir -p $(RESULTS)
	cp $(SYNTH_DIR)/fuling_frm.v $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/fuling_frm_layout.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth
	$(call check_constraints,$(LOGS)/1_synth.log)
	$(ORFS) do-floorplan do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ECO on the routed database
eco: $(RESULTS)/7_eco.odb

$(STAMPS)/eco.sha: $(RESULTS)/6_final.def FORCE
	$(call content_stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc flow/config.mk flow/eco.tcl,$(SETTINGS))

$(RESULTS)/7_eco.odb: $(STAMPS)/eco.sha
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco

clean-flow:
	rm -rf $(FLOW_DIR)

FORCE:

include signoff/checks.mk
include flow/pictures.mk
include signoff/report/report.mk
include signoff/report/drc.mk
include signoff/report/enable_share.mk
include handoff/handoff.mk

# Equivalence of the placed netlist with the RTL
equiv: $(RESULTS)/3_3_place_gp.v
	$(call equivalence,$<)

$(RESULTS)/3_3_place_gp.v:
	$(MAKE) ci-flow

# Equivalence of each build's final netlist with the RTL
.PHONY: equiv-final
equiv-final: $(RESULTS)/6_final.def
	$(call equivalence_of,$(RESULTS)/6_final.v,.,$(SYNTH_DIR),$(realpath build)/equiv-final-$(BUILD))

# The final netlist against the RTL of release 1.2, whose ID and configuration
# unit differ, must fail with a difference, which shows that the job sees one.
EQUIV_SELFTEST_RTL := c082909
EQUIV_SELFTEST_SOURCES = build/equiv-selftest-src-$(BUILD)
# With no reset named the four-instance netlist ended inconclusive in 18
# minutes, relating none of its registers, and with the resets named it found
# the difference in 20. The default build found it in 3 minutes without them
# and ran out of its 25 minutes with them, so only the four-instance job names
# the resets.
.PHONY: equiv-selftest
equiv-selftest: EQUIV_EXTRA = $(if $(filter fuling_frm_400g,$(BUILD)),$(EQUIV_RESET_LINES))
equiv-selftest: $(RESULTS)/6_final.def
	rm -rf $(EQUIV_SELFTEST_SOURCES) && mkdir -p $(EQUIV_SELFTEST_SOURCES)
	git archive $(EQUIV_SELFTEST_RTL) rtl | tar -x -C $(EQUIV_SELFTEST_SOURCES)
	$(call equivalence_must_differ,$(CURDIR)/$(RESULTS)/6_final.v,$(CURDIR)/$(EQUIV_SELFTEST_SOURCES),$(CURDIR)/$(SYNTH_DIR),$(realpath build)/equiv-selftest-$(BUILD))

# Checks on every landing
# The function checks and the layout checks run side by side.
CI_OUT := build/ci
ci:
	$(MAKE) -j3 ci-function ci-function-400g ci-layout
	$(MAKE) ci-function-fast
	$(MAKE) check-selftest report-selftest drc-selftest check-selftest-handoff
	$(MAKE) -f tests/unit/retime.mk retime-unit
	$(MAKE) -f tests/cell_models.mk cell-model-case cell-model-case-selftest

ci-function:
	signoff run signoff/fuling_frm.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function

ci-function-400g:
	signoff run signoff/fuling_frm_400g.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/function-400g

# The bench at the 1.25 GHz grade's core clock
ci-function-fast:
	signoff run signoff/fuling_frm_400g_fast.toml --only lock,design,bench --out $(CI_OUT)/function-fast

ci-layout:
	$(MAKE) ci-flow
	$(MAKE) equiv
	signoff run signoff/fuling_frm.toml --early $(RESULTS)/3_3_place_gp.def --out $(CI_OUT)/early
	$(MAKE) check-floorplan check-util

# Whole sign-off and the own checks on each level
# Both layouts and their hand-off views are built first. The three sign-off
# runs then go side by side, which is as many whole runs as the memory holds,
# and read the built layouts without remaking them, since two makes of the
# four-instance build would race on its stamps. The four-instance layout is
# signed off at both grades, and its own checks, which read no clock period,
# run once.
SIGNOFF_FLAGS ?=
SIGNOFF_LEVELS := fuling_frm fuling_frm_400g fuling_frm_400g_fast
.PHONY: signoff-layouts signoff-level signoff-run $(addprefix signoff-,$(SIGNOFF_LEVELS)) $(addprefix signoff-run-,$(SIGNOFF_LEVELS))
signoff:
	$(MAKE) -j2 signoff-layouts-fuling_frm signoff-layouts-fuling_frm_400g
	$(MAKE) -j3 $(addprefix signoff-run-,$(SIGNOFF_LEVELS))

signoff-layouts-%:
	$(MAKE) gds BUILD=$*
	$(MAKE) -j4 handoff-text BUILD=$*

# One level, its layout made first where needed
signoff-fuling_frm signoff-fuling_frm_400g:
	$(MAKE) signoff-layouts-$(@:signoff-%=%)
	$(MAKE) signoff-run-$(@:signoff-%=%)

signoff-fuling_frm_400g_fast:
	$(MAKE) signoff-layouts-fuling_frm_400g
	$(MAKE) signoff-run-fuling_frm_400g_fast

signoff-run-fuling_frm signoff-run-fuling_frm_400g:
	$(MAKE) signoff-run BUILD=$(@:signoff-run-%=%)

signoff-run-fuling_frm_400g_fast:
	$(MAKE) signoff-run BUILD=fuling_frm_400g LEVEL=fuling_frm_400g_fast OWN_CHECKS=

OWN_CHECKS ?= check-trees check-gray check-slvt check-util check-floorplan check-scan-sim check-reset-x
# make signoff runs the three levels side by side. With the command's default
# number of jobs each, the three ran out of memory on a 47 GB machine.
SIGNOFF_JOBS ?= 4
signoff-run:
	signoff run signoff/$(LEVEL).toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)
	$(if $(OWN_CHECKS),$(MAKE) $(OWN_CHECKS))
