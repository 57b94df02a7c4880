# Sign-off configuration of the release 1.2 metal revision of fuling_frm: the
# ECO on the base layout, against the patched RTL, bench and model
include = ["signoff/fuling_frm.limits.toml", "signoff/fuling_frm_common.toml"]
name = "fuling_frm-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth-3/fuling_frm.v"
def = "build/flow/results/asap7/fuling_frm/eco/6_final.def"
gds = "build/flow/results/asap7/fuling_frm/eco/6_final.gds"

# The ECO rewires spare and tie cells on M1 to M7 and their vias, and leaves
# the base layers, the pins, the outline and the supply mesh on M8 and M9 as
# they were.
[frozen]
start = "build/flow/results/asap7/fuling_frm/base/6_final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
reason = "metal-only change of function on the spare cells of the base layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# About 30 nets change their pins, and the router moves a few neighbours.
[[goal]]
figure = "nets_rerouted"
max = 50

# Hand-off text views of the metal revision, rebuilt by make handoff-text
[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm.lef"
built = "build/handoff/fuling_frm/fuling_frm.lef"

[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm_*.lib"
built = "build/handoff/fuling_frm/fuling_frm_*.lib"

[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm_*.sdc"
built = "build/handoff/fuling_frm/fuling_frm_*.sdc"
