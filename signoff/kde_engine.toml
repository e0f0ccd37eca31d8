include = "signoff/kde_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kde_engine.v"
def = "build/flow/final/kde_engine.def"
gds = "build/flow/final/kde_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/kde_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kde_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low and leaves scan_in unread"
