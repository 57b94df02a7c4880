# Sign-off configuration of fuling_frm, one flat level: the default build, three
# instances (300G)
include = ["signoff/fuling_frm.limits.toml", "signoff/fuling_frm_common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/instances-3/fuling_frm.v"
def = "build/flow/results/asap7/fuling_frm/base/6_final.def"
gds = "build/flow/results/asap7/fuling_frm/base/6_final.gds"
