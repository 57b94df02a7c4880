# Lane receiver and lane buffer: lint and unit test, from the repository root
#   make -f tests/unit/lane.mk lane-lint lane-unit

LANE_BUILD ?= build/lane
LANE_JOBS ?= 4
VERILATOR ?= verilator

LANE_RTL := \
	rtl/frm_sync.sv \
	rtl/frm_gray_sync.sv \
	rtl/frm_event_sync.sv \
	rtl/frm_core_reset_sync.sv \
	rtl/frm_lane_reset_sync.sv \
	rtl/frm_clock_mux.sv \
	rtl/frm_clock_gate.sv \
	rtl/frm_lane_receiver.sv \
	rtl/frm_lane_buffer.sv

LANE_MODELS := \
	rtl/macros/fakeregfile_64x64.sv \
	rtl/macros/fakeram7_64x256.sv

LANE_TOPS := \
	frm_sync \
	frm_gray_sync \
	frm_event_sync \
	frm_core_reset_sync \
	frm_lane_reset_sync \
	frm_clock_mux \
	frm_clock_gate \
	frm_lane_receiver \
	frm_lane_buffer \
	fakeregfile_64x64 \
	fakeram7_64x256

# Kit cell models are read in place, never copied
LANE_CELL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
LANE_CELLS = \
	-v $(LANE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	-v $(LANE_CELL_DIR)/asap7sc7p5t_AO_RVT_TT_201020.v \
	-v $(LANE_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v

LANE_FLAGS = -Wno-SPECIFYIGN --timescale 1ns/1ps $(LANE_BUILD)/kit_cells.vlt

.PHONY: lane-lint lane-unit

$(LANE_BUILD)/kit_cells.vlt:
	@test -n "$(FLOW_HOME)" || { echo "FLOW_HOME is not set, kit cell models not found"; exit 1; }
	@test -f $(LANE_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v || { echo "kit cell models missing in $(LANE_CELL_DIR)"; exit 1; }
	mkdir -p $(LANE_BUILD)
	printf '`verilator_config\nlint_off -file "$(LANE_CELL_DIR)/*"\n' > $@

lane-lint: $(LANE_BUILD)/kit_cells.vlt
	@for top in $(LANE_TOPS); do \
	  echo "lint $$top"; \
	  $(VERILATOR) --lint-only -Wall $(LANE_FLAGS) --top-module $$top $(LANE_RTL) $(LANE_MODELS) $(LANE_CELLS) || exit 1; \
	done

# The kit's UDP model of the set/reset flop lets the second stage of the lane
# reset synchronizer see the first stage's new value in the same time step, so
# a register model of that cell replaces it here (MODDUP).
LANE_BENCH := \
	tests/unit/lane_receiver_tb.sv \
	tests/unit/cells/DFFASRHQNx1_ASAP7_75t_R.sv

$(LANE_BUILD)/unit/Vlane_receiver_tb: $(LANE_BENCH) $(LANE_RTL) $(LANE_MODELS) $(LANE_BUILD)/kit_cells.vlt
	$(VERILATOR) --binary --timing --assert -Wno-MODDUP -j $(LANE_JOBS) $(LANE_FLAGS) \
	  --top-module lane_receiver_tb --Mdir $(LANE_BUILD)/unit -o Vlane_receiver_tb \
	  $(LANE_BENCH) $(LANE_RTL) $(LANE_MODELS) $(LANE_CELLS)

lane-unit: $(LANE_BUILD)/unit/Vlane_receiver_tb
	$< | tee $(LANE_BUILD)/unit/lane_receiver_tb.log
	grep -q "^LANE TEST PASS" $(LANE_BUILD)/unit/lane_receiver_tb.log
