# Layout settings of fuling_frm, by stage of the flow

FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_SCRIPTS)/..)

# Design and kit
export DESIGN_NAME = fuling_frm
export DESIGN_NICKNAME = fuling_frm
export PLATFORM = asap7
export FLOW_SDC_FILE ?= $(PROJECT_DIR)/constraints/fuling_frm_func.sdc
export SDC_FILE = $(FLOW_SDC_FILE)

# Libraries
# LVT gives the flops and clock buffers, RVT the rest where timing allows.
# SLVT is loaded but on the don't-use list (below). Only flavor swaps on
# failing paths take it: the timing repair's, which ignores that list, and
# the closure step's.
# The macros have one typical view, which serves both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# The platform would replace this list after us. It bars the small xp cells
# to ease routing, and so does this list, except for the HB hold buffers,
# which give twice the delay of a BUFx4 in the same area. DFFHQx4 has no scan
# twin.
XP_CELLS = A*xp* HAxp* INVxp* MAJIxp* NAND*xp* NOR*xp* O*xp* X*xp*
override export DONT_USE_CELLS = *x1p*_ASAP7* $(addsuffix _ASAP7*,$(XP_CELLS)) \
                                 ICG* DFFHQx4_ASAP7_75t_* DFFLQ* SDFL* *_ASAP7_75t_SL

# Clock wires at the values of M5, where the trees are routed
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/parasitics.tcl

# Floorplan
export OUTLINE_UTILIZATION = 48
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export MACRO_PLACE_HALO = 0.54 0.54
export TAPCELL_TCL = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/pdn.tcl
export FASTROUTE_TCL = $(FLOW_SCRIPTS)/layers.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.58
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(wildcard $(FLOW_SCRIPTS)/scan_stitch.tcl)
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/placed.tcl
# Spare clusters at most this far apart (um), in each direction
export SPARE_PITCH = 30
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/place_report.tcl

# Timing repair, at both corners
# Hold must meet 10 ps at FF after extraction, and extraction took up to 3 ps
# off the repaired margin of short paths between gated banks, so hold is
# repaired 15 ps beyond the check on the estimates.
export HOLD_SLACK_MARGIN = 15

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_pre.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_post.tcl
# Each SRAM clock pin gets a buffer of its own, and buffers behind the core
# clock mux lift the core tree's estimated mean to at least CORE_WINDOW_LOW ps.
# A BUFx6f there adds about 10 ps. A 25 fF macro clock pin behind a BUFx8 came
# 5 to 12 ps after the latest register, and a BUFx16f takes it back.
export SRAM_CLOCK_BUFFER ?= BUFx16f_ASAP7_75t_L
export CORE_WINDOW_LOW ?= 335
export CORE_WINDOW_BUFFER ?= BUFx6f_ASAP7_75t_L
CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
CTS_ROOT_BUFFERS ?= BUFx24_ASAP7_75t_L
CTS_MAX_SKEW ?= 40
CTS_CLUSTER_SINKS ?= 40
CTS_CLUSTER_SPAN ?= 70
CTS_MORE_ARGS ?=
comma := ,
export CTS_ARGS = -buf_list {$(CLOCK_BUFFERS)} -root_buf {$(subst $(comma), ,$(CTS_ROOT_BUFFERS))} \
                  -sink_clustering_size $(CTS_CLUSTER_SINKS) -sink_clustering_max_diameter $(CTS_CLUSTER_SPAN) \
                  -max_skew $(CTS_MAX_SKEW) \
                  -apply_ndr none $(subst $(comma), ,$(CTS_MORE_ARGS))

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_pre.tcl

# Closure on the routed design
# Cells on paths under HOLD_GUARD ps of hold slack move to a slower flavor of
# the same footprint, and then cells on paths under SETUP_TARGET ps of setup
# slack to a faster one, after the fill step and before the final report. No
# swap may take the other check under its own target. SLVT stays under
# SLVT_SHARE_LIMIT percent of the cells, far below the 32% limit. Sign-off's
# extraction has read setup and hold up to 7 ps worse than the flow's, which
# the two targets cover.
export POST_DENSITY_FILL_TCL = $(FLOW_SCRIPTS)/closure.tcl
export SETUP_TARGET ?= 12
export HOLD_GUARD ?= 16
export SLVT_SHARE_LIMIT ?= 8
export CLOSURE_ROUNDS ?= 6
# Between the two, a path that no swap brings to HOLD_CELL_TARGET ps gets one
# of HOLD_CELLS (the fastest first) at its register, where setup keeps
# HOLD_CELL_SETUP_FLOOR ps. The target is sign-off's 10 ps at FF plus the
# 1 ps by which sign-off read the configuration response bits worse than the
# flow at 800 ps, and 1 ps more. The floor is the setup target. With a floor
# of 0 the four-instance layout of 2.2 took 23 hold cells on those bits, and
# sign-off read four of them 4.8 to 6.6 ps worse in setup than the flow, down
# to -4.7 ps at 800 ps, where earlier layouts had read them better. An SLVT
# buffer costs the least setup for its hold, about 16 ps at SS for 9 ps at FF.
export HOLD_CELL_TARGET ?= 12
export HOLD_CELL_SETUP_FLOOR ?= 12
export HOLD_CELLS ?= BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R
