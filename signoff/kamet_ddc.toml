include = "signoff/kamet_ddc.limits.toml"
design = "design.json"

[files]
synth = "build/kamet_ddc/synth.v"
odb = "build/kamet_ddc/final.odb"
gds = "build/kamet_ddc/final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/kamet_ddc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kamet_ddc_shift.sdc"]

# scan stitched on the placed database
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches eight chains by placement"

[power]
workload = "test=workload"
