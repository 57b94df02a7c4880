# Sign-off configuration of the four-instance build at the 1.25 GHz grade: the
# layout of fuling_frm_400g, timed with core_clk at 800 ps
include = ["signoff/fuling_frm_400g_fast.limits.toml", "signoff/fuling_frm_common.toml"]
design = "design_400g_fast.json"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/fuling_frm_fast_func.sdc"]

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
