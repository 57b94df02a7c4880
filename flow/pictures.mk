# README pictures of a build's final layout

PICTURES_OUT = build/pictures/$(BUILD)
PICTURES_DOC = doc/$(BUILD)
PICTURES_KIT = $(FLOW_HOME)/platforms/asap7
PICTURES_CLOCKS = core_clk rxclk0

# The run's name in the run table (Runs), for the pictures' titles
LAYOUT_RUN ?=

PICTURES_LEF = $(PICTURES_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach flavor,R L SL,$(PICTURES_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(PICTURES_KIT)/lef/fakeregfile_64x64.lef $(PICTURES_KIT)/lef/fakeram7_64x256.lef

# The global router takes its clock nets from timing, which keeps them on the
# clock layers as in the flow. SLVT is read too, since the closure step can
# leave SLVT registers on a tree.
PICTURES_LIBERTY = $(foreach vt,LVT RVT SLVT, \
    $(PICTURES_KIT)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(PICTURES_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(PICTURES_KIT)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(PICTURES_KIT)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(PICTURES_KIT)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(PICTURES_KIT)/lib/NLDM/fakeregfile_64x64.lib $(PICTURES_KIT)/lib/NLDM/fakeram7_64x256.lib

PICTURES_MIN_LAYER = $(strip $(shell sed -n 's/^export MIN_ROUTING_LAYER *= *//p' flow/config.mk))
PICTURES_MAX_LAYER = $(strip $(shell sed -n 's/^export MAX_ROUTING_LAYER *= *//p' flow/config.mk))

# The pictures are drawn from the final DEF as it stands, so the target has no
# rule that could start the layout again.
.PHONY: pictures
pictures:
	@test -f $(RESULTS)/6_final.def || { echo "pictures: no final DEF in $(RESULTS)"; exit 1; }
	@mkdir -p $(PICTURES_OUT) $(PICTURES_DOC)
	@echo "pictures: reading $(RESULTS)/6_final.def and routing it again (log in $(PICTURES_OUT)/layout.log)"
	@LEF="$(PICTURES_LEF)" LIBERTY="$(PICTURES_LIBERTY)" DEF=$(RESULTS)/6_final.def SDC=$(RESULTS)/6_final.sdc \
	  CLOCKS="$(PICTURES_CLOCKS)" LAYERS=flow/layers.tcl OUT=$(PICTURES_OUT) \
	  MIN_ROUTING_LAYER=$(PICTURES_MIN_LAYER) MAX_ROUTING_LAYER=$(PICTURES_MAX_LAYER) QT_QPA_PLATFORM=offscreen \
	  openroad -gui -no_init -exit -threads 2 flow/pictures.tcl > $(PICTURES_OUT)/layout.log 2>&1 \
	  || { tail -n 20 $(PICTURES_OUT)/layout.log; echo "pictures: layout data failed"; exit 1; }
	DATA=$(PICTURES_OUT) DEF=$(RESULTS)/6_final.def BUILD=$(BUILD) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  CLOCKS="$(PICTURES_CLOCKS)" IMAGES=$(PICTURES_DOC) QT_QPA_PLATFORM=offscreen \
	  klayout -z -nc -rx -r flow/pictures.py

# Spare clusters and threshold voltage flavors, from the final DEF alone
.PHONY: spare-pictures
spare-pictures:
	@test -f $(RESULTS)/6_final.def || { echo "spare-pictures: no final DEF in $(RESULTS)"; exit 1; }
	@mkdir -p $(PICTURES_DOC)
	DEF=$(RESULTS)/6_final.def LEF="$(PICTURES_LEF)" BUILD=$(BUILD) LAYOUT_RUN="$(LAYOUT_RUN)" \
	  IMAGES=$(PICTURES_DOC) QT_QPA_PLATFORM=offscreen \
	  klayout -z -nc -rx -r flow/spare_pictures.py
