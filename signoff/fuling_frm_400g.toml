# Sign-off configuration of fuling_frm, one flat level: the four-instance build (400G),
# with FRM_INSTANCES = 4 and FRM_SCAN_CHAINS = 18 in its design description
include = ["signoff/fuling_frm_400g.limits.toml", "signoff/fuling_frm_common.toml"]
design = "design_400g.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/fuling_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fuling_frm_shift.sdc"]

[files]
synth = "build/synth/fuling_frm_400g/fuling_frm.v"
def = "build/flow-400g/results/asap7/fuling_frm/base/6_final.def"
gds = "build/flow-400g/results/asap7/fuling_frm/base/6_final.gds"

# Hand-off text views, rebuilt by make handoff-text
[[rebuilt]]
committed = "handoff/fuling_frm_400g/fuling_frm.lef"
built = "build/handoff/fuling_frm_400g/fuling_frm.lef"

[[rebuilt]]
committed = "handoff/fuling_frm_400g/fuling_frm_*.lib"
built = "build/handoff/fuling_frm_400g/fuling_frm_*.lib"

[[rebuilt]]
committed = "handoff/fuling_frm_400g/fuling_frm_*.sdc"
built = "build/handoff/fuling_frm_400g/fuling_frm_*.sdc"
