# Equivalence of a placed or routed netlist with the RTL

EQUIV_TOOL := eqcheck
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBRARY = $(foreach group,AO INVBUF OA SEQ SIMPLE, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[RL]VT_SS_nldm_*.lib*)) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# equivalence NETLIST: the reference leaves out scan_out, and a copy of the
# netlist turns it into a wire, because the RTL ties it low and the chains drive it.
define equivalence
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH_TOOL) ref --top fuling_frm $(addprefix --lib ,$(EQUIV_LIBRARY)) \
	  --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/reference.v $(shell sed -e 's:#.*::' rtl/files.f) > $(EQUIV_DIR)/reference.log 2>&1
	awk -f flow/strip_scan_out.awk $(1) > $(EQUIV_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: fuling_frm" \
	  "verilog_design2_top: fuling_frm" \
	  "liberty_files: [$(shell echo $(EQUIV_LIBRARY) | sed 's/ /, /g')]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: [core_clk, rxclk0, rxclk1, rxclk2, rxclk3, scan_clk]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "hints: ['in/stages']" \
	  "budget_wall_s: 1500" \
	  "report_json: report.json" \
	  > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && timeout 1800 $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef
