# Equivalence of a placed or routed netlist with the RTL

EQUIV_TOOL := eqcheck
# Wall-clock budget of one proof, in seconds
EQUIV_BUDGET ?= 1500
# Further lines of the job, each a quoted word
EQUIV_EXTRA ?=
EQUIV_DIR = $(realpath build)/equiv
EQUIV_LIBRARY = $(foreach group,AO INVBUF OA SEQ SIMPLE,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib

# Clock mux cuts
# eqcheck takes an inferred clock gate for the enable of its flops only where
# the gate's clock comes from a clock input through buffers, inverters and other
# gates, and the constant scan_mode does not clear the AO22 of a scan clock mux.
# So each mux is cut in the reference, the netlist and every stage: its output
# becomes a clock input, and its four input pins become outputs, which the check
# still compares. A mux of another cell fails the cut, since the cut would hide it;
# the layout may swap its threshold voltage.
CLOCK_MUXES := u_core_clock_mux u_rx_clock_mux0 u_rx_clock_mux1 u_rx_clock_mux2 u_rx_clock_mux3
CLOCK_MUX_CELL := AO22x2_ASAP7_75t_[RL]
CLOCK_MUX_CLOCKS = $(shell echo $(foreach mux,$(CLOCK_MUXES),cut_$(mux)_Y) | sed 's/ /, /g')

define CLOCK_MUX_CUT
BEGIN {
  RS = ";"
  count = split(muxes, list, " ")
  for (i = 1; i <= count; i++) wanted[list[i] ".u_clock_select"] = list[i]
}

FNR == NR {
  records = FNR
  name = $$2
  sub(/^\\/, "", name)
  if (!(name in wanted) || $$1 !~ ("^" cell "$$")) next
  base = "cut_" wanted[name]
  rest = $$0
  text = ""
  while (match(rest, /\.[A-Za-z0-9_]+\([^()]*\)/)) {
    pin = substr(rest, RSTART + 1, RLENGTH - 2)
    rest = substr(rest, RSTART + RLENGTH)
    net = substr(pin, index(pin, "(") + 1)
    pin = substr(pin, 1, index(pin, "(") - 1)
    sub(/^[ \t\n]+/, "", net)
    sub(/[ \t\n]+$$/, "", net)
    port = base "_" pin
    ports = ports port ", "
    if (pin == "Y") {
      decls = decls "\n  input " port ";"
      text = text "\n  assign " net " = " port " ;"
    } else {
      decls = decls "\n  output " port ";"
      text = text "\n  assign " port " = " net " ;"
    }
  }
  cut[FNR] = text
  found++
  next
}

FNR == 1 && found != count {
  print FILENAME ": " found " of " count " clock muxes found" > "/dev/stderr"
  exit 1
}

FNR in cut { printf "%s", cut[FNR]; next }

!header && /(^|\n)module / {
  header = 1
  start = index($$0, "(")
  printf "%s%s%s;%s", substr($$0, 1, start), ports, substr($$0, start + 1), decls
  next
}

FNR == records { printf "%s", $$0; next }

{ printf "%s;", $$0 }
endef
export CLOCK_MUX_CUT

# equivalence_of NETLIST,SOURCES,SYNTHESIS,FOLDER: NETLIST against the RTL of the
# copy SOURCES (whose rtl/files.f lists it), with the build's defines and the
# register hints of the synthesis in SYNTHESIS, in the work folder FOLDER. The
# reference leaves out scan_out, and a copy of the netlist turns it into a wire,
# because the RTL ties it low and the chains drive it.
equivalence = $(call equivalence_of,$(1),.,$(SYNTH_DIR),$(EQUIV_DIR))
define equivalence_of
	rm -rf $(4) && mkdir -p $(4)/in
	cd $(2) && $(SYNTH_TOOL) ref --top fuling_frm $(addprefix --lib ,$(EQUIV_LIBRARY)) \
	  --remove-port scan_out $(addprefix -D ,$(RTL_DEFINES)) \
	  -o $(4)/in/reference.v $$(sed -e 's:#.*::' rtl/files.f) > $(4)/reference.log 2>&1
	awk -f flow/strip_scan_out.awk $(1) > $(4)/netlist.v
	cp -r $(3)/hints $(4)/in/hints
	printf '%s\n' "$$CLOCK_MUX_CUT" > $(4)/cut.awk
	cd $(4) && for design in in/reference.v netlist.v in/hints/*.v; do \
	  awk -v muxes='$(CLOCK_MUXES)' -v cell='$(CLOCK_MUX_CELL)' -f cut.awk $$design $$design > $$design.cut || exit 1; \
	done
	cd $(4) && mv netlist.v.cut in/netlist.v && rm netlist.v && \
	  for design in in/reference.v in/hints/*.v; do mv $$design.cut $$design; done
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
	  "clock: [core_clk, rxclk0, rxclk1, rxclk2, rxclk3, scan_clk, $(CLOCK_MUX_CLOCKS)]" \
	  "control_rule: off" \
	  "constants: {scan_en: 0, scan_mode: 0}" \
	  "clock_gates: as_enables" \
	  "hints: ['in/hints']" \
	  "threads: 4" \
	  "budget_wall_s: $(EQUIV_BUDGET)" \
	  "report_json: report.json" \
	  $(EQUIV_EXTRA) > $(4)/job.yaml
	cd $(4) && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -5 equiv.log; exit $$status
endef

# Job lines that name the resets, for a netlist whose registers the search must
# relate from a known state
EQUIV_RESET_LINES = "reset: {core_rst_n: 0, lane0_rst_n: 0, lane1_rst_n: 0, lane2_rst_n: 0, lane3_rst_n: 0}" \
  "reset_cycles: 4"

# equivalence_must_differ NETLIST,SOURCES,SYNTHESIS,FOLDER: the same check on a
# netlist known to differ from the RTL; it passes only on the tool's verdict of
# a difference (exit 1), never on a pass, a crash or no answer.
define equivalence_must_differ
	@status=0; $(MAKE) --no-print-directory equiv-job NETLIST=$(1) EQUIV_SOURCES=$(2) \
	  EQUIV_SYNTHESIS=$(3) EQUIV_FOLDER=$(4) EQUIV_EXTRA='$(EQUIV_EXTRA)' > $(4).log 2>&1 || status=$$?; \
	if [ $$status -eq 0 ]; then echo "$(4): passed, but the netlist differs"; exit 1; \
	elif [ $$status -eq 2 ] && grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(4)/equiv.log; then \
	  echo "$(4): a difference found, as it should be"; grep -m1 Verdict $(4)/equiv.log; \
	else tail -n 5 $(4).log; echo "$(4): failed without a difference"; exit 1; fi
endef

.PHONY: equiv-job
equiv-job:
	$(call equivalence_of,$(NETLIST),$(EQUIV_SOURCES),$(EQUIV_SYNTHESIS),$(EQUIV_FOLDER))
