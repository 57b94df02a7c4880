# Sign-off configuration of fuling_frm, one flat level
include = "signoff/fuling_frm.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/instances-3/fuling_frm.v"
def = "build/flow/results/asap7/fuling_frm/base/6_final.def"
gds = "build/flow/results/asap7/fuling_frm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fuling_frm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fuling_frm_shift.sdc"]

# Macros: the kit's views, our own behavioural models
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macros/fakeram7_64x256.sv"]

# Scan is stitched in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after the floorplan and chains are stitched by location after the first global placement"

[power]
workload = "test=workload"
