# Tool commands behind the stage targets of the top-level Makefile

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr

# Synthesis
# The run record makes the exit code say whether the run came to its end.
define SYNTHESIZE
	mkdir -p $(SYNTH_DIR)
	SYNTH_SDC=$(FLOW_SDC) $(SYNTH_TOOL) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl $(SYNTH_DIR) $(RTL_DEFINES) \
		> $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
endef

# Placement and routing, run by the flow's scripts
LAYOUT_EXE := $(shell command -v $(LAYOUT_TOOL))

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(LAYOUT_TOOL) -version

# Names in the constraints that match nothing, as the layout tool reports them
define check_constraints
	! grep -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(1)
endef

# Synthesis of a patched copy of the sources, run inside the copy
define synthesize_copy
	mkdir -p $(2)
	cd $(1) && $(SYNTH_TOOL) --run-record $(2)/run.json tools/synth.tcl $(2) $(RTL_DEFINES) \
		> $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef
