# Metal-only ECO of release 1.2, on the selected build's base layout

# The base's RTL, bench and model stay as released. The patches are applied to
# a copy, from which the ECO's synthesis, bench and sign-off read.
ECO_SOURCE = build/eco/src
ECO_PATCHES = eco/rtl.patch eco/bench.patch
ECO_SYNTH_DIR = build/eco/synth-$(INSTANCES)
ECO_RESULTS = $(FLOW_DIR)/results/asap7/fuling_frm/eco
# Scan hops that the ECO mends for hold, one capture register a line, where the
# build has a list
ECO_HOLD_LIST = $(wildcard eco/hold-$(BUILD).txt)
ECO_ORFS = $(ORFS) FLOW_VARIANT=eco ECO_SCAN_LISTING_IN=$(CURDIR)/$(RESULTS)/scan_chains.txt \
  ECO_HOLD_LIST=$(if $(ECO_HOLD_LIST),$(CURDIR)/$(ECO_HOLD_LIST))
ECO_LIBERTY = $(foreach vt,RVT LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

.PHONY: eco-source eco-synth metal-eco
eco-source: build/eco/source.sha

build/eco/source.sha: FORCE
	$(call content_stamp,$(ECO_PATCHES) $(RTL_SOURCES) $(wildcard tb/* model/*) tools/synth.tcl $(SDC_FILES),patched copy)
	@if [ ! -f $(ECO_SOURCE)/.patched ] || [ $@ -nt $(ECO_SOURCE)/.patched ]; then \
	  rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE) && \
	  cp -r rtl tb model constraints tools $(ECO_SOURCE)/ && \
	  for patch in $(ECO_PATCHES); do patch -d $(ECO_SOURCE) -p1 -F0 -s --no-backup-if-mismatch < $$patch || exit 1; done && \
	  touch $(ECO_SOURCE)/.patched; echo "eco: patched copy in $(ECO_SOURCE)"; fi

# Synthesis of the patched RTL, the reference for equivalence
eco-synth: $(ECO_SYNTH_DIR)/fuling_frm.v

$(ECO_SYNTH_DIR)/fuling_frm.v: build/eco/source.sha
	$(call synthesize_copy,$(ECO_SOURCE),$(CURDIR)/$(ECO_SYNTH_DIR))

# The ECO script on the base's final database, then the flow's final report
# and GDS, as a variant of the build's flow
metal-eco: $(ECO_RESULTS)/6_final.gds

$(STAMPS)/metal_eco.sha: $(RESULTS)/6_final.def FORCE
	$(call content_stamp,$(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/scan_chains.txt eco/metal_eco.tcl eco/find_nets.py $(ECO_HOLD_LIST) flow/config.mk,$(SETTINGS) hold list $(ECO_HOLD_LIST))

$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/metal_eco.sha
	rm -rf $(ECO_RESULTS) $(FLOW_DIR)/logs/asap7/fuling_frm/eco $(FLOW_DIR)/reports/asap7/fuling_frm/eco
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	python3 eco/find_nets.py $(RESULTS)/6_final.v $(ECO_LIBERTY) > $(ECO_RESULTS)/eco_nets.tcl
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_eco

$(ECO_RESULTS)/6_final.def: $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ECO_ORFS) do-6_report

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_final.def
	$(ECO_ORFS) do-gds

# Timing views of the metal revision, one session a corner, for the hand-off
$(ECO_RESULTS)/fuling_frm.lef: $(ECO_RESULTS)/6_final.gds flow/views.tcl
	for corner in slow typical fast; do \
		$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=7_views_$$corner CORNERS=$$corner || exit 1; \
	done
