include = "signoff/mmse_slot.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/mmse_slot/synth/1_synth.v"
odb = "build/mmse_slot/place/3_place.odb"
gds = "build/mmse_slot/final/6_final.gds"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"
