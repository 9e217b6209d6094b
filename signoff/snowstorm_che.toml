# Snowstorm-CHE, one flat level
include = "signoff/snowstorm_che.limits.toml"
design = "design.json"
patience = 4

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched by the flow after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[files]
synth = "build/flow/results/asap7/snowstorm_che/base/1_2_yosys.v"
odb = "build/flow/results/asap7/snowstorm_che/base/6_final.odb"
gds = "build/flow/results/asap7/snowstorm_che/base/6_final.gds"
