# Sign-off configuration of fuling_frm, one flat level: the default build, three
# instances (300G)
include = ["signoff/fuling_frm.limits.toml", "signoff/fuling_frm_common.toml"]
design = "design.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/fuling_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fuling_frm_shift.sdc"]

[files]
synth = "build/synth/instances-3/fuling_frm.v"
def = "build/flow/results/asap7/fuling_frm/base/6_final.def"
gds = "build/flow/results/asap7/fuling_frm/base/6_final.gds"

# Hand-off text views, rebuilt by make handoff-text
[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm.lef"
built = "build/handoff/fuling_frm/fuling_frm.lef"

[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm_*.lib"
built = "build/handoff/fuling_frm/fuling_frm_*.lib"

[[rebuilt]]
committed = "handoff/fuling_frm/fuling_frm_*.sdc"
built = "build/handoff/fuling_frm/fuling_frm_*.sdc"
