# Pictures of the spare clusters and the metal revision on a build's final layout

ECO_PICTURES_DOC = doc/$(BUILD)
ECO_RECORD = $(FLOW_DIR)/reports/asap7/fuling_frm/eco/eco_map.rpt
ECO_PICTURES_KIT = $(FLOW_HOME)/platforms/asap7
ECO_PICTURES_LEF = $(foreach flavor,R L SL,$(ECO_PICTURES_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
  $(ECO_PICTURES_KIT)/lef/fakeregfile_64x64.lef $(ECO_PICTURES_KIT)/lef/fakeram7_64x256.lef

# The run's name in the run table (Runs), for the pictures' titles
LAYOUT_RUN ?=

# The pictures are drawn from the ECO's final DEF as it stands, so the target
# has no rule that could start the ECO again.
.PHONY: eco-pictures
eco-pictures:
	@test -f $(ECO_RESULTS)/6_final.def || { echo "eco-pictures: no final DEF in $(ECO_RESULTS)"; exit 1; }
	@test -f $(ECO_RECORD) || { echo "eco-pictures: no ECO record $(ECO_RECORD)"; exit 1; }
	@mkdir -p $(ECO_PICTURES_DOC)
	DEF=$(ECO_RESULTS)/6_final.def RECORD=$(ECO_RECORD) LEF="$(ECO_PICTURES_LEF)" BUILD=$(BUILD) \
	  LAYOUT_RUN="$(LAYOUT_RUN)" IMAGES=$(ECO_PICTURES_DOC) QT_QPA_PLATFORM=offscreen \
	  klayout -z -nc -rx -r eco/pictures.py
