# Sign-off configuration of fuling_frm, one flat level: the four-instance build (400G),
# with FRM_INSTANCES = 4 and FRM_SCAN_CHAINS = 18 in its design description
include = ["signoff/fuling_frm_400g.limits.toml", "signoff/fuling_frm_common.toml"]
design = "design_400g.json"
patience = 3

[files]
synth = "build/synth/fuling_frm_400g/fuling_frm.v"
def = "build/flow-400g/results/asap7/fuling_frm/base/6_final.def"
gds = "build/flow-400g/results/asap7/fuling_frm/base/6_final.gds"
